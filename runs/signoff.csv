name,figure,value
jaufen_ldpc,bench_cycles_per_position,24211
jaufen_ldpc,bench_iteration_stall_cycles,0
jaufen_ldpc,bench_row_group_cycles,40
jaufen_ldpc,cell_area_um2,1.12794e+06
jaufen_ldpc,core_area_um2,5.81307e+06
jaufen_ldpc,die_area_um2,5.91487e+06
jaufen_ldpc,excepted_endpoints,332
jaufen_ldpc,exceptions,16
jaufen_ldpc,hold_slack_ns,0.030836
jaufen_ldpc,max_delays_ns,48.695
jaufen_ldpc,period_ns,8.695
jaufen_ldpc,power_mw,113.551
jaufen_ldpc,setup_slack_ns,0.522912
jaufen_ldpc,synth_cells,48167
jaufen_ldpc,timed_endpoints,42330
jaufen_ldpc,wire_length_um,4.09531e+06
jaufen_ldpc_lp,bench_cycles_per_position,24211
jaufen_ldpc_lp,bench_iteration_stall_cycles,0
jaufen_ldpc_lp,bench_row_group_cycles,40
jaufen_ldpc_lp,cell_area_um2,1.03676e+06
jaufen_ldpc_lp,core_area_um2,5.81307e+06
jaufen_ldpc_lp,die_area_um2,5.91487e+06
jaufen_ldpc_lp,excepted_endpoints,332
jaufen_ldpc_lp,exceptions,16
jaufen_ldpc_lp,hold_slack_ns,0.044114
jaufen_ldpc_lp,max_delays_ns,48.695
jaufen_ldpc_lp,period_ns,8.695
jaufen_ldpc_lp,power_mw,96.7055
jaufen_ldpc_lp,setup_slack_ns,0.111186
jaufen_ldpc_lp,synth_cells,47915
jaufen_ldpc_lp,timed_endpoints,42512
jaufen_ldpc_lp,wire_length_um,4.01856e+06
jaufen_ldpc_reveal_counts,bench_cycles_per_position,24211
jaufen_ldpc_reveal_counts,bench_iteration_stall_cycles,0
jaufen_ldpc_reveal_counts,bench_row_group_cycles,40
jaufen_ldpc_reveal_counts,cell_area_um2,1.12801e+06
jaufen_ldpc_reveal_counts,core_area_um2,5.81307e+06
jaufen_ldpc_reveal_counts,die_area_um2,5.91487e+06
jaufen_ldpc_reveal_counts,excepted_endpoints,332
jaufen_ldpc_reveal_counts,exceptions,16
jaufen_ldpc_reveal_counts,hold_slack_ns,0.05186
jaufen_ldpc_reveal_counts,max_delays_ns,48.695
jaufen_ldpc_reveal_counts,period_ns,8.695
jaufen_ldpc_reveal_counts,power_mw,113.483
jaufen_ldpc_reveal_counts,setup_slack_ns,0.439146
jaufen_ldpc_reveal_counts,synth_cells,47915
jaufen_ldpc_reveal_counts,timed_endpoints,42310
jaufen_ldpc_reveal_counts,wire_length_um,4.17135e+06
