# Synthesis of jaufen_ldpc (yosys -c)
yosys -import
source flow/settings.tcl
source $build_dir/macros.tcl

# RTL_DIR names a frozen copy of the RTL in place of rtl/
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set rtl_files [lsort [glob $rtl_dir/*.sv]]
set liberty_args [list -liberty $cell_lib(slow)]
set dont_use_args {}
foreach cell $synth(dont_use) { lappend dont_use_args -dont_use $cell }

# Cells and SRAMs as black boxes
read_liberty -lib $cell_lib(slow)
foreach name $macro_masters {
    read_liberty -lib $macro_lib($name,slow)
}

# Elaboration
set parameter_args {}
foreach {name value} $synth(parameters) { lappend parameter_args -G $name=$value }
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top $top {*}$parameter_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# The SRAMs stay even while their outputs are unread
foreach name $macro_masters { setattr -set keep 1 t:$name }

# Generic synthesis
synth -flatten -top $top -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -run fine:
chformal -remove
delete t:\$print

# Registers keep the names of their RTL signals from here on
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Mapping
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $synth(driver_cell)"
puts $channel "set_load [expr {$synth(load_ff) / 1000.0}]"
close $channel
abc -script $synth(abc_script) {*}$liberty_args {*}$dont_use_args -constr $constraints -D $synth(clock_period_ps)
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$synth(tie_high) -locell {*}$synth(tie_low)

# Checks and reports
tee -o $report_dir/synth_check.txt check -assert -mapped
set macro_liberty_args {}
foreach name $macro_masters { lappend macro_liberty_args -liberty $macro_lib($name,slow) }
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args {*}$macro_liberty_args

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# Cell count, buffers and ties aside
proc count_cells {liberty_args selection} {
    set result [tee -q -s result.json stat -json {*}$liberty_args {*}$selection]
    set counts {num_cells 0 area 0.0 sequential_area 0.0}
    foreach {module stats} [dict get $result modules] {
        set counts [dict merge $counts $stats]
    }
    return $counts
}

set buffer_selection [lmap pattern $synth(buffer_cells) {string cat t:$pattern}]
set tie_selection [lmap pattern $synth(tie_cells) {string cat t:$pattern}]
set macro_selection [lmap name $macro_masters {string cat t:$name}]
set all [count_cells $liberty_args *]
set logic_selection *
foreach item [concat $buffer_selection $tie_selection $macro_selection] { lappend logic_selection $item %d }
set logic [count_cells $liberty_args $logic_selection]
set buffers [count_cells $liberty_args $buffer_selection]
set sram_counts [count_cells $macro_liberty_args $macro_selection]

set channel [open $report_dir/synth_cells.txt w]
puts $channel [format "%-22s %12d" cells [dict get $all num_cells]]
puts $channel [format "%-22s %12d" logic_cells [dict get $logic num_cells]]
puts $channel [format "%-22s %12d" buffers [dict get $buffers num_cells]]
puts $channel [format "%-22s %12d" macros [dict get $sram_counts num_cells]]
puts $channel [format "%-22s %12.1f" cell_area_um2 [dict get $all area]]
puts $channel [format "%-22s %12.1f" logic_area_um2 [dict get $logic area]]
puts $channel [format "%-22s %12.1f" sequential_area_um2 [dict get $all sequential_area]]
puts $channel [format "%-22s %12.1f" macro_area_um2 [dict get $sram_counts area]]
close $channel
