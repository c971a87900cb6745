# Parasitics of the routed design, in a session of their own: extraction drops the router's patches
source flow/lib.tcl
load_stage 6_route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/6_route.spef
