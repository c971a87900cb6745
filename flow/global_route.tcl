# Global route stage: zero overflow, repair on the routes at both corners, antennas
source flow/lib.tcl
source flow/report.tcl
load_stage 5_clock $corners
set ::clock_tree_built 1
read_flow_constraints
set_corner_rc
set_dont_use $synth(dont_use)

set_global_routing_layers

# Without -allow_congestion the router stops on any overflow
global_route -congestion_report_file $report_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary grt_routed
report_clock_arrivals grt_routed

# Repair on the routes, rerouted in place
global_route -start_incremental
repair_design -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin)
repair_timing -setup -skip_last_gasp -setup_margin $repair(setup_margin)
repair_timing -hold -hold_margin $repair(hold_margin)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_incremental_congestion.rpt

# Antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement
global_connect
check_antennas -report_file $report_dir/grt_antennas.txt

estimate_parasitics -global_routing
report_timing_summary grt
report_clock_arrivals grt
report_design grt
save_stage 5_grt
