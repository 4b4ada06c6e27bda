# Stoat-IMG routed-database ECO
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/stoat_img/setup.tcl
source $::env(FLOW_DIR)/stoat_img/extract.tcl

set input $::env(ECO_INPUT)
set stage $::env(ECO_OUTPUT)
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
report_check_types -max_slew -max_capacitance -max_fanout -violators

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

set nets_before [net_pins]
set cells_before [cell_states]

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

# Return the clk_core leaves as {driver pins}
proc clock_leaves {} {
  set leaves [dict create]
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict lappend leaves [[$driver getInst] getName] $pin
  }
  return $leaves
}

# Return the worst setup slack into the rounder's result registers
proc rounder_slack {} {
  set path [find_timing_paths -path_delay max -to [get_pins {u_engine.result_a_q*/D u_engine.result_b_q*/D}]]
  return [get_property $path slack]
}

# Put one delay buffer ahead of a leaf driver
proc delay_leaf {name} {
  set pin [get_pins $name/A]
  lassign [centre [[ord::get_db_block] findInst $name]] x y
  set buffer eco_delay_$::skew_count
  insert_buffer -buffer_cell $::delay_buffer -load_pins $pin -location [list $x $y] \
    -buffer_name $buffer -net_name ${buffer}_net
  [[[[ord::get_db_block] findInst $name] findITerm A] getNet] setSigType CLOCK
  incr ::skew_count
  return $buffer
}

# Take the delay buffer off the input of a leaf driver, if it drives nothing else
proc undelay_leaf {name} {
  set input [[[ord::get_db_block] findInst $name] findITerm A]
  set net [$input getNet]
  set buffer [[$net getFirstOutput] getInst]
  if {![regexp {^(clock|eco)_delay_} [$buffer getName]] || [llength [$net getITerms]] != 2} {
    return 0
  }
  set source [[$buffer findITerm A] getNet]
  $input disconnect
  $input connect $source
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  return 1
}

# Return the clk_core sinks that count for insertion delay and skew
# Registers and SRAM clock pins count, clock gates do not.
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Return the earliest slow-corner clock arrival at the registers that capture an SRAM's output
proc capture_arrival {sram} {
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set times {}
  for {set level 0} {$level < 4 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
          lappend times [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return [expr {[llength $times] > 0 ? [tcl::mathfunc::min {*}$times] : 1e30}]
}

# Bring the clock into its limits on the extracted wires
# The tree stage balanced on estimated wires, and its spread grows once the
# wires are extracted. A leaf whose latest sink lies over the insertion target
# gives back a delay buffer of the tree where it has one. A leaf whose earliest
# register lies more than the window below the latest sink takes delay buffers
# ahead of its driver, and an SRAM below the window takes them at its clock
# pin, but never past its own capture registers.
set delay_buffer sg13g2_buf_2
set skew_step 0.13
set skew_count 0
set insertion_target 2.95
set clock_window 0.5
set early 0
set late 0
dict for {name pins} [clock_leaves] {
  lassign [arrival_range $pins] first last
  if {$last > $insertion_target && [undelay_leaf $name]} {
    incr late
  }
}
set latest [lindex [arrival_range [clock_sinks]] 1]
dict for {name pins} [clock_leaves] {
  set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  set pure 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::scan_flop} {
      set pure 0
    }
  }
  lassign [arrival_range $pins] first last
  if {!$pure || $first >= $latest - $clock_window} {
    continue
  }
  set count [expr {min(int(($latest - $last) / $skew_step), int(ceil(($latest - $clock_window - $first) / $skew_step)))}]
  for {set i 0} {$i < $count} {incr i} {
    delay_leaf $name
  }
  if {$count > 0} {
    incr early
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [get_pins [$inst getName]/A_CLK]
  set arrival [get_property $pin arrival_max_rise]
  set count [expr {min(int(ceil(($latest - $clock_window - $arrival) / $skew_step)), \
    int(floor(([capture_arrival $inst] - $arrival) / $skew_step)))}]
  for {set i 0} {$i < $count} {incr i} {
    set buffer eco_delay_$skew_count
    lassign [centre [$inst findITerm A_CLK]] x y
    insert_buffer -buffer_cell $delay_buffer -load_pins $pin -location [list $x $y] \
      -buffer_name $buffer -net_name ${buffer}_net
    [[$inst findITerm A_CLK] getNet] setSigType CLOCK
    incr skew_count
  }
  if {$count > 0} {
    puts [format "eco: %s clock %.3f ns, %d delay buffers" [$inst getName] $arrival $count]
    incr early
  }
}
lassign [arrival_range [clock_sinks]] first latest
puts [format "eco: %d late leaves sped up, %d early leaves and SRAMs delayed, clk_core sinks %.3f to %.3f ns" \
  $late $early $first $latest]

# Skew the clk_core leaves for setup on the extracted wires
# A leaf whose flops capture failing paths takes a delay buffer when the paths
# that they launch can spare it, and one whose flops launch failing paths loses
# a delay buffer of the tree when the paths that they capture can spare it.
# Every sink stays within the skew window and no later than the latest sink, so
# the tree keeps its insertion delay, and the rounder keeps its reserve.
set skew_margin 0.05
set skew_window 0.55
set rounder_reserve 0.80
for {set round 0} {$round < 4} {incr round} {
  lassign [arrival_range [all_registers -clock clk_core -clock_pins]] core_first core_latest
  set moved 0
  dict for {name pins} [clock_leaves] {
    lassign [arrival_range $pins] first last
    set capture [flop_slack $pins D]
    set launch [flop_slack $pins {Q Q_N}]
    if {$capture < 0 && $launch > $skew_step + $skew_margin && $last + $skew_step <= $core_latest} {
      set buffer [delay_leaf $name]
      if {[rounder_slack] < $rounder_reserve} {
        undelay_leaf $name
        continue
      }
      puts [format "eco: %s later, capture %.3f ns, launch %.3f ns" $name $capture $launch]
      incr moved
    } elseif {$launch < 0 && $capture > $skew_step + $skew_margin
        && $first - $skew_step >= $core_latest - $skew_window && [undelay_leaf $name]} {
      puts [format "eco: %s earlier, capture %.3f ns, launch %.3f ns" $name $capture $launch]
      incr moved
    }
  }
  puts "eco: skew round $round, $moved leaves moved"
  if {$moved == 0} {
    break
  }
}
report_worst_slack -max -digits 3

# Repair slew, capacitance and fanout on the extracted wires
# The margins cover nets that the repair creates, which have no extracted
# wires and are timed from their pins alone.
repair_design -slew_margin 15 -cap_margin 15

# Mend clock leaves with slow edges
# Sign-off holds every register clock pin to 150 ps at the typical corner. The
# slow corner, which these slews come from, is about 1.3 times slower. A weak
# leaf driver is sized up, and the strongest is moved to the centre of its
# sinks, because such a leaf was left far from them.
set stronger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_16}
set clock_slew_limit 0.18
set mended {}
foreach pin [all_registers -clock_pins] {
  set db_pin [sta::sta_to_db_pin $pin]
  if {[[[$db_pin getInst] getMaster] isBlock] || [get_property $pin slew_max_rise] <= $clock_slew_limit} {
    continue
  }
  set net [$db_pin getNet]
  set inst [[$net getFirstOutput] getInst]
  set master [[$inst getMaster] getName]
  puts "eco: [get_full_name $pin] slew [format %.3f [get_property $pin slew_max_rise]] ns, driver [$inst getName] ($master)"
  if {[lsearch -exact $mended [$inst getName]] >= 0} {
    continue
  }
  lappend mended [$inst getName]
  if {[dict exists $stronger $master]} {
    replace_cell [get_cells [$inst getName]] [dict get $stronger $master]
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set micron [$block getDbUnitsPerMicron]
  set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) * $micron - [[$inst getMaster] getWidth] / 2}]
  set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys]) * $micron - [[$inst getMaster] getHeight] / 2}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $mended] clock leaf drivers sized up or moved"

# Repair setup, then hold at every corner
# The margins cover the nets that are routed again: after the first round, a
# read path that the repair left at +0.03 ns came out at -0.14 ns.
repair_timing -setup -setup_margin 0.15 -repair_tns 100
repair_timing -hold -hold_margin 0.08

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

# Count what is left
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $report_dir/${stage}_antennas.txt]
set file [open_report $stage drc "$stage: detailed route after the ECO"]
set stream [open $file a]
puts $stream "cells added $added"
puts $stream "cells removed $removed"
puts $stream "cells resized $resized"
puts $stream "cells moved $moved"
puts $stream "nets touched [dict size $touched]"
puts $stream "router violations $violations"
puts $stream "antenna violations $antennas"
close $stream
puts [exec cat $file]

save_stage $stage
report_cells $stage
