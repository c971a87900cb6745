# Clock network power of a routed database by kind of cell, and what a plain tree would cost
# (openroad -no_init -exit scripts/clock_power.tcl; CLOCK_POWER_ODB, CLOCK_POWER_SPEF,
# CLOCK_POWER_INSTANCES, CLOCK_POWER_OUT)
set database $::env(CLOCK_POWER_ODB)
set spef $::env(CLOCK_POWER_SPEF)
set instances_table $::env(CLOCK_POWER_INSTANCES)
set output_path $::env(CLOCK_POWER_OUT)

# The rest of the sign-off run lies beside its power table
set power_dir [file dirname $instances_table]
set run_dir [file dirname $power_dir]
set report_json $run_dir/report.json
set group_log $power_dir/clocks.log
set activity_script $run_dir/activity/activity.tcl

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach path [list $database $spef $instances_table $report_json $group_log $activity_script] {
    if {![file exists $path]} { fail "missing $path" }
}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_view $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set voltage 1.2

# Database, typical views and parasitics
read_db $database
set block [ord::get_db_block]
set views [list $cell_view]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} { lappend views $sram_dir/lib/[$master getName]_typ_1p20V_25C.lib }
    }
}
foreach view $views {
    if {![file exists $view]} { fail "missing $view" }
    read_liberty $view
}
if {[catch {exec grep -m1 {^\*DIVIDER} $spef} divider]} { fail "$spef: no *DIVIDER line" }
sta::set_path_divider [lindex $divider 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
set scene [sta::cmd_scene]

# Clock networks from the ports
# A load passes the clock on where its Liberty cell has a combinational arc from that pin to an
# output: a buffer or inverter is a tree cell, anything else a clock gate. A load whose clock pin
# launches a register arc is a sink. Antenna diodes are passed over.
proc pin_role {libcell port} {
    set role other
    foreach arcs [$libcell timing_arc_sets] {
        if {[[$arcs from] name] ne $port} continue
        switch -- [$arcs role] {
            combinational { return [list passes [[$arcs to] name]] }
            "Reg Clk to Q" - "Latch En to Q" { set role sink }
        }
    }
    return [list $role ""]
}

proc plain {name} { string map {\\ {}} $name }

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { lappend loads $iterm }
    }
    return $loads
}

proc pin_cap {libcell port} {
    return [get_property [$libcell find_liberty_port $port] capacitance]
}

# cell: name -> {clock kind master libcell input_cap output_net output_port gated gate input_port odb_name x y}
set dbu [$block getDbUnitsPerMicron]
set cells {}
set other_loads {}
foreach clock {clk hclk} {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no net on port $clock" }
    set queue [list [list [$bterm getNet] 0 ""]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net gated gate
        foreach iterm [input_loads $net] {
            set inst [$iterm getInst]
            set name [plain [$inst getName]]
            if {[dict exists $cells $name]} continue
            set master [$inst getMaster]
            set libcell [sta::find_liberty_cell [$master getName]]
            if {$libcell eq "NULL"} { fail "no Liberty cell for [$master getName]" }
            set port [[$iterm getMTerm] getName]
            lassign [pin_role $libcell $port] role output_port
            set box [$inst getBBox]
            set record [dict create clock $clock master [$master getName] libcell $libcell \
                input_cap [pin_cap $libcell $port] output_net "" output_port $output_port gated $gated gate $gate \
                input_port $port odb_name [$inst getName] \
                x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            if {$role eq "passes"} {
                set output [[$inst findITerm $output_port] getNet]
                if {$output eq "NULL" || ![llength [input_loads $output]]} {
                    dict set record kind dummy
                } elseif {[$libcell is_buffer] || [$libcell is_inverter]} {
                    dict set record kind tree
                    dict set record output_net $output
                    lappend queue [list $output $gated $gate]
                } else {
                    dict set record kind gate
                    dict set record output_net $output
                    lappend queue [list $output 1 $name]
                }
            } elseif {[$master isBlock]} {
                dict set record kind sram
            } elseif {$role eq "sink"} {
                dict set record kind [expr {$gated ? "register_gated" : "register_free"}]
            } else {
                lappend other_loads $name/$port
                continue
            }
            dict set cells $name $record
        }
    }
}
if {[llength $other_loads]} {
    fail "[llength $other_loads] clock loads are neither tree cells nor sinks: [lrange $other_loads 0 4]"
}

# Loads of a clock net, dummy loads left out, as {name kind}
proc net_loads {net} {
    set loads {}
    foreach iterm [input_loads $net] {
        set name [plain [[$iterm getInst] getName]]
        if {[dict exists $::cells $name] && [dict get $::cells $name kind] ne "dummy"} {
            lappend loads [list $name [dict get $::cells $name kind]]
        }
    }
    return $loads
}

# Sink kinds somewhere below a tree cell's output
set below {}
proc sinks_below {name} {
    if {[dict exists $::below $name]} { return [dict get $::below $name] }
    set found {}
    foreach load [net_loads [dict get $::cells $name output_net]] {
        lassign $load load_name kind
        if {$kind eq "tree"} {
            set found [lsort -unique [concat $found [sinks_below $load_name]]]
        } else {
            set found [lsort -unique [concat $found [list $kind]]]
        }
    }
    dict set ::below $name $found
    return $found
}

# Kinds of tree cell
# Root: from the port down to the first buffer that fans out. SRAM lead: every sink below is an
# SRAM clock pin. Gated: below a clock gate. Delay: a single load. Leaf: drives a register or a
# clock gate. Branch: the rest.
set root {}
foreach clock {clk hclk} {
    set net [[$block findBTerm $clock] getNet]
    while {1} {
        set loads [net_loads $net]
        if {[llength $loads] != 1 || [lindex $loads 0 1] ne "tree"} break
        set name [lindex $loads 0 0]
        dict set root $name 1
        set net [dict get $cells $name output_net]
    }
}
dict for {name record} $cells {
    if {[dict get $record kind] ne "tree"} continue
    set loads [net_loads [dict get $record output_net]]
    set load_kinds [lsort -unique [lmap load $loads { lindex $load 1 }]]
    if {[dict exists $root $name]} {
        set kind root
    } elseif {[sinks_below $name] eq "sram"} {
        set kind sram_lead
    } elseif {[dict get $record gated]} {
        set kind gated
    } elseif {[llength $loads] == 1} {
        set kind delay
    } elseif {[llength [lsearch -all -inline -not -exact $load_kinds tree]]} {
        set kind leaf
    } else {
        set kind branch
    }
    dict set cells $name kind $kind
}

# Sub-kinds, by the name that the flow step gave the cell
set labels {
    clkload* clkload clkbuf_leaf_* clkbuf_leaf clkbuf_regs_* clkbuf_regs clkbuf_* clkbuf delaybuf_* delaybuf
    clock_free_delay* clock_free_delay clock_split_* clock_split sram_clock_*_feed* sram_clock_feed
    sram_clock_* sram_clock channel_clock_* channel_clock wire* wire
}
proc label {name kind} {
    if {$kind in {gate register_free register_gated sram}} { return "" }
    foreach {pattern label} $::labels {
        if {[string match $pattern $name]} { return $label }
    }
    return other
}

# Sign-off's power of each instance
set channel [open $instances_table]
gets $channel header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} { fail "$instances_table: unexpected header" }
set power {}
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    dict set power [lindex $fields 0] [lrange $fields 2 5]
}
close $channel

# Sign-off's group figures and its clock group
set channel [open $report_json]
set report_text [read $channel]
close $channel
set signoff {}
foreach group {power clock_power sequential_power combinational_power macro_power} {
    if {![regexp "\"${group}_mw\": (\[-0-9.eE+\]+)" $report_text -> value]} { fail "$report_json: no ${group}_mw" }
    dict set signoff $group $value
}
set signoff_clock {}
set channel [open $group_log]
while {[gets $channel line] >= 0} {
    if {[regexp {^GROUP clock (\S+)$} $line -> name]} { dict set signoff_clock $name 1 }
}
close $channel
if {![dict size $signoff_clock]} { fail "$group_log lists no clock group" }

# Sums by kind and sub-kind
# Wire and sink capacitance are those of the nets that the kind's cells drive.
set kinds {root sram_lead delay branch leaf gated gate dummy register_free register_gated sram}
set groups {root clock sram_lead clock delay clock branch clock leaf clock gated clock gate clock dummy clock
    register_free sequential register_gated sequential sram macro}
proc add {key field value} {
    if {![dict exists $::sums $key $field]} { dict set ::sums $key $field 0.0 }
    dict set ::sums $key $field [expr {[dict get $::sums $key $field] + $value}]
}
set sums {}
set masters {}
set missing {}
set unrouted {}
dict for {name record} $cells {
    set kind [dict get $record kind]
    set keys [list $kind]
    set label [label $name $kind]
    if {$label ne ""} { lappend keys [list $kind $label] }
    if {![dict exists $power $name]} {
        lappend missing $name
        continue
    }
    lassign [dict get $power $name] internal switching leakage total
    set wire 0.0
    set sink 0.0
    if {[dict get $record output_net] ne ""} {
        set net [sta::find_net [[dict get $record output_net] getName]]
        if {$net eq "NULL"} { fail "no timing net for [[dict get $record output_net] getName]" }
        set wire [expr {[$net wire_capacitance $scene max] * 1e12}]
        set sink [expr {[$net pin_capacitance $scene max] * 1e12}]
        if {$wire <= 0.0} { lappend unrouted [$net name] }
    }
    foreach key $keys {
        add $key count 1
        add $key input_cap [dict get $record input_cap]
        add $key wire_cap $wire
        add $key sink_cap $sink
        add $key internal [expr {$internal * 1e3}]
        add $key switching [expr {$switching * 1e3}]
        add $key leakage [expr {$leakage * 1e3}]
        add $key total [expr {$total * 1e3}]
        dict incr masters $key\t[dict get $record master]
    }
}
if {[llength $missing]} { fail "[llength $missing] clock cells are not in $instances_table: [lrange $missing 0 4]" }
if {[llength $unrouted]} { fail "[llength $unrouted] clock nets have no wire capacitance in $spef: [lrange $unrouted 0 4]" }

# The port nets, which no cell drives
foreach clock {clk hclk} {
    set net [sta::find_net [[[$block findBTerm $clock] getNet] getName]]
    add port count 1
    add port wire_cap [expr {[$net wire_capacitance $scene max] * 1e12}]
    add port sink_cap [expr {[$net pin_capacitance $scene max] * 1e12}]
}

proc master_list {key} {
    set found {}
    dict for {entry count} $::masters {
        lassign [split $entry \t] entry_key master
        if {$entry_key eq $key} { lappend found [list [string map {sg13g2_ {}} $master] $count] }
    }
    return [join [lmap item [lsort -integer -decreasing -index 1 $found] { join $item : }] " "]
}

proc field {key name} {
    if {![dict exists $::sums $key $name]} { return 0.0 }
    return [dict get $::sums $key $name]
}

set rows {}
lappend rows [list port "" - [expr {int([field port count])}] 0.0 [field port wire_cap] [field port sink_cap] \
    0.0 0.0 0.0 0.0 "[expr {int([field port count])}] ports"]
foreach kind $kinds {
    set keys [lsort [lsearch -all -inline -index 0 [dict keys $sums] $kind]]
    foreach key [concat [list $kind] [lsearch -all -inline -not -exact $keys $kind]] {
        if {![dict exists $sums $key]} continue
        lassign [expr {[llength $key] == 2 ? $key : [list $key ""]}] kind label
        lappend rows [list $kind $label [dict get $groups $kind] [expr {int([field $key count])}] \
            [field $key input_cap] [field $key wire_cap] [field $key sink_cap] [field $key internal] \
            [field $key switching] [field $key leakage] [field $key total] [master_list $key]]
    }
}

# Present tree
puts "Clock networks of $database"
puts "parasitics $spef, power $instances_table"
puts ""
set format "%-15s %-17s %-10s %6s %9s %9s %9s %9s %9s %9s %9s  %s"
puts [format $format kind sub-kind group count input_pf wire_pf sink_pf internal switching leakage total masters]
foreach row $rows {
    lassign $row kind label group count input wire sink internal switching leakage total master_names
    if {$label ne ""} { set kind "" }
    puts [format "%-15s %-17s %-10s %6d %9.3f %9.3f %9.3f %9.3f %9.3f %9.4f %9.3f  %s" \
        $kind $label $group $count $input $wire $sink $internal $switching $leakage $total $master_names]
}

# Against sign-off's groups
set clock_kinds {root sram_lead delay branch leaf gated gate dummy}
set clock_total 0.0
set clock_names {}
foreach kind $clock_kinds { set clock_total [expr {$clock_total + [field $kind total]}] }
dict for {name record} $cells {
    if {[dict get $record kind] in $clock_kinds} { dict set clock_names $name 1 }
}
set ours_only {}
foreach name [dict keys $clock_names] {
    if {![dict exists $signoff_clock $name]} { lappend ours_only $name }
}
set theirs_only {}
foreach name [dict keys $signoff_clock] {
    if {![dict exists $clock_names $name]} { lappend theirs_only $name }
}
set register_total [expr {[field register_free total] + [field register_gated total]}]
puts ""
puts [format "%-44s %10s %10s %10s" group "these kinds" sign-off difference]
foreach {group value} [list clock $clock_total sequential $register_total macro [field sram total]] {
    set figure [dict get $signoff ${group}_power]
    puts [format "%-44s %10.3f %10.3f %+10.4f" "$group (mW)" $value $figure [expr {$value - $figure}]]
}
puts [format "%-44s %10d %10d" "clock group instances" [dict size $clock_names] [dict size $signoff_clock]]
puts [format "%-44s %10.3f" "sign-off's total (mW)" [dict get $signoff power]]
if {[llength $ours_only] || [llength $theirs_only]} {
    fail "clock group differs from sign-off's: [llength $ours_only] only here ([lrange $ours_only 0 4]),\
        [llength $theirs_only] only in sign-off's ([lrange $theirs_only 0 4])"
}
if {abs($clock_total - [dict get $signoff clock_power]) > 0.01} {
    fail [format "clock kinds sum to %.3f mW, sign-off's clock group is %.3f mW" $clock_total [dict get $signoff clock_power]]
}

# Reference tree
# A plain tree for the same sinks on the same workload: at most max_fanout loads on every net,
# each buffer at the centre of its loads and the smallest candidate that keeps its edge within
# reference_transition at the typical corner, no dummy loads, and the SRAM lead made by one delay
# chain on the registers' trunk. Clock gates keep sign-off's internal power and leakage.
set max_fanout 8
set reference_transition 0.1
set leaf_cells {sg13g2_buf_2 sg13g2_buf_4}
set branch_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set chain_cell sg13g2_buf_4
set feed_spacing 500.0
set sram_lead_slow 1.2

# Clock wire per um, as the flow estimates it
set channel [open $platform_dir/setRC.tcl]
set text [read $channel]
close $channel
if {![regexp -line {^set_wire_rc -clock -resistance (\S+) -capacitance (\S+)} $text -> wire_res wire_cap]} {
    fail "$platform_dir/setRC.tcl: no set_wire_rc -clock line"
}

# Liberty tables of the candidate cells
proc group_text {text start} {
    set open [string first "\{" $text $start]
    set at $open
    set depth 1
    while {$depth > 0} {
        set next_open [string first "\{" $text [expr {$at + 1}]]
        set next_close [string first "\}" $text [expr {$at + 1}]]
        if {$next_close < 0} { fail "$::cell_view: unbalanced group at $start" }
        if {$next_open >= 0 && $next_open < $next_close} {
            set at $next_open
            incr depth
        } else {
            set at $next_close
            incr depth -1
        }
    }
    return [string range $text $open $at]
}

set channel [open $cell_view]
set liberty_text [read $channel]
close $channel
set liberty {}
proc load_cell {name input output} {
    set at [string first "cell ($name)" $::liberty_text]
    if {$at < 0} { fail "no $name in $::cell_view" }
    set cell [group_text $::liberty_text $at]
    if {![regexp {cell_leakage_power : ([-0-9.eE+]+);} $cell -> leakage]} { fail "$name: no cell_leakage_power" }
    set pin_at [string first "pin ($output)" $cell]
    if {$pin_at < 0} { fail "$name: no pin $output" }
    set pin [group_text $cell $pin_at]
    set record [dict create leakage $leakage input_cap [pin_cap [sta::find_liberty_cell $name] $input]]
    foreach kind {cell_rise cell_fall rise_transition fall_transition rise_power fall_power} {
        set pattern [string map [list KIND $kind] {KIND \(\w+\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \(([^;]*)\);}]
        if {![regexp $pattern $pin -> index1 index2 values]} { fail "$name/$output: no $kind table" }
        set number {[-0-9.eE+]+}
        set rows [lmap row [regexp -all -inline {"[^"]*"} $values] { regexp -all -inline $number $row }]
        dict set record $kind [list [regexp -all -inline $number $index1] [regexp -all -inline $number $index2] $rows]
    }
    dict set ::liberty $name $record
}
foreach name [lsort -unique [concat $leaf_cells $branch_cells $chain_cell sg13g2_buf_16]] { load_cell $name A X }
load_cell sg13g2_slgcp_1 CLK GCLK

# Table lookup, linear beyond the last points as OpenSTA does
proc bracket {index value} {
    set last [expr {[llength $index] - 2}]
    for {set at 0} {$at < $last && $value > [lindex $index [expr {$at + 1}]]} {incr at} {}
    set low [lindex $index $at]
    set high [lindex $index [expr {$at + 1}]]
    return [list $at [expr {($value - $low) / ($high - $low)}]]
}
proc lookup {cell kind slew load} {
    lassign [dict get $::liberty $cell $kind] index1 index2 rows
    lassign [bracket $index1 $slew] row row_fraction
    lassign [bracket $index2 $load] column column_fraction
    set low [expr {[lindex $rows $row $column] * (1 - $column_fraction) + [lindex $rows $row [expr {$column + 1}]] * $column_fraction}]
    set next [expr {$row + 1}]
    set high [expr {[lindex $rows $next $column] * (1 - $column_fraction) + [lindex $rows $next [expr {$column + 1}]] * $column_fraction}]
    return [expr {$low * (1 - $row_fraction) + $high * $row_fraction}]
}
proc transition {cell slew load} {
    return [expr {max([lookup $cell rise_transition $slew $load], [lookup $cell fall_transition $slew $load])}]
}
proc cell_delay {cell slew load} {
    return [expr {([lookup $cell cell_rise $slew $load] + [lookup $cell cell_fall $slew $load]) / 2}]
}
# Energy of one output edge in pJ
proc edge_energy {cell slew load} {
    return [expr {([lookup $cell rise_power $slew $load] + [lookup $cell fall_power $slew $load]) / 2}]
}

# mW of a driver at an activity in edges per second: internal, switching, leakage
proc driver_power {cell slew pins wire activity} {
    set load [expr {$pins + $wire}]
    return [list [expr {$activity * [edge_energy $cell $slew $load] * 1e-9}] \
        [expr {0.5 * $load * 1e-12 * $::voltage ** 2 * $activity * 1e3}] \
        [expr {[dict get $::liberty $cell leakage] * 1e-9}]]
}

# Routed wire per um of half-perimeter on the present tree
# The present leaf nets (a buffer and its registers) and branch nets (mostly two loads) give the
# ratio of their extracted wire capacitance to setRC's clock capacitance over their half-perimeter.
# The reference takes the leaf ratio for its nets of up to eight loads and the branch ratio for
# its point-to-point feeds.
proc net_hpwl {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set calibration {leaf {0.0 0.0 0} branch {0.0 0.0 0}}
dict for {name record} $cells {
    set kind [dict get $record kind]
    if {$kind ni {leaf branch}} continue
    set net [dict get $record output_net]
    lassign [dict get $calibration $kind] extracted estimated nets
    set extracted [expr {$extracted + [[sta::find_net [$net getName]] wire_capacitance $scene max] * 1e12}]
    set estimated [expr {$estimated + [net_hpwl $net] * $wire_cap}]
    dict set calibration $kind [list $extracted $estimated [incr nets]]
}
set routed_ratio {}
dict for {kind sums} $calibration {
    lassign $sums extracted estimated nets
    if {$nets == 0 || $estimated <= 0.0} { fail "no present $kind nets to measure the routed wire on" }
    dict set routed_ratio $kind [expr {$extracted / $estimated}]
}

# Sinks, as {x y cap}, cut into groups of at most max_fanout by halving along the longer side
proc clusters {items {size 0}} {
    if {$size == 0} { set size $::max_fanout }
    set count [llength $items]
    if {$count <= $size} { return [list $items] }
    set groups [expr {($count + $size - 1) / $size}]
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    set cut [expr {$size * ($groups / 2)}]
    return [concat [clusters [lrange $sorted 0 [expr {$cut - 1}]] $size] [clusters [lrange $sorted $cut end] $size]]
}

# A driver for a group of loads, at their centre: {cell x y pins wire activity}
proc choose_cell {candidates load} {
    foreach cell $candidates {
        if {[transition $cell $::reference_transition $load] <= $::reference_transition} { return $cell }
    }
    return [lindex $candidates end]
}
proc group_driver {group candidates activity {anchor ""}} {
    set points $group
    if {$anchor ne ""} { lappend points $anchor }
    set xs [lmap item $points { lindex $item 0 }]
    set ys [lmap item $points { lindex $item 1 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {$anchor ne ""} { lassign $anchor x y }
    set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wire [expr {$hpwl * $::wire_cap * [dict get $::routed_ratio leaf]}]
    set pins [tcl::mathop::+ 0.0 {*}[lmap item $group { lindex $item 2 }]]
    return [dict create cell [choose_cell $candidates [expr {$pins + $wire}]] x $x y $y pins $pins wire $wire activity $activity]
}

# Levels of drivers over the sinks until at most max_fanout loads are left: {levels items}
proc build_levels {items first_cells upper_cells activity} {
    set levels {}
    set candidates $first_cells
    while {[llength $items] > $::max_fanout} {
        set level {}
        set next {}
        foreach group [clusters $items] {
            set node [group_driver $group $candidates $activity]
            lappend level $node
            lappend next [list [dict get $node x] [dict get $node y] [dict get $::liberty [dict get $node cell] input_cap]]
        }
        lappend levels $level
        set items $next
        set candidates $upper_cells
    }
    return [list $levels $items]
}

# Buffers every feed_spacing along a Manhattan run, the last driving the loads at its end
proc feed {from to loads activity} {
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set segments [expr {max(1, int(ceil($length / $::feed_spacing)))}]
    set segment_wire [expr {$length / $segments * $::wire_cap * [dict get $::routed_ratio branch]}]
    set nodes {}
    for {set index 0} {$index < $segments} {incr index} {
        set pins [expr {$index == $segments - 1 ? $loads : [dict get $::liberty sg13g2_buf_4 input_cap]}]
        set cell [choose_cell $::branch_cells [expr {$pins + $segment_wire}]]
        lappend nodes [dict create cell $cell pins $pins wire $segment_wire activity $activity \
            resistance [expr {$length / $segments * $::wire_res}]]
    }
    return $nodes
}

# Edge activity of the ports and the clock gates' outputs, as the workload set them
set activity {}
set channel [open $activity_script]
while {[gets $channel line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) \S+\}$} $line -> pin density]} {
        dict set activity [plain $pin] $density
    }
}
close $channel
foreach clock {clk hclk} {
    if {![dict exists $activity $clock]} { fail "$activity_script: no activity for port $clock" }
}

# Sign-off's clock arrivals give the typical corner's share of the slow SRAM lead
foreach corner {slow_1p08V_125C typ_1p20V_25C} {
    if {![regexp "\"clock_arrival_clk_func_${corner}_ns\": (\[-0-9.eE+\]+)" $report_text -> arrival($corner)]} {
        fail "$report_json: no clk arrival at $corner"
    }
}
set lead_typical [expr {$sram_lead_slow * $arrival(typ_1p20V_25C) / $arrival(slow_1p08V_125C)}]

# Input slew of each stage of a series, and the slew after the last
proc cascade {stages slew} {
    set slews {}
    foreach stage $stages {
        lappend slews $slew
        set edges [lmap node $stage { transition [dict get $node cell] $slew [expr {[dict get $node pins] + [dict get $node wire]}] }]
        set slew [expr {[tcl::mathop::+ {*}$edges] / [llength $edges]}]
    }
    return [list $slews $slew]
}

# Mean delay of a stage, cell and wire (half the wire's RC where it is a feed)
proc stage_delay {stage slew} {
    set delays {}
    foreach node $stage {
        set delay [cell_delay [dict get $node cell] $slew [expr {[dict get $node pins] + [dict get $node wire]}]]
        if {[dict exists $node resistance]} {
            set delay [expr {$delay + 0.5 * [dict get $node resistance] * [dict get $node wire]}]
        }
        lappend delays $delay
    }
    return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

proc series_delay {stages slew} {
    lassign [cascade $stages $slew] slews
    set total 0.0
    foreach stage $stages stage_slew $slews { set total [expr {$total + [stage_delay $stage $stage_slew]}] }
    return $total
}

set reference {}
set reference_masters {}
proc account {kind sub nodes slew} {
    foreach node $nodes {
        set cell [dict get $node cell]
        lassign [driver_power $cell $slew [dict get $node pins] [dict get $node wire] [dict get $node activity]] internal switching leakage
        # Clock gates keep what sign-off gave them, apart from the switching of their new loads
        if {[dict exists $node name]} {
            lassign [dict get $::power [dict get $node name]] internal - leakage
            set internal [expr {$internal * 1e3}]
            set leakage [expr {$leakage * 1e3}]
        }
        foreach key [list $kind [list $kind $sub]] {
            foreach {field value} [list count 1 input_cap [dict get $::liberty $cell input_cap] wire_cap [dict get $node wire] \
                sink_cap [dict get $node pins] internal $internal switching $switching leakage $leakage \
                total [expr {$internal + $switching + $leakage}]] {
                if {![dict exists $::reference $key $field]} { dict set ::reference $key $field 0.0 }
                dict set ::reference $key $field [expr {[dict get $::reference $key $field] + $value}]
            }
            dict incr ::reference_masters $key\t$cell
        }
    }
}

proc centre_of {items} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc input_cap_of {node} { return [dict get $::liberty [dict get $node cell] input_cap] }

set notes {}
foreach clock {clk hclk} {
    set rate [dict get $activity $clock]
    set box [[$block findBTerm $clock] getBBox]
    set port [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]

    # Sinks of the clock
    set free {}
    set top_gates {}
    set gated_sinks {}
    set gates {}
    set srams {}
    set gated_count 0
    dict for {name record} $cells {
        if {[dict get $record clock] ne $clock} continue
        set item [list [dict get $record x] [dict get $record y] [dict get $record input_cap]]
        switch [dict get $record kind] {
            register_free { lappend free $item }
            register_gated {
                dict lappend gated_sinks [dict get $record gate] $item
                incr gated_count
            }
            gate {
                lappend gates $name
                if {[dict get $record gate] eq ""} { lappend top_gates $item } else { dict lappend gated_sinks [dict get $record gate] $item }
            }
            sram { lappend srams $item }
        }
    }

    # Leaves of the free registers, then levels over the leaves and the clock gates
    set leaves {}
    set upper $top_gates
    foreach group [expr {[llength $free] ? [clusters $free] : {}}] {
        set node [group_driver $group $leaf_cells $rate]
        lappend leaves $node
        lappend upper [list [dict get $node x] [dict get $node y] [input_cap_of $node]]
    }
    lassign [build_levels $upper $branch_cells $branch_cells $rate] levels items
    set top [group_driver $items $branch_cells $rate]
    set trunk [feed $port [list [dict get $top x] [dict get $top y]] [input_cap_of $top] $rate]
    set register_stages {}
    foreach node $trunk { lappend register_stages [list $node] }
    lappend register_stages [list $top]
    foreach level [lreverse $levels] { lappend register_stages $level }
    if {[llength $leaves]} { lappend register_stages $leaves }

    # SRAM pairs fed from the root, ahead of the registers' delay chain
    set feeds {}
    foreach pair [expr {[llength $srams] ? [clusters $srams 2] : {}}] {
        set pins [tcl::mathop::+ 0.0 {*}[lmap item $pair { lindex $item 2 }]]
        lappend feeds [feed $port [centre_of $pair] $pins $rate]
    }
    set port_slew [transition sg13g2_buf_4 0.0 [dict get $liberty sg13g2_buf_16 input_cap]]
    set root_loads [input_cap_of [lindex $trunk 0]]
    foreach series $feeds { set root_loads [expr {$root_loads + [input_cap_of [lindex $series 0]]}] }
    set root [dict create cell [choose_cell $branch_cells $root_loads] pins $root_loads wire 0.0 activity $rate]
    lassign [cascade [list [list $root]] $port_slew] - root_slew
    set register_delay [series_delay $register_stages $root_slew]
    set sram_delays [lmap series $feeds { series_delay [lmap node $series { list $node }] $root_slew }]
    set chain {}
    if {[llength $feeds]} {
        set sram_delay [expr {[tcl::mathop::+ {*}$sram_delays] / [llength $sram_delays]}]
        set chain_pins [dict get $liberty $chain_cell input_cap]
        set chain_node [dict create cell $chain_cell pins $chain_pins wire 0.0 activity $rate]
        set chain_delay [cell_delay $chain_cell $root_slew $chain_pins]
        set stages [expr {max(0, int(ceil(($lead_typical - ($register_delay - $sram_delay)) / $chain_delay)))}]
        for {set index 0} {$index < $stages} {incr index} { lappend chain $chain_node }
        if {[llength $chain]} {
            dict set root pins [expr {[dict get $root pins] - [input_cap_of [lindex $trunk 0]] + $chain_pins}]
        }
        lappend notes [format "%s: SRAM lead %.3f ns typical (%.1f ns slow), registers %.3f ns and SRAM pins %.3f ns below the root, %d chain stages of %.3f ns" \
            $clock $lead_typical $sram_lead_slow $register_delay $sram_delay $stages $chain_delay]
    }

    # Power along the series, each stage at the edge that the one above gives it
    account root "$clock root" [list $root] $port_slew
    lassign [cascade [lmap node $chain { list $node }] $root_slew] chain_slews chain_out
    foreach node $chain slew $chain_slews { account delay "$clock lead chain" [list $node] $slew }
    lassign [cascade $register_stages $chain_out] slews leaf_slew
    set index 0
    foreach node $trunk {
        account root "$clock trunk" [list $node] [lindex $slews $index]
        incr index
    }
    account branch "$clock top" [list $top] [lindex $slews $index]
    incr index
    set level_number [expr {[llength $levels] + 1}]
    foreach level [lreverse $levels] {
        account branch "$clock level $level_number" $level [lindex $slews $index]
        incr level_number -1
        incr index
    }
    set gate_slew [lindex $slews $index]
    if {[llength $leaves]} { account leaf "$clock leaves" $leaves $gate_slew }
    foreach series $feeds {
        lassign [cascade [lmap node $series { list $node }] $root_slew] feed_slews
        foreach node $series slew $feed_slews { account sram_lead "$clock feeds" [list $node] $slew }
    }

    # Clock gates drive their registers through levels of their own, at their own activity
    set gated_buffers 0
    foreach gate $gates {
        set record [dict get $cells $gate]
        set output_pin $gate.[dict get $record output_port]
        if {![dict exists $activity $output_pin]} { fail "$activity_script: no activity for $output_pin" }
        set gate_rate [dict get $activity $output_pin]
        set sinks [expr {[dict exists $gated_sinks $gate] ? [dict get $gated_sinks $gate] : {}}]
        if {![llength $sinks]} continue
        lassign [build_levels $sinks $leaf_cells $branch_cells $gate_rate] gate_levels items
        set anchor [list [dict get $record x] [dict get $record y]]
        set driver [group_driver $items sg13g2_slgcp_1 $gate_rate $anchor]
        # A gate that cannot drive the last loads itself gets a buffer in front of them
        if {[transition sg13g2_slgcp_1 $reference_transition [expr {[dict get $driver pins] + [dict get $driver wire]}]] > $reference_transition} {
            set buffer [group_driver $items [expr {[llength $gate_levels] ? $branch_cells : $leaf_cells}] $gate_rate]
            lappend gate_levels [list $buffer]
            set driver [group_driver [list [list [dict get $buffer x] [dict get $buffer y] [input_cap_of $buffer]]] \
                sg13g2_slgcp_1 $gate_rate $anchor]
        }
        dict set driver name $gate
        lassign [cascade [concat [list [list $driver]] [lreverse $gate_levels]] $gate_slew] gate_slews
        account gate "$clock gates" [list $driver] [lindex $gate_slews 0]
        foreach level [lreverse $gate_levels] slew [lrange $gate_slews 1 end] {
            account gated "$clock under gates" $level $slew
            incr gated_buffers [llength $level]
        }
    }
    lappend notes [format "%s: %d free and %d gated registers, %d clock gates, %d SRAM clock pins; %d leaves, %s from the top down over them, %d trunk and %d feed buffers, %d buffers under gates" \
        $clock [llength $free] $gated_count [llength $gates] [llength $srams] [llength $leaves] \
        [join [concat 1 [lmap level [lreverse $levels] { llength $level }]] "+"] [llength $trunk] \
        [tcl::mathop::+ 0 {*}[lmap series $feeds { llength $series }]] $gated_buffers]
}

# What the present dummy loads cost in the cells that drive them, and how full the leaves are
set dummy_switching 0.0
set leaf_nets 0
set leaf_sinks 0
set leaf_dummies 0
set branch_nets 0
set branch_loads 0
dict for {name record} $cells {
    switch [dict get $record kind] {
        dummy {
            set rate [dict get $activity [dict get $record clock]]
            if {[dict get $record gated]} {
                set gate [dict get $record gate]
                set rate [dict get $activity $gate.[dict get $cells $gate output_port]]
            }
            set dummy_switching [expr {$dummy_switching + 0.5 * [dict get $record input_cap] * 1e-12 * $voltage ** 2 * $rate * 1e3}]
        }
        leaf {
            set net [dict get $record output_net]
            incr leaf_nets
            incr leaf_sinks [llength [net_loads $net]]
            incr leaf_dummies [expr {[llength [input_loads $net]] - [llength [net_loads $net]]}]
        }
        branch {
            incr branch_nets
            incr branch_loads [llength [net_loads [dict get $record output_net]]]
        }
    }
}
lappend notes [format "present: dummy loads add %.3f mW of switching in their drivers; %d leaf nets carry %.2f loads and %.2f dummy loads each, %d branch nets %.2f loads" \
    $dummy_switching $leaf_nets [expr {double($leaf_sinks) / $leaf_nets}] [expr {double($leaf_dummies) / $leaf_nets}] \
    $branch_nets [expr {double($branch_loads) / $branch_nets}]]

# The same model on the present tree's full-rate buffers, at their own slews and extracted loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X -input_transition_rise 0 -input_transition_fall 0 [get_ports {clk hclk}]
set check {}
dict for {name record} $cells {
    set kind [dict get $record kind]
    if {$kind ni {root sram_lead delay branch leaf}} continue
    set cell [dict get $record master]
    if {![dict exists $liberty $cell]} { load_cell $cell [dict get $record input_port] [dict get $record output_port] }
    set pin [sta::find_pin [dict get $record odb_name]/[dict get $record input_port]]
    if {$pin eq "NULL"} { fail "no timing pin for $name" }
    set net [sta::find_net [[dict get $record output_net] getName]]
    lassign [driver_power $cell [get_property $pin slew_max] [expr {[$net pin_capacitance $scene max] * 1e12}] \
        [expr {[$net wire_capacitance $scene max] * 1e12}] [dict get $activity [dict get $record clock]]] internal switching
    lassign [dict get $power $name] measured_internal measured_switching
    foreach {field value} [list internal $internal switching $switching measured_internal [expr {$measured_internal * 1e3}] \
        measured_switching [expr {$measured_switching * 1e3}]] {
        if {![dict exists $check $field]} { dict set check $field 0.0 }
        dict set check $field [expr {[dict get $check $field] + $value}]
    }
}

proc reference_field {key name} {
    if {![dict exists $::reference $key $name]} { return 0.0 }
    return [dict get $::reference $key $name]
}
proc reference_masters {key} {
    set found {}
    dict for {entry count} $::reference_masters {
        lassign [split $entry \t] entry_key master
        if {$entry_key eq $key} { lappend found [list [string map {sg13g2_ {}} $master] $count] }
    }
    return [join [lmap item [lsort -integer -decreasing -index 1 $found] { join $item : }] " "]
}
set reference_rows {}
foreach kind {root sram_lead delay branch leaf gated gate} {
    set keys [lsort -dictionary [lsearch -all -inline -exact -index 0 [lsearch -all -inline -regexp [dict keys $reference] { }] $kind]]
    foreach key [concat [list $kind] $keys] {
        if {![dict exists $reference $key]} continue
        lassign [expr {[llength $key] == 2 ? $key : [list $key ""]}] kind label
        lappend reference_rows [list $kind $label clock [expr {int([reference_field $key count])}] \
            [reference_field $key input_cap] [reference_field $key wire_cap] [reference_field $key sink_cap] \
            [reference_field $key internal] [reference_field $key switching] [reference_field $key leakage] \
            [reference_field $key total] [reference_masters $key]]
    }
}
set reference_total 0.0
foreach kind {root sram_lead delay branch leaf gated gate} { set reference_total [expr {$reference_total + [reference_field $kind total]}] }

puts ""
puts "Reference tree: at most $max_fanout loads a net, edges within $reference_transition ns (typical), no dummy loads"
puts [format "routed wire over setRC's %.4g pF/um by half-perimeter: leaf nets %.2f, branch nets %.2f" \
    $wire_cap [dict get $routed_ratio leaf] [dict get $routed_ratio branch]]
foreach note $notes { puts $note }
puts ""
puts [format $format kind sub-kind group count input_pf wire_pf sink_pf internal switching leakage total masters]
foreach row $reference_rows {
    lassign $row kind label group count input wire sink internal switching leakage total master_names
    if {$label ne ""} { set kind "" }
    puts [format "%-15s %-17s %-10s %6d %9.3f %9.3f %9.3f %9.3f %9.3f %9.4f %9.3f  %s" \
        $kind $label $group $count $input $wire $sink $internal $switching $leakage $total $master_names]
}
puts ""
puts [format "%-44s %10.3f" "reference clock power (mW)" $reference_total]
puts [format "%-44s %10.3f" "present clock power (mW)" $clock_total]
puts ""
puts "model on the present full-rate buffers (root, SRAM lead, delay, branch, leaf):"
puts [format "%-44s %10.3f %10.3f" "internal, model and sign-off (mW)" [dict get $check internal] [dict get $check measured_internal]]
puts [format "%-44s %10.3f %10.3f" "switching, model and sign-off (mW)" [dict get $check switching] [dict get $check measured_switching]]

set channel [open $output_path w]
puts $channel [join {table kind sub_kind group count input_cap_pf wire_cap_pf sink_cap_pf internal_mw switching_mw leakage_mw total_mw masters} \t]
foreach row $rows { puts $channel [join [concat present $row] \t] }
foreach row $reference_rows { puts $channel [join [concat reference $row] \t] }
close $channel
puts ""
puts "written $output_path"
