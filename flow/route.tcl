# Detailed routing stage: fill first, then the router on Metal2 to Metal5
source flow/lib.tcl
source flow/report.tcl
load_stage 5_grt

filler_placement $routing(fill_cells)
check_placement
global_connect

set_routing_layers -signal $routing(min_layer)-$routing(max_layer) -clock $routing(min_layer)-$routing(max_layer)
route_and_repair_antennas route

report_design route
save_stage 6_route
