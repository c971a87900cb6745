# Detailed routing stage: fill first, then the router on Metal2 to Metal5
source flow/lib.tcl
source flow/report.tcl
load_stage 5_grt

# Plain fill only: decap cells break M1.b on IHP
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

set_routing_layers -signal $routing(min_layer)-$routing(max_layer) -clock $routing(min_layer)-$routing(max_layer)
route_and_repair_antennas route

report_design route
save_stage 6_route
