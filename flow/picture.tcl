# DEF of the placed design for the layout picture
source flow/lib.tcl
load_stage 3_place
write_def $build_dir/3_place.def
