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

# Outline from the netlist's area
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

# Until the RTL is complete, the planned cell area sizes the outline
if {$logic_cells >= $floorplan(planned_logic_cells) / 2} {
    set area_source netlist
    set sized_cell_area $cell_area
} else {
    set area_source estimate
    set sized_cell_area $floorplan(estimated_cell_area)
}

set core_area [expr {($sized_cell_area + $macro_area) / $floorplan(utilization)}]
set bounding_area [expr {$core_area / 0.75}]
set x_step [expr {2 * $site_width}]
set y_step [expr {2 * $row_height}]
set core_width [expr {ceil(sqrt($bounding_area / $floorplan(aspect)) / $x_step) * $x_step}]
set core_height [expr {ceil($core_width * $floorplan(aspect) / $y_step) * $y_step}]
if {$core_height / 2 < $floorplan(min_arm_height)} {
    set core_height [expr {ceil(2 * $floorplan(min_arm_height) / $y_step) * $y_step}]
}
set core_area [expr {0.75 * $core_width * $core_height}]

set x0 $floorplan(margin_x)
set y0 $floorplan(margin_y)
set x1 [expr {$x0 + $core_width / 2}]
set y1 [expr {$y0 + $core_height / 2}]
set x2 [expr {$x0 + $core_width}]
set y2 [expr {$y0 + $core_height}]
set core_polygon [lmap value [list $x0 $y0  $x2 $y0  $x2 $y1  $x1 $y1  $x1 $y2  $x0 $y2] {format %.3f $value}]
set die_x [expr {$x2 + $x0}]
set die_y [expr {$y2 + $y0}]
set notch_x [expr {$x1 + $x0}]
set notch_y [expr {$y1 + $y0}]
set die_polygon [lmap value [list 0 0  $die_x 0  $die_x $notch_y  $notch_x $notch_y  $notch_x $die_y  0 $die_y] {format %.3f $value}]

set channel [open $build_dir/outline.txt w]
puts $channel "area_source $area_source"
puts $channel [format "netlist_cell_area_um2 %.1f" $cell_area]
puts $channel [format "sized_cell_area_um2 %.1f" $sized_cell_area]
puts $channel [format "macro_area_um2 %.1f" $macro_area]
puts $channel [format "logic_cells %d" $logic_cells]
puts $channel [format "core_width_um %.2f" $core_width]
puts $channel [format "core_height_um %.2f" $core_height]
puts $channel [format "core_area_um2 %.1f" $core_area]
puts $channel [format "utilization %.4f" [expr {($sized_cell_area + $macro_area) / $core_area}]]
puts $channel "core_polygon $core_polygon"
puts $channel "die_polygon $die_polygon"
close $channel
puts "outline from the $area_source: core $core_width x $core_height um, L core [format %.0f $core_area] um2"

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
