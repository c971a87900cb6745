# ECO stage: what routing left of setup, hold, slew and load, repaired on the routed database
source flow/lib.tcl
source flow/report.tcl
load_stage 6_route $corners
set ::clock_tree_built 1
read_flow_constraints
source $platform_dir/setRC.tcl
set_dont_use $synth(dont_use)
foreach corner $corners {
    read_spef -corner $corner $build_dir/6_route.spef
}
report_timing_summary eco_routed
tee -quiet -variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set channel [open $report_dir/eco_routed_electrical.txt w]
puts $channel $electrical
close $channel

# A clean routed design passes unchanged
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && ![string match *VIOLATED* $electrical]} {
    puts "no violation after routing, the routed database stands"
    report_timing_summary eco
    report_design eco
    file copy -force $build_dir/6_route.odb $build_dir/6_eco.odb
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
set_routing_layers -signal $routing(min_layer)-$routing(max_layer) -clock $routing(min_layer)-$routing(max_layer)
foreach {layer adjustment} $routing(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.03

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
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# Antennas, routing and fill
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement

# The router stops on untouched pins next to new cells (DRT-1231, no access point) when it keeps the
# old wires, so every signal net is routed again along its guides.
foreach net [[block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect
check_antennas -report_file $report_dir/eco_antennas.txt

report_design eco
save_stage 6_eco
