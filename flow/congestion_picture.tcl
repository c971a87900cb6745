# Picture of the global route's congestion (openroad -gui with QT_QPA_PLATFORM=offscreen)
source flow/lib.tcl
load_stage 5_grt
set_corner_rc
set_routing_layers -signal $routing(min_layer)-$routing(max_layer) -clock $routing(min_layer)-$routing(max_layer)
foreach {layer adjustment} $routing(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The heat map reads the router's own grid, so the routes are made again in this session
global_route -allow_congestion
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild

# Without an area the offscreen view has no size and nothing is written
set die [[block] getDieArea]
save_image -area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]] -width 1600 $report_dir/grt_congestion.png
exit
