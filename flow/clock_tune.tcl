# Clock branches tuned on the global routes, and registers sized for their loads
# This is a session of its own: once the design is edited outside the resizer's own incremental
# update, repair_design refuses to run (EST-0104), so global_route.tcl starts again from here.
source flow/lib.tcl
source flow/report.tcl
load_stage 4_cts $corners
set ::clock_tree_built 1
read_flow_constraints
set_corner_rc
set_global_routing_layers

global_route -congestion_report_file $report_dir/clock_congestion.rpt
estimate_parasitics -global_routing
report_clock_arrivals clock_routed

# Gated and free registers
# The tree builder balances the clock gates' subtrees against the free registers' tree only
# coarsely: on the routes the lane entries behind their gates arrived 0.27 ns after the free
# registers. The free tree takes buffers at its root until the two means are within half a stage.
source flow/clock_branches.tcl
set gated [gated_registers]
set ::clock_editing 0
proc begin_clock_edit {} {
    if {!$::clock_editing} { global_route -start_incremental }
    set ::clock_editing 1
}
proc end_clock_edit {} {
    detailed_placement
    global_route -end_incremental -congestion_report_file $::report_dir/clock_tuned_congestion.rpt
    set ::clock_editing 0
    estimate_parasitics -global_routing
}
for {set added 0} {$added < 6} {incr added} {
    lassign [gated_and_free_means $gated] gated_mean free_mean
    puts [format "%d gated registers at %.3f ns, free ones at %.3f ns, %d delay buffers" [dict size $gated] $gated_mean $free_mean $added]
    if {$gated_mean - $free_mean < $clock_tree(stage_delay) / 2} break
    begin_clock_edit
    delay_free_tree $added
    end_clock_edit
}

# Placement estimates take every clock wire at one nominal layer, while the long feeds of the SRAM
# and strip branches run on Metal4 and Metal5 and arrive up to 0.4 ns earlier than estimated. Each
# branch that misses its target by more than a tenth of a nanosecond is fed again from another
# tree buffer, with its stage delay measured on the routes.
set branches [clock_branches]
set stage_delays {}
set retune {}
set mean [register_mean]
foreach name [dict keys $branches] {
    set branch [dict get $branches $name]
    lassign [feed_origin $name] source source_arrival feeds
    set arrival [branch_arrival $branch]
    dict set stage_delays $name [expr {($arrival - $source_arrival) / ($feeds + 1 + [dict get $branch inner])}]
    set target [expr {$mean + [dict get $branch offset]}]
    puts [format "%-28s arrives %.3f ns on the routes, target %.3f" $name $arrival $target]
    if {abs($arrival - $target) > 0.1} { lappend retune $name }
}

if {[llength $retune]} {
    begin_clock_edit
    foreach name $retune { remove_feed $name [dict get $branches $name] }
    tune_branches $branches $retune 3 0.1 begin_clock_edit end_clock_edit $stage_delays
}

report_clock_arrivals clock_tuned

# Registers with a slow output edge
# Setup repair sizes gates and buffers but leaves the registers, so a read data register in a
# message channel drove its long wire out of the channel from a size-1 flop (a 0.85 ns edge and
# 0.91 ns from clock to output). A register whose output edge is slower than 0.5 ns at the slow
# corner on these routes takes its size-2 twin.
set upsized 0
foreach inst [[block] getInsts] {
    if {![regexp {^(sg13g2_s?dfrbp\w*)_1$} [[$inst getMaster] getName] -> family]} continue
    set twin [[ord::get_db] findMaster ${family}_2]
    set output [sta::find_pin [$inst getName]/Q]
    if {$twin eq "NULL" || $output eq "NULL"} continue
    if {[get_property $output slew_max] > $repair(register_slew)} {
        $inst swapMaster $twin
        incr upsized
    }
}
puts "$upsized registers take their size-2 twin"
detailed_placement
check_placement

save_stage 5_clock
