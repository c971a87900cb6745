# Spare cells of a database against flow/spare_mix.tcl: kinds, ties, open outputs, dont_touch and clocks
# (openroad -no_init -exit scripts/check_spares.tcl; CHECK_ODB)
source flow/settings.tcl
source flow/settings_lp.tcl

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}
proc pass {message} {
    puts "ok   $message"
}

# One line for a few misses, so that a broken database does not flood the log
proc judge {what misses} {
    if {[llength $misses]} {
        fail "$what: [llength $misses] misses, [join [lrange $misses 0 9] {; }][expr {[llength $misses] > 10 ? " ..." : ""}]"
    } else {
        pass $what
    }
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Tie cell kind that drives a pin's net, or ""
proc tie_behind {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver [driver_of $net]
    if {$driver eq "" || [master_of [$driver getInst]] ni $::synth(tie_cells)} { return "" }
    return [master_of [$driver getInst]]
}

# Port at the root of a clock pin, through buffers only, or what stops the trace
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "no net" }
        foreach bterm [$net getBTerms] { return "port [$bterm getName]" }
        set driver [driver_of $net]
        if {$driver eq ""} { return "undriven net [$net getName]" }
        set inst [$driver getInst]
        if {![string match [lindex $::synth(buffer_cells) 0] [master_of $inst]]} {
            return "[master_of $inst] [$inst getName]"
        }
        set iterm [$inst findITerm A]
    }
    return "no port within 64 buffers"
}

proc check {database} {
    global spare spare_mix synth scan

    if {![file exists $database]} {
        fail "missing $database"
        return
    }
    read_db $database
    set block [ord::get_db_block]
    source $spare(mix)

    # Spares by the kind in their names, checked against their masters
    set gates {}
    set flops {}
    set counts {}
    set misnamed {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_g\d+_(.+)_\d+$} [$inst getName] -> kind]} continue
        set master [master_of $inst]
        if {$master in $synth(tie_cells)} {
            if {$kind ne [regsub {^sg13g2_} $master {}]} { lappend misnamed "[$inst getName] is a $master" }
            continue
        }
        if {$kind eq "reg"} {
            if {![string match $scan(flop_pattern) $master]} { lappend misnamed "[$inst getName] is a $master" }
            lappend flops $inst

            # Repair may give a spare flop a stronger twin (a chain's last flop drives its scan_out),
            # which serves a fix as well, so it counts as the mix's flop of the same family.
            foreach kept [dict keys $spare_mix] {
                if {[regsub {_\d+$} $kept {}] eq [regsub {_\d+$} $master {}]} { set master $kept }
            }
        } else {
            if {$kind ne [regsub {^sg13g2_} $master {}]} { lappend misnamed "[$inst getName] is a $master" }
            lappend gates $inst
        }
        dict incr counts $master
    }
    judge "[llength $gates] spare gates and [llength $flops] spare registers named by kind" $misnamed

    set wrong {}
    dict for {master count} $spare_mix {
        set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
        if {$found != $count} { lappend wrong "$master $found of $count" }
    }
    dict for {master count} $counts {
        if {![dict exists $spare_mix $master]} { lappend wrong "$master $count, not in the mix" }
    }
    judge "counts by kind equal $spare(mix) ([dict size $spare_mix] kinds, [tcl::mathop::+ {*}[dict values $spare_mix]] spares)" $wrong

    # Gates: inputs on ties, output open, dont_touch on the gate, its ties and their nets
    set inputs {}
    set outputs {}
    set untouched {}
    set tie_nets {}
    foreach inst $gates {
        if {![$inst isDoNotTouch]} { lappend untouched [$inst getName] }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set name [$inst getName]/[[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                if {[$iterm getNet] ne "NULL"} { lappend outputs "$name on [[$iterm getNet] getName]" }
            } elseif {[tie_behind $iterm] eq ""} {
                lappend inputs $name
            } else {
                dict set tie_nets [$iterm getNet] 1
            }
        }
    }
    set tie_misses {}
    foreach net [dict keys $tie_nets] {
        set tie [[driver_of $net] getInst]
        if {![$tie isDoNotTouch] || ![$net isDoNotTouch]} { lappend tie_misses "[$tie getName] or [$net getName] lacks dont_touch" }
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads > $spare(tie_fanout)} { lappend tie_misses "[$net getName] has $loads loads" }
    }
    judge "every spare gate input on a tie net" $inputs
    judge "no spare gate output connected" $outputs
    judge "dont_touch on every spare gate" $untouched
    judge "[dict size $tie_nets] tie nets of the spare gates: dont_touch, at most $spare(tie_fanout) loads" $tie_misses

    # Registers: clock from the port through buffers, D low, RESET_B high, scan pins connected
    set clocks {}
    set data {}
    set scan_pins {}
    foreach inst $flops {
        set root [clock_root [$inst findITerm CLK]]
        if {$root ne "port $spare(clock)"} { lappend clocks "[$inst getName]: $root" }
        if {[tie_behind [$inst findITerm D]] ne [lindex $synth(tie_low) 0]} { lappend data "[$inst getName]/D" }
        if {[tie_behind [$inst findITerm RESET_B]] ne [lindex $synth(tie_high) 0]} { lappend data "[$inst getName]/RESET_B" }
        foreach pin {SCD SCE} {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL" || ([driver_of $net] eq "" && [llength [$net getBTerms]] == 0)} {
                lappend scan_pins "[$inst getName]/$pin"
            }
        }
    }
    judge "every spare register clocked from port $spare(clock) through buffers only" $clocks
    judge "every spare register's D on a tie-low and RESET_B on a tie-high" $data
    judge "every spare register's SCD and SCE driven" $scan_pins
}

if {![info exists ::env(CHECK_ODB)]} {
    fail "CHECK_ODB names no database"
} elseif {[catch {check $::env(CHECK_ODB)} message]} {
    fail "check stopped: $message"
}
if {$failures} {
    puts "check_spares: $failures failed"
    exit 1
}
puts "check_spares: passed"
