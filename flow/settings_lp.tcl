# Settings of the low-power derivative (release 1.2), read after flow/settings.tcl when
# FLOW_VARIANT is lp. Its stages run in build/lp/run, so build_dir stays relative.
