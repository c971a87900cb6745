# Clock tree stage, planned: make cts refuses to run it until the SRAM branch meets its advance
source flow/lib.tcl
load_stage 3_place
read_constraints constraints/jaufen_ldpc.func.sdc
source $platform_dir/setRC.tcl
set_dont_use $synth(dont_use)

# SRAM clock pins leave the register tree
# The SRAMs need about 1.0 ns of input hold at the slow corner, and their address and data have
# about 5 ns of setup to spare. Their clock therefore gets a branch of its own that arrives about
# 1.2 ns ahead of the registers, and the tree builder must not balance them with the flops.
set clock_net [[block] findNet clk]
set sram_clock_pins {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    lappend sram_clock_pins $pin
    $pin disconnect
}

# Register tree
# The kit's fanout limit of 8 binds the tree too, so leaves cluster by 8 at most.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100 -repair_clock_nets
# SRAM branch from the clock port: one buffer for each column
set root_net [[[block] findBTerm clk] getNet]
foreach pin $sram_clock_pins { $pin connect $root_net }
foreach column {posterior message south_edge} {
    set loads [lmap wrapper $macros($column) {string cat [[sram_of $wrapper] getName] /A_CLK}]
    insert_buffer -buffer_cell $clock(sram_buffer) -net clk -load_pins $loads \
        -buffer_name sram_clock_$column -net_name sram_clock_$column
}

# Constraints again, now against the built tree
set ::clock_tree_built 1
read_constraints constraints/jaufen_ldpc.func.sdc
estimate_parasitics -placement
set register_latency [mean_clock_arrival clk]

# The branch must run ahead of the registers' mean arrival by the planned amount
foreach wrapper [concat $macros(posterior) $macros(message) $macros(south_edge)] {
    set vertex [lindex [[sta::find_pin [[sram_of $wrapper] getName]/A_CLK] vertices] 0]
    set arrival [sta::time_sta_ui [[sta::vertex_worst_arrival_path $vertex max] arrival]]
    set advance [expr {$register_latency - $arrival}]
    puts [format "%s clock arrives %.3f ns, %.3f ns ahead of the registers" $wrapper $arrival $advance]
    if {abs($advance - $clock(sram_advance)) > $clock(sram_advance_tolerance)} {
        error "$wrapper clock is ahead by $advance ns, planned $clock(sram_advance) +- $clock(sram_advance_tolerance) ns"
    }
}

# Timing repair with the tree in place
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $clock(hold_margin)
detailed_placement
check_placement
global_connect

report_timing_summary cts
save_stage 4_cts
