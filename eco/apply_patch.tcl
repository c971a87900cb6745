# Functional ECO on a routed database: the new registers and cone gates that eco/netlist_diff.py
# listed (ECO_PATCH) are added to the start database (ECO_FROM), the changed registers are
# reconnected, the gates that no longer drive anything are swept, and the result is saved
# unrouted as ECO_TO.unrouted.odb for flow/eco_route.tcl.
source flow/lib.tcl
source flow/report.tcl
package require json
set source_stage $::env(ECO_FROM)
set target_stage $::env(ECO_TO)
load_stage $source_stage
set block [ord::get_db_block]
set channel [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $channel]]
close $channel

# Settings of the patch
set eco(scan_flop) {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set eco(buffer_pattern) {sg13g2_buf_* sg13g2_dlygate*}
set eco(max_fanout) 8
set eco(clock_leaf_pattern) clknet_leaf_*_clk_regs
set eco(cell_prefix) eco_cell_
set eco(net_prefix) eco_net_
set eco(split_buffer) sg13g2_buf_2
set eco(split_count) 0
set eco(diode_reserve) 1
set eco(fanout_buffer) sg13g2_buf_4
set eco(buffer_count) 0

# Names as the database keeps them: brackets are escaped, as read from the netlist
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { error "the database has no instance $name" }
    return $inst
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_buffer {inst} {
    global eco
    set master [[$inst getMaster] getName]
    foreach pattern $eco(buffer_pattern) {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [center [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    error "net [$net getName] has no driver"
}

# Loads as timing counts them, antenna diodes included
proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# A signal's nets: the driver's own and those behind buffers, which carry the same value
proc equivalent_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_buffer $inst]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $nets
}

# The nearest of a signal's nets that has room for another load, a port's net aside. Room is
# kept for an antenna diode, which the route may add to any rerouted net. Where every net is full,
# a buffer on the nearest takes over its loads closest to the new cell until that net has room
# again, so that no net goes over the fanout limit.
proc nearest_net {net place} {
    global eco
    set best ""
    set best_distance inf
    set nearest ""
    set nearest_distance inf
    foreach candidate [equivalent_nets $net] {
        if {[llength [$candidate getBTerms]]} continue
        set here [distance [driver_place $candidate] $place]
        if {$here < $nearest_distance} {
            set nearest $candidate
            set nearest_distance $here
        }
        if {[load_count $candidate] >= $eco(max_fanout) - $eco(diode_reserve)} continue
        if {$here < $best_distance} {
            set best $candidate
            set best_distance $here
        }
    }
    if {$best ne ""} { return $best }
    if {$nearest eq ""} { error "[$net getName] reaches no net without a port" }
    return [split_off $nearest $place]
}

proc split_off {net place} {
    global eco new_insts
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
        lappend loads [list [distance [center [$iterm getInst]] $place] $iterm]
    }
    set moving [expr {[load_count $net] + 1 - ($eco(max_fanout) - $eco(diode_reserve) - 1)}]
    set index [incr eco(split_count)]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco(split_buffer)] $eco(cell_prefix)split_$index]
    set output [odb::dbNet_create $block $eco(net_prefix)split_$index]
    set moved {}
    foreach item [lrange [lsort -real -index 0 $loads] 0 [expr {$moving - 1}]] {
        set iterm [lindex $item 1]
        $iterm disconnect
        $iterm connect $output
        lappend moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set_place $buffer $place
    lappend new_insts $buffer
    puts "[$net getName] is full: [$buffer getName] takes [join $moved {, }] and the new loads"
    return $output
}

set core [$block getCoreArea]
proc set_place {inst point} {
    global core
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], int([lindex $point 0]) - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], int([lindex $point 1]) - [$master getHeight] / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Cells and nets as routed, to find what the patch touches
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

remove_fillers
set_global_routing_layers
global_route -start_incremental

# New cells and registers
set db [ord::get_db]
set new_insts {}
set cell_list [dict get $patch cells]
set flop_list [dict get $patch new_registers]
set change_list [dict get $patch changed_registers]
set index 0
foreach cell $cell_list {
    set master [$db findMaster [dict get $cell cell]]
    if {$master eq "NULL"} { error "no master [dict get $cell cell]" }
    set inst [odb::dbInst_create $block $master $eco(cell_prefix)$index]
    set net [odb::dbNet_create $block $eco(net_prefix)$index]
    [$inst findITerm [dict get $cell out]] connect $net
    lappend new_insts $inst
    set cell_inst($index) $inst
    set cell_net($index) $net
    incr index
}
foreach flop $flop_list {
    set scan_master [dict get $eco(scan_flop) [dict get $flop cell]]
    set inst [odb::dbInst_create $block [$db findMaster $scan_master] [db_name [dict get $flop name]]]
    # An output net that synthesis left unnamed, such as a reset-to-one register's inverted
    # one, may share its number with a net of the start netlist
    set net_name [db_name [dict get $flop q_net]]
    if {[regexp {^_\d+_$} $net_name] || [$block findNet $net_name] ne "NULL"} {
        set net_name $eco(net_prefix)register_[llength $new_insts]
    }
    set net [odb::dbNet_create $block $net_name]
    [$inst findITerm Q] connect $net
    lappend new_insts $inst
    set flop_inst([dict get $flop register]) $inst
    set flop_net([dict get $flop register]) $net
}
puts "[llength $cell_list] cone gates and [llength $flop_list] registers added"

# Places: each new cell settles at the mean of the cells it connects to, the start cells held
proc source_anchor {source} {
    switch [lindex $source 0] {
        cell { return [list cell [lindex $source 1]] }
        flop { return [list flop [lindex $source 1]] }
        inst { return [list fixed [center [find_inst [lindex $source 1]]]] }
        port {
            set box [[lindex [[[ord::get_db_block] findBTerm [lindex $source 1]] getBPins] 0] getBBox]
            return [list fixed [list [$box xMin] [$box yMin]]]
        }
        const { return {} }
    }
}

set edges {}
set index 0
foreach cell $cell_list {
    dict for {pin source} [dict get $cell pins] {
        set anchor [source_anchor $source]
        if {$anchor ne ""} { lappend edges [list [list cell $index] $anchor] }
    }
    incr index
}
foreach flop $flop_list {
    dict for {pin source} [dict get $flop pins] {
        set anchor [source_anchor $source]
        if {$anchor ne ""} { lappend edges [list [list flop [dict get $flop register]] $anchor] }
    }
}
foreach change $change_list {
    set anchor [source_anchor [dict get $change source]]
    if {$anchor ne ""} { lappend edges [list [list fixed [center [find_inst [dict get $change inst]]]] $anchor] }
}

array set place {}
set seed_place [center [find_inst [dict get [lindex $change_list 0] inst]]]
foreach name [array names cell_inst] { set place(cell,$name) $seed_place }
foreach name [array names flop_inst] { set place(flop,$name) $seed_place }
for {set round 0} {$round < 50} {incr round} {
    array unset sum
    foreach edge $edges {
        lassign $edge first second
        set ends {}
        foreach end [list $first $second] {
            if {[lindex $end 0] eq "fixed"} {
                lappend ends [list "" [lindex $end 1]]
            } else {
                set key [lindex $end 0],[lindex $end 1]
                lappend ends [list $key $place($key)]
            }
        }
        foreach {this other} [list [lindex $ends 0] [lindex $ends 1] [lindex $ends 1] [lindex $ends 0]] {
            set key [lindex $this 0]
            if {$key eq ""} continue
            lassign [lindex $other 1] x y
            if {![info exists sum($key)]} { set sum($key) {0 0 0} }
            lassign $sum($key) sx sy count
            set sum($key) [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
        }
    }
    foreach key [array names sum] {
        lassign $sum($key) sx sy count
        set place($key) [list [expr {$sx / $count}] [expr {$sy / $count}]]
    }
}
foreach name [array names cell_inst] { set_place $cell_inst($name) $place(cell,$name) }
foreach name [array names flop_inst] { set_place $flop_inst($name) $place(flop,$name) }

# Connections. A new net takes its loads directly. The loads of a start net are gathered: one or
# two go on the nearest equivalent net with room, and more hang on a buffer of their own, so that
# no start net gets more than one new load.
proc source_start_net {source} {
    switch [lindex $source 0] {
        inst {
            set iterm [[find_inst [lindex $source 1]] findITerm [lindex $source 2]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "no net on [lindex $source 1]/[lindex $source 2]" }
            return [$iterm getNet]
        }
        port { return [[[ord::get_db_block] findBTerm [lindex $source 1]] getNet] }
        const { error "a constant input is not carried by this patch" }
    }
    return ""
}

array set gathered {}
proc connect_source {iterm source} {
    global cell_net flop_net gathered
    switch [lindex $source 0] {
        cell { $iterm connect $cell_net([lindex $source 1]) }
        flop { $iterm connect $flop_net([lindex $source 1]) }
        default {
            set net [source_start_net $source]
            lappend gathered([$net getName]) $iterm
        }
    }
}

set index 0
foreach cell $cell_list {
    dict for {pin source} [dict get $cell pins] {
        connect_source [$cell_inst($index) findITerm $pin] $source
    }
    incr index
}
foreach flop $flop_list {
    set inst $flop_inst([dict get $flop register])
    dict for {pin source} [dict get $flop pins] {
        connect_source [$inst findITerm $pin] $source
    }
}

# Changed registers: the old cone's output is kept to sweep from
set sweep_from {}
foreach change $change_list {
    set iterm [[find_inst [dict get $change inst]] findITerm [dict get $change pin]]
    set old_net [$iterm getNet]
    $iterm disconnect
    connect_source $iterm [dict get $change source]
    lappend sweep_from $old_net
}
puts "[llength $change_list] register pins reconnected"

# Scan enable of the new registers, from the nearest scan register's enable
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match $scan(flop_pattern) [[$inst getMaster] getName]] && [lsearch -exact $new_insts $inst] < 0} {
        lappend scan_flops $inst
    }
}
# A synchronizer's first stage may feed its second stage alone, so neither its register nor the
# register whose scan input it drives is taken
proc scan_driver {inst} {
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return ""
}

proc nearest_scan_flop {point} {
    global scan_flops
    set best ""
    set best_distance inf
    foreach inst $scan_flops {
        if {[string match *first_stage* [$inst getName]] || [string match *first_stage* [scan_driver $inst]]} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || ![string match $::eco(clock_leaf_pattern) [$clock getName]]} continue
        set here [distance [center $inst] $point]
        if {$here < $best_distance} {
            set best $inst
            set best_distance $here
        }
    }
    return $best
}
set first_register $flop_inst([lindex [array names flop_inst] 0])
set enable_net [[[nearest_scan_flop [center $first_register]] findITerm SCE] getNet]
foreach name [array names flop_inst] {
    lappend gathered([$enable_net getName]) [$flop_inst($name) findITerm SCE]
}

proc mean_place {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [center [$iterm getInst]] here_x here_y
        set x [expr {$x + $here_x}]
        set y [expr {$y + $here_y}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc new_buffer {kind input place} {
    global eco new_insts
    set block [ord::get_db_block]
    set index [incr eco(buffer_count)]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco(fanout_buffer)] $eco(cell_prefix)${kind}_$index]
    set output [odb::dbNet_create $block $eco(net_prefix)${kind}_$index]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    set_place $buffer $place
    lappend new_insts $buffer
    return $output
}

set shared_buffers 0
foreach name [lsort [array names gathered]] {
    set iterms $gathered($name)
    set net [$block findNet $name]
    if {[llength $iterms] <= 2} {
        foreach iterm $iterms { $iterm connect [nearest_net $net [center [$iterm getInst]]] }
        continue
    }
    set loads_place [mean_place $iterms]
    set output [new_buffer load [nearest_net $net $loads_place] $loads_place]
    foreach iterm $iterms { $iterm connect $output }
    incr shared_buffers
}
puts "$shared_buffers start nets give their new loads a buffer of their own"


# Clock: each new register on the nearest register leaf of clk with room, whose path from the
# port passes buffers only, so that no enable gates the new registers
proc ungated_clock {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set leaves {}
foreach net [$block getNets] {
    if {[string match $eco(clock_leaf_pattern) [$net getName]] && [ungated_clock $net]} { lappend leaves $net }
}
foreach name [lsort [array names flop_inst]] {
    set inst $flop_inst($name)
    set best ""
    set best_distance inf
    foreach net $leaves {
        if {[load_count $net] >= $eco(max_fanout) - $eco(diode_reserve)} continue
        set here [distance [driver_place $net] [center $inst]]
        if {$here < $best_distance} {
            set best $net
            set best_distance $here
        }
    }
    if {$best eq ""} { error "no clock leaf with room for $name" }
    [$inst findITerm CLK] connect $best
    puts "clock of $name from [$best getName], driver [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

# Scan: the new registers stitched in order of place ahead of the nearest register of a clk chain
set next_flop [nearest_scan_flop [mean_place [lmap name [array names flop_inst] {$flop_inst($name) findITerm Q}]]]
set chain_in [[$next_flop findITerm SCD] getNet]
puts "new registers stitched ahead of [$next_flop getName]"

set remaining [array names flop_inst]
set here [center $next_flop]
set order {}
while {[llength $remaining]} {
    set best ""
    set best_distance inf
    foreach name $remaining {
        set distance_here [distance [center $flop_inst($name)] $here]
        if {$distance_here < $best_distance} {
            set best $name
            set best_distance $distance_here
        }
    }
    lappend order $best
    set here [center $flop_inst($best)]
    set remaining [lsearch -all -inline -not -exact $remaining $best]
}
set order [lreverse $order]
foreach name $order {
    set inst $flop_inst($name)
    [$inst findITerm SCD] connect $chain_in
    set chain_in $flop_net($name)
}
set scd [$next_flop findITerm SCD]
$scd disconnect
$scd connect $chain_in

# The chain report: 1.0's, with the new registers in the chain that holds the next register
proc chain_successor {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop $inst] }
        if {[is_buffer $inst]} {
            set found [chain_successor [[$inst findITerm X] getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

set walk $next_flop
for {set step 0} {$step < 100000} {incr step} {
    lassign [chain_successor [[$walk findITerm Q] getNet]] kind walk
    if {$kind ne "flop"} break
}
if {$kind ne "port" || ![regexp {^scan_out\[(\d+)\]$} $walk -> chain_index]} {
    error "the chain through [$next_flop getName] ends at '$walk', not at a scan output"
}
set inserted_length 0.0
set previous ""
foreach name $order {
    set here [center $flop_inst($name)]
    if {$previous ne ""} { set inserted_length [expr {$inserted_length + [distance $previous $here] / 1000.0}] }
    set previous $here
}
set inserted_length [expr {$inserted_length + [distance $previous [center $next_flop]] / 1000.0}]
set channel [open $::env(ECO_START_CHAINS)]
set lines [split [string trimright [read $channel]] "\n"]
close $channel
set channel [open $report_dir/scan_chains.txt w]
puts $channel [lindex $lines 0]
foreach line [lrange $lines 1 end] {
    if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(.*)$} $line -> index domain flops wire rest]} {
        error "chain report line not understood: $line"
    }
    if {$index == $chain_index} {
        set flops [expr {$flops + [llength $order]}]
        set wire [expr {$wire + $inserted_length}]
    }
    puts $channel [format "%-6d %-6s %7d %10.0f  %s" $index $domain $flops $wire $rest]
}
close $channel
puts "[llength $order] registers stitched into chain $chain_index"

# Fanout: a net of the patch with more loads than a net may take is split among buffers, each
# taking a group of loads that lie together
proc split_fanout_tree {net} {
    global eco
    set room [expr {$eco(max_fanout) - $eco(diode_reserve) - 1}]
    set added 0
    while {[load_count $net] > $eco(max_fanout) - $eco(diode_reserve)} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [list {*}[center [$iterm getInst]] $iterm] }
        }
        set loads [lsort -integer -index 0 $loads]
        set groups [expr {([llength $loads] + $room - 1) / $room}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set group [lmap item [lrange [lsort -integer -index 1 [lrange $loads $first [expr {$first + $size - 1}]]] 0 end] {lindex $item 2}]
            set output [new_buffer fanout $net [mean_place $group]]
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $output
            }
            incr added
        }
    }
    return $added
}

set fanout_buffers 0
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr fanout_buffers [split_fanout_tree [$iterm getNet]]
        }
    }
}
puts "$fanout_buffers buffers split the patch's nets over the fanout limit"

# Sweep: gates of the old cones that now drive nothing, with their antenna diodes
proc dead_gate {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match $::scan(flop_pattern) [$master getName]] || [string match *slgcp* [$master getName]]} { return 0 }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && [load_count $net] > 0} { return 0 }
    }
    return [expr {$outputs > 0}]
}

set swept 0
set removed {}
set work {}
foreach net $sweep_from {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend work [$iterm getInst] }
    }
}
while {[llength $work]} {
    set inst [lindex $work 0]
    set work [lrange $work 1 end]
    if {[lsearch -exact $new_insts $inst] >= 0 || ![dead_gate $inst]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $iterm} continue
                lappend removed [[$load getInst] getName]
                odb::dbInst_destroy [$load getInst]
            }
        } else {
            lappend inputs $net
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    incr swept
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend work [$iterm getInst] }
        }
    }
}
puts "$swept gates swept"

# Only the new cells move
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
global_connect

# Wires of every net whose pins changed or moved are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != $pin_count} { dict set touched $name $net }
}
set rerouted 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} { incr rerouted }
}
puts "$rerouted nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/${target_stage}_congestion.rpt

# Nets that the sweep left without pins go once global routing has let them go
set emptied 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        odb::dbNet_destroy $net
        incr emptied
    }
}
puts "$emptied nets without pins removed"

filler_placement $routing(fill_cells)
check_placement
global_connect

set channel [open $report_dir/${target_stage}_patch.txt w]
puts $channel "cone_gates_added [llength $cell_list]"
puts $channel "registers_added [llength $flop_list]"
puts $channel "pins_reconnected [llength $change_list]"
puts $channel "buffers_added [expr {$eco(split_count) + $eco(buffer_count)}]"
puts $channel "gates_swept $swept"
puts $channel "scan_insert_before [$next_flop getName]"
puts $channel "scan_chain $chain_index"
close $channel
set channel [open $report_dir/${target_stage}_rerouted.txt w]
puts $channel "rerouted_nets $rerouted"
close $channel
set channel [open $report_dir/${target_stage}_registers.txt w]
puts $channel [join [lsort [lmap name [array names flop_inst] {$flop_inst($name) getName}]] "\n"]
close $channel
set channel [open $report_dir/${target_stage}_removed.txt w]
puts $channel [join [lsort $removed] "\n"]
close $channel
write_db $build_dir/${target_stage}.unrouted.odb
