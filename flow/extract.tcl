# Parasitics of a routed database (ECO_FROM), in a session of their own: extraction drops the router's patches
source flow/lib.tcl
set source_stage $::env(ECO_FROM)
load_stage $source_stage
extract_corner_spefs $build_dir/$source_stage $corners
