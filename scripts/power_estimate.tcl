# Workload power of a flow stage at the typical corner, grouped as sign-off groups it
# (openroad -no_init -exit -threads 4 scripts/power_estimate.tcl; ESTIMATE_ODB, ESTIMATE_ACTIVITY,
# ESTIMATE_PARASITICS: placement, global_routing or a SPEF file; ESTIMATE_MODE=shift for scan shift)
source flow/settings.tcl
set database $::env(ESTIMATE_ODB)
set mode [expr {[info exists ::env(ESTIMATE_MODE)] ? $::env(ESTIMATE_MODE) : "func"}]
if {$mode ni {func shift}} {
    puts "FAIL ESTIMATE_MODE is func or shift, not $mode"
    exit 1
}
set parasitics [expr {[info exists ::env(ESTIMATE_PARASITICS)] ? $::env(ESTIMATE_PARASITICS) : "placement"}]
set sdc constraints/jaufen_ldpc.$mode.sdc

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

set inputs [list $database $sdc]
if {$mode eq "func"} {
    set activity_script $::env(ESTIMATE_ACTIVITY)
    lappend inputs $activity_script
}
foreach path $inputs {
    if {![file exists $path]} { fail "missing $path" }
}
if {$parasitics ni {placement global_routing} && ![file exists $parasitics]} { fail "missing $parasitics" }

# Typical views of the cells and of each SRAM in the database
read_db $database
set block [ord::get_db_block]
set views [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} { lappend views $sram_dir/lib/[$master getName]_typ_1p20V_25C.lib }
    }
}
foreach view $views {
    if {![file exists $view]} { fail "missing $view" }
    read_liberty $view
}

# Parasitics
source $platform_dir/setRC.tcl
switch -- $parasitics {
    placement { estimate_parasitics -placement }
    global_routing {
        set_routing_layers -signal $routing(min_layer)-$routing(max_layer) -clock $routing(min_layer)-$routing(max_layer)
        if {[catch {estimate_parasitics -global_routing} message]} { fail "no global routes in $database: $message" }
    }
    default {
        if {[catch {exec grep -m1 {^\*DIVIDER} $parasitics} divider]} { fail "$parasitics: no *DIVIDER line" }
        sta::set_path_divider [lindex $divider 1]
        read_spef $parasitics
        sta::set_path_divider /
    }
}

# Clocks, propagated once a tree drives the registers
# Before the tree every register clock pin hangs on the port's own net.
set tree_built 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { set tree_built 0 }
}
set ::clock_tree_built $tree_built
source $sdc
if {$tree_built} { set_propagated_clock [all_clocks] }
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Shift mode: every clock runs at 25 MHz with every gate open, and random scan data moves each
# register and the logic behind it half the cycles
if {$mode eq "shift"} {
    set_power_activity -global -activity 0.5 -duty 0.5
    report_power
    set groups [sta::design_power [sta::cmd_scene]]
    puts [format "estimate database %s" $database]
    puts [format "estimate mode shift, activity 0.5 a cycle on every net"]
    foreach {name index} {power 3 internal_power 0 switching_power 1 leakage_power 2 sequential_power 7
        combinational_power 11 clock_power 15 macro_power 19} {
        puts [format "estimate %s_mw %.3f" $name [expr {[lindex $groups $index] * 1e3}]]
    }
    exit 0
}

# Workload activity
# The activity names the pins of the netlist that sign-off simulated. Registers, clock gates, SRAMs,
# ports and most clock pins keep their names through the flow, while combinational cells and
# buffers are named anew in every netlist. OpenSTA propagates the activity of the pins left
# unnamed through their cells' functions from the named ones.
# The kit's SRAM views time A_DOUT from A_CLK as a register output, and OpenSTA then leaves the
# read data nets (the SRAM outputs, and the buffers and register inputs behind them) without
# activity, whatever is set on them. On the 1.1 database that is 0.46 mW below sign-off, whose
# copies of those views time the arc as combinational.
namespace eval ::so {}
source $activity_script
set pin_count 0
set annotated_count 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pin_count
        if {[lindex [get_property $pin activity] 2] eq "user"} { incr annotated_count }
    }
}
if {$pin_count == 0} { fail "no connected pins in $database" }

# Register outputs that the activity names show that it fits this netlist
set outputs 0
set named 0
foreach pin [all_registers -output_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    incr outputs
    if {[lindex [get_property $pin activity] 2] eq "user"} { incr named }
}
if {$outputs == 0 || $named < 0.9 * $outputs} {
    fail "$activity_script names only $named of $outputs register outputs in $database"
}

# With the clocks defined, report_power's groups are sign-off's: a cell whose outputs carry a
# clock is clock, a register sequential and an SRAM a macro.
report_power
set groups [sta::design_power [sta::cmd_scene]]
puts [format "estimate database %s" $database]
puts [format "estimate parasitics %s" $parasitics]
puts [format "estimate clock_tree %s" [expr {$tree_built ? "propagated" : "ideal"}]]
puts [format "estimate register_outputs_named %d of %d" $named $outputs]
puts [format "estimate pins_named %d of %d (%.1f%%)" $annotated_count $pin_count [expr {100.0 * $annotated_count / $pin_count}]]
foreach {name index} {power 3 internal_power 0 switching_power 1 leakage_power 2 sequential_power 7
    combinational_power 11 clock_power 15 macro_power 19} {
    puts [format "estimate %s_mw %.3f" $name [expr {[lindex $groups $index] * 1e3}]]
}
