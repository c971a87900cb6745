include = "signoff/jaufen_ldpc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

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
