# ECO round: what routing left of setup, hold, slew and load, repaired on a routed database
# (ECO_FROM) and saved as ECO_TO
source flow/lib.tcl
source flow/report.tcl
source flow/eco_drive.tcl
set source_stage $::env(ECO_FROM)
set target_stage $::env(ECO_TO)
load_stage $source_stage $corners
set ::clock_tree_built 1
read_flow_constraints
set_corner_rc
set_dont_use $synth(dont_use)
read_corner_spefs $build_dir/$source_stage
report_timing_summary ${target_stage}_routed
tee -quiet -variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set channel [open $report_dir/${target_stage}_routed_electrical.txt w]
puts $channel $electrical
close $channel

# Registers on branch nets
# The tree builder leaves a few registers on a branch net of the tree, up to 750 um from its
# buffer, and the clock edge at the farthest reached 169 ps at the typical corner against the
# 150 ps limit. Registers farther than this from the branch buffer get a leaf buffer beside them.
set sink_reach 300.0
set units [[block] getDefUnits]
set far_sinks {}
foreach net [[block] getNets] {
    set driver ""
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[string match sg13g2_*df* [$master getName]]} {
            lappend sinks $iterm
        } elseif {[$master getType] ne "CORE_ANTENNACELL"} {
            incr buffers
        }
    }
    if {$driver eq "" || !$buffers || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    lassign [pin_location $driver] x y
    set far {}
    foreach iterm $sinks {
        lassign [pin_location $iterm] sink_x sink_y
        if {abs($sink_x - $x) + abs($sink_y - $y) > $sink_reach * $units} { lappend far $iterm }
    }
    if {[llength $far]} { lappend far_sinks [$net getName] $far }
}
puts "[expr {[llength $far_sinks] / 2}] branch nets with registers beyond $sink_reach um of their buffer"

# A clean routed design passes unchanged
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && ![string match *VIOLATED* $electrical]
        && ![llength $far_sinks]} {
    puts "no violation after routing, the routed database stands"
    report_timing_summary $target_stage
    report_design $target_stage
    set channel [open $report_dir/${target_stage}_rerouted.txt w]
    puts $channel "rerouted_nets 0"
    close $channel
    file copy -force $build_dir/$source_stage.odb $build_dir/$target_stage.odb
    exit
}

# Cells and nets as routed, to find what the repair touches
set cells_before {}
foreach inst [[block] getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [[block] getNets] {
    dict set pins_before [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

remove_fillers
set_global_routing_layers
global_route -start_incremental

set leaf_count 0
foreach {name far} $far_sinks {
    set sum_x 0.0
    set sum_y 0.0
    set leaf_pins {}
    foreach iterm $far {
        lassign [pin_location $iterm] sink_x sink_y
        set sum_x [expr {$sum_x + $sink_x}]
        set sum_y [expr {$sum_y + $sink_y}]
        lappend leaf_pins [sta_pin $iterm]
    }
    set leaf clock_leaf_${target_stage}_$leaf_count
    set location [list [expr {$sum_x / [llength $far] / $units}] [expr {$sum_y / [llength $far] / $units}]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $leaf_pins -buffer_name $leaf -net_name ${leaf}_net -location $location
    puts "$name: $leaf (sg13g2_buf_4) takes its [llength $far] registers beyond $sink_reach um"
    incr leaf_count
}
# Routing the repaired nets again moves slack by up to 0.1 ns either way, so the ECO keeps a wider
# setup margin than global route, and a hold delay cell goes only where setup keeps that margin.
set hold_before [hold_buffer_count]
repair_timing -setup -skip_last_gasp -setup_margin $repair(eco_setup_margin)
repair_timing -hold -hold_margin $repair(eco_hold_margin) -setup_margin $repair(eco_setup_margin)
puts "hold buffers $hold_before before the round, [hold_buffer_count] after"

# Slew and load: repair_design judged these nets by their Steiner trees and its own new nets with no
# wire at all (EST-0027); the extracted nets decide instead, after timing repair, since a buffer put
# beside a driver leaves its net's extracted parasitics out of date until the next extraction.
puts "drive changed on [drive_by_extracted_load $target_stage] nets"

# Only new and resized cells move
set locked {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Wires of every net whose pins changed or moved are routed again
set touched {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != $pin_count} { dict set touched $name $net }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "[dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/${target_stage}_congestion.rpt

# Fill, then routing and antennas on the routed wires
# repair_antennas on a database that still holds its detailed wires works from those wires
# (GRT-0121) and left the router over 10,000 violations on about 2,000 untouched nets, against
# 1,333 without it; antennas are repaired after the route instead.
filler_placement $routing(fill_cells)
check_placement
global_connect

# The route runs in sessions of its own (flow/eco_route.tcl) from the database saved here
set channel [open $report_dir/${target_stage}_rerouted.txt w]
puts $channel "rerouted_nets [dict size $touched]"
close $channel
write_db $build_dir/${target_stage}.unrouted.odb
