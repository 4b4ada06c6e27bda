# Stoat-IMG power grid

# Connect cell and SRAM supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*\.u_ram} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*\.u_ram} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*\.u_ram} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid
# TopMetal1 straps are the block's supply pins and drop straight to the Metal1 rails.
# Metal5 runs parallel to the rails, so straps there would block those stacked vias,
# and it carries supply over the SRAMs only.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 50.4 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Build the SRAM grids
# Metal5 stripes cross the upright Metal4 pins VDD!, VDDARRAY! and VSS!. A pitch of
# 19.8 um puts at least two VDD stripes over the 38.8 um VDD! section at either
# orientation.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 19.8 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check every supply net
foreach net {VDD VSS} {
  check_power_grid -net $net
}
