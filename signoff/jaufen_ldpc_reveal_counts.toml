# Release 1.1: REVEAL_ROUNDS and PASSED, an ECO on the 1.0 routed database (make eco-layout).
# The sources are 1.0's with the patches in eco/reveal_counts applied (make eco-source).
include = ["signoff/jaufen_ldpc.limits.toml", "signoff/reveal_counts_faults.toml", "signoff/reveal_counts_power_sources.toml",
           "signoff/reveal_counts_frozen.toml"]
design = "build/eco/src/design.json"

[vars]
stage = "final"

[files]
synth = "build/eco/run/build/flow/synth.v"
odb = "build/eco/run/build/flow/$stage.odb"
gds = "build/eco/run/build/flow/final.gds"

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
reason = "scan chains are stitched after global placement, and the ECO stitches its new registers into chain 0; the RTL ties scan_out low"

# Crossings, as in 1.0: the change adds none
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

# Targets of the ECO, derived from the synthesized difference (specification, Release 1.1 ECO)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 878

[[goal]]
figure = "nets_rerouted"
max = 3292

# Hand-off views of 1.1, committed in views/1.1 and written again by make eco-views
[[rebuilt]]
committed = "views/1.1/jaufen_ldpc.lef"
built = "build/eco/run/build/flow/views/jaufen_ldpc.lef"

[[rebuilt]]
committed = "views/1.1/jaufen_ldpc.*.lib"
built = "build/eco/run/build/flow/views/jaufen_ldpc.*.lib"
