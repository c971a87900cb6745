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
# The abstract's obstructions follow the L, leave the notch and TopMetal2 to
# the chip, and an OVERLAP polygon gives the outline. write_abstract_lef
# blocks the whole bounding rectangle on every layer up to TopMetal2.
proc write_l_abstract {source target} {
    global build_dir
    set channel [open $build_dir/outline.txt]
    set outline [read $channel]
    close $channel
    if {![regexp -line {^die_polygon (.*)$} $outline -> die] || [llength $die] != 12} {
        error "$build_dir/outline.txt holds no six-corner die polygon"
    }
    lassign $die x0 y0 x1 - - notch_y notch_x - - y1
    set lines {}
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        lappend lines "    LAYER $layer ;"
        lappend lines "     RECT  $x0 $y0 $x1 $notch_y ;"
        lappend lines "     RECT  $x0 $notch_y $notch_x $y1 ;"
    }
    lappend lines "    LAYER OVERLAP ;"
    lappend lines "     POLYGON  $die ;"
    set channel [open $source]
    set text [read $channel]
    close $channel
    if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n  OBS\n[join $lines \n]\n  END\n" text]} {
        error "no OBS section in $source"
    }
    set channel [open $target w]
    puts -nonewline $channel $text
    close $channel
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
    write_abstract_lef -bloat_occupied_layers $views_dir/jaufen_ldpc.lef.full
    write_l_abstract $views_dir/jaufen_ldpc.lef.full $views_dir/jaufen_ldpc.lef
    file delete $views_dir/jaufen_ldpc.lef.full
    write_verilog $views_dir/jaufen_ldpc.v
    file copy -force constraints/jaufen_ldpc.func.sdc constraints/jaufen_ldpc.shift.sdc $views_dir
}
