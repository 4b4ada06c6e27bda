# Stoat-IMG final views
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/stoat_img/setup.tcl
source $::env(FLOW_DIR)/stoat_img/extract.tcl

open_stage 5_7_eco
set ::clock_tree_built 1
apply_settings
set_propagated_clock [all_clocks]

# Stop on a net that carries an instance's name
# A Verilog netlist has one name space for nets and instances.
set block [ord::get_db_block]
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes] > 0} {
  error "finish: [llength $clashes] nets share an instance's name: [lrange $clashes 0 9]"
}

# Fill the rows
# Plain fill cells only, because decap cells placed after routing break the
# kit's Metal1 spacing rule.
filler_placement $fill_cells
check_placement -verbose
global_connect

# Write the database and the views
save_stage 6_final
write_verilog -remove_cells $fill_cells $build_dir/6_final.v
write_def $build_dir/6_final.def

# Extract the wires and time every corner
extract_corners 6_final
read_corners 6_final
report_timing_summary 6_final
report_corner_slack 6_final
report_cells 6_final
report_rounder 6_final
