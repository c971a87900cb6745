# Spare cells in groups over the standard-cell area, added after global placement (sourced by place.tcl)
source $spare(mix)
set units [[block] getDefUnits]
set core [[block] getCoreArea]

# No spares in the SRAMs' keep-outs, the channels or the notch
set spare_excluded {}
set halo [expr {round($macros(keepout) * $units)}]
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spare_excluded [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend spare_excluded [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_area {x y} {
    foreach box $::spare_excluded {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 0 }
    }
    return 1
}

# Control cells: the control modules' registers and the gates one net from them
set control_cells {}
foreach inst [[block] getInsts] {
    if {![string match $scan(flop_pattern) [[$inst getMaster] getName]]} continue
    regexp {^[^.\[]+} [$inst getName] module
    if {$module ni $spare(control_modules)} continue
    dict set control_cells $inst 1
    foreach pin {D Q} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set neighbour [$iterm getInst]
            set master [$neighbour getMaster]
            if {[$master isBlock] || [string match $scan(flop_pattern) [$master getName]]} continue
            dict set control_cells $neighbour 1
        }
    }
}
puts "[dict size $control_cells] control cells"

# Tile weights from the globally placed cells
set tile [expr {round($spare(tile) * $units)}]
set tiles {}
foreach inst [[block] getInsts] {
    set weight 0.0
    if {[string match $scan(flop_pattern) [[$inst getMaster] getName]]} {
        set weight [expr {$weight + [dict get $spare(weights) register]}]
    }
    if {[dict exists $control_cells $inst]} {
        set weight [expr {$weight + [dict get $spare(weights) control]}]
    }
    if {$weight == 0} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![spare_area $x $y]} continue
    set key [list [expr {($y - [$core yMin]) / $tile}] [expr {($x - [$core xMin]) / $tile}]]
    dict lappend tiles $key [list $x $y $weight]
}

# Each tile's share: the group minimum, and the rest of the spares by weight and largest remainder
set total [tcl::mathop::+ {*}[dict values $spare_mix]]
set weight_sum 0.0
dict for {key cells} $tiles {
    set weight [tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 2}]]
    dict set tile_weight $key $weight
    set weight_sum [expr {$weight_sum + $weight}]
}
set rest [expr {$total - $spare(group_minimum) * [dict size $tiles]}]
if {$rest < 0} { error "[dict size $tiles] tiles of $spare(group_minimum) spares need more than the mix's $total" }
set shares {}
set remainders {}
set given 0
dict for {key weight} $tile_weight {
    set exact [expr {$rest * $weight / $weight_sum}]
    dict set shares $key [expr {$spare(group_minimum) + int($exact)}]
    lappend remainders [list $key [expr {$exact - int($exact)}]]
    incr given [expr {$spare(group_minimum) + int($exact)}]
}
foreach item [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$total - $given - 1}]] {
    dict incr shares [lindex $item 0]
}

# Kinds interleaved by count, so that consecutive runs of the list, and hence groups, mix them
set keyed {}
dict for {master count} $spare_mix {
    if {[[ord::get_db] findMaster $master] eq "NULL"} { error "spare kind $master is not in the kit" }
    for {set index 0} {$index < $count} {incr index} {
        lappend keyed [list [expr {($index + 0.5) / $count}] $master]
    }
}
set sequence [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]

# Group anchors: the weighted cell nearest each tile's weighted centre
set groups {}
foreach key [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $shares]]] {
    if {[dict get $shares $key] == 0} continue
    set cells [dict get $tiles $key]
    set x_centre [expr {[tcl::mathop::+ {*}[lmap cell $cells {expr {[lindex $cell 0] * [lindex $cell 2]}}]] / [dict get $tile_weight $key]}]
    set y_centre [expr {[tcl::mathop::+ {*}[lmap cell $cells {expr {[lindex $cell 1] * [lindex $cell 2]}}]] / [dict get $tile_weight $key]}]
    set best ""
    foreach cell $cells {
        set distance [expr {abs([lindex $cell 0] - $x_centre) + abs([lindex $cell 1] - $y_centre)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set anchor [lrange $cell 0 1]
        }
    }
    lappend groups [list $key $anchor [dict get $shares $key]]
}

# Ties of a group, each shared by up to tie_fanout pins
set tie_masters [dict create low [lindex $synth(tie_low) 0] high [lindex $synth(tie_high) 0]]
set tie_ports [dict create low [lindex $synth(tie_low) 1] high [lindex $synth(tie_high) 1]]
proc spare_tie {group level} {
    global spare spare_ties tie_masters tie_ports
    if {![info exists spare_ties($level)]} { set spare_ties($level) {NULL 0 -1} }
    lassign $spare_ties($level) net loads index
    if {$net ne "NULL" && $loads < $spare(tie_fanout)} {
        set spare_ties($level) [list $net [incr loads] $index]
        return $net
    }
    incr index
    set kind [dict get $tie_masters $level]
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $kind] spare_g${group}_[regsub {^sg13g2_} $kind {}]_$index]
    set net [odb::dbNet_create [block] spare_g${group}_${level}_$index]
    [$inst findITerm [dict get $tie_ports $level]] connect $net
    lappend ::group_ties $inst
    lappend ::spare_tie_nets $net
    set spare_ties($level) [list $net 1 $index]
    return $net
}

set clock_net [[block] findNet $spare(clock)]
if {$clock_net eq "NULL" || [lsearch -exact [lmap bterm [$clock_net getBTerms] {$bterm getName}] $spare(clock)] < 0} {
    error "no net $spare(clock) straight from the port $spare(clock) for the spare registers"
}
set supplies [dict create POWER [[block] findNet VDD] GROUND [[block] findNet VSS]]

set report [open $report_dir/spares.txt w]
puts $report [format "%-6s %9s %9s %8s %6s %6s %6s %6s" group x_um y_um weight spares gates flops ties]
set row_step [expr {round($row_height * $units)}]
set site_step [expr {round($site_width * $units)}]
set width [expr {round($spare(group_width) * $units)}]
set spare_tie_nets {}
set untouchable {}
set next 0
set counts {}
set group -1
foreach entry $groups {
    lassign $entry key anchor share
    incr group
    set members [lrange $sequence $next [expr {$next + $share - 1}]]
    incr next $share
    array unset spare_ties
    set group_ties {}
    set cells {}
    set kind_index {}

    # Gates with every input on a tie-low and the output open; flops as sinks of the clock root
    foreach master_name $members {
        set master [[ord::get_db] findMaster $master_name]
        if {[string match $scan(flop_pattern) $master_name]} {
            set kind reg
        } else {
            regsub {^sg13g2_} $master_name {} kind
        }
        set index [expr {[dict exists $kind_index $kind] ? [dict get $kind_index $kind] : 0}]
        dict set kind_index $kind [expr {$index + 1}]
        set inst [odb::dbInst_create [block] $master spare_g${group}_${kind}_$index]
        if {$kind eq "reg"} {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm D] connect [spare_tie $group low]
            [$inst findITerm RESET_B] connect [spare_tie $group high]
        } else {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
                    $iterm connect [spare_tie $group low]
                }
            }
            lappend untouchable $inst
        }
        lappend cells $inst
        dict incr counts $master_name
    }
    lappend untouchable {*}$group_ties
    set cells [concat $group_ties $cells]

    # Rows of group_width about the anchor, ties first, alternately above and below it. Detailed
    # placement legalizes them with the rest.
    lassign $anchor x_anchor y_anchor
    set x_start [expr {[$core xMin] + (($x_anchor - $width / 2 - [$core xMin]) / $site_step) * $site_step}]
    set y_start [expr {[$core yMin] + (($y_anchor - [$core yMin]) / $row_step) * $row_step}]
    set x $x_start
    set line 0
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {[dict exists $supplies $type]} { $iterm connect [dict get $supplies $type] }
        }
        set cell_width [[$inst getMaster] getWidth]
        if {$x + $cell_width > $x_start + $width && $x > $x_start} {
            set x $x_start
            incr line
        }
        set offset [expr {($line + 1) / 2 * ($line % 2 ? 1 : -1)}]
        $inst setLocation $x [expr {$y_start + $offset * $row_step}]
        $inst setPlacementStatus PLACED
        incr x $cell_width
    }

    set flops [llength [lsearch -all $members $scan(flop_pattern)]]
    puts $report [format "%-6d %9.1f %9.1f %8.0f %6d %6d %6d %6d" $group [microns $x_anchor] [microns $y_anchor] \
        [dict get $tile_weight $key] $share [expr {$share - $flops}] $flops [llength $group_ties]]
}

# Repair must neither remove nor resize the gates and ties. The flops stay free for the tree builder.
foreach inst $untouchable { $inst setDoNotTouch 1 }
foreach net $spare_tie_nets { $net setDoNotTouch 1 }

puts $report ""
puts $report [format "%-18s %6s" kind spares]
dict for {master count} $spare_mix {
    if {[dict get $counts $master] != $count} { error "placed [dict get $counts $master] spares of $master, the mix wants $count" }
    puts $report [format "%-18s %6d" $master $count]
}
close $report
puts "[llength $groups] spare groups, $total spares and [llength $spare_tie_nets] ties ($report_dir/spares.txt)"
