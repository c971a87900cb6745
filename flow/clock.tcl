# Clock tree stage: register tree, early SRAM branch, repair at the slow and fast corners
source flow/lib.tcl
source flow/report.tcl
load_stage 3_place $corners
read_flow_constraints
set_corner_rc
set_dont_use $synth(dont_use)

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

# Register tree
# The kit's fanout limit of 8 binds the tree too, so leaves cluster by 8 at most.
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set max_fanout 8
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $tree_buffers -sink_clustering_enable \
    -sink_clustering_size $max_fanout -distance_between_buffers 100 -apply_ndr none -repair_clock_nets

# SRAM branch, measured on the propagated tree
set sram_advance 1.2
set sram_advance_range {1.0 1.5}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/sram_clock.tcl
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
    if {[llength $loads] <= $max_fanout} continue
    set groups [expr {int(ceil([llength $loads] / double($max_fanout)))}]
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
    if {$loads > $max_fanout} { error "clock net [$net getName] drives $loads pins" }
}

# Constraints again, now against the built tree
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_clock_arrivals cts_tree
foreach {pin advance} [sram_advances slow] {
    lassign $sram_advance_range low high
    if {$advance < $low || $advance > $high} {
        error [format "%s clock is %.3f ns ahead of the registers, planned %.1f to %.1f ns" $pin $advance $low $high]
    }
}

# Timing repair with the tree in place, both corners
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
