# Stage helpers

# Read the synthesized netlist into a new database
proc open_netlist {netlist} {
  foreach lef $::lef_files {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $::design
}

# Read the database of an earlier stage
proc open_stage {stage} {
  read_db $::build_dir/$stage.odb
}

# Apply wire models, cell limits and constraints
proc apply_settings {} {
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  read_sdc $::env(SDC_FILE)
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    apply_layers
  }
}

# Set routing layers and their global routing capacity
proc apply_layers {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  dict for {layer adjustment} $::routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Write the database of this stage
proc save_stage {stage} {
  puts "save: $stage.odb"
  write_db $::build_dir/$stage.odb
}

# Start a report file with a title line
proc open_report {stage topic title} {
  set file $::report_dir/${stage}_$topic.txt
  puts "report: $file"
  set stream [open $file w]
  puts $stream $title
  close $stream
  return $file
}

# Write setup timing at the slow corner
proc report_timing_summary {stage} {
  set file [open_report $stage timing "$stage: setup at the slow corner, constraints $::env(SDC_FILE)"]
  tee -file $file -append {report_worst_slack -max -digits 3}
  tee -file $file -append {report_tns -digits 3}
  tee -file $file -append {report_checks -path_delay max -group_path_count 10
    -endpoint_path_count 1 -sort_by_slack -format end -digits 3}
  tee -file $file -append -quiet {report_checks -path_delay max -group_path_count 10
    -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -format full_clock_expanded -digits 3}
  tee -file $file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}

# Write cell count, area and utilization
proc report_cells {stage} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set counts [dict create cell 0 buffer 0 macro 0]
  set areas [dict create cell 0.0 macro 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      dict incr counts buffer
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($micron * $micron)}]
  set file [open_report $stage area "$stage: cells, area and utilization"]
  set stream [open $file a]
  puts $stream [format "standard cells    %8d  %12.1f um2" [dict get $counts cell] [dict get $areas cell]]
  puts $stream [format "buffers and delay %8d" [dict get $counts buffer]]
  puts $stream [format "macros            %8d  %12.1f um2" [dict get $counts macro] [dict get $areas macro]]
  puts $stream [format "core                        %12.1f um2" $core_area]
  puts $stream [format "utilization                 %12.1f %%" \
    [expr {100 * ([dict get $areas cell] + [dict get $areas macro]) / $core_area}]]
  close $stream
  puts [exec cat $file]
}

# Write the density of the rounder's own box
proc report_rounder {stage} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set boxes {}
  set rounder_area 0.0
  foreach inst [$block getInsts] {
    if {[string match "u_engine.u_rounder.*" [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set rounder_area [expr {$rounder_area + [$box getDX] * [$box getDY] / $micron / $micron}]
    }
  }
  set count [llength $boxes]
  if {$count == 0} {
    error "report: no cells of u_engine.u_rounder"
  }

  # Take the box of the middle four fifths of the cells in each axis
  set xs [lsort -real [lmap box $boxes {lindex $box 0}]]
  set ys [lsort -real [lmap box $boxes {lindex $box 1}]]
  set low [expr {$count / 10}]
  set high [expr {$count - 1 - $count / 10}]
  set x1 [lindex $xs $low]
  set y1 [lindex $ys $low]
  set x2 [lindex $xs $high]
  set y2 [lindex $ys $high]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= $x1 && [$box xMin] <= $x2 && [$box yMin] >= $y1 && [$box yMin] <= $y2} {
      set cell_area [expr {$cell_area + [$box getDX] * [$box getDY] / $micron / $micron}]
    }
  }
  set box_area [expr {($x2 - $x1) * ($y2 - $y1) / $micron / $micron}]
  set file [open_report $stage rounder "$stage: cells of u_engine.u_rounder"]
  set stream [open $file a]
  puts $stream [format "cells            %8d  %10.1f um2" $count $rounder_area]
  puts $stream [format "box              %.1f %.1f %.1f %.1f um" \
    [expr {$x1 / $micron}] [expr {$y1 / $micron}] [expr {$x2 / $micron}] [expr {$y2 / $micron}]]
  puts $stream [format "density in box   %8.1f %%" [expr {100 * $cell_area / $box_area}]]
  set path [find_timing_paths -path_delay max -to [get_pins {u_engine.result_a_q*/D u_engine.result_b_q*/D}]]
  puts $stream [format "setup slack      %8.3f ns to the result registers" [get_property $path slack]]
  close $stream
  puts [exec cat $file]
}
