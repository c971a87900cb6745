# Procedures used by the stage scripts
source flow/settings.tcl
source $build_dir/macros.tcl
# FLOW_THREADS lowers the count for a second job beside a running one
if {[info exists ::env(FLOW_THREADS)]} { set threads $::env(FLOW_THREADS) }
set_thread_count $threads
file mkdir $report_dir

proc read_kit {{corners slow}} {
    global tech_lef cell_lef cell_lib macro_masters macro_lef macro_lib
    set ::loaded_corners $corners
    read_lef $tech_lef
    read_lef $cell_lef
    foreach name $macro_masters { read_lef $macro_lef($name) }
    if {[llength $corners] == 1} {
        read_liberty $cell_lib($corners)
        foreach name $macro_masters { read_liberty $macro_lib($name,$corners) }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $cell_lib($corner)
        foreach name $macro_masters { read_liberty -corner $corner $macro_lib($name,$corner) }
    }
}

proc load_stage {name {corners slow}} {
    global build_dir
    read_kit $corners
    read_db $build_dir/$name.odb
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb.partial
    file rename -force $build_dir/$name.odb.partial $build_dir/$name.odb
}

# Layer and wire RC for the placement and routing estimates: the kit flow's nominal values, with
# each loaded corner's capacitance scaled by rc_scale. Via lines have no capacitance and stay.
proc set_corner_rc {} {
    global platform_dir rc_scale
    set channel [open $platform_dir/setRC.tcl]
    set lines [split [read $channel] "\n"]
    close $channel
    set scaled 0
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] ni {set_layer_rc set_wire_rc}} { error "setRC.tcl: unexpected line: $line" }
        set at [lsearch -exact $words -capacitance]
        if {$at < 0} {
            {*}$words
            continue
        }
        set nominal [lindex $words [expr {$at + 1}]]
        foreach corner $::loaded_corners {
            set args [lreplace $words [expr {$at + 1}] [expr {$at + 1}] [expr {$nominal * $rc_scale($corner)}]]
            if {[llength $::loaded_corners] > 1} { lappend args -corner $corner }
            {*}$args
        }
        incr scaled
    }
    if {$scaled == 0} { error "setRC.tcl holds no capacitance" }
}

# Parasitics of the routed design: one nominal extraction, written as BASE.CORNER.spef for each
# corner with its capacitance scaled by rc_scale in the SPEF's C_UNIT
proc extract_corner_spefs {base corners} {
    global platform_dir rc_scale
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $base.spef
    foreach corner $corners {
        scale_spef $base.spef $base.$corner.spef $rc_scale($corner)
    }
    file delete $base.spef
}

proc scale_spef {source target scale} {
    set input [open $source]
    set header {}
    while {[gets $input line] >= 0} {
        if {[string match {\*NAME_MAP*} $line] || [string match {\*D_NET*} $line]} break
        lappend header $line
    }
    set units [lsearch -all -regexp $header {^\*C_UNIT }]
    if {[llength $units] != 1 || ![regexp {^\*C_UNIT 1 PF$} [lindex $header $units]]} {
        error "$source: expected one '*C_UNIT 1 PF' line in the header"
    }
    set header [lreplace $header $units $units "*C_UNIT $scale PF"]
    set output [open $target.partial w]
    puts $output [join $header "\n"]
    puts $output $line
    fcopy $input $output
    close $input
    close $output
    file rename -force $target.partial $target
}

proc read_corner_spefs {base} {
    foreach corner $::loaded_corners {
        if {[llength $::loaded_corners] > 1} {
            read_spef -corner $corner $base.$corner.spef
        } else {
            read_spef $base.$corner.spef
        }
    }
}

# Detailed route, then rounds of antenna repair on the routed wires, each followed by a new route of
# what changed, until check_antennas is clean or the rounds are spent. Fill makes room for diodes.
proc route_and_repair_antennas {stage} {
    global repair report_dir routing
    detailed_route -output_drc $report_dir/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
    set round 0
    while {[set count [check_antennas -report_file $report_dir/${stage}_antennas.txt]] > 0} {
        if {[incr round] > $repair(antenna_rounds)} break
        puts "antenna round $round: $count nets"
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
        filler_placement $routing(fill_cells)
        check_placement
        global_connect
        detailed_route -output_drc $report_dir/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
    }
    puts "$count nets break an antenna rule after $stage"
}

proc set_global_routing_layers {} {
    global routing
    set_routing_layers -signal $routing(min_layer)-$routing(max_layer) -clock $routing(min_layer)-$routing(max_layer)
    foreach {layer adjustment} $routing(adjustment) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {value} {
    return [expr {double($value) / [[block] getDefUnits]}]
}

# OpenSTA only warns about a name that matches nothing. Such a constraint is dropped without a trace,
# so we read the SDC with its log captured and stop on any of those warnings.
proc read_constraints {path} {
    tee -variable output [list source $path]
    set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*(?:not found|no valid objects).*$} $output]
    if {[llength $unmatched]} {
        error "$path names objects that do not exist:\n[join $unmatched \n]"
    }
}

# The SRAM inside a wrapper instance
proc sram_of {wrapper} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $wrapper.* [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one SRAM inside $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

# The flow times the functional SDC with scan_en and test_mode left free, so that shift and reset
# bypass paths get their repairs too. Sign-off holds both by case analysis in each mode and never
# times a change of either, so the flow does not time paths from them.
proc read_flow_constraints {} {
    read_constraints constraints/jaufen_ldpc.func.sdc
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_false_path -from [get_ports {scan_en test_mode}]
}

# The port behind a pin, through buffers, or "" where logic drives it
proc port_behind {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return "" }
        set iterm [[$driver getInst] findITerm A]
    }
}

# check_setup must be clean. Before the chains are stitched, the scan data and enable pins that
# scan_replace left open are the only unconstrained endpoints allowed, and they are counted.
# Pins fed only by scan_en or test_mode (the clock gates' SCE) lose their paths to the flow's false
# paths, and are counted too.
proc check_constraints {{stitched 1}} {
    global scan
    tee -quiet -variable problems {check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}
    tee -quiet -variable endpoints {check_setup -verbose -unconstrained_endpoints}
    set open_scan_pins 0
    set test_control_pins 0
    set unconstrained {}
    foreach line [split $endpoints "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        if {!$stitched && [regexp {/(SCD|SCE)$} $name] && [[sta::find_pin $name] net] eq "NULL"} {
            incr open_scan_pins
            continue
        }
        set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
        if {$iterm ne "NULL" && [port_behind $iterm] in [list $scan(enable) $scan(test_mode)]} {
            incr test_control_pins
            continue
        }
        lappend unconstrained $name
    }
    if {[string trim $problems] ne "" || [llength $unconstrained]} {
        error "constraints are incomplete:\n$problems\n[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 19]"
    }
    puts "check_setup clean, $open_scan_pins open scan pins left for stitching, $test_control_pins pins fed only by test controls"
}

# Slack summary and worst paths of a stage, in nanoseconds
proc report_timing_summary {stage} {
    global report_dir place
    report_checks -path_delay max -group_path_count $place(worst_paths) -sort_by_slack -fields {slew cap fanout} > $report_dir/${stage}_setup_paths.txt
    report_checks -path_delay min -group_path_count $place(worst_paths) -sort_by_slack > $report_dir/${stage}_hold_paths.txt
    set summary [open $report_dir/${stage}_timing.txt w]
    foreach {name side} {setup max hold min} {
        set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
        puts $summary [format "%s_wns_ns %.3f" $name $worst]
        puts $summary [format "%s_tns_ns %.3f" $name $total]
        puts $summary [format "%s_failing_endpoints %d" $name [sta::endpoint_violation_count $side]]
    }
    close $summary
    puts [read [open $report_dir/${stage}_timing.txt]]
}

# Corners of a polygon outline in microns, as {x y} pairs
proc outline_points {polygon} {
    set vector [$polygon getPoints]
    set points {}
    for {set index 0} {$index < [odb::Points_size $vector]} {incr index} {
        set point [odb::Points_get $vector $index]
        set corner [list [microns [$point x]] [microns [$point y]]]
        if {$corner ne [lindex $points 0] && $corner ne [lindex $points end]} { lappend points $corner }
    }

    # Drop the points that lie on a straight run, which a polygon read back from the database has
    set corners {}
    set count [llength $points]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $points [expr {($index - 1 + $count) % $count}]] x_before y_before
        lassign [lindex $points $index] x y
        lassign [lindex $points [expr {($index + 1) % $count}]] x_after y_after
        if {($x_before == $x && $x == $x_after) || ($y_before == $y && $y == $y_after)} continue
        lappend corners [list $x $y]
    }
    return $corners
}

# Inner corner of the L's notch: the one vertex that lies on no side of the bounding box
proc notch_corner {polygon} {
    set points [outline_points $polygon]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set inner {}
    foreach point $points {
        lassign $point x y
        if {$x ni [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
                && $y ni [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]} {
            lappend inner $point
        }
    }
    if {[llength $points] != 6 || [llength $inner] != 1} {
        error "the outline [join $points] is not an L"
    }
    return [lindex $inner 0]
}

# Clock arrivals from the SDC helper's latencies, midway between early and late: {clock {pin {corner ns}}}
proc clock_arrivals {} {
    set found {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict set found $clock [sta::get_full_name $pin] $corner [sta::time_sta_ui $time]
            }
        }
    }
    return $found
}

proc is_sram_pin {name} {
    if {![string match */A_CLK $name]} { return 0 }
    return [[[[block] findInst [file dirname $name]] getMaster] isBlock]
}

# Registers' mean at a corner less each SRAM clock pin's arrival: {pin ns}
proc sram_advances {corner} {
    set arrivals [dict get [clock_arrivals] clk]
    set registers {}
    set srams {}
    dict for {pin corners} $arrivals {
        if {[is_sram_pin $pin]} { lappend srams $pin [dict get $corners $corner] } else { lappend registers [dict get $corners $corner] }
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    return [dict map {pin time} $srams { expr {$mean - $time} }]
}

# Insertion delay and spread of each clock at each corner, SRAM pins apart
proc report_clock_arrivals {stage} {
    global report_dir
    set summary [open $report_dir/${stage}_clocks.txt w]
    puts $summary [format "%-6s %-6s %-9s %6s %8s %8s %8s %8s" clock corner sinks count min_ns mean_ns max_ns spread_ns]
    set advances {}
    dict for {clock pins} [clock_arrivals] {
        set groups {}
        dict for {pin corners} $pins {
            set kind [expr {[is_sram_pin $pin] ? "srams" : "registers"}]
            dict for {corner time} $corners { dict lappend groups "$corner $kind" $time }
        }
        foreach key [lsort [dict keys $groups]] {
            set times [dict get $groups $key]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            puts $summary [format "%-6s %-6s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $clock {*}$key [llength $times] $low $mean $high [expr {$high - $low}]]
            dict set means $clock {*}$key $mean
        }
    }
    puts $summary ""
    puts $summary [format "%-28s %-6s %10s %10s" sram_clock_pin corner arrival_ns advance_ns]
    dict for {pin corners} [dict get [clock_arrivals] clk] {
        if {![is_sram_pin $pin]} continue
        dict for {corner time} $corners {
            puts $summary [format "%-28s %-6s %10.3f %10.3f" $pin $corner $time [expr {[dict get $means clk $corner registers] - $time}]]
        }
    }
    close $summary
    puts [read [open $report_dir/${stage}_clocks.txt]]
}
