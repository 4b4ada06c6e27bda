# Standalone mode constraints
source [file dirname [info script]]/kit.tcl

set source_dir [setting VIEW_SOURCE]
set mode_sdc [input_file VIEW_SDC]
set output [setting VIEW_OUTPUT]
set counts_file [setting VIEW_COUNTS]

# Read the routed block and its wires at every corner
read_corner_libraries {slow typ fast}
set files [list $source_dir/6_final.odb]
foreach corner {slow typ fast} {
  lappend files $source_dir/6_final_$corner.spef
}
foreach file $files {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
puts "views: reading $source_dir/6_final.odb"
read_db $source_dir/6_final.odb
foreach corner {slow typ fast} {
  puts "views: reading $source_dir/6_final_$corner.spef"
  read_spef -corner $corner $source_dir/6_final_$corner.spef
}

# Read the mode's constraints on the built clock tree
# The port budgets count from the mean clock arrival, which the constraints
# measure on the propagated tree, so the tree is declared built first.
set ::clock_tree_built 1
puts "views: reading $mode_sdc"
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Write them with every value resolved
puts "views: writing $output"
write_sdc -no_timestamp -digits 4 $output

# Record what the constraints time, for the check of the written file
write_endpoint_counts $counts_file
write_worst_slack $counts_file slow
puts "views: done"
