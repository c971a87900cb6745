# Planted faults that the bench must catch, and coverage exclusions

# First design review, high findings
[[fault]]
name = "dr1_syn_in_stall"
patch = "tests/faults/dr1_syn_in_stall.patch"
fails = "bench:run/test=reveal,seed=2"

[[fault]]
name = "dr2_pin_all_lanes"
patch = "tests/faults/dr2_pin_all_lanes.patch"
fails = "bench:run/test=reveal,seed=2"

[[fault]]
name = "dr3_port_in_group"
patch = "tests/faults/dr3_port_in_group.patch"
fails = "bench:run/test=short_blocks,seed=9"

[[fault]]
name = "dr4_no_fresh_flag"
patch = "tests/faults/dr4_no_fresh_flag.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "dr5_v2c_wrap"
patch = "tests/faults/dr5_v2c_wrap.patch"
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
fails = "bench:run/test=registers,seed=5"

[[fault]]
name = "dr7_tag_ignored"
patch = "tests/faults/dr7_tag_ignored.patch"
fails = "bench:run/test=link_faults,seed=4"

[[fault]]
name = "dr8_hresetn_synchronized"
patch = "tests/faults/dr8_hresetn_synchronized.patch"
fails = "bench:run/test=ahb_reset,seed=7"

[[fault]]
name = "dr9_no_core_reset_flag"
patch = "tests/faults/dr9_no_core_reset_flag.patch"
fails = "bench:run/test=reset_sweep,seed=8"

# Second design review
[[fault]]
name = "r2_1_own_rows_only"
patch = "tests/faults/r2_1_own_rows_only.patch"
fails = "bench:run/test=final_columns,seed=10"

[[fault]]
name = "r2_3_final_columns_subtract"
patch = "tests/faults/r2_3_final_columns_subtract.patch"
fails = "bench:run/test=final_columns,seed=10"

[[fault]]
name = "r2_5_session_ignored"
patch = "tests/faults/r2_5_session_ignored.patch"
fails = "bench:run/test=core_reset,seed=6"

[[fault]]
name = "r2_6_no_syndrome_timeout"
patch = "tests/faults/r2_6_no_syndrome_timeout.patch"
fails = "bench:run/test=link_faults,seed=4"

# Release 1.1's block counts (the patch files begin with 'deliberate test bug')
[[fault]]
name = "passed_counts_failures"
patch = "tests/faults/passed_counts_failures.patch"
fails = "bench:run/test=reveal,seed=2"

[[fault]]
name = "counts_kept_at_block_start"
patch = "tests/faults/counts_kept_at_block_start.patch"
fails = "bench:run/test=short_blocks,seed=9"

[[fault]]
name = "carry_lost"
patch = "tests/faults/carry_lost.patch"
fails = "bench:run/test=reveal,seed=2"

# Release 2.0 link repairs
[[fault]]
name = "timeout_from_offer"
patch = "tests/faults/timeout_from_offer.patch"
fails = "bench:run/test=stalled_link,seed=12"

[[fault]]
name = "block_number_dropped"
patch = "tests/faults/block_number_dropped.patch"
fails = "bench:run/test=stalled_link,seed=12"
