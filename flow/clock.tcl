# Clock tree stage: register tree, message strip leaves, early SRAM branch, repair at both corners
source flow/lib.tcl
source flow/report.tcl
load_stage 3_place $corners
read_flow_constraints
set_corner_rc
set_dont_use $synth(dont_use)

source flow/clock_branches.tcl

# SRAM clock pins leave the register tree
# The SRAMs need about 1.0 ns of input hold at the slow corner, and their address and data have
# about 5 ns of setup to spare. Their clock therefore gets a branch of its own that arrives about
# 1.2 ns ahead of the registers, and the tree builder must not balance them with the flops.
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    if {[[$pin getNet] getName] ne "clk"} { error "[$inst getName]/A_CLK is not on clk" }
    $pin disconnect
}

# Message strip registers leave it too
# The tree builder spans its H-tree over the message column and puts branch buffers in the channels
# and below the column, so that a branch crosses an SRAM, which the router can only pass round its
# east end (no Metal4 over the SRAMs). The strips' registers get leaves of their own, fed from the
# strip's mouth, and a hard blockage keeps the tree's buffers out of the column while it is built.
set strip_sinks [strip_sinks]
dict for {strip sinks} $strip_sinks {
    foreach iterm $sinks { $iterm disconnect }
    puts "[llength $sinks] registers in message $strip leave the register tree"
}
lassign [message_column] x0 y0 x1 y1
set column_blockage [odb::dbBlockage_create [block] [microns_to_dbu $x0] [microns_to_dbu $y0] [microns_to_dbu $x1] [microns_to_dbu $y1]]

# Register tree
clock_tree_synthesis -root_buf $clock_tree(root_buffer) -buf_list $clock_tree(buffers) -sink_clustering_enable \
    -sink_clustering_size $clock_tree(max_fanout) -macro_clustering_size $clock_tree(max_fanout) \
    -macro_clustering_max_diameter $clock_tree(gate_cluster_diameter) -distance_between_buffers $clock_tree(buffer_distance) \
    -apply_ndr none -repair_clock_nets
odb::dbBlockage_destroy $column_blockage

# Strip leaves and the SRAM branch, measured on the propagated tree
dict for {strip sinks} $strip_sinks {
    lassign [build_strip_leaves $strip $sinks] loads levels
    puts "message $strip: [llength $sinks] registers under $levels levels of leaves"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set branches [clock_branches]
set stage_delays [dict map {name branch} $branches { expr {0.17} }]
tune_branches $branches [dict keys $branches] 4 0.05 {} {estimate_parasitics -placement} $stage_delays
detailed_placement

# Fanout of every clock net
# On a small tree (hclk) the builder leaves its root driving 16 buffers. Such a net is split under
# new buffers, each taking loads that lie side by side, so that every load gains the same stage.
proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

set splits 0
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getName] ni {clk hclk}} continue
    set loads [clock_loads $net]
    if {[llength $loads] <= $clock_tree(max_fanout)} continue
    set groups [expr {int(ceil([llength $loads] / double($clock_tree(max_fanout))))}]
    set keyed [lmap iterm $loads { list {*}[[$iterm getInst] getLocation] $iterm }]
    set ordered [lmap item [lsort -integer -index 0 $keyed] { lindex $item 2 }]
    for {set part 0} {$part < $groups} {incr part} {
        set members [lrange $ordered [expr {$part * [llength $ordered] / $groups}] [expr {($part + 1) * [llength $ordered] / $groups - 1}]]
        set xs [lmap iterm $members { lindex [[$iterm getInst] getLocation] 0 }]
        set ys [lmap iterm $members { lindex [[$iterm getInst] getLocation] 1 }]
        set x [microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
        set y [microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        set branch [add_clock_buffer clock_split_$splits sg13g2_buf_16 $net $x $y]
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $branch
        }
        incr splits
    }
    puts "clock net [$net getName] split from [llength $loads] loads into $groups branches"
}
if {$splits} { detailed_placement }
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getName] ni {clk hclk}} continue
    set loads [llength [clock_loads $net]]
    if {$loads > $clock_tree(max_fanout)} { error "clock net [$net getName] drives $loads pins" }
}

# Constraints again, now against the built tree
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_clock_arrivals cts_tree
foreach {pin advance} [sram_advances slow] {
    lassign $clock_tree(sram_advance_range) low high
    if {$advance < $low || $advance > $high} {
        error [format "%s clock is %.3f ns ahead of the registers, planned %.1f to %.1f ns" $pin $advance $low $high]
    }
}

# Repair with the tree in place, both corners
repair_design -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin)
repair_timing -setup -skip_last_gasp -setup_margin $repair(setup_margin)
repair_timing -hold -hold_margin $repair(hold_margin)
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_timing_summary cts
report_clock_arrivals cts
report_design cts
save_stage 4_cts
