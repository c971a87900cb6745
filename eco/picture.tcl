# Picture of the ECO on the routed database of 1.1: the patch's cells and registers over the
# cells and SRAMs of 1.0 (openroad -gui -exit in the ECO's run folder, QT_QPA_PLATFORM=offscreen)
source flow/lib.tcl
load_stage final

set registers {}
set channel [open $report_dir/6_patch_registers.txt]
foreach name [split [string trim [read $channel]] "\n"] { lappend registers $name }
close $channel

set patch_cells {}
foreach inst [[block] getInsts] {
    if {[string match eco_cell_* [$inst getName]]} { lappend patch_cells [$inst getName] }
}
if {![llength $patch_cells] || ![llength $registers]} { error "no cells of the patch in the database" }

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Blockages/*" visible false

# Highlight groups 3, 1 and 7 are magenta, yellow and blue
foreach name $patch_cells { gui::highlight_inst $name 3 }
foreach name $registers { gui::highlight_inst $name 1 }
foreach wrapper [concat $macros(message) $macros(posterior) $macros(south_edge)] {
    gui::highlight_inst [[sram_of $wrapper] getName] 7
}

# The patch's region, with a margin of 150 um
set x0 inf
set y0 inf
set x1 0
set y1 0
foreach name [concat $patch_cells $registers] {
    set box [[[block] findInst $name] getBBox]
    set x0 [expr {min($x0, [microns [$box xMin]])}]
    set y0 [expr {min($y0, [microns [$box yMin]])}]
    set x1 [expr {max($x1, [microns [$box xMax]])}]
    set y1 [expr {max($y1, [microns [$box yMax]])}]
}
set area [list [expr {$x0 - 150}] [expr {$y0 - 150}] [expr {$x1 + 150}] [expr {$y1 + 150}]]
puts "patch region $area um: [llength $patch_cells] gates and buffers, [llength $registers] registers"
save_image -area $area -width 1200 $report_dir/eco_cells.png
