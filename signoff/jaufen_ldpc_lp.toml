# Release 1.2, the low-power derivative of 1.1 (make lp-signoff): 1.1's sources (make eco-source)
# through the block's flow with flow/settings_lp.tcl, on 1.0's outline and pins
include = ["signoff/jaufen_ldpc_lp.limits.toml", "signoff/reveal_counts_faults.toml", "signoff/lp_power_sources.toml"]
design = "build/eco/src/design.json"

[vars]
stage = "final"

[files]
synth = "build/lp/run/build/flow/synth.v"
odb = "build/lp/run/build/flow/$stage.odb"
gds = "build/lp/run/build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/jaufen_ldpc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jaufen_ldpc.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, spare registers included; the RTL ties scan_out low"

# Crossings, as in 1.0 and 1.1
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted at any time and released through reset_sync on clk"

[[crossing]]
scheme = "reset"
from = ["core_reset.second_stage"]
reason = "the core's synchronized reset enters the hclk domain through sync_2ff as the core-reset flag"

[[crossing]]
scheme = "synchroniser"
from = ["control.host_slave.bridge_request", "control.registers.bridge_acknowledge", "control.registers.interrupt"]
reason = "four-phase request and acknowledge of the register bridge, and the interrupt level, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["control.host_slave.bridge_write", "control.host_slave.bridge_write_data", "control.host_slave.bridge_address"]
to = ["control.registers.request_write", "control.registers.request_data", "control.registers.request_address"]
reason = "held stable while the request is high; taken once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["control.registers.bridge_error", "control.registers.bridge_read_data"]
to = ["control.host_slave.response_error", "control.host_slave.read_data"]
reason = "held stable while the acknowledge is high; taken once the synchronized acknowledge is seen"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "IDLE and BUSY both get a zero-wait OKAY, and SEQ and NONSEQ are taken alike, so only htrans[1] is read"

# Drop-in: 1.0's ports, pin shapes, pin order and outline
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# The LEF abstract is 1.0's, and the Liberty is committed in views/1.2
[[rebuilt]]
committed = "views/jaufen_ldpc.lef"
built = "build/lp/run/build/flow/views/jaufen_ldpc.lef"

[[rebuilt]]
committed = "views/1.2/jaufen_ldpc.*.lib"
built = "build/lp/run/build/flow/views/jaufen_ldpc.*.lib"
