# Floorplan stage: outline, macros, pins, scan flops and power grid
source flow/lib.tcl
read_kit
read_verilog $build_dir/synth.v
link_design $top

# Netlist clean-up
foreach {cell port} [concat $synth(tie_low) $synth(tie_high)] {
    repair_tie_fanout [get_lib_pins */$cell/$port]
}

# With no argument remove_buffers strips every buffer, which is what we want from ABC's netlist.
# Never call it that way once a clock tree exists.
remove_buffers

# Scan flops
# They go in before the power grid, because scan_replace crashes on IHP once the grid exists.
# Chains are stitched after global placement.
scan_replace

# Cell area of the netlist
set cell_area 0.0
set macro_area 0.0
set logic_cells 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {![string match [lindex $synth(buffer_cells) 0] $name] && $name ni $synth(tie_cells)} {
        incr logic_cells
    }
}

# The frozen outline, and the netlist's utilization on it
source flow/outline.tcl
set die_polygon $outline(die_polygon)
set core_polygon $outline(core_polygon)
lassign $core_polygon x0 y0 x2 - - y1 x1 - - y2
set core_width [expr {$x2 - $x0}]
set core_height [expr {$y2 - $y0}]
set core_area [expr {$core_width * $core_height - ($x2 - $x1) * ($y2 - $y1)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]

set channel [open $build_dir/outline.txt w]
puts $channel "area_source netlist"
puts $channel [format "netlist_cell_area_um2 %.1f" $cell_area]
puts $channel [format "sized_cell_area_um2 %.1f" $cell_area]
puts $channel [format "macro_area_um2 %.1f" $macro_area]
puts $channel [format "logic_cells %d" $logic_cells]
puts $channel [format "core_width_um %.2f" $core_width]
puts $channel [format "core_height_um %.2f" $core_height]
puts $channel [format "core_area_um2 %.1f" $core_area]
puts $channel [format "utilization %.4f" $utilization]
puts $channel "core_polygon $core_polygon"
puts $channel "die_polygon $die_polygon"
close $channel

lassign $outline(utilization_band) low high
if {$utilization < $low || $utilization > $high} {
    error [format "utilization %.4f on the frozen outline is outside %.2f to %.2f" $utilization $low $high]
}
puts [format "frozen outline: core %.2f x %.2f um, L core %.0f um2, utilization %.4f" $core_width $core_height $core_area $utilization]

initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site

# Tracks on the cells' grid, and routing layers
foreach layer $tracks(layers) {
    make_tracks $layer -x_offset 0 -x_pitch $tracks(x_pitch) -y_offset 0 -y_pitch $tracks(y_pitch)
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $routing(min_layer)-$routing(max_layer)

source flow/macros.tcl
source flow/pins.tcl
source flow/pdn.tcl

save_stage 2_floorplan
