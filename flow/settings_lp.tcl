# Settings of the low-power derivative (release 1.2), read after flow/settings.tcl when
# FLOW_VARIANT is lp. Its stages run in build/lp/run, so build_dir stays relative.

# Spare cells
# Kinds and counts are in flow/spare_mix.tcl. Every tile of the core that holds registers or control
# cells outside the SRAM keep-outs, channels and notch gets one group of at least group_minimum
# spares, and the rest are shared in proportion to the tiles' weights (registers and control cells,
# weighted by kind). Control cells are the registers of the control modules and the gates one net
# from them.
set spare(mix) flow/spare_mix.tcl
set spare(tile) 200.0
set spare(group_minimum) 4
set spare(weights) {register 1.0 control 2.0}
set spare(control_modules) {control link key_loader parity_checker core_reset g_group}
set spare(clock) clk
set spare(tie_fanout) 8
set spare(group_width) 30.0
