# Stoat-IMG repeaters on detoured nets
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/stoat_img/setup.tcl
source $::env(FLOW_DIR)/stoat_img/extract.tcl
source $::env(FLOW_DIR)/stoat_img/clock_steps.tcl

set input 5_3_eco
set stage 5_4_eco
open_stage $input
set ::clock_tree_built 1
apply_settings
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Time the extracted wires
exec env EXTRACT_STAGE=$input openroad -no_init -no_splash -exit $::env(FLOW_DIR)/stoat_img/spef.tcl \
  > $build_dir/logs/${stage}_extract.log 2>@1
read_corners $input
report_corner_slack ${stage}_extracted

# Return each net's pins, keyed by net name
proc net_pins {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

# Return each cell's master and location, keyed by instance name
proc cell_states {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $result
}

# Return the worst slow-corner slew at a pin
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set nets_before [net_pins]
set cells_before [cell_states]

# Start the incremental global route ahead of any change
# A net that is made before this gets no route guide, and the detailed router
# then leaves it unrouted without a word.
global_route -start_incremental

# Return the earliest and latest slow-corner arrival over pins
proc arrival_range {pins} {
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Return the worst setup slack at the given pins of the scan flops among clock pins
proc flop_slack {clock_pins pin_names} {
  set worst 1e30
  foreach clock_pin $clock_pins {
    set inst [get_cells -of_objects $clock_pin]
    if {[get_property $inst ref_name] ne $::scan_flop} {
      continue
    }
    foreach name $pin_names {
      set slack [get_property [get_pins [get_full_name $inst]/$name] slack_max]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Return the register and SRAM clock pins below a clock net, through buffers and gates
proc clock_pins_below {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_buf_} $master]} {
        set output [[$inst findITerm X] getNet]
      } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        continue
      }
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $pins
}

# Return the clk_core sinks that count for insertion delay and skew
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Pull the latest clock sinks down to the insertion target
# The tree stage balanced on estimated wires, and on extracted wires its latest
# sinks lie beyond the target. Starting from the latest sink, the first delay
# buffer of the tree above it is taken out, where every sink below that buffer
# then stays within the window of the target, and the next latest sink follows.
set insertion_target 2.95
set delay_step 0.13
set clock_window 0.5
set removed_delays {}
for {set round 0} {$round < 40} {incr round} {
  set sinks [clock_sinks]
  set times [lmap pin $sinks {get_property $pin arrival_max_rise}]
  set order [lsort -real -decreasing -indices $times]
  set done 1
  foreach index $order {
    if {[lindex $times $index] <= $insertion_target} {
      break
    }
    set iterm [sta::sta_to_db_pin [lindex $sinks $index]]
    set found 0
    while {!$found} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set clock_input [$inst findITerm A]
      if {$clock_input eq "NULL"} {
        set clock_input [$inst findITerm CLK]
      }
      if {$clock_input eq "NULL"} {
        break
      }
      if {[regexp {^(clock|eco)_delay_} [$inst getName]] && [llength [[$driver getNet] getITerms]] == 2} {
        set below [clock_pins_below [$driver getNet]]
        set first [lindex [arrival_range $below] 0]
        if {$first - $delay_step >= $insertion_target - $clock_window} {
          set net [$driver getNet]
          foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
              set load $other
            }
          }
          set source [$clock_input getNet]
          lappend removed_delays [$inst getName]
          $load disconnect
          $load connect $source
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
          set found 1
          set done 0
          break
        }
      }
      set iterm $clock_input
    }
    if {$found} {
      break
    }
  }
  if {$done} {
    break
  }
}
lassign [arrival_range [clock_sinks]] first latest
puts [format "eco: %d tree delay buffers taken out, clk_core sinks %.3f to %.3f ns" [llength $removed_delays] $first $latest]

# Skew the clk_core leaves for setup
# A leaf whose flops capture failing paths takes one delay buffer a round,
# while the paths that its flops launch can spare it and its latest sink stays
# at or below the latest sink of the tree, and the rounder keeps its reserve.
# A leaf whose flops launch failing paths gives back the delay buffer right
# above it, while the paths that they capture can spare it and its earliest
# sink stays within the skew window. The routed ECO rounds delay early leaves
# by their arrival alone, and on rebuild-02 one such buffer sat on the launch
# leaf of the worst path (pick_q[6] to y_im_q[69], -0.143 ns). The extracted
# wires are still whole here, before any repeater splits a net.
set delay_buffer sg13g2_buf_2
set skew_step 0.13
set skew_margin 0.05
set rounder_reserve 0.80
set skew_window 0.55
set skew_count 0
for {set round 0} {$round < 3} {incr round} {
  set core_latest [lindex [arrival_range [all_registers -clock clk_core -clock_pins]] 1]
  set leaves [dict create]
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      dict lappend leaves [[$driver getInst] getName] $pin
    }
  }
  set moved 0
  dict for {name pins} $leaves {
    set last [lindex [arrival_range $pins] 1]
    set capture [flop_slack $pins D]
    set launch [flop_slack $pins {Q Q_N}]
    set first [lindex [arrival_range $pins] 0]
    set inst [$block findInst $name]
    if {$launch < 0 && $capture > $skew_step + $skew_margin && $first - $skew_step >= $core_latest - $skew_window} {
      # The leaf's flops launch a failing path: take out the delay buffer
      # right above the leaf driver, if it has one and drives nothing else.
      set leaf_input [$inst findITerm A]
      set net [$leaf_input getNet]
      set delay [[$net getFirstOutput] getInst]
      if {[regexp {^(clock_delay|eco_delay|eco_late)_} [$delay getName]] && [llength [$net getITerms]] == 2} {
        set source [[$delay findITerm A] getNet]
        $leaf_input disconnect
        $leaf_input connect $source
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
        puts [format "eco: %s earlier, capture %.3f ns, launch %.3f ns" $name $capture $launch]
        incr moved
      }
      continue
    }
    if {$capture >= 0 || $launch <= $skew_step + $skew_margin || $last + $skew_step > $core_latest} {
      continue
    }
    lassign [centre $inst] x y
    set buffer [get_full_name [insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $name/A] \
      -location [list $x $y] -buffer_name eco_late_$skew_count -net_name eco_late_${skew_count}_net]]
    [[$inst findITerm A] getNet] setSigType CLOCK
    incr skew_count
    set rounder [get_property [find_timing_paths -path_delay max \
      -to [get_pins {u_engine.result_a_q*/D u_engine.result_b_q*/D}]] slack]
    if {$rounder < $rounder_reserve} {
      set leaf_input [$inst findITerm A]
      set net [$leaf_input getNet]
      set delay [$block findInst $buffer]
      set source [[$delay findITerm A] getNet]
      $leaf_input disconnect
      $leaf_input connect $source
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $net
      continue
    }
    puts [format "eco: %s later, capture %.3f ns, launch %.3f ns" $name $capture $launch]
    incr moved
  }
  puts "eco: skew round $round, $moved leaves moved"
  if {$moved == 0} {
    break
  }
}

# Find long nets whose loads miss a limit
# The SRAM rows block Metal1 to Metal4, so a net between the two sides of a row
# is routed around the row's end, up to five times its span. The repair buffers
# such a net on the straight line across the SRAM, and legalization then puts
# the buffer beside the row, so it gains nothing. These nets get a repeater
# half way along the route to each such load instead, and an SRAM output that
# drives a long route gets one next to its pin. SRAM inputs are held to 0.476 ns at the
# typical corner, about 0.6 ns at the slow corner that these slews come from.
set cell_slew_limit 0.95
set macro_slew_limit 0.55
set macro_reach 30
set requests {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set iterm
  }]
  set macro_driver [[[$driver getInst] getMaster] isBlock]
  foreach load $loads {
    set load_pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    if {$macro_driver && [llength $loads] == 1} {
      set reach $macro_reach
    } elseif {[pin_slew $load_pin] > ([[[$load getInst] getMaster] isBlock] ? $macro_slew_limit : $cell_slew_limit)} {
      set reach 0
    } else {
      continue
    }
    lappend requests [list [$net getName] [[$driver getInst] getName] [[$load getInst] getName] \
      [[$load getMTerm] getName] $reach]
  }
}
puts "eco: [llength $requests] loads of long nets are candidates for a repeater"

# Find the points along their routes
set request_file $build_dir/${stage}_requests.txt
set point_file $build_dir/${stage}_points.txt
set stream [open $request_file w]
foreach request $requests {
  puts $stream [join $request " "]
}
close $stream
exec openroad -python -no_splash $::env(FLOW_DIR)/stoat_img/route_points.py $build_dir/$input.odb \
  $request_file $point_file > $build_dir/logs/${stage}_points.log 2>@1

# Put one repeater at each group of points of a net
# Loads of one net whose points lie within a short reach of each other share a
# route up to there, so they share one repeater.
set repeater sg13g2_buf_4
set share_reach 60.0
set groups [dict create]
foreach line [split [string trim [exec cat $point_file]] \n] {
  lassign [split $line " "] name load pin x y
  set placed 0
  if {[dict exists $groups $name]} {
    set net_groups [dict get $groups $name]
    for {set index 0} {$index < [llength $net_groups]} {incr index} {
      lassign [lindex $net_groups $index] group_x group_y pins
      if {abs($x - $group_x) + abs($y - $group_y) <= $share_reach && [llength $pins] < 8} {
        lset net_groups $index 2 [concat $pins [list $load/$pin]]
        dict set groups $name $net_groups
        set placed 1
        break
      }
    }
  }
  if {!$placed} {
    dict lappend groups $name [list $x $y [list $load/$pin]]
  }
}
set count 0
dict for {name net_groups} $groups {
  foreach group $net_groups {
    lassign $group x y pins
    insert_buffer -buffer_cell $repeater -load_pins [find_pins $pins] -location [list $x $y] \
      -buffer_name eco_repeater_$count -net_name eco_repeater_net_$count
    incr count
  }
}
puts "eco: $count repeaters"

# Give weak drivers of the repeated nets a buffer at their output
# A repeater half way along the route still leaves the first half to the
# driver, and on rebuild-02 the worst slews were the repeaters' own inputs
# (1.58 ns behind a single-drive cell). Each net that took a repeater for a
# slew miss and has a single- or double-drive driver gets a buffer beside the
# driver for all its loads. SRAM outputs already have theirs at the pin.
set weak_nets [lsort -unique [lmap request $requests {
  lassign $request name driver load pin reach
  if {$reach != 0} {
    continue
  }
  set name
}]]
set driver_count 0
foreach name $weak_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    error "eco: the repeated net $name has no driver"
  }
  set driver [[$net getFirstOutput] getInst]
  if {[[$driver getMaster] isBlock] || ![regexp {_[12]$} [[$driver getMaster] getName]]} {
    continue
  }
  lassign [centre $driver] x y
  insert_buffer -buffer_cell $repeater -load_pins [find_pins [load_names $net]] -location [list $x $y] \
    -buffer_name eco_driver_$driver_count -net_name eco_driver_net_$driver_count
  incr driver_count
}
puts "eco: [llength $weak_nets] nets repeated for slew, $driver_count weak drivers given a buffer"

# Repair setup, then hold at every corner
# Setup takes a small margin here, since the nets that carry a repeater are
# still timed with their whole old route.
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.08
report_check_types -max_slew -max_capacitance -violators

# Hold the fanout limit
# A net over the limit keeps its nearest loads and gives the rest to a buffer
# at their centre, because the repairs above can leave a net one load over.
set fanout_limit 8
set split_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  lassign [centre [[$net getFirstOutput] getInst]] driver_x driver_y
  set ranked [lsort -real -index 0 [lmap load $loads {
    lassign [centre [$load getInst]] x y
    list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $load $x $y
  }]]
  set far [lrange $ranked [expr {$fanout_limit - 1}] end]
  set xs [lmap item $far {lindex $item 2}]
  set ys [lmap item $far {lindex $item 3}]
  set pins [lmap item $far {
    string cat [[[lindex $item 1] getInst] getName] / [[[lindex $item 1] getMTerm] getName]
  }]
  insert_buffer -buffer_cell $repeater -load_pins [find_pins $pins] \
    -location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] \
    -buffer_name eco_fanout_$split_count -net_name eco_fanout_net_$split_count
  puts "eco: [$net getName] had [llength $loads] loads, [llength $far] moved to eco_fanout_$split_count"
  incr split_count
}
puts "eco: $split_count nets split for fanout"

# Restructure the clock where its wires call for it
# These steps come after every timing repair of the stage: the nets that they
# change have no extracted wires, and a trial that split the centre ahead of
# the repairs saw the sinks 0.39 to 0.53 ns early, unevenly, and put in 501
# hold buffers for misses that the extracted wires do not have.
split_clock_centre
split_diode_leaves $fanout_limit

# Legalize new and resized cells only
# Unchanged cells are locked meanwhile, so that their routes stay valid.
set cells_after [cell_states]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or moved
set cells_after [cell_states]
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name pins} [net_pins] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set added 0
set resized 0
set moved 0
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    incr resized
  } elseif {[dict get $cells_before $name] ne $state} {
    incr moved
  }
}
set removed 0
foreach name [dict keys $cells_before] {
  if {![dict exists $cells_after $name]} {
    incr removed
  }
}
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved"
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
# Route every net on a non-default rule again whole
# The detailed router stopped with DRT-0206 (checkConnectivity) on the trunk
# net clock_fmt_tap_net in the second routed round, so a net on the trunk rule
# is never rerouted in part.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched, $destroyed routed nets unrouted"

global_route -end_incremental
detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1

# Repair antennas on the rerouted nets, at most twice
for {set round 0} {$round < 2} {incr round} {
  if {[check_antennas -report_file $report_dir/${stage}_antennas.txt] == 0} {
    break
  }
  repair_antennas $diode_cell -iterations 1
  detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1
}

# Count what is left, and stop on any net left without wires
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $report_dir/${stage}_antennas.txt]

# Count the clock nets over the fanout limit, antenna diodes included
set wide_clocks {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [load_names $net]] > $fanout_limit} {
    lappend wide_clocks "[$net getName] ([llength [load_names $net]])"
  }
}
set file [open_report $stage drc "$stage: detailed route after the repeaters"]
set stream [open $file a]
puts $stream "repeaters $count"
puts $stream "weak drivers buffered $driver_count"
puts $stream "clock nets over fanout [llength $wide_clocks] $wide_clocks"
puts $stream "cells added $added"
puts $stream "cells removed $removed"
puts $stream "cells resized $resized"
puts $stream "cells moved $moved"
puts $stream "nets touched [dict size $touched]"
puts $stream "router violations $violations"
puts $stream "antenna violations $antennas"
puts $stream "unrouted nets [llength $unrouted]"
close $stream
puts [exec cat $file]
if {[llength $unrouted] > 0} {
  error "eco: [llength $unrouted] nets have no wires: [lrange $unrouted 0 9]"
}

save_stage $stage
report_cells $stage
