# Holds the placed design and the flow's settings to the floorplan and scan targets
# (openroad -no_init -exit scripts/check_floorplan.tcl; CHECK_DB and CHECK_OUTLINE name other inputs)
source flow/lib.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
set outline_file [expr {[info exists ::env(CHECK_OUTLINE)] ? $::env(CHECK_OUTLINE) : "$build_dir/outline.txt"}]
read_kit
read_db $database

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}
proc pass {message} {
    puts "ok   $message"
}

proc box_of {object} {
    if {[string match *dbInst* $object]} {
        set box [$object getBBox]
    } else {
        set box $object
    }
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

proc outline_points_of {polygon} {
    set points {}
    foreach {x y} $polygon { lappend points [list [expr {double($x)}] [expr {double($y)}]] }
    return $points
}

proc near {a b {tolerance 0.001}} {
    return [expr {abs($a - $b) <= $tolerance}]
}

# Outline: an L, the bounding die less its northeast quarter, the core one ring inside
set die_points [outline_points [[block] getDieAreaPolygon]]
set core_points [outline_points [[block] getCoreAreaPolygon]]
if {[catch {notch_corner [[block] getDieAreaPolygon]} die_corner] || [catch {notch_corner [[block] getCoreAreaPolygon]} core_corner]} {
    fail "outline is not an L: die [join $die_points] core [join $core_points]"
    set die_corner {0 0}
    set core_corner {0 0}
}
lassign $die_corner notch_x notch_y
lassign $core_corner core_notch_x core_notch_y
set core_box [box_of [[block] getCoreArea]]
lassign $core_box core_left core_bottom core_right core_top
set die_box [box_of [[block] getDieArea]]
lassign $die_box die_left die_bottom die_right die_top
if {[lsearch -exact $die_points [list $die_right $die_top]] >= 0} {
    fail "the die keeps its northeast corner"
}
if {[llength $die_points] == 6} {
    pass "die and core are L-shaped"
}
set database_unit [expr {1.0 / [[block] getDefUnits]}]
set half_width [expr {($die_right - $die_left) / 2}]
set half_height [expr {($die_top - $die_bottom) / 2}]
set middle_x [expr {$die_left + $half_width}]
set middle_y [expr {$die_bottom + $half_height}]
if {[near $notch_x $middle_x $database_unit] && [near $notch_y $middle_y $database_unit]} {
    pass [format "notch is the northeast quarter of the bounding die (%.2f x %.2f um)" $half_width $half_height]
} else {
    fail [format "die notch corner (%.3f, %.3f) is not at the middle of the bounding die (%.3f, %.3f)" $notch_x $notch_y $middle_x $middle_y]
}
# The ring is measured at the south-west corner and must be the same on the other edges
set ring_x [expr {$core_left - $die_left}]
set ring_y [expr {$core_bottom - $die_bottom}]
if {![near [expr {$die_right - $core_right}] $ring_x $database_unit] || ![near [expr {$die_top - $core_top}] $ring_y $database_unit]} {
    fail [format "die ring is %.2f / %.2f um west and east, %.2f / %.2f um south and north" \
        $ring_x [expr {$die_right - $core_right}] $ring_y [expr {$die_top - $core_top}]]
}
if {[near $core_notch_x [expr {$notch_x - $ring_x}] $database_unit] && [near $core_notch_y [expr {$notch_y - $ring_y}] $database_unit]} {
    pass [format "core notch (%.2f, %.2f) is the die notch moved in by the %.2f x %.2f um ring" $core_notch_x $core_notch_y $ring_x $ring_y]
} else {
    fail [format "core notch corner (%.3f, %.3f) is not the die notch (%.3f, %.3f) moved in by the %.2f x %.2f um ring" \
        $core_notch_x $core_notch_y $notch_x $notch_y $ring_x $ring_y]
}
foreach {arm height} [list south [format %.2f [expr {$core_notch_y - $core_bottom}]] north [format %.2f [expr {$core_top - $core_notch_y}]]] {
    if {$height < $floorplan(min_arm_height)} {
        fail "$arm arm is $height um tall, under $floorplan(min_arm_height) um"
    } else {
        pass "$arm arm is $height um tall"
    }
}

# Utilization at the floorplan, on the L's core
set channel [open $outline_file]
array set recorded [split [string trim [read $channel]] "\n "]
close $channel
source flow/outline.tcl
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - ($core_right - $core_notch_x) * ($core_top - $core_notch_y)}]
if {![near $core_area $recorded(core_area_um2) 1.0]} {
    fail "core area $core_area um2 differs from the floorplan's $recorded(core_area_um2) um2"
}
if {[lsort [outline_points [[block] getDieAreaPolygon]]] ne [lsort [outline_points_of $outline(die_polygon)]]} {
    fail "die [join $die_points] is not the frozen outline"
} else {
    pass "die is the frozen outline of flow/outline.tcl"
}
set utilization [expr {($recorded(sized_cell_area_um2) + $recorded(macro_area_um2)) / $core_area}]
lassign $outline(utilization_band) low high
if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.3f at the floorplan, band %.2f to %.2f" $utilization $low $high]
} else {
    pass [format "utilization %.3f at the floorplan, band %.2f to %.2f" $utilization $low $high]
}

# Macros: legal, paired, oriented and in their columns
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set sram_boxes {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [box_of $inst]
    dict set sram_boxes $name $box
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { fail "$name is off the manufacturing grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
    lassign $box x0 y0 x1 y1
    if {$x0 < $core_left || $y0 < $core_bottom || $x1 > $core_right || $y1 > $core_top
            || [overlaps $box [list $core_notch_x $core_notch_y $die_right $die_top]]} {
        fail "$name lies outside the core"
    }
}
set names [dict keys $sram_boxes]
foreach a $names {
    foreach b $names {
        if {[string compare $a $b] < 0 && [overlaps [dict get $sram_boxes $a] [dict get $sram_boxes $b]]} {
            fail "$a overlaps $b"
        }
    }
}
set failed_before [llength $failures]
if {[llength $names] != [llength [concat $macros(posterior) $macros(message) $macros(south_edge)]]} {
    fail "[llength $names] SRAMs placed"
}
if {[llength $failures] == $failed_before} {
    pass "[llength $names] SRAMs fixed, on the manufacturing grid, inside the core and apart"
}

proc sram {wrapper} {
    if {[catch {sram_of $wrapper} inst]} {
        fail $inst
        return ""
    }
    return $inst
}

# A pair shares one channel: the lower SRAM mirrored (pins up), the upper one upright (pins down)
proc check_pair {lower upper} {
    set bottom [sram $lower]
    set top [sram $upper]
    if {$bottom eq "" || $top eq ""} return
    lassign [box_of $bottom] bx0 by0 bx1 by1
    lassign [box_of $top] tx0 ty0 tx1 ty1
    set channel [format %.2f [expr {$ty0 - $by1}]]
    set problems {}
    if {[$bottom getOrient] ne "MX" || [$top getOrient] ne "R0"} {
        lappend problems "orientations [$bottom getOrient] and [$top getOrient], expected MX below and R0 above"
    }
    if {![near $bx0 $tx0]} { lappend problems "not stacked ($bx0 and $tx0)" }
    if {$channel < 60 || $channel > 160} { lappend problems "channel $channel um, expected 60 to 160" }
    if {[llength $problems]} {
        fail "pair $lower / $upper: [join $problems {, }]"
    } else {
        pass "pair $lower (MX) / $upper (R0) faces a $channel um channel"
    }
}

proc bank_and_half {wrapper} {
    regexp {_(lo|hi)_(\d)$} $wrapper -> half bank
    return [list $half $bank]
}

# Pairs are found from the placement: the SRAM whose pin edge faces each one's
proc partner_below {wrapper group} {
    lassign [box_of [sram $wrapper]] x0 y0
    set best ""
    set best_gap 1e9
    foreach other $group {
        if {$other eq $wrapper} continue
        lassign [box_of [sram $other]] ox0 oy0 ox1 oy1
        set gap [expr {$y0 - $oy1}]
        if {$gap >= 0 && $gap < $best_gap && [near $ox0 $x0]} {
            set best $other
            set best_gap $gap
        }
    }
    return $best
}

foreach {upper lower} {u_posterior_1 u_posterior_0 u_posterior_3 u_posterior_2} {
    check_pair $lower $upper
}
foreach wrapper $macros(message) {
    if {[[sram $wrapper] getOrient] ne "R0"} continue
    set lower [partner_below $wrapper $macros(message)]
    if {$lower eq ""} {
        fail "$wrapper faces no other message SRAM"
        continue
    }
    check_pair $lower $wrapper
    lassign [bank_and_half $wrapper] upper_half upper_bank
    lassign [bank_and_half $lower] lower_half lower_bank
    if {$upper_half ne $lower_half || $upper_bank eq $lower_bank} {
        fail "channel of $wrapper and $lower: halves $upper_half/$lower_half, banks $upper_bank/$lower_bank, expected one half of both banks"
    } else {
        pass "channel of $wrapper and $lower holds the $upper_half half of banks $lower_bank and $upper_bank"
    }
}

# Columns: posterior at the east end of the south arm, message at the west of the north arm
set failed_before [llength $failures]
foreach wrapper $macros(posterior) {
    lassign [box_of [sram $wrapper]] x0 y0 x1 y1
    if {![near $x1 $core_right] || $y1 > $core_notch_y} { fail "$wrapper is not at the east end of the south arm" }
}
foreach wrapper $macros(message) {
    lassign [box_of [sram $wrapper]] x0 y0 x1 y1
    if {![near $x0 $core_left] || $y0 < $core_notch_y || $x1 > $core_notch_x} { fail "$wrapper is not at the west of the north arm" }
}
foreach wrapper $macros(south_edge) {
    set inst [sram $wrapper]
    lassign [box_of $inst] x0 y0 x1 y1
    if {![near $y0 $core_bottom] || $x1 > $core_notch_x || [$inst getOrient] ne "MX"} {
        fail "$wrapper is not on the south edge of the west half with its pins facing north"
    }
}
if {[llength $failures] == $failed_before} {
    pass "posterior column east in the south arm, message column west in the north arm, 512x32 pair on the south edge"
}

# Keep-outs and the notch: no standard cell within the halo of an SRAM or in the notch
set intruders {}
set notch_box [list $notch_x $notch_y $die_right $die_top]
set halo_boxes [lmap box [dict values $sram_boxes] {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $macros(keepout)}] [expr {$y0 - $macros(keepout)}] [expr {$x1 + $macros(keepout)}] [expr {$y1 + $macros(keepout)}]
}]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [box_of $inst]
    foreach halo [concat $halo_boxes [list $notch_box]] {
        if {[overlaps $box $halo]} {
            lappend intruders [$inst getName]
            break
        }
    }
}
if {[llength $intruders]} {
    fail "[llength $intruders] cells inside a keep-out or the notch: [lrange $intruders 0 4]"
} else {
    pass "no cell within $macros(keepout) um of an SRAM or in the notch"
}
set crowded {}
dict for {name box} $sram_boxes {
    lassign $box x0 y0 x1 y1
    set halo [list [expr {$x0 - $macros(keepout)}] [expr {$y0 - $macros(keepout)}] [expr {$x1 + $macros(keepout)}] [expr {$y1 + $macros(keepout)}]]
    if {[overlaps $halo [list $core_notch_x $core_notch_y $die_right $die_top]]} { lappend crowded $name }
}
if {[llength $crowded]} {
    fail "[llength $crowded] SRAM keep-outs reach the core's notch: $crowded"
} else {
    pass "every SRAM keep-out clears the core's notch"
}

# The die's northeast quarter belongs to the privacy amplification engine
set quarter [list $middle_x $middle_y $die_right $die_top]
set trespassers {}
foreach bterm [[block] getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[overlaps [box_of $shape] $quarter]} { dict lappend trespassers "pin shapes" [$bterm getName] }
        }
    }
}
foreach net [[block] getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlaps [box_of $shape] $quarter]} { dict lappend trespassers "[$net getName] shapes" [$net getName] }
        }
    }
}
foreach inst [[block] getInsts] {
    if {[$inst isPlaced] && [overlaps [box_of $inst] $quarter]} { dict lappend trespassers instances [$inst getName] }
}
if {[dict size $trespassers]} {
    set counts [lmap kind [dict keys $trespassers] { format "%d %s" [llength [dict get $trespassers $kind]] $kind }]
    set named [lrange [lsort -unique [concat {*}[dict values $trespassers]]] 0 4]
    fail [format "the die's northeast quarter from (%.2f, %.2f) um holds %s: %s" $middle_x $middle_y [join $counts {, }] $named]
} else {
    pass [format "no pin, supply shape or instance in the die's northeast quarter from (%.2f, %.2f) um" $middle_x $middle_y]
}

# Pin sides
proc on_side {box side} {
    global die_left die_bottom notch_x notch_y die_right die_top
    lassign $box x0 y0 x1 y1
    switch $side {
        west { return [near $x0 $die_left] }
        south { return [near $y0 $die_bottom] }
        notch { return [expr {([near $x1 $notch_x] && $y0 >= $notch_y) || ([near $y1 $notch_y] && $x0 >= $notch_x)}] }
    }
}
set sides {
    west {clk rst_n key_in_* syn_in_* rvl_out_*}
    notch {key_out_*}
    south {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq scan_en test_mode scan_in* scan_out*}
}
set misplaced {}
set counted 0
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    dict for {candidate patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set side $candidate }
        }
    }
    set shapes [$bterm getBPins]
    if {$side eq "" || ![llength $shapes]} {
        lappend misplaced "$name (no side or no pin)"
        continue
    }
    foreach pin $shapes {
        foreach shape [$pin getBoxes] {
            if {![on_side [box_of $shape] $side]} { lappend misplaced "$name (not $side)" }
        }
    }
    incr counted
}
if {[llength $misplaced]} {
    fail "[llength $misplaced] pins on the wrong side: [lrange $misplaced 0 4]"
} else {
    pass "$counted pins on their sides"
}

# Scan flops and chains
set plain_flops {}
set scan_flops 0
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $master]} {
        lappend plain_flops [$inst getName]
    }
}
if {[llength $plain_flops] || !$scan_flops} {
    fail "[llength $plain_flops] flops without scan of [expr {$scan_flops + [llength $plain_flops]}]: [lrange $plain_flops 0 4]"
} else {
    pass "all $scan_flops flops are scan flops"
}
# A chain drives its scan_out through buffers
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
set chains 0
foreach bterm [[block] getBTerms] {
    if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set driver [driver_of [$bterm getNet]]
    while {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver ne "" && [string match $scan(flop_pattern) [[[$driver getInst] getMaster] getName]]} { incr chains }
}
if {$chains != $scan(chains)} {
    fail "$chains scan outputs driven by a chain, the flow plans $scan(chains)"
} else {
    pass "$chains stitched chains, as planned at this stage"
}

# Routing layers: signals up to Metal5, supplies up to TopMetal1, nothing on TopMetal2
set channel [open signoff/jaufen_ldpc.limits.toml]
set limits [read $channel]
close $channel
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> limit_top
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply
if {$routing(max_layer) ne $limit_top} {
    fail "the flow routes signals up to $routing(max_layer), the limit is $limit_top"
} else {
    pass "signals routed up to $routing(max_layer)"
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $limit_top] getRoutingLevel]
set supply_level [[$tech findLayer $limit_supply] getRoutingLevel]
set too_high {}
foreach net [[block] getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL"} { set layer [$shape getTechVia]; if {$layer ne "NULL"} { set layer [$layer getTopLayer] } }
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} { lappend too_high "[$net getName] on [$layer getName]" }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend too_high "[$net getName] on [$layer getName]" }
        }
    }
}
foreach bterm [[block] getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [$shape getTechLayer]
            set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
            if {[$layer getRoutingLevel] > $limit} { lappend too_high "pin [$bterm getName] on [$layer getName]" }
        }
    }
}
if {[llength $too_high]} {
    fail "[llength $too_high] shapes above their top layer: [lrange [lsort -unique $too_high] 0 4]"
} else {
    pass "nothing above $limit_top for signals or above $limit_supply for supplies"
}

# Supplies: every supply pin of every instance on its net
set unconnected {}
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    fail "[llength $unconnected] supply pins off their net: [lrange $unconnected 0 4]"
} else {
    pass "every supply pin on VDD or VSS"
}

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failed"
    exit 1
}
puts "check_floorplan: all passed"
