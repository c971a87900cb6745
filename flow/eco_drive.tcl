# Drive of the nets that come within drive(margin) percent of a slew or capacitance limit on their
# extracted routes, for the ECO rounds (flow/eco.tcl)
#
# repair_design sizes and buffers a net by its Steiner tree, which runs straight through the SRAMs.
# A net into or out of a message channel is routed round the column through the channel's mouth, at
# up to three times that length, so repair finds nothing to do on it, and the buffers that it does
# insert are judged with no wire at all (EST-0027). Here the net's extracted parasitics decide:
#  - a net driven by a buffer or an inverter: the driver takes the next size up until every pin of
#    the net is within drive(target) of its limits, judged on the same extracted net; where the
#    largest size still leaves a pin within drive(margin) of its limit, the wire is resistive, and a
#    buffer beside that pin takes it;
#  - any other driver (a register, a mux, an SRAM output): a buffer beside the driver takes the loads
#    that lie further away than drive(reach), so that the driver keeps a short wire. Its net's
#    parasitics are out of date until the next extraction; the next round judges that buffer and
#    sizes it by the first rule;
#  - a driver over its fanout limit, which the antenna diodes of a new long route cause: see
#    split_fanout.
# Every change is listed in REPORT_DIR/STAGE_drive.txt. New cells are named drive_STAGE_N: a name
# must not begin with a digit, as the stage names do, or the Verilog netlist cannot be read.

# Every data line of report_check_types output, as {kind pin limit value}; any other line stops
proc limit_lines {text} {
    set found {}
    set kind {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^-+$} $line]} continue
        if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} continue
        if {[regexp {^Pin\s+Limit\s+(Slew|Cap|Fanout)\s+Slack$} $line]} continue
        # OpenSTA leaves the slack of a fanout one over its limit blank
        if {$kind eq "" || ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]*)\s*\((MET|VIOLATED)\)$} \
                $line -> pin limit value slack verdict]} {
            error "limit_lines: unparsed line: $line"
        }
        lappend found [list $kind [string map {\\ {}} $pin] $limit $value]
    }
    return $found
}

# The lines whose value is over the limit less the margin in percent; a fanout only when over
proc near_limit {lines margin} {
    set found {}
    foreach line $lines {
        lassign $line kind pin limit value
        if {$kind eq "fanout" ? $value > $limit : $value > $limit * (1.0 - $margin / 100.0)} { lappend found $line }
    }
    return $found
}

# Largest share of its limit that any pin of the net reaches at any loaded corner, and that pin
proc worst_share {net} {
    tee -quiet -variable text [list report_check_types -max_slew -max_capacitance -net $net -max_count 100000 -digits 4]
    set worst 0.0
    set at ""
    foreach line [limit_lines $text] {
        lassign $line kind pin limit value
        if {$value / $limit > $worst} {
            set worst [expr {$value / $limit}]
            set at $pin
        }
    }
    return [list $worst $at]
}

# The timing graph's pin of a database pin
proc sta_pin {iterm} {
    set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "sta_pin: $name not found" }
    return $pin
}

proc pin_location {iterm} {
    set at [$iterm getAvgXY]
    if {[lindex $at 0]} { return [lrange $at 1 2] }
    set box [[$iterm getInst] getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# A fanout over the limit after an ECO route comes from the antenna diodes that a long new route
# needed at its far loads. A buffer among the far loads takes them; their diodes go, since the new
# net is short, and the long wire now ends at the buffer's input alone, which the antenna rounds
# after the next route protect.
proc split_fanout {stage count log name driver loads limit} {
    global drive
    set units [[block] getDefUnits]
    lassign [pin_location $driver] x y
    set far {}
    set diodes {}
    foreach iterm $loads {
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
            lappend diodes $iterm
            continue
        }
        lassign [pin_location $iterm] lx ly
        if {abs($lx - $x) + abs($ly - $y) > $drive(reach) * $units} { lappend far $iterm }
    }
    if {![llength $far]} {
        puts $log "$name: fanout [llength $loads] over $limit with no load beyond reach of the driver; left as it is"
        return
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $far {
        lassign [pin_location $iterm] lx ly
        set sum_x [expr {$sum_x + $lx}]
        set sum_y [expr {$sum_y + $ly}]
    }
    set cx [expr {$sum_x / [llength $far]}]
    set cy [expr {$sum_y / [llength $far]}]
    set removed 0
    foreach diode $diodes {
        lassign [pin_location $diode] dx dy
        foreach iterm $far {
            lassign [pin_location $iterm] lx ly
            if {abs($lx - $dx) + abs($ly - $dy) <= $drive(reach) * $units} {
                odb::dbInst_destroy [$diode getInst]
                incr removed
                break
            }
        }
    }
    set pins {}
    foreach iterm $far { lappend pins [sta_pin $iterm] }
    set buffer drive_${stage}_$count
    insert_buffer -buffer_cell $drive(buffer) -load_pins $pins -buffer_name $buffer -net_name ${buffer}_net \
        -location [list [expr {$cx / $units}] [expr {$cy / $units}]]
    puts $log [format "%s: fanout %d over %d; %s (%s) among the %d far loads takes them, and %d of the %d antenna diodes go" \
        $name [llength $loads] $limit $buffer $drive(buffer) [llength $far] $removed [llength $diodes]]
}

proc drive_by_extracted_load {stage} {
    global drive report_dir
    set share [expr {1.0 - $drive(margin) / 100.0}]
    # Every pin, so that none near its limit is left out of the list
    tee -quiet -variable text {report_check_types -max_slew -max_capacitance -max_fanout -max_count 10000000 -digits 4}
    set lines [limit_lines $text]
    if {![llength $lines]} { error "drive_by_extracted_load: report_check_types listed no pin" }
    set misses [near_limit $lines $drive(margin)]

    # By net: a slew line names a pin of the net, a capacitance or fanout line its driver
    set nets {}
    set fanout {}
    foreach miss $misses {
        lassign $miss kind pin limit
        if {$kind eq "fanout"} { dict set fanout $pin $limit }
        set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
        if {$iterm eq "NULL" || $iterm eq ""} { error "drive_by_extracted_load: $pin is no instance pin" }
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "drive_by_extracted_load: $pin has no net" }
        dict set nets [$net getName] [list $net [get_nets -of_objects [sta::find_pin $pin]]]
    }

    set log [open $report_dir/${stage}_drive.txt w]
    puts $log "[llength $misses] pins over [format %.0f [expr {100 * $share}]]% of a slew or load limit or over a fanout limit, on [dict size $nets] nets, at the start of the round"
    set count 0
    dict for {name objects} $nets {
        lassign $objects net sta_net
        set driver {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        set driven_by_port 0
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "OUTPUT"} { set driven_by_port 1 }
        }
        lassign [worst_share $sta_net] before
        if {[llength $driver] != 1 || $driven_by_port} {
            puts $log [format "%s: not driven by one cell, left as it is at %.0f%% of a limit" $name [expr {100 * $before}]]
            continue
        }
        set driver [lindex $driver 0]
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set driver_pin [get_full_name [sta_pin $driver]]
        if {[dict exists $fanout $driver_pin]} {
            split_fanout $stage $count $log $name $driver $loads [dict get $fanout $driver_pin]
            incr count
            continue
        }
        if {[regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family size]} {
            set chosen $master
            foreach next $drive(sizes) {
                if {$next <= $size} continue
                set chosen ${family}_$next
                replace_cell [sta::find_instance [string map {\\ {}} [$inst getName]]] $chosen
                if {[lindex [worst_share $sta_net] 0] <= $drive(target)} break
            }
            lassign [worst_share $sta_net] after at
            puts $log [format "%s: %s %s -> %s; %.0f%% of a limit before, %.0f%% after, on the extracted net" \
                $name [$inst getName] $master $chosen [expr {100 * $before}] [expr {100 * $after}]]
            # A wire that the largest size still leaves near a limit is resistive: a buffer beside the
            # pin that is worst off takes it, and the loads within reach of it
            if {$at eq ""} { error "drive_by_extracted_load: no limit line for $name" }
            set iterm [sta::sta_to_db_pin [sta::find_pin $at]]
            if {$after > $share && [$iterm isInputSignal]} {
                lassign [pin_location $iterm] x y
                set units [[block] getDefUnits]
                set near {}
                foreach load $loads {
                    lassign [pin_location $load] lx ly
                    if {abs($lx - $x) + abs($ly - $y) <= $drive(reach) * $units} { lappend near [sta_pin $load] }
                }
                set buffer drive_${stage}_$count
                insert_buffer -buffer_cell $drive(buffer) -load_pins $near -buffer_name $buffer -net_name ${buffer}_net \
                    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
                puts $log [format "    %s (%s) beside %s takes %d of the %d loads" $buffer $drive(buffer) $at [llength $near] [llength $loads]]
                incr count
            }
        } else {
            lassign [pin_location $driver] x y
            set units [[block] getDefUnits]
            set far {}
            foreach iterm $loads {
                lassign [pin_location $iterm] lx ly
                if {abs($lx - $x) + abs($ly - $y) > $drive(reach) * $units} { lappend far [sta_pin $iterm] }
            }
            if {![llength $far]} {
                foreach iterm $loads { lappend far [sta_pin $iterm] }
            }
            set buffer drive_${stage}_$count
            insert_buffer -buffer_cell $drive(buffer) -load_pins $far -buffer_name $buffer -net_name ${buffer}_net \
                -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
            puts $log [format "%s: %s %s at %.0f%% of a limit; %s (%s) beside it takes %d of its %d loads" \
                $name $master [$inst getName] [expr {100 * $before}] $buffer $drive(buffer) [llength $far] [llength $loads]]
            incr count
        }
    }
    close $log
    return [dict size $nets]
}
