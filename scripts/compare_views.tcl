# Liberty arcs of the hand-off views against the flat block's own timing at one corner (VIEW_CORNER)
source flow/lib.tcl
set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views
set liberty $views_dir/jaufen_ldpc.$corner.lib
set spef $views_dir/jaufen_ldpc.$corner.spef
set model_sdc $build_dir/timing_model.func.sdc
set report $report_dir/compare_views.$corner.txt

# The model reads an output's wire at no external load, which leaves a few ps
# of the chip's load out on the long edge nets. More than this means a wrong arc.
set limit_ns 0.010

proc fail {message} {
    puts stderr "compare-views: $message"
    exit 1
}

foreach path [list $liberty $spef $model_sdc] {
    if {![file exists $path]} { fail "no $path; run make views first" }
}

# Sampled ports and the clock of their budget in the SDC
set sampled_inputs {
    key_in_valid clk  key_in_data[0] clk  key_in_data[31] clk  syn_in_valid clk  syn_in_data[0] clk
    rvl_out_ready clk  key_out_ready clk  scan_in[0] clk  scan_in[14] clk
    hsel hclk  hwrite hclk  htrans[1] hclk  haddr[2] hclk  hwdata[0] hclk  hwdata[31] hclk  hready hclk
    scan_in[15] hclk
}
set sampled_outputs {
    key_in_ready clk  syn_in_ready clk  rvl_out_valid clk  rvl_out_data[0] clk  key_out_valid clk
    key_out_last clk  key_out_data[0] clk  key_out_data[31] clk  scan_out[0] clk
    hrdata[0] hclk  hrdata[31] hclk  hreadyout hclk  hresp hclk  irq hclk  scan_out[15] hclk
}

# Liberty tables: {pin related_pin timing_type table} -> {index values}, and each pin's capacitance
proc read_liberty_arcs {path} {
    set channel [open $path]
    set arcs {}
    set capacitance {}
    set pin ""
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^pin\("([^"]+)"\)} $line -> pin]} {
            set related ""
            set type ""
        } elseif {[regexp {^bus\(} $line]} {
            set pin ""
        } elseif {[regexp {^timing\(\)} $line]} {
            set related ""
            set type ""
            set index {}
        } elseif {[regexp {^capacitance : ([-0-9.eE]+);} $line -> value] && $pin ne ""} {
            dict set capacitance $pin $value
        } elseif {[regexp {^related_pin : "([^"]+)";} $line -> related]} {
        } elseif {[regexp {^timing_type : (\w+);} $line -> type]} {
        } elseif {[regexp {^(\w+)\((\w+)\) \{} $line -> table]} {
            set index {}
        } elseif {[regexp {^index_1\("([^"]+)"\);} $line -> numbers]} {
            set index [split [string map {" " ""} $numbers] ,]
        } elseif {[regexp {^values\("([^"]+)"\);} $line -> numbers]} {
            dict set arcs [list $pin $related $type $table] [list $index [split [string map {" " ""} $numbers] ,]]
        }
    }
    close $channel
    return [list $arcs $capacitance]
}

# Linear in the load, and beyond the end points, as OpenSTA looks up a one-axis table
proc table_value {index values load} {
    if {[llength $index] == 0} { return [lindex $values 0] }
    set last [expr {[llength $index] - 2}]
    set at 0
    while {$at < $last && $load > [lindex $index [expr {$at + 1}]]} { incr at }
    lassign [lrange $index $at [expr {$at + 1}]] x0 x1
    lassign [lrange $values $at [expr {$at + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc ns {seconds} {
    return [sta::time_sta_ui $seconds]
}

lassign [read_liberty_arcs $liberty] liberty_arcs liberty_caps
if {![dict size $liberty_arcs]} { fail "$liberty holds no timing arcs" }

if {$corner eq "typ"} {
    set cell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    foreach name $macro_masters {
        set macro_lib($name,typ) $macro_lib($name,typical)
    }
}
load_stage final $corner
set ::clock_tree_built 1
suppress_message STA 1010

# The model's constraints, as flow/views.tcl reads them
read_constraints $model_sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
read_spef $spef

# write_timing_model sets derating and port delays aside, and the chip adds its
# own uncertainty to the model's arcs, so the flat block is timed without
# derating or uncertainty. A port's requirement then follows from its slack.
unset_timing_derate
unset_clock_uncertainty -setup -hold [all_clocks]

# Flat requirements at the input ports: {pin clock timing_type table} -> ns
# The model takes the input at time 0 against a clock edge at time 0 at its pin.
# With the port's arrival from the SDC, setup is then the period less arrival
# and slack, and hold is the arrival less slack.
set flat {}
foreach {port clock} $sampled_inputs {
    foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay min_max \
            -group_path_count 100000 -endpoint_path_count 1]
        foreach end $ends {
            if {![$end is_check] || [get_full_name [$end target_clk]] ne $clock} continue
            set role [$end check_role]
            if {$role ni {setup hold}} continue
            set path [$end path]
            set arrival [[$path start_path] arrival]
            set capture [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
            if {$role eq "setup"} {
                set value [expr {[[$end target_clk] period] - $arrival - [$end slack]}]
            } else {
                set value [expr {$arrival - [$end slack]}]
            }
            set key [list $port $clock ${role}_$capture ${edge}_constraint]
            set value [ns $value]
            if {![dict exists $flat $key] || $value > [dict get $flat $key]} { dict set flat $key $value }
        }
    }
}

# Flat clock-to-output delays at the SDC's load: {pin clock rising_edge table} -> ns
# The model tabulates an output arc over the whole load of the port's net, and
# gives the block's own part as the pin's capacitance, so the table is read at
# that capacitance plus the external load.
set loads {}
foreach {port clock} $sampled_outputs {
    dict set loads $port [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]
    foreach edge {rise fall} {
        set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay max \
            -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] != 1} { fail "$port: no $edge path from $clock" }
        set end [lindex $ends 0]
        if {![regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^]) } [[$end path] tag] -> launch_clock launch]
                || $launch_clock ne $clock} {
            fail "$port: no launching clock edge in the path tag"
        }
        dict set flat [list $port $clock [expr {$launch eq "^" ? "rising_edge" : "falling_edge"}] cell_$edge] \
            [ns [$end data_arrival_time]]
    }
}

# Every flat arc against its Liberty arc, and every Liberty arc of a sampled pin against the flat one
set sampled [dict merge $sampled_inputs $sampled_outputs]
set arcs_of_pin [dict map {port clock} $sampled { expr 0 }]
set lines {}
set worst 0.0
set worst_key ""
set compared 0
set skipped 0
dict for {key flat_value} $flat {
    lassign $key port clock type table
    if {![dict exists $liberty_arcs $key]} { fail "no Liberty arc for $key" }
    lassign [dict get $liberty_arcs $key] index values
    if {[dict exists $loads $port]} {
        set load [expr {[dict get $liberty_caps $port] + [dict get $loads $port]}]
    } else {
        set load 0.0
    }
    set model_value [table_value $index $values $load]
    set difference [expr {$model_value - $flat_value}]
    lappend lines [format "%-18s %-5s %-14s %-16s %9.5f %9.5f %8.5f" $port $clock $type $table $model_value $flat_value $difference]
    if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_key $key
    }
    incr compared
    dict incr arcs_of_pin $port
}
dict for {key value} $liberty_arcs {
    lassign $key port clock type table
    if {![dict exists $sampled $port] || $table ni {rise_constraint fall_constraint cell_rise cell_fall}} continue
    if {$clock ne [dict get $sampled $port]} {
        incr skipped
        continue
    }
    if {![dict exists $flat $key]} { fail "Liberty arc $key has no flat path" }
}
dict for {port count} $arcs_of_pin {
    if {$count == 0} { fail "$port: no arc on either side" }
}

set channel [open $report w]
puts $channel "# $liberty against the flat block, $spef, $model_sdc, no derating or uncertainty"
puts $channel [format "%-18s %-5s %-14s %-16s %9s %9s %8s" pin clock timing_type table liberty flat difference]
puts $channel [join $lines \n]
close $channel
puts "compare-views $corner: $compared arcs of [dict size $sampled] pins compared, $skipped Liberty arcs to the other clock not compared"
puts [format "compare-views $corner: worst difference %+.4f ns, %s" $worst $worst_key]
if {abs($worst) > $limit_ns} { fail "$corner: the worst difference exceeds $limit_ns ns" }
