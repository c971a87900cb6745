# Procedures used by the stage scripts
source flow/settings.tcl
source $build_dir/macros.tcl
set_thread_count $threads
file mkdir $report_dir

proc read_kit {} {
    global tech_lef cell_lef cell_lib macro_masters macro_lef macro_lib
    read_lef $tech_lef
    read_lef $cell_lef
    foreach name $macro_masters { read_lef $macro_lef($name) }
    read_liberty $cell_lib(slow)
    foreach name $macro_masters { read_liberty $macro_lib($name,slow) }
}

proc load_stage {name} {
    global build_dir
    read_kit
    read_db $build_dir/$name.odb
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb.partial
    file rename -force $build_dir/$name.odb.partial $build_dir/$name.odb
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

# check_setup must be clean. Until the chains are stitched, the scan data and enable pins that
# scan_replace left open are the only unconstrained endpoints allowed, and they are counted.
proc check_constraints {} {
    global scan
    tee -quiet -variable problems {check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}
    tee -quiet -variable endpoints {check_setup -verbose -unconstrained_endpoints}
    set open_scan_pins 0
    set unconstrained {}
    foreach line [split $endpoints "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        if {$scan(chains) == 0 && [regexp {/(SCD|SCE)$} $name] && [[sta::find_pin $name] net] eq "NULL"} {
            incr open_scan_pins
            continue
        }
        lappend unconstrained $name
    }
    if {[string trim $problems] ne "" || [llength $unconstrained]} {
        error "constraints are incomplete:\n$problems\n[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 19]"
    }
    puts "check_setup clean, $open_scan_pins open scan pins left for stitching"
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
