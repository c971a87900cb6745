# Power grid: Metal1 rails, Metal5 straps across the SRAMs, TopMetal1 straps as the block's supply pins

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $pdn(rail_width) -followpins
# The rails reach TopMetal1 through via stacks, and a stack's Metal5 landing must clear the Metal5 straps.
# The straps are therefore centred between two rails (the offset is to the strap's centre), because
# a rail within about 0.5 um of a strap gets no stack and pdngen stops on it (PDN-0179).
add_pdn_stripe -grid core -layer Metal5 -width $pdn(metal5_width) -pitch $pdn(metal5_pitch) -offset $pdn(metal5_offset)
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn(topmetal1_width) -pitch $pdn(topmetal1_pitch) -offset $pdn(topmetal1_offset)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# The SRAMs' supply pins run upright on Metal4 under the Metal5 straps
define_pdn_grid -macro -name sram -cells $macro_masters -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen
