# Global route of the placed design, to judge the SRAM channels before the routing stage exists
source flow/lib.tcl
load_stage 3_place
set_corner_rc
set_routing_layers -signal $routing(min_layer)-$routing(max_layer)
foreach {layer adjustment} $routing(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose
