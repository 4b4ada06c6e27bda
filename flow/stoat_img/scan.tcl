# Stoat-IMG scan stitching
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/stoat_img/setup.tcl

open_stage 3_place
apply_settings

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core_chains 7
set fmt_chain 7

# Find the clock port behind a clock net
# Clock gates pass their CLK input and buffers their A input.
proc clock_port {net} {
  global clock_cache
  set start $net
  while {![info exists clock_cache($net)]} {
    set port "none"
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
    }
    if {$port ne "none"} {
      set clock_cache($net) $port
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set clock_cache($net) "none"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
      set pin CLK
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set pin A
    } else {
      set clock_cache($net) "none"
      break
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      set clock_cache($start) "none"
      return "none"
    }
  }
  set clock_cache($start) $clock_cache($net)
  return $clock_cache($net)
}

# Tell whether a flop may end a chain
# A chain must not end in a synchronizer, whose first stage can be metastable,
# nor on a flop without reset (RESET_B tied high, as in the FIFO storage),
# because scan_out would then be unknown after a functional reset.
proc may_end_chain {inst} {
  if {[string match "*_sync.*" [$inst getName]]} {
    return 0
  }
  set reset [[$inst findITerm RESET_B] getNet]
  if {$reset eq "NULL"} {
    return 0
  }
  set driver [$reset getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tiehi"} {
    return 0
  }
  return 1
}

# Collect the scan flops by clock
set flops(clk_core) {}
set flops(clk_fmt) {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![info exists flops($clock)]} {
    error "scan: [$inst getName] is clocked from $clock"
  }
  lassign [centre $inst] x y
  lappend flops($clock) [list $inst $x $y]
}
puts "scan: [llength $flops(clk_core)] flops on clk_core, [llength $flops(clk_fmt)] on clk_fmt"

# Split the clk_core flops into stripes of equal count from west to east
set sorted [lsort -real -index 1 $flops(clk_core)]
set total [llength $sorted]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  set members($chain) [lrange $sorted $first $last]
}
set members($fmt_chain) $flops(clk_fmt)

# Give every chain an end flop near its scan output
# A stripe without a flop that may end a chain takes the nearest one from
# another stripe, in exchange for its own flop nearest to that stripe.
proc distance {a b} {
  return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}
proc nearest {members point} {
  set best -1
  set best_distance 1e30
  set index 0
  foreach member $members {
    set d [distance $member $point]
    if {$d < $best_distance} {
      set best $index
      set best_distance $d
    }
    incr index
  }
  return $best
}
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [centre [$block findBTerm "scan_out\[$chain\]"]] x y
  set candidates [lsearch -all -inline -index 3 -exact [lmap member $members($chain) {
    concat $member [may_end_chain [lindex $member 0]]}] 1]
  if {[llength $candidates] > 0} {
    set index [nearest $candidates [list none $x $y]]
    set end($chain) [lrange [lindex $candidates $index] 0 2]
    set index [lsearch -exact $members($chain) $end($chain)]
    set members($chain) [lreplace $members($chain) $index $index]
    continue
  }
  if {$chain == $fmt_chain} {
    error "scan: no clk_fmt flop may end chain $chain"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members($chain) {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 2]}]
  }
  set count [llength $members($chain)]
  set centroid [list none [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set best_distance 1e30
  for {set other 0} {$other < $core_chains} {incr other} {
    if {$other == $chain} {
      continue
    }
    foreach member $members($other) {
      if {[may_end_chain [lindex $member 0]] && [distance $member $centroid] < $best_distance} {
        set best_distance [distance $member $centroid]
        set borrowed $member
        set lender $other
      }
    }
  }
  set index [lsearch -exact $members($lender) $borrowed]
  set members($lender) [lreplace $members($lender) $index $index]
  set index [nearest $members($chain) $borrowed]
  lappend members($lender) [lindex $members($chain) $index]
  set members($chain) [lreplace $members($chain) $index $index]
  set end($chain) $borrowed
  puts "scan: chain $chain borrows [[lindex $borrowed 0] getName] from chain $lender to end on"
}

# Order a chain back from its end flop by nearest neighbour
proc order_chain {members end} {
  set order [list $end]
  set point $end
  set left $members
  while {[llength $left] > 0} {
    set index [nearest $left $point]
    set point [lindex $left $index]
    set left [lreplace $left $index $index]
    lappend order $point
  }
  return [lreverse $order]
}

# Make a net of a new name
proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "scan: cannot create net $name"
  }
  return $net
}

# Return the net that carries a flop's scan output
# The inverted output Q_N feeds the next flop wherever the logic leaves it free,
# so that the chain wire never loads the functional output Q. The chains then
# invert at those flops, which the shift test allows for.
proc scan_output {inst} {
  set inverted [$inst findITerm Q_N]
  set net [$inverted getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_scan"]
    $inverted connect $net
    return $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set output [$inst findITerm Q]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [new_net "[$inst getName]_scan"]
        $output connect $net
      }
      return $net
    }
  }
  return $net
}

# Place a port buffer beside its pin
proc port_buffer {name input output pin} {
  global block micron
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  lassign [centre $pin] x y
  set core [$block getCoreArea]
  set x [expr {min(max($x * $micron, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y * $micron, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch every chain
set report [open_report 3_scan chains "3_scan: scan chains stitched by placement"]
set stream [open $report a]
puts $stream [format "%-5s %-8s %6s %10s  %-s" chain clock flops length_um "first flop, last flop"]
for {set chain 0} {$chain < 8} {incr chain} {
  set clock [expr {$chain == $fmt_chain ? "clk_fmt" : "clk_core"}]
  set in_pin [$block findBTerm "scan_in\[$chain\]"]
  set out_pin [$block findBTerm "scan_out\[$chain\]"]
  set order [order_chain $members($chain) $end($chain)]

  # Buffer the scan input and chain it through every SCD pin
  set net [new_net "scan_in_${chain}_buffered"]
  port_buffer "scan_in_${chain}_buffer" [$in_pin getNet] $net $in_pin
  set length 0.0
  lassign [centre $in_pin] x y
  foreach member $order {
    lassign $member inst flop_x flop_y
    set length [expr {$length + abs($flop_x - $x) + abs($flop_y - $y)}]
    set x $flop_x
    set y $flop_y
    [$inst findITerm SCD] connect $net
    set net [scan_output $inst]
  }

  # Replace the tie cell on the scan output by a buffer from the last flop
  set out_net [$out_pin getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![regexp {^sg13g2_tie} [[$tie getMaster] getName]]} {
      error "scan: scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  port_buffer "scan_out_${chain}_buffer" $net $out_net $out_pin
  lassign [centre $out_pin] out_x out_y
  set length [expr {$length + abs($out_x - $x) + abs($out_y - $y)}]

  set first [[lindex $order 0 0] getName]
  set last [[lindex $order end 0] getName]
  puts [format "scan: chain %d on %s, %d flops, %.0f um, from %s to %s" $chain $clock [llength $order] $length $first $last]
  puts $stream [format "%-5d %-8s %6d %10.0f  %s, %s" $chain $clock [llength $order] $length $first $last]
}
close $stream

# Build a buffer tree of fanout 8 from a root net to its sink pins
proc build_buffer_tree {root sinks prefix sizes} {
  global block micron
  set core [$block getCoreArea]
  set nodes $sinks
  set level 0
  while {[llength $nodes] > 8} {
    set master [[ord::get_db] findMaster [lindex $sizes [expr {min($level, [llength $sizes] - 1)}]]]
    set next {}
    set index 0
    foreach group [split_by_location $nodes 8] {
      set net [odb::dbNet_create $block "${prefix}_${level}_${index}"]
      set buffer [odb::dbInst_create $block $master "${prefix}_buffer_${level}_${index}"]
      [$buffer findITerm X] connect $net
      set sum_x 0.0
      set sum_y 0.0
      foreach node $group {
        lassign $node iterm x y
        $iterm disconnect
        $iterm connect $net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set left [expr {min(max(int($x * $micron), [$core xMin]), [$core xMax] - [$master getWidth])}]
      set bottom [expr {min(max(int($y * $micron), [$core yMin]), [$core yMax] - [$master getHeight])}]
      $buffer setLocation $left $bottom
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    puts "scan: [llength $next] buffers of [$master getName] at level $level of $prefix"
    set nodes $next
    incr level
  }
  foreach node $nodes {
    set iterm [lindex $node 0]
    $iterm disconnect
    $iterm connect $root
  }
}

# Rebuild the scan enable tree over every SE pin
# The placement repair chained buffers of drive 1 on this net, ten deep, so
# the tree is built here by location instead, with stronger buffers near the root.
set enable_port [[$block findBTerm scan_en] getNet]
set enable_loads [$enable_port getITerms]
if {[llength $enable_loads] != 1 || ![regexp {^sg13g2_buf_} [[[[lindex $enable_loads 0] getInst] getMaster] getName]]} {
  error "scan: scan_en does not enter through one port buffer"
}
set enable [[[[lindex $enable_loads 0] getInst] findITerm X] getNet]
set pending [list $enable]
set old_buffers {}
set enable_sinks {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm X] getNet]
    } else {
      lappend enable_sinks [list $iterm {*}[centre $inst]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop} {
    lappend enable_sinks [list [$inst findITerm SCE] {*}[centre $inst]]
  }
}
foreach sink $enable_sinks {
  [lindex $sink 0] disconnect
}
set old_nets [lmap inst $old_buffers {[$inst findITerm X] getNet}]
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  if {[llength [$net getITerms]] > 0} {
    error "scan: [$net getName] still has loads"
  }
  odb::dbNet_destroy $net
}
puts "scan: [llength $old_buffers] buffers removed from the scan enable, [llength $enable_sinks] SE pins"
build_buffer_tree $enable $enable_sinks scan_enable {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Check that every scan flop shifts
set floating 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop} {
    foreach pin {SCD SCE} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        incr floating
      }
    }
  }
}
if {$floating > 0} {
  error "scan: $floating scan pins left unconnected"
}

# Buffer the scan enable and the long chain wires
estimate_parasitics -placement
repair_design

# Legalize with the rounder padding of placement
set_placement_padding -instances [get_cells u_engine.u_rounder.*] -left 2 -right 2
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 3_scan
write_verilog $build_dir/3_scan.v
report_timing_summary 3_scan
report_cells 3_scan
