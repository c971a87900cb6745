# Final database and DEF, with the routed design's timing at both corners
source flow/lib.tcl
source flow/report.tcl
load_stage 6_eco $corners
set ::clock_tree_built 1
read_flow_constraints
set_corner_rc

# Placement and the supplies
check_placement
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# DEF and database first: extraction drops the router's patches
write_def $build_dir/final.def
save_stage final

# Extracted timing, the one SPEF read for each corner
extract_corner_spefs $build_dir/final $corners
read_corner_spefs $build_dir/final
report_timing_summary route
foreach corner $corners {
    report_corner_paths route $corner 5
}
report_clock_arrivals route
tee -quiet -variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set channel [open $report_dir/route_electrical.txt w]
puts $channel $electrical
close $channel
report_design final
