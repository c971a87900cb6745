# Clock insertion, skew, SRAM advance and clock-path slew of a layout database at one corner
# (openroad -no_init -exit scripts/check_clocks.tcl; CHECK_ODB, CHECK_CORNER, CHECK_SDC, CHECK_REPORT)
source flow/settings.tcl
set database $::env(CHECK_ODB)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set report_path $::env(CHECK_REPORT)
set mode [lindex [split [file rootname [file tail $sdc]] .] end]

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}

foreach path [list $database $sdc] {
    if {![file exists $path]} {
        puts "FAIL missing $path"
        exit 1
    }
}
read_db $database
set block [ord::get_db_block]

# Kit views of this corner only, for the cells and for each SRAM in the database
set cell_views [dict create \
    slow $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    typ $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    fast $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set sram_corners [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]
if {![dict exists $cell_views $corner]} {
    puts "FAIL unknown corner $corner"
    exit 1
}
set views [list [dict get $cell_views $corner]]
set sram_masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master ni $sram_masters} {
        lappend sram_masters $master
        lappend views $sram_dir/lib/${master}_[dict get $sram_corners $corner].lib
    }
}
foreach view $views {
    if {![file exists $view]} {
        puts "FAIL missing $view"
        exit 1
    }
    read_liberty $view
}

# Clock networks from the ports
# Buffers, inverters and clock gates pass the clock on. Register and SRAM clock pins are the
# sinks, antenna diodes are passed over, and any other load is listed.
proc passes_clock {master} {
    if {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]} { return {A X 0} }
    if {[regexp {^sg13g2_inv_\d+$} $master]} { return {A Y 1} }
    if {[regexp {^sg13g2_s?lgcp_\d+$} $master]} { return {CLK GCLK 0} }
    return ""
}

proc trace_clock {port} {
    set sinks {}
    set tree_pins {}
    set other {}
    set direct 0
    set bterm [[ord::get_db_block] findBTerm $port]
    set queue [list [list [$bterm getNet] 0 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted depth
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getType] eq "CORE_ANTENNACELL"} continue
            set pin_name [$inst getName]/[[$iterm getMTerm] getName]
            set through [passes_clock [$master getName]]
            if {$through ne "" && [[$iterm getMTerm] getName] eq [lindex $through 0]} {
                lappend tree_pins $pin_name
                set output [$inst findITerm [lindex $through 1]]
                lappend tree_pins [$inst getName]/[lindex $through 1]
                set next [$output getNet]
                if {$next ne "NULL"} {
                    lappend queue [list $next [expr {$inverted ^ [lindex $through 2]}] [expr {$depth + 1}]]
                }
            } elseif {[$master isBlock] || [regexp {^sg13g2_s?d[fl]} [$master getName]]} {
                lappend sinks [list $pin_name $inverted [$master isBlock]]
                lappend tree_pins $pin_name
                if {$depth == 0} { incr direct }
            } else {
                lappend other $pin_name
            }
        }
    }
    return [list $sinks $tree_pins $other $direct]
}

set clocks {clk hclk}
set networks {}
foreach clock $clocks {
    dict set networks $clock [trace_clock $clock]
}

# Without a tree every sink hangs on the port's own net
set tree_missing 0
foreach clock $clocks {
    lassign [dict get $networks $clock] sinks tree_pins other direct
    if {![llength $sinks]} {
        fail "$clock reaches no register"
        set tree_missing 1
    } elseif {$direct > 0} {
        fail "$clock has no clock tree in $database: [llength $sinks] sinks, $direct of them on the port's own net"
        set tree_missing 1
    }
    if {[llength $other]} {
        fail "$clock also drives [llength $other] pins that are neither tree nor sink: [lrange $other 0 4]"
    }
}
if {$tree_missing} {
    puts "check_clocks: $failures failed"
    exit 1
}

# Parasitics: extracted when the database is routed, estimated from placement otherwise
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
source $platform_dir/setRC.tcl
if {$routed} {
    set parasitics "extracted"
    set spef [file rootname $report_path].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    # The corner's wire capacitance, as the flow and sign-off take it: the SPEF's C_UNIT scaled
    set channel [open $spef]
    set text [read $channel]
    close $channel
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $rc_scale($corner) PF" text] != 1} {
        fail "$spef: no '*C_UNIT 1 PF' line to scale"
    }
    set channel [open $spef w]
    puts -nonewline $channel $text
    close $channel
    read_spef $spef
} else {
    set parasitics "estimated from placement"
    estimate_parasitics -placement
}

# Mode constraints
# set_max_transition is wrapped before the SDC is read, to collect the clock-path limits it sets.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value [lindex [lsearch -all -inline -regexp $args {^[0-9.]+$}] 0]
        foreach object [lsearch -all -inline -not -regexp $args {^(-\w+|[0-9.]+)$}] {
            foreach clock $object { lappend ::clock_slew_limits [get_name $clock] $value }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
report_worst_slack -max > /dev/null
# The SDC's clock at each clock port
set clock_names {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_names [get_full_name $source] [get_name $clock]
    }
}
foreach port $clocks {
    if {![dict exists $clock_names $port]} {
        puts "FAIL $sdc defines no clock on $port"
        exit 1
    }
}
tee -quiet -variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "no parasitic annotation report"
    set unannotated "?"
}

# Latency of the rising edge at each sink, midway between early and late
proc latency {pin_name inverted clock} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} { return "" }
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL"} { return "" }
        lappend times [sta::time_sta_ui [$path arrival]]
    }
    set edge [sta::time_sta_ui [[sta::find_clock [dict get $::clock_names $clock]] time [expr {$inverted ? "fall" : "rise"}]]]
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2 - $edge}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set report [open $report_path w]
puts $report "database $database, mode $mode, corner $corner, parasitics $parasitics ($unannotated drivers unannotated)"
puts $report "latency: rising edge at the pin, midway between early and late arrival"
puts $report ""
puts $report [format "%-5s %-10s %6s %9s %9s %9s %9s" clock sinks count min_ns mean_ns max_ns skew_ns]
set register_mean {}
set sram_latency {}
foreach clock $clocks {
    lassign [dict get $networks $clock] sinks tree_pins other direct
    set all {}
    set registers {}
    set missing {}
    foreach sink $sinks {
        lassign $sink pin_name inverted is_sram
        set time [latency $pin_name $inverted $clock]
        if {$time eq ""} {
            lappend missing $pin_name
            continue
        }
        lappend all $time
        if {$is_sram} {
            dict set sram_latency $clock $pin_name $time
        } else {
            lappend registers $time
        }
    }
    if {[llength $missing]} {
        fail "$clock: no arrival at [llength $missing] sinks: [lrange $missing 0 4]"
    }
    if {![llength $registers]} {
        fail "$clock: no register has an arrival"
        continue
    }
    dict set register_mean $clock [mean $registers]
    foreach {label times} [list registers $registers with_srams $all] {
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $report [format "%-5s %-10s %6d %9.3f %9.3f %9.3f %9.3f" $clock $label [llength $times] $low [mean $times] $high [expr {$high - $low}]]
    }
    set skew [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
    if {![dict exists $clock_tree(skew_limit) $clock $corner]} {
        fail "flow/settings.tcl gives no skew limit for $clock at $corner"
    } elseif {$skew > [dict get $clock_tree(skew_limit) $clock $corner]} {
        fail [format "%s: register skew %.3f ns at %s, limit %.3f ns" $clock $skew $corner [dict get $clock_tree(skew_limit) $clock $corner]]
    }
}

# SRAM clock pins against the registers' mean on clk
# The flow plans them 1.2 ns early at the slow corner, to give the SRAM inputs their hold, and
# accepts 1.0 to 1.5 ns. The fast corner is reported only.
set advance_low 1.0
set advance_high 1.5
puts $report ""
puts $report [format "%-28s %10s %10s" sram_clock_pin latency_ns advance_ns]
set sram_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr sram_count }
}
set sram_found [expr {[dict exists $sram_latency clk] ? [dict size [dict get $sram_latency clk]] : 0}]
if {$sram_found != $sram_count || !$sram_count} {
    fail "$sram_found of $sram_count SRAM clock pins timed on clk"
}
if {[dict exists $sram_latency clk] && [dict exists $register_mean clk]} {
    foreach pin [lsort [dict keys [dict get $sram_latency clk]]] {
        set time [dict get $sram_latency clk $pin]
        set advance [expr {[dict get $register_mean clk] - $time}]
        puts $report [format "%-28s %10.3f %10.3f" $pin $time $advance]
        if {$corner eq "slow" && ($advance < $advance_low || $advance > $advance_high)} {
            fail [format "%s is %.3f ns ahead of the registers' mean at the slow corner, planned %.1f to %.1f" $pin $advance $advance_low $advance_high]
        }
    }
}

# Clock-path slew, at every pin of the tree
puts $report ""
if {![llength $clock_slew_limits]} {
    puts $report "clock-path slew: $sdc sets no set_max_transition -clock_path, so none is checked"
} else {
    foreach {name limit} $clock_slew_limits {
        set clock ""
        dict for {port clock_name} $clock_names {
            if {$clock_name eq $name && [dict exists $networks $port]} { set clock $port }
        }
        if {$clock eq ""} {
            fail "$sdc limits the clock-path slew of $name, which comes from no clock port"
            continue
        }
        set tree_pins [lsort -unique [lindex [dict get $networks $clock] 1]]
        set worst 0.0
        set worst_pin ""
        set over {}
        foreach pin_name $tree_pins {
            set slew [get_property [get_pins $pin_name] slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $pin_name
            }
            if {$slew > $limit} { lappend over $pin_name }
        }
        puts $report [format "clock-path slew %-5s %6d pins, worst %.3f ns at %s, limit %.3f ns" $clock [llength $tree_pins] $worst $worst_pin $limit]
        if {[llength $over]} {
            fail [format "%s: %d clock-tree pins over the %.3f ns clock-path limit, worst %.3f ns at %s" $clock [llength $over] $limit $worst $worst_pin]
        }
    }
}
close $report
puts [read [open $report_path]]

if {$failures} {
    puts "check_clocks ($mode, $corner): $failures failed"
    exit 1
}
puts "check_clocks ($mode, $corner): passed"
