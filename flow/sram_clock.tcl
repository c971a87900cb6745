# Early SRAM clock branch, fed from the register tree (sourced by clock.tcl)
#
# Each group's driver sits by its SRAMs' clock pins and is fed through a chain of buffers from the
# tree buffer whose arrival, plus the chain's delay, comes nearest the target. The SRAMs thus
# stay out of the tree builder's balancing.

# Each pair of SRAMs that shares a channel, and the 512x32 pair, gets a driver of its own
set sram_groups {
    posterior_low {u_posterior_0 u_posterior_1}
    posterior_high {u_posterior_2 u_posterior_3}
    message_low {u_message_lo_0 u_message_lo_1}
    message_high {u_message_hi_0 u_message_hi_1}
    south {u_schedule u_window_state}
}
set sram_driver sg13g2_buf_16
set feed_buffer sg13g2_buf_16
set feed_spacing 500.0
set feed_rounds 4

proc microns_to_dbu {value} {
    return [expr {round($value * [[block] getDefUnits])}]
}

# Arrivals are read off the timing graph, which a slack query brings up to date
proc slow_arrival {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk slow]} { return "" }
    return [sta::time_sta_ui [dict get $times clk slow]]
}

proc register_mean {} {
    lassign [::clock_arrival::measure clk] name pins means
    return [sta::time_sta_ui [dict get $means slow]]
}

set macro_halos {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_halos [list [expr {[microns [$box xMin]] - $macros(keepout)}] [expr {[microns [$box yMin]] - $macros(keepout)}] \
        [expr {[microns [$box xMax]] + $macros(keepout)}] [expr {[microns [$box yMax]] + $macros(keepout)}]]
}

proc inside_macro {x y} {
    foreach halo $::macro_halos {
        lassign $halo x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
    }
    return 0
}

proc add_clock_buffer {name master_name input_net x y} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
    set output_net [odb::dbNet_create [block] ${name}_net]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output_net
    $inst setLocation [microns_to_dbu $x] [microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $output_net
}

# Corners of a Manhattan path from one point to another, taking the bend that keeps off the SRAMs
proc manhattan_path {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    foreach bend [list [list $x0 $y1] [list $x1 $y0]] {
        set clear 1
        foreach {a b} [list $from $bend $bend $to] {
            lassign $a xa ya
            lassign $b xb yb
            for {set step 1} {$step < 20} {incr step} {
                set x [expr {$xa + ($xb - $xa) * $step / 20.0}]
                set y [expr {$ya + ($yb - $ya) * $step / 20.0}]
                if {[inside_macro $x $y]} { set clear 0 }
            }
        }
        if {$clear} { return [list $from $bend $to] }
    }
    return [list $from [list $x0 $y1] $to]
}

# Points at equal steps of at most spacing along a path of corners, ends left out
proc points_along {corners spacing} {
    set length 0.0
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    set count [expr {int(ceil($length / $spacing - 1e-6)) - 1}]
    set points {}
    for {set index 1} {$index <= $count} {incr index} {
        set remaining [expr {$length * $index / ($count + 1)}]
        foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
            set leg [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
            if {$remaining <= $leg} {
                set fraction [expr {$leg > 0 ? $remaining / $leg : 0}]
                lappend points [list [expr {[lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $fraction}] \
                    [expr {[lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $fraction}]]
                break
            }
            set remaining [expr {$remaining - $leg}]
        }
    }
    return [list $length $points]
}

# Where a group's driver goes, and the mouth that its feed enters by. A stacked pair faces a channel
# that opens away from the core edge; a pair side by side is fed from the north.
proc group_places {wrappers} {
    global macros
    set core [[block] getCoreArea]
    set xs {}
    set ys {}
    foreach wrapper $wrappers {
        set box [[[sram_of $wrapper] findITerm A_CLK] getBBox]
        lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > 1.0} {
        set y [expr {$y + 2 * $macros(keepout)}]
        return [list [list $x $y] [list $x $y]]
    }
    set box [[sram_of [lindex $wrappers 0]] getBBox]
    if {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]} {
        set mouth_x [expr {[microns [$box xMax]] + 2 * $macros(keepout)}]
    } else {
        set mouth_x [expr {[microns [$box xMin]] - 2 * $macros(keepout)}]
    }
    return [list [list $x $y] [list $mouth_x $y]]
}

# Tree buffers that can take one more load, with their place and slow arrival
proc tree_sources {} {
    global tree_buffers max_fanout
    sta::worst_slack_cmd max
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ni $tree_buffers || ![regexp {^(clkbuf|delaybuf)} [$inst getName]]} continue
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {[llength [$net getITerms]] - 1 >= $max_fanout} continue
        set arrival [slow_arrival $output]
        if {$arrival eq ""} continue
        set box [$inst getBBox]
        lappend found [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] $arrival]
    }
    return $found
}

# Chain delay at the slow corner: one stage for each feed buffer and one for the driver, each
# first taken as 0.17 ns and then as measured on the group's last chain
set stage_delay 0.17

proc feed_length {source driver mouth} {
    lassign $source name x y
    set corners [manhattan_path [list $x $y] $mouth]
    if {$mouth ne $driver} { lappend corners $driver }
    return [points_along $corners $::feed_spacing]
}

proc pick_source {sources driver mouth target stage_delay} {
    set best ""
    set best_error 1e9
    foreach source $sources {
        if {[lindex $source 3] > $target - $stage_delay} continue
        lassign [feed_length $source $driver $mouth] length points
        set estimate [expr {[lindex $source 3] + ([llength $points] + 1) * $stage_delay}]
        set error [expr {abs($estimate - $target)}]
        if {$error < $best_error} {
            set best $source
            set best_error $error
        }
    }
    return $best
}

proc build_feed {group source driver mouth wrappers} {
    global sram_driver feed_buffer
    lassign $source name
    set net [[[block] findInst $name] findITerm X]
    set net [$net getNet]
    lassign [feed_length $source $driver $mouth] length points
    set index 0
    foreach point $points {
        set net [add_clock_buffer sram_clock_${group}_feed$index $feed_buffer $net {*}$point]
        incr index
    }
    set net [add_clock_buffer sram_clock_$group $sram_driver $net {*}$driver]
    foreach wrapper $wrappers {
        [[sram_of $wrapper] findITerm A_CLK] connect $net
    }
    return [list $length $index]
}

proc remove_feed {group wrappers} {
    foreach wrapper $wrappers {
        [[sram_of $wrapper] findITerm A_CLK] disconnect
    }
    foreach inst [[block] getInsts] {
        if {[string match sram_clock_${group}* [$inst getName]]} {
            set net [[$inst findITerm X] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}

proc group_arrival {wrappers} {
    sta::worst_slack_cmd max
    set times [lmap wrapper $wrappers { slow_arrival [[sram_of $wrapper] findITerm A_CLK] }]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Every group is built, measured at the slow corner and rebuilt from another source while it misses
# the target by more than a tenth of the window. The feeds load the tree, so the registers' mean is
# taken again in each round.
set window [expr {[lindex $sram_advance_range 1] - [lindex $sram_advance_range 0]}]
set stage_delays [dict map {group wrappers} $sram_groups { set stage_delay }]
set pending [dict keys $sram_groups]
for {set round 1} {$round <= $feed_rounds && [llength $pending]} {incr round} {
    set sram_target [expr {[register_mean] - $sram_advance}]
    puts [format "round %d SRAM clock target %.3f ns at the slow corner" $round $sram_target]
    set sources [tree_sources]
    foreach group $pending {
        set wrappers [dict get $sram_groups $group]
        lassign [group_places $wrappers] driver mouth
        set source [pick_source $sources $driver $mouth $sram_target [dict get $stage_delays $group]]
        lassign [build_feed $group $source $driver $mouth $wrappers] length stages
        dict set chosen $group [list $source $stages]
        puts [format "round %d %-15s from %-26s (%.3f ns) over %4.0f um, %d feed buffers" \
            $round $group [lindex $source 0] [lindex $source 3] $length $stages]
    }
    estimate_parasitics -placement
    set missed {}
    foreach group $pending {
        set wrappers [dict get $sram_groups $group]
        lassign [dict get $chosen $group] source stages
        set arrival [group_arrival $wrappers]
        puts [format "round %d %-15s arrives %.3f ns, target %.3f" $round $group $arrival $sram_target]
        if {abs($arrival - $sram_target) > $window / 10 && $round < $feed_rounds} {
            dict set stage_delays $group [expr {($arrival - [lindex $source 3]) / ($stages + 1)}]
            remove_feed $group $wrappers
            lappend missed $group
        }
    }
    set pending $missed
}
