# Stoat-IMG final views
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/stoat_img/setup.tcl
source $::env(FLOW_DIR)/stoat_img/extract.tcl

open_stage 5_4_eco
set ::clock_tree_built 1
apply_settings
set_propagated_clock [all_clocks]

# Rename nets that carry an instance's name
# The clock trunk's nets were created with the names of their buffers, which a
# Verilog netlist can't hold, so each takes a suffix here.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "finish: $renamed nets renamed"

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
