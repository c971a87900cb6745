# Flow settings for jaufen_ldpc, by stage

# Tools
set threads 8
set top jaufen_ldpc
set build_dir build/flow
set report_dir $build_dir/reports

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set corners {slow fast}
set site CoreSite
set row_height 3.78
set site_width 0.48

# The new SRAM release withdraws this shape. macro_list.tcl refuses any design that names it.
set withdrawn_macros {RM_IHPSG13_1P_1024x64_c2_bm_bist}

# Synthesis
set synth(parameters) {LANES 32}
set synth(clock_period_ps) 8695
set synth(abc_script) $::env(FLOW_HOME)/scripts/abc_area.script
set synth(driver_cell) sg13g2_buf_4
set synth(load_ff) 20
set synth(tie_high) {sg13g2_tiehi L_HI}
set synth(tie_low) {sg13g2_tielo L_LO}
set synth(dont_use) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set synth(buffer_cells) {sg13g2_buf_*}
set synth(tie_cells) {sg13g2_tiehi sg13g2_tielo}

# Floorplan
# The outline is frozen in flow/outline.tcl. An arm must hold a column of four SRAMs and two channels.
set floorplan(min_arm_height) 1050

# Macros
set macros(posterior) {u_posterior_0 u_posterior_1 u_posterior_2 u_posterior_3}
set macros(message) {u_message_lo_0 u_message_lo_1 u_message_hi_0 u_message_hi_1}
set macros(south_edge) {u_schedule u_window_state}
set macros(keepout) 10.0
set macros(pair_gap) 20.16
set macros(south_gap) 20.16
set macros(south_offset) 150.24
set macros(planned_channel_nets) 280
# Spare tracks at a channel mouth: with none, a posterior mouth overflowed by one track
set macros(channel_margin) 1.1
set macros(mouth_depth) 20.0
# Global placement density in a channel, in percent: its pin logic needs about a fifth of it
set macros(channel_density) 30.0
set macros(channel_layers) {Metal3 Metal5}
set macros(channel_pitch) 0.42

# Pins
set pins(west_layer) Metal3
set pins(south_layer) Metal2
set pins(depth) 1.0
set pins(pitch) 5.04

# Tracks and routing layers
set tracks(layers) {Metal1 Metal2 Metal3 Metal4 Metal5}
set tracks(x_pitch) 0.48
set tracks(y_pitch) 0.42
set routing(min_layer) Metal2
set routing(max_layer) Metal5
set routing(adjustment) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# Plain fill only: decap cells break M1.b on IHP
set routing(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Power grid
set pdn(rail_width) 0.44
set pdn(metal5_width) 2.2
set pdn(metal5_pitch) 75.6
set pdn(metal5_offset) 13.23
set pdn(topmetal1_width) 2.2
set pdn(topmetal1_pitch) 75.6
set pdn(topmetal1_offset) 13.6

# Scan
# Chains are stitched after global placement, 15 on clk and 1 on hclk.
set scan(domains) {clk 15 hclk 1}
set scan(chains) 16
set scan(flop_pattern) sg13g2_sdf*
set scan(clock_gate) sg13g2_slgcp_1
set scan(port_buffer) sg13g2_buf_1
set scan(enable) scan_en
set scan(test_mode) test_mode
set scan(strip_height) 30.0

# Clock tree
# The kit's fanout limit of 8 binds the tree too, so leaves cluster by 8 at most.
set clock_tree(buffers) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_tree(root_buffer) sg13g2_buf_16
set clock_tree(max_fanout) 8
set clock_tree(buffer_distance) 100
# Delay of one tree buffer stage at the slow corner, in ns
set clock_tree(stage_delay) 0.12
# Clock gates are clustered as tightly as registers, or a cluster's leaf wire spans the die
set clock_tree(gate_cluster_diameter) 200
# Skew of the registers' clock arrivals at each corner, in ns (specification, Floorplan and clocking)
set clock_tree(skew_limit) {clk {slow 0.6 typ 0.45 fast 0.3} hclk {slow 0.1 typ 0.1 fast 0.1}}
# SRAM clock pins lead the registers' mean at the slow corner
set clock_tree(sram_advance) 1.2
set clock_tree(sram_advance_range) {1.0 1.5}

# Placement
set place(density) 0.60
set place(timing_driven) 1
set place(routability_driven) 0
set place(worst_paths) 10


# Parasitics by corner
# Extraction and the placement and routing estimates are nominal. The slow corner takes them with
# 12% more wire capacitance (maximum RC) and the fast one with 12% less (minimum RC), as sign-off
# does, so that the flow repairs against the same loads.
set rc_scale(slow) 1.12
set rc_scale(typ) 1.0
set rc_scale(fast) 0.88

# Repair
# Margins on the routed estimates at global route, which detailed routing erodes: slew and
# capacitance in percent of the limit, setup and hold in ns.
set repair(slew_margin) 20
set repair(cap_margin) 20
set repair(setup_margin) 0.05
set repair(hold_margin) 0.03
# ECO rounds on the extracted routes: the new routes of repaired nets move slack by up to 0.1 ns
set repair(eco_setup_margin) 0.1
set repair(eco_hold_margin) 0.05
# Output edge at the slow corner beyond which a register takes its size-2 twin, in ns
set repair(register_slew) 0.5
# Rounds of antenna repair and rerouting after a detailed route
set repair(antenna_rounds) 3

# ECO drive of the nets near a slew or load limit on their extracted routes (flow/eco_drive.tcl).
# A net within drive(margin) percent of a limit is taken: the flow's extraction read the same misses
# as sign-off's, pin for pin and value for value, so the margin covers only rounding and the small
# moves of a neighbour's new route, and a net that the step touches is routed again, which can
# break an antenna rule and bring diodes. A resized driver is sized until every pin is within
# drive(target) of its limit, as repair_design's 20% margin. Then the buffer and inverter sizes tried
# in turn, the buffer put beside any other driver, and the distance in um beyond which a load moves
# to that buffer.
set drive(margin) 3
set drive(target) 0.8
set drive(sizes) {2 4 8 16}
set drive(buffer) sg13g2_buf_8
set drive(reach) 50

# Supply feed points for the static IR drop
# The chip's TopMetal2 straps run east to west over the block at this pitch between straps of one
# net, VDD's first at the offset from the die's south edge and VSS's half a pitch above it. The
# feed points are their crossings with the block's TopMetal1 straps of the same net.
set feed(pitch) 151.2
set feed(offset) 37.8

# Release 1.2, the low-power derivative, runs the same stages with its own settings on top
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) eq "lp"} {
    source flow/settings_lp.tcl
}
