# Stoat-IMG global routing
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/stoat_img/setup.tcl

open_stage 4_cts
set ::clock_tree_built 1
apply_settings
set_propagated_clock [all_clocks]

set hold_margin 0.05

# Route globally
# The router stops with an error on any overflow left after its iterations, so
# detailed routing never starts on a congested design.
set file [open_report 5_1_global congestion "5_1_global: global route"]
tee -file $file -append [list global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $report_dir/5_1_global_congestion.rpt]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair timing on the routed wires
# Setup repair buffers no further here, because taking out chains of its buffers
# crashes the global router's bookkeeping.
repair_design
repair_timing -setup -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin $hold_margin

# Legalize and route the changed nets again
set_placement_padding -instances [get_cells u_engine.u_rounder.*] -left 2 -right 2
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_global_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing

# Repair antennas on the global routes
repair_antennas $diode_cell -iterations 5
check_placement -verbose
check_antennas -report_file $report_dir/5_1_global_antennas.txt

save_stage 5_1_global
report_timing_summary 5_1_global
report_corner_slack 5_1_global
report_cells 5_1_global
report_detours 5_1_global
