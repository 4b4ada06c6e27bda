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
  # Estimate clock wires on the layers that they are routed on
  set_wire_rc -clock -layers [split [string map {- " "} $::clock_layers]]
  set_dont_use $::dont_use_cells
  read_sdc $::env(SDC_FILE)
  apply_flow_exceptions
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    apply_layers
  }
}

# Add the flow's own timing exceptions
# Sign-off holds scan_en in both modes (low in func, high in shift), so it never
# times a path from it. The flow leaves the pin free so that repair meets hold on
# the shift paths, and drops only setup from it, which would otherwise ask its
# tree of 5,300 pins to arrive within 2 ns of a clk_fmt edge.
proc apply_flow_exceptions {} {
  set_false_path -setup -from [get_ports scan_en]
}

# Set routing layers and their global routing capacity
proc apply_layers {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  dict for {layer adjustment} $::routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Return the centre of an instance, a pin or a port in microns
proc centre {object} {
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

# Split items {object x y} into groups of at most a given size by location
# Each cut runs across the wider side of the group, at the count that keeps
# every part a multiple of the group size.
proc split_by_location {items size} {
  set groups [expr {([llength $items] + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set cut [expr {round([llength $items] * double($groups / 2) / $groups)}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_by_location [lrange $sorted $cut end] $size]]
}

# Repair setup without chains of rebuffers
# The repair can string dozens of single-drive rebuffers in series on a path and
# then fail on it. Such chains are taken out again, and the second pass sizes
# and swaps without buffering.
proc repair_setup {} {
  repair_timing -setup -repair_tns 100
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set linked [expr {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]}]
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [string match rebuffer* [[$iterm getInst] getName]]} {
        set linked 1
      }
    }
    if {$linked} {
      lappend chained [$inst getName]
    }
  }
  puts "repair: [llength $chained] rebuffers in chains"
  # An empty list would make remove_buffers strip every buffer, the clock tree too
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    repair_timing -setup -repair_tns 100 -skip_buffering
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

# Write setup and hold slack at every corner
proc report_corner_slack {stage} {
  set file [open_report $stage slack "$stage: worst slack and total negative slack at every corner"]
  set stream [open $file a]
  puts $stream [format "%-6s %10s %10s %10s %10s" corner setup_ns setup_tns hold_ns hold_tns]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set figures {}
    foreach value [list [sta::worst_slack_scene $scene max] [sta::total_negative_slack_scene_cmd $scene max] \
      [sta::worst_slack_scene $scene min] [sta::total_negative_slack_scene_cmd $scene min]] {
      lappend figures [sta::time_sta_ui $value]
    }
    puts $stream [format "%-6s %10.3f %10.3f %10.3f %10.3f" $name {*}$figures]
  }
  close $stream
  tee -file $file -append -quiet {report_checks -path_delay max -group_path_count 5 -scenes fast
    -format end -digits 3}
  tee -file $file -append -quiet {report_checks -path_delay min -group_path_count 5 -scenes fast
    -format end -digits 3}
  tee -file $file -append -quiet {report_checks -path_delay min -group_path_count 5 -scenes slow
    -format end -digits 3}
  puts [exec cat $file]
}

# Write the clock arrivals at the slow corner
proc report_clock_tree {stage} {
  set file [open_report $stage clock_tree "$stage: clock arrival at register and SRAM clock pins, slow corner, estimated wires"]
  set stream [open $file a]
  foreach clock {clk_core clk_fmt} {
    set times [lmap pin [all_registers -clock $clock -clock_pins] {get_property $pin arrival_max_rise}]
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    puts $stream [format "%-8s %5d pins, earliest %.3f ns, latest %.3f ns, skew %.3f ns" \
      $clock [llength $times] $first $last [expr {$last - $first}]]
  }
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
          incr buffers
        }
      }
    }
  }
  puts $stream "clock buffers $buffers"
  close $stream
  puts [exec cat $file]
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

  # Give the slack of each component's result registers
  set groups [dict create]
  foreach pin [get_pins {u_engine.result_a_q*/D u_engine.result_b_q*/D}] {
    if {[regexp {result_(a|b)_q\\?\[(\d+)\\?\]} [get_full_name $pin] -> side bit]} {
      dict lappend groups "$side [expr {$bit / 16}]" $pin
    }
  }
  foreach key [lsort [dict keys $groups]] {
    lassign $key side component
    set path [find_timing_paths -path_delay max -to [dict get $groups $key]]
    puts $stream [format "  result_%s component %d  %8.3f ns" $side $component [get_property $path slack]]
  }

  # Count the free sites within 30 um of the rounder's box
  set reach [expr {30 * $micron}]
  set fx1 [expr {$x1 - $reach}]
  set fy1 [expr {$y1 - $reach}]
  set fx2 [expr {$x2 + $reach}]
  set fy2 [expr {$y2 + $reach}]
  set site_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set left [expr {max([$box xMin], $fx1)}]
    set right [expr {min([$box xMax], $fx2)}]
    if {[$box yMin] >= $fy1 && [$box yMax] <= $fy2 && $right > $left} {
      set site_area [expr {$site_area + ($right - $left) * double([$box dy]) / $micron / $micron}]
    }
  }
  set used_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= $fx1 && [$box xMax] <= $fx2 && [$box yMin] >= $fy1 && [$box yMax] <= $fy2} {
      set used_area [expr {$used_area + [$box getDX] * double([$box getDY]) / $micron / $micron}]
    }
  }
  set site [[lindex [$block getRows] 0] getSite]
  set site_um2 [expr {[$site getWidth] * double([$site getHeight]) / $micron / $micron}]
  puts $stream [format "free sites       %8d within 30 um of the box (%.0f of %.0f um2 free, fill counted as free)" \
    [expr {int(($site_area - $used_area) / $site_um2)}] [expr {$site_area - $used_area}] $site_area]

  # Count the sinks of the saturation event leaf
  set flop [$block findInst u_engine.u_rounder.sat_row_event_reg]
  if {$flop eq "NULL"} {
    error "report: no saturation event register"
  }
  set leaf [[$flop findITerm CLK] getNet]
  set sinks [expr {[llength [$leaf getITerms]] - 1}]
  puts $stream [format "event clock leaf %8d sinks on %s, room for %d more under the fanout limit of 8" \
    $sinks [$leaf getName] [expr {8 - $sinks}]]
  close $stream
  puts [exec cat $file]
}

# Write the nets whose global route runs far beyond their bounding box
# A route's length is taken from its guides, each counted along its long side
# less its width of one routing cell.
proc report_detours {stage} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set rows {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      continue
    }
    incr routed
    set length 0.0
    foreach guide $guides {
      set box [$guide getBox]
      set length [expr {$length + abs([$box dx] - [$box dy])}]
    }
    set length [expr {$length / $micron}]
    set bbox [$net getTermBBox]
    set span [expr {([$bbox dx] + [$bbox dy]) / $micron}]
    if {$span >= 100 && $length > 2 * $span} {
      set driver [$net getFirstOutput]
      set driver [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
      lappend rows [list [expr {$length / $span}] $length $span [$net getName] $driver]
    }
  }
  if {$routed == 0} {
    error "report: no global route to measure"
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set file [open_report $stage detours "$stage: nets routed over twice their bounding box, of $routed routed nets"]
  set stream [open $file a]
  puts $stream "detoured nets over 100 um   [llength $rows]"
  puts $stream [format "%6s %8s %8s  %s" ratio route_um span_um "net (driver)"]
  foreach row [lrange $rows 0 24] {
    lassign $row ratio length span name driver
    puts $stream [format "%6.2f %8.0f %8.0f  %s (%s)" $ratio $length $span $name $driver]
  }
  close $stream
  puts [exec head -n 12 $file]
}
