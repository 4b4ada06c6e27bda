# Stoat-IMG detailed routing
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/stoat_img/setup.tcl

open_stage 5_1_global
set ::clock_tree_built 1
apply_settings
set_propagated_clock [all_clocks]

# Route in detail
detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1

# Repair antennas left after routing, at most twice
for {set round 0} {$round < 2} {incr round} {
  if {[check_antennas -report_file $report_dir/5_route_antennas.txt] == 0} {
    break
  }
  repair_antennas $diode_cell -iterations 1
  detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1
}

# Count what is left
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $report_dir/5_route_antennas.txt]
set file [open_report 5_route drc "5_route: detailed route"]
set stream [open $file a]
puts $stream "router violations $violations"
puts $stream "antenna violations $antennas"
close $stream
puts [exec cat $file]

save_stage 5_route
report_cells 5_route
