# Planted faults that the 1.1 bench must catch: 1.0's, planted in rtl/ and carried into the
# patched copy by make eco-source, and two in the new counts

# First design review, high findings
[[fault]]
name = "dr1_syn_in_stall"
patch = "tests/faults/dr1_syn_in_stall.patch"
build = "make eco-source"
fails = "bench:run/test=reveal,seed=2"

[[fault]]
name = "dr2_pin_all_lanes"
patch = "tests/faults/dr2_pin_all_lanes.patch"
build = "make eco-source"
fails = "bench:run/test=reveal,seed=2"

[[fault]]
name = "dr3_port_in_group"
patch = "tests/faults/dr3_port_in_group.patch"
build = "make eco-source"
fails = "bench:run/test=short_blocks,seed=9"

[[fault]]
name = "dr4_no_fresh_flag"
patch = "tests/faults/dr4_no_fresh_flag.patch"
build = "make eco-source"
fails = "bench:run/test=workload"

[[fault]]
name = "dr5_v2c_wrap"
patch = "tests/faults/dr5_v2c_wrap.patch"
build = "make eco-source"
fails = "bench:run/test=reveal,seed=2"

# The lane bench runs outside sign-off and sees both halves of DR-5 at the lane's ports
[[fault]]
name = "dr5_v2c_wrap_lane"
patch = "tests/faults/dr5_v2c_wrap.patch"
command = "make lane-bench THREADS=2"
says = "BENCH FAIL"

# A lost pin flag changes no hard decision at the top ports. The unpinned
# posterior keeps its sign, because its three check messages move it by 42 at
# most, so only the lane bench can see it.
[[fault]]
name = "dr5_pin_flag_dropped_lane"
patch = "tests/faults/dr5_pin_flag_dropped.patch"
command = "make lane-bench THREADS=2"
says = "BENCH FAIL"

[[fault]]
name = "dr6_no_shadow"
patch = "tests/faults/dr6_no_shadow.patch"
build = "make eco-source"
fails = "bench:run/test=registers,seed=5"

[[fault]]
name = "dr7_tag_ignored"
patch = "tests/faults/dr7_tag_ignored.patch"
build = "make eco-source"
fails = "bench:run/test=link_faults,seed=4"

[[fault]]
name = "dr8_hresetn_synchronized"
patch = "tests/faults/dr8_hresetn_synchronized.patch"
build = "make eco-source"
fails = "bench:run/test=ahb_reset,seed=7"

[[fault]]
name = "dr9_no_core_reset_flag"
patch = "tests/faults/dr9_no_core_reset_flag.patch"
build = "make eco-source"
fails = "bench:run/test=reset_sweep,seed=8"

# Second design review
[[fault]]
name = "r2_1_own_rows_only"
patch = "tests/faults/r2_1_own_rows_only.patch"
build = "make eco-source"
fails = "bench:run/test=final_columns,seed=10"

[[fault]]
name = "r2_3_final_columns_subtract"
patch = "tests/faults/r2_3_final_columns_subtract.patch"
build = "make eco-source"
fails = "bench:run/test=final_columns,seed=10"

[[fault]]
name = "r2_5_session_ignored"
patch = "tests/faults/r2_5_session_ignored.patch"
build = "make eco-source"
fails = "bench:run/test=core_reset,seed=6"

[[fault]]
name = "r2_6_no_syndrome_timeout"
patch = "tests/faults/r2_6_no_syndrome_timeout.patch"
build = "make eco-source"
fails = "bench:run/test=link_faults,seed=4"

# Release 1.1: the block counts, planted in the patched copy (the patch files begin with
# 'deliberate test bug')
[[fault]]
name = "passed_counts_failures"
build = "make eco-fault FAULT=passed_counts_failures"
fails = "bench:run/test=reveal,seed=2"

[[fault]]
name = "counts_kept_at_block_start"
build = "make eco-fault FAULT=counts_kept_at_block_start"
fails = "bench:run/test=short_blocks,seed=9"

[[fault]]
name = "carry_lost"
build = "make eco-fault FAULT=carry_lost"
fails = "bench:run/test=reveal,seed=2"
