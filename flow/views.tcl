# Hand-off views of the routed block at one corner (VIEW_CORNER), in a session
# of their own: with several corners loaded, a fast view gets the slow
# clock-to-output and hides hold misses at the chip level.
source flow/lib.tcl
set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

if {$corner eq "typ"} {
    set cell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    foreach name $macro_masters {
        set macro_lib($name,typ) $macro_lib($name,typical)
    }
}
load_stage final $corner
set ::clock_tree_built 1
read_flow_constraints

# Parasitics from the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/jaufen_ldpc.$corner.spef

# Timing model
write_timing_model -library_name jaufen_ldpc_$corner $views_dir/jaufen_ldpc.$corner.lib

# Corner-free views, written once with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/jaufen_ldpc.lef
    write_verilog $views_dir/jaufen_ldpc.v
    file copy -force constraints/jaufen_ldpc.func.sdc constraints/jaufen_ldpc.shift.sdc $views_dir
}
