# Stoat-IMG placement
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/stoat_img/setup.tcl

open_stage 2_floorplan
apply_settings

# Split the tie cells and buffer the ports
set tie_library [get_name [get_property [lindex [get_lib_cells */sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 5 $tie_library/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 $tie_library/sg13g2_tiehi/L_HI
buffer_ports

# Place globally for timing
set density 0.55
global_placement -density $density -timing_driven -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design

# Repair setup paths before legalization
repair_setup

# Cap the density of the rounder
# Each rounder cell keeps two free sites on either side through legalization, which
# holds the rounder below about 60% and leaves room beside it for the rounding change.
# The global placer reads no padding of single instances, so it is set here only.
set rounder_cells [get_cells -quiet u_engine.u_rounder.*]
if {[llength $rounder_cells] == 0} {
  error "place: no cells of u_engine.u_rounder"
}
set_placement_padding -instances $rounder_cells -left 2 -right 2

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_stage 3_place
report_timing_summary 3_place
report_cells 3_place
report_rounder 3_place

# Estimate congestion from a global route
set file [open_report 3_place congestion "3_place: global route on the placed cells"]
tee -file $file -append [list global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $report_dir/3_place_congestion.rpt]

# Render the congestion map of that route
file mkdir $build_dir/images
save_image -width 1200 -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {Layers/TopMetal1 false} $build_dir/images/3_place_congestion.png
