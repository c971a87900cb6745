# Scan chains, stitched by location after global placement, one clock to a chain

proc clock_source {iterm} {
    global scan
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm [expr {[[$inst getMaster] getName] eq $scan(clock_gate) ? "CLK" : "A"}]]
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

proc scan_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The net behind a port's buffer, with a buffer added at the pin where buffer_ports left none
proc port_buffer {port_name side} {
    global scan
    set bterm [[block] findBTerm $port_name]
    set port_net [$bterm getNet]
    set iterms [$port_net getITerms]
    if {[llength $iterms] == 1} {
        set inst [[lindex $iterms 0] getInst]
        if {[[$inst getMaster] getName] eq $scan(port_buffer)} {
            return [[$inst findITerm [expr {$side eq "input" ? "X" : "A"}]] getNet]
        }
    }
    # Brackets in instance and net names do not survive a SPEF round trip
    set plain [string map {[ _ ] ""} $port_name]
    set master [[ord::get_db] findMaster $scan(port_buffer)]
    set inst [odb::dbInst_create [block] $master ${side}_$plain]
    set inner [odb::dbNet_create [block] ${side}_net_$plain]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
    }
    [$inst findITerm [expr {$side eq "input" ? "A" : "X"}]] connect $port_net
    [$inst findITerm [expr {$side eq "input" ? "X" : "A"}]] connect $inner
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [[block] getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inner
}

# Flops by clock, synchronizer stages apart
set flops {}
set synchronizers {}
foreach inst [[block] getInsts] {
    if {![string match $scan(flop_pattern) [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {$source ni [dict keys $scan(domains)]} {
        error "scan flop [$inst getName] is clocked from '$source', not from [dict keys $scan(domains)]"
    }
    dict lappend flops $source $inst
    if {[string match *first_stage* [$inst getName]]} {
        lappend synchronizers $inst
        foreach load [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [string match $scan(flop_pattern) [[[$load getInst] getMaster] getName]]} {
                lappend synchronizers [$load getInst]
            }
        }
    }
}
puts "[llength $synchronizers] synchronizer flops kept off the chain ends"

# Order: serpentine over horizontal strips, cut into equal chains
set chain_index 0
set chains {}
dict for {domain count} $scan(domains) {
    set keyed {}
    foreach inst [dict get $flops $domain] {
        lassign [center $inst] x y
        set strip [expr {int($y / $scan(strip_height))}]
        lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        set chain [lrange $ordered $first $last]

        # A synchronizer stage at either end trades places with the nearest plain flop inside
        foreach end {0 end} step {1 -1} {
            if {[lindex $chain $end] ni $synchronizers} continue
            set position [expr {$end eq "end" ? [llength $chain] - 1 : 0}]
            set swap $position
            while {[lindex $chain $swap] in $synchronizers} { incr swap $step }
            set held [lindex $chain $position]
            lset chain $position [lindex $chain $swap]
            lset chain $swap $held
        }
        dict set chains $chain_index [list $domain $chain]
        incr chain_index
    }
}
if {$chain_index != $scan(chains)} {
    error "$chain_index chains built, scan(chains) is $scan(chains)"
}

# Scan enable on every flop, behind a port buffer
set enable [port_buffer $scan(enable) input]
foreach inst [concat {*}[dict values $flops]] {
    set iterm [$inst findITerm SCE]
    $iterm disconnect
    $iterm connect $enable
}
port_buffer $scan(test_mode) input

# Stitching: scan_in[i] to the first flop, each Q to the next SCD, the last Q to scan_out[i]
set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-6s %-6s %7s %10s  %-s" chain clock flops wire_um "first ... last"]
dict for {index entry} $chains {
    lassign $entry domain chain
    set previous [port_buffer scan_in\[$index\] input]
    set length 0.0
    set last_place [center [lindex $chain 0]]
    foreach inst $chain {
        set iterm [$inst findITerm SCD]
        $iterm disconnect
        $iterm connect $previous
        set previous [scan_net $inst Q]
        set here [center $inst]
        set length [expr {$length + abs([lindex $here 0] - [lindex $last_place 0]) + abs([lindex $here 1] - [lindex $last_place 1])}]
        set last_place $here
    }

    # The RTL ties scan_out low; the tie cell goes
    set outer [port_buffer scan_out\[$index\] output]
    foreach iterm [$outer getITerms] {
        set tie [$iterm getInst]
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $previous
        } elseif {[[$tie getMaster] getName] in $synth(tie_cells)} {
            odb::dbInst_destroy $tie
        } else {
            error "scan_out\[$index\] is driven by [$tie getName], expected a tie cell"
        }
    }
    odb::dbNet_destroy $outer
    puts $report [format "%-6d %-6s %7d %10.0f  %s ... %s" $index $domain [llength $chain] $length \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report
puts [read [open $report_dir/scan_chains.txt]]
