# Clock branches beside the register tree: the SRAMs' early branch and the message channels' leaves
# (sourced by clock.tcl, which builds them, and clock_tune.tcl, which tunes them on the routes)
#
# A branch is a driver fed through a chain of buffers from the tree buffer whose arrival, plus the
# chain's delay, comes nearest the branch's target. Its sinks thus stay out of the tree builder's
# balancing, and the chain is rebuilt from another tree buffer while the sinks miss the target.

# SRAM groups: each pair of SRAMs that shares a channel, and the 512x32 pair
set sram_groups {
    posterior_low {u_posterior_0 u_posterior_1}
    posterior_high {u_posterior_2 u_posterior_3}
    message_low {u_message_lo_0 u_message_lo_1}
    message_high {u_message_hi_0 u_message_hi_1}
    south {u_schedule u_window_state}
}
set branch_buffer sg13g2_buf_16
set feed_spacing 500.0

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

# SRAM keep-outs, taken once since the SRAMs never move
proc macro_halos {} {
    global macros
    if {[info exists ::macro_halo_list]} { return $::macro_halo_list }
    set halos {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend halos [list [expr {[microns [$box xMin]] - $macros(keepout)}] [expr {[microns [$box yMin]] - $macros(keepout)}] \
            [expr {[microns [$box xMax]] + $macros(keepout)}] [expr {[microns [$box yMax]] + $macros(keepout)}]]
    }
    set ::macro_halo_list $halos
    return $halos
}

proc inside_macro {x y} {
    foreach halo [macro_halos] {
        lassign $halo x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
    }
    return 0
}

proc add_clock_buffer {name master_name input_net x y} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
    set output_net [odb::dbNet_create [block] ${name}_net]
    $output_net setSigType CLOCK
    if {$input_net ne ""} { [$inst findITerm A] connect $input_net }
    [$inst findITerm X] connect $output_net
    $inst setLocation [microns_to_dbu $x] [microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $output_net
}

proc centre {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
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

# Where an SRAM group's driver goes, and the mouth that its feed enters by. A stacked pair faces a
# channel that opens away from the core edge; a pair side by side is fed from the north.
proc sram_group_places {wrappers} {
    global macros
    set core [[block] getCoreArea]
    lassign [centre [lmap wrapper $wrappers { [sram_of $wrapper] findITerm A_CLK }]] x y
    set xs [lmap wrapper $wrappers { microns [[[[sram_of $wrapper] findITerm A_CLK] getBBox] xMin] }]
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

# Message column strips: the free rows between vertically adjacent message SRAMs, as {name y0 y1 x1}
proc message_strips {} {
    global macros
    set boxes {}
    foreach wrapper $macros(message) {
        set box [[sram_of $wrapper] getBBox]
        lappend boxes [list [microns [$box yMin]] [microns [$box yMax]] [microns [$box xMax]]]
    }
    set boxes [lsort -real -index 0 $boxes]
    set strips {}
    set index 0
    foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
        lappend strips [list strip$index [lindex $lower 1] [lindex $upper 0] [tcl::mathfunc::min [lindex $lower 2] [lindex $upper 2]]]
        incr index
    }
    return $strips
}

# The message column as one rectangle with its keep-out, where the register tree must put no buffer
proc message_column {} {
    global macros
    set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
    foreach wrapper $macros(message) {
        set box [[sram_of $wrapper] getBBox]
        set x0 [expr {min($x0, [microns [$box xMin]])}]
        set y0 [expr {min($y0, [microns [$box yMin]])}]
        set x1 [expr {max($x1, [microns [$box xMax]])}]
        set y1 [expr {max($y1, [microns [$box yMax]])}]
    }
    return [list [expr {$x0 - $macros(keepout)}] [expr {$y0 - $macros(keepout)}] [expr {$x1 + $macros(keepout)}] [expr {$y1 + $macros(keepout)}]]
}

# Register clock pins on the clk net inside a message strip, {strip {iterms}}
proc strip_sinks {} {
    set found {}
    set strips [message_strips]
    foreach iterm [[[block] findNet clk] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_s?d[fl]} [[$inst getMaster] getName]]} continue
        lassign [centre [list $iterm]] x y
        foreach strip $strips {
            lassign $strip name y0 y1 x1
            if {$x < $x1 && $y > $y0 && $y < $y1} { dict lappend found $name $iterm }
        }
    }
    return $found
}

# Sinks sorted along the strip and cut into runs of at most max_fanout, each under a buffer at its
# centre; the runs' buffers again the same way, until one level has at most max_fanout buffers.
proc build_strip_leaves {strip sinks} {
    global branch_buffer clock_tree
    set loads $sinks
    set level 0
    while {[llength $loads] > $clock_tree(max_fanout) || $level == 0} {
        set keyed [lmap iterm $loads { list [lindex [centre [list $iterm]] 0] $iterm }]
        set ordered [lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }]
        set groups [expr {int(ceil([llength $ordered] / double($clock_tree(max_fanout))))}]
        set inputs {}
        for {set part 0} {$part < $groups} {incr part} {
            set members [lrange $ordered [expr {$part * [llength $ordered] / $groups}] [expr {($part + 1) * [llength $ordered] / $groups - 1}]]
            set name channel_clock_${strip}_level${level}_$part
            set output [add_clock_buffer $name $branch_buffer "" {*}[centre $members]]
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $output
            }
            lappend inputs [[[block] findInst $name] findITerm A]
        }
        set loads $inputs
        incr level
    }
    return [list $loads $level]
}

# Tree buffers that can take one more load, with their place and slow arrival
proc tree_sources {} {
    global clock_tree
    sta::worst_slack_cmd max
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ni $clock_tree(buffers) || ![regexp {^(clkbuf|delaybuf)} [$inst getName]]} continue
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {[llength [$net getITerms]] - 1 >= $clock_tree(max_fanout)} continue
        set arrival [slow_arrival $output]
        if {$arrival eq ""} continue
        set box [$inst getBBox]
        lappend found [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] $arrival]
    }
    return $found
}

proc feed_length {source driver mouth} {
    lassign $source name x y
    set corners [manhattan_path [list $x $y] $mouth]
    if {$mouth ne $driver} { lappend corners $driver }
    return [points_along $corners $::feed_spacing]
}

# Stages from the source to the sinks: each feed buffer, the driver and the branch's inner levels
proc pick_source {sources branch target stage_delay} {
    set best ""
    set best_error 1e9
    foreach source $sources {
        if {[lindex $source 3] > $target - $stage_delay} continue
        lassign [feed_length $source [dict get $branch driver] [dict get $branch mouth]] length points
        set stages [expr {[llength $points] + 1 + [dict get $branch inner]}]
        set error [expr {abs([lindex $source 3] + $stages * $stage_delay - $target)}]
        if {$error < $best_error} {
            set best $source
            set best_error $error
        }
    }
    if {$best eq ""} { error "no tree buffer is early enough to feed a branch with a target of $target ns" }
    return $best
}

proc build_feed {name source branch} {
    global branch_buffer
    set net [[[[block] findInst [lindex $source 0]] findITerm X] getNet]
    lassign [feed_length $source [dict get $branch driver] [dict get $branch mouth]] length points
    set index 0
    foreach point $points {
        set net [add_clock_buffer ${name}_feed$index $branch_buffer $net {*}$point]
        incr index
    }
    set net [add_clock_buffer $name $branch_buffer $net {*}[dict get $branch driver]]
    foreach iterm [dict get $branch loads] {
        $iterm disconnect
        $iterm connect $net
    }
    return [list $length $index]
}

proc remove_feed {name branch} {
    foreach iterm [dict get $branch loads] {
        $iterm disconnect
    }
    foreach inst [[block] getInsts] {
        if {[$inst getName] eq $name || [string match ${name}_feed* [$inst getName]]} {
            set net [[$inst findITerm X] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}

# The tree buffer that drives a built feed, and the number of feed buffers
proc feed_origin {name} {
    set inst [[block] findInst $name]
    set count 0
    while {1} {
        set driver ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "the feed of $name has no driver" }
        if {![string match ${name}_feed* [$driver getName]]} { break }
        set inst $driver
        incr count
    }
    set output [$driver findITerm X]
    return [list [$driver getName] [slow_arrival $output] $count]
}

proc branch_arrival {branch} {
    sta::worst_slack_cmd max
    set times {}
    foreach iterm [dict get $branch sinks] {
        set time [slow_arrival $iterm]
        if {$time eq ""} { error "[[$iterm getInst] getName] has no clock arrival" }
        lappend times $time
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Branches as built in the database: {name {loads sinks driver mouth offset inner}}
proc clock_branches {} {
    global sram_groups clock_tree
    set branches {}
    dict for {group wrappers} $sram_groups {
        set pins [lmap wrapper $wrappers { [sram_of $wrapper] findITerm A_CLK }]
        lassign [sram_group_places $wrappers] driver mouth
        dict set branches sram_clock_$group [dict create loads $pins sinks $pins driver $driver mouth $mouth \
            offset [expr {-$clock_tree(sram_advance)}] inner 0]
    }
    foreach strip [message_strips] {
        set name channel_clock_[lindex $strip 0]
        set top {}
        foreach inst [[block] getInsts] {
            if {[regexp "^${name}_level(\\d+)_\\d+\$" [$inst getName] -> level]} { lappend top [list $level $inst] }
        }
        if {![llength $top]} continue
        set inner [expr {[tcl::mathfunc::max {*}[lmap item $top { lindex $item 0 }]] + 1}]
        set loads [lmap item $top { if {[lindex $item 0] != $inner - 1} continue; [lindex $item 1] findITerm A }]
        set sinks {}
        foreach item $top {
            if {[lindex $item 0] != 0} continue
            foreach iterm [[[[lindex $item 1] findITerm X] getNet] getITerms] {
                if {[$iterm isInputSignal]} { lappend sinks $iterm }
            }
        }
        lassign [message_column] x0 y0 x1 y1
        set mouth [list [expr {$x1 + $::macros(keepout)}] [expr {([lindex $strip 1] + [lindex $strip 2]) / 2}]]
        dict set branches $name [dict create loads $loads sinks $sinks driver $mouth mouth $mouth offset 0.0 inner $inner]
    }
    return $branches
}

# Rounds of feeds for the named branches: built, measured at the slow corner after the edit script,
# and rebuilt from another tree buffer while they miss their target by more than the tolerance.
# The feeds load the tree, so the registers' mean is taken again in each round.
proc tune_branches {branches names rounds tolerance begin_edit end_edit stage_delays} {
    set pending $names
    set editing 0
    for {set round 1} {$round <= $rounds && [llength $pending]} {incr round} {
        set mean [register_mean]
        set sources [tree_sources]
        if {!$editing} { uplevel #0 $begin_edit }
        foreach name $pending {
            set branch [dict get $branches $name]
            set target [expr {$mean + [dict get $branch offset]}]
            set source [pick_source $sources $branch $target [dict get $stage_delays $name]]
            lassign [build_feed $name $source $branch] length feeds
            dict set chosen $name [list $source $feeds]
            puts [format "round %d %-28s from %-26s (%.3f ns) over %4.0f um, %d feed buffers, target %.3f" \
                $round $name [lindex $source 0] [lindex $source 3] $length $feeds $target]
        }
        uplevel #0 $end_edit
        set editing 0
        set mean [register_mean]
        set missed {}
        foreach name $pending {
            set branch [dict get $branches $name]
            lassign [dict get $chosen $name] source feeds
            set target [expr {$mean + [dict get $branch offset]}]
            set arrival [branch_arrival $branch]
            puts [format "round %d %-28s arrives %.3f ns, target %.3f" $round $name $arrival $target]
            if {abs($arrival - $target) > $tolerance && $round < $rounds} {
                set stages [expr {$feeds + 1 + [dict get $branch inner]}]
                dict set stage_delays $name [expr {($arrival - [lindex $source 3]) / $stages}]
                if {!$editing} { uplevel #0 $begin_edit }
                set editing 1
                remove_feed $name $branch
                lappend missed $name
            }
        }
        set pending $missed
    }
    if {$editing} { uplevel #0 $end_edit }
}

# Registers behind a clock gate, found by tracing each register's clock up through the tree
proc gated_registers {} {
    set gated {}
    set memo {}
    foreach iterm [clock_sink_pins] {
        set net [$iterm getNet]
        set behind_gate 0
        set path {}
        while {$net ne "NULL"} {
            set key [$net getName]
            if {[dict exists $memo $key]} { set behind_gate [dict get $memo $key]; break }
            lappend path $key
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
            }
            if {$driver eq ""} break
            if {[string match sg13g2_*lgcp* [[$driver getMaster] getName]]} { set behind_gate 1; break }
            set input [$driver findITerm A]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        foreach key $path { dict set memo $key $behind_gate }
        if {$behind_gate} { dict set gated [[$iterm getInst] getName] 1 }
    }
    return $gated
}

proc clock_sink_pins {} {
    set pins {}
    foreach inst [[block] getInsts] {
        if {![regexp {^sg13g2_s?d[fl]} [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm CLK]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { lappend pins $pin }
    }
    return $pins
}

# Mean slow arrival of the gated and of the free registers on clk
proc gated_and_free_means {gated} {
    lassign [::clock_arrival::measure clk] name pins means
    set sums {0.0 0.0}
    set counts {0 0}
    dict for {pin corners} $pins {
        if {![dict exists $corners slow]} continue
        set index [expr {[dict exists $gated [[sta::sta_to_db_inst [$pin instance]] getName]] ? 0 : 1}]
        lset sums $index [expr {[lindex $sums $index] + [sta::time_sta_ui [dict get $corners slow]]}]
        lset counts $index [expr {[lindex $counts $index] + 1}]
    }
    return [list [expr {[lindex $sums 0] / [lindex $counts 0]}] [expr {[lindex $sums 1] / [lindex $counts 1]}]]
}

# One buffer between the free registers' tree root and all its loads
proc delay_free_tree {index} {
    global branch_buffer
    set root [[block] findNet clk_regs]
    if {$root eq "NULL"} { error "no clk_regs net: the tree builder names its register tree otherwise" }
    set driver ""
    set loads {}
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend loads $iterm }
    }
    lassign [centre [list [$driver findITerm X]]] x y
    set net [add_clock_buffer clock_free_delay$index $branch_buffer $root $x $y]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}
