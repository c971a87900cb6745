# Placement stage: global and detailed placement, timing at the slow corner
source flow/lib.tcl
load_stage 2_floorplan
read_flow_constraints
set_corner_rc
set_dont_use $synth(dont_use)

# Every endpoint constrained but the open scan pins
check_constraints 0

# Port buffers
buffer_ports

# Global placement
set placement_args [list -density $place(density)]
if {$place(timing_driven)} { lappend placement_args -timing_driven }
if {$place(routability_driven)} { lappend placement_args -routability_driven }
global_placement {*}$placement_args
if {[info exists spare(mix)]} { source flow/spares.tcl }

# The channels' partial blockages have steered global placement; legalisation and repair buffers
# must be free there, and the legaliser ignores only soft blockages.
set channels 0
foreach blockage [[block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        $blockage setSoft
        incr channels
    }
}
if {$channels != 4} { error "expected 4 channel blockages, found $channels" }

source flow/scan.tcl

# Electrical repair and legal placement
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 10 [get_lib_pins */[lindex $synth(tie_high) 0]/[lindex $synth(tie_high) 1]]
repair_tie_fanout -separation 10 [get_lib_pins */[lindex $synth(tie_low) 0]/[lindex $synth(tie_low) 1]]
# Global placement can leave a cell in the L's notch, over 500 sites from a free one in the north
# arm (a message write data register did), so legalisation may move cells twice the default reach.
detailed_placement -max_displacement {1000 200}
check_placement -verbose

# Supplies of the new cells
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Timing at the slow corner, clocks still ideal
estimate_parasitics -placement
report_timing_summary place
check_constraints

save_stage 3_place
