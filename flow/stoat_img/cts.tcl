# Stoat-IMG clock tree
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/stoat_img/setup.tcl

open_stage 3_scan
apply_settings
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Clock cells and wires
set trunk_buffer sg13g2_buf_16
set tree_master sg13g2_buf_2
set tree_step_load 0.025
set tree_wire_capacitance 0.0002
set gate_spread 100
set split_buffer sg13g2_buf_8
set delay_buffer sg13g2_buf_2
set leaf_size 8
set hold_margin 0.05
create_ndr -name clock_trunk \
  -width {Metal4 0.4 Metal5 0.4} \
  -spacing {Metal4 0.42 Metal5 0.42}

# Place an instance with its centre near a point, inside the core
proc place_near {inst x y} {
  global core micron
  set master [$inst getMaster]
  set left [expr {int($x * $micron - [$master getWidth] / 2)}]
  set bottom [expr {int($y * $micron - [$master getHeight] / 2)}]
  set left [expr {min(max($left, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set bottom [expr {min(max($bottom, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}

# Add a clock buffer that drives a new net named after it
# A net can't share its buffer's name, because a Verilog netlist has one name
# space for both.
proc clock_buffer {name master input x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  place_near $inst $x $y
  return $net
}

# Return the centroid of items {object x y}
proc centroid {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Tell a clock gate from a register
proc is_gate {inst} {
  return [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]
}

# Measure the bank field
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    set box [$inst getBBox]
    lappend bank_boxes [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
      [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
  }
}
set field_west [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 0}]]
set field_east [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 2}]]
set column_xs [lsort -real -unique [lmap box $bank_boxes {lindex $box 0}]]
set row_ys [lsort -real -unique [lmap box $bank_boxes {lindex $box 1}]]
set bank_width [expr {[lindex $bank_boxes 0 2] - [lindex $bank_boxes 0 0]}]
set bank_height [expr {[lindex $bank_boxes 0 3] - [lindex $bank_boxes 0 1]}]
set spine_west [expr {[lindex $column_xs 0] + $bank_width}]
set spine_east [lindex $column_xs 1]
set band_south [expr {[lindex $row_ys 1] + $bank_height}]
set band_north [lindex $row_ys 2]
set centre_x [expr {($spine_west + $spine_east) / 2}]
set centre_y [expr {($band_south + $band_north) / 2}]
puts [format "clock: bank field from x %.0f to %.0f um, spine %.0f-%.0f um, middle band %.0f-%.0f um" \
  $field_west $field_east $spine_west $spine_east $band_south $band_north]

# Name the floorplan region of a point
proc region {x y} {
  global field_west spine_west spine_east band_south band_north
  if {$x < $field_west} {
    return west
  }
  if {$x >= $spine_west && $x <= $spine_east} {
    return spine
  }
  if {$y > $band_north} {
    return channel_p
  }
  if {$y < $band_south} {
    return channel_q
  }
  return middle
}

# Take the sinks off the clock ports
# The SRAM clock pins stay off the tree until it is built, because the tree
# builder would put them on a macro tree of their own with a different delay.
proc take_sinks {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  set sinks {}
  set srams {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend srams $iterm
    } else {
      lappend sinks [list $iterm {*}[centre $inst]]
    }
    $iterm disconnect
  }
  return [list $net $sinks $srams]
}
lassign [take_sinks clk_core] core_net core_sinks sram_pins
lassign [take_sinks clk_fmt] fmt_net fmt_sinks fmt_srams
puts "clock: clk_core has [llength $core_sinks] register and gate pins and [llength $sram_pins] SRAM pins"
puts "clock: clk_fmt has [llength $fmt_sinks] register and gate pins"

# Sort the clk_core sinks by region, gates apart from registers
# Registers without a gate arrive about 1 ns before those behind a gate and its
# own tree, so they hang from a branch of their own that can be delayed as one.
set regions {west channel_q middle spine channel_p}
foreach name $regions {
  set gate_sinks($name) {}
  set register_sinks($name) {}
}
foreach sink $core_sinks {
  lassign $sink iterm x y
  if {[is_gate [$iterm getInst]]} {
    lappend gate_sinks([region $x $y]) $sink
  } else {
    lappend register_sinks([region $x $y]) $sink
  }
}

# Lay the trunk from the clk_core pin to the centre of the bank field
# A strong buffer at the pin drives the trunk to a second one at the centre,
# which feeds a gate tap in each region and the register branch.
lassign [centre [$block findBTerm clk_core]] pin_x pin_y
set trunk [clock_buffer clock_root $trunk_buffer $core_net [expr {$pin_x + 8}] $pin_y]
set centre_net [clock_buffer clock_centre $trunk_buffer $trunk $centre_x $centre_y]
set register_net [clock_buffer clock_registers $trunk_buffer $centre_net $centre_x $centre_y]
set trunk_nets [list $trunk $centre_net $register_net]
puts [format "clock: trunk from %.0f %.0f um to the centre at %.0f %.0f um" $pin_x $pin_y $centre_x $centre_y]

# Hang the taps
# Each tap buffer stands at the centroid of its sinks, and the tree builder
# makes the leaves below it.
set tap_nets {}
foreach name $regions {
  foreach kind {gates registers} {
    set sinks [expr {$kind eq "gates" ? $gate_sinks($name) : $register_sinks($name)}]
    if {[llength $sinks] == 0} {
      continue
    }
    set source [expr {$kind eq "gates" ? $centre_net : $register_net}]
    lassign [centroid $sinks] x y
    set tap [clock_buffer clock_tap_${name}_$kind $trunk_buffer $source $x $y]
    foreach sink $sinks {
      [lindex $sink 0] connect $tap
    }
    lappend tap_nets $tap
    puts [format "clock: tap %s %s at %.0f %.0f um, %d sinks" $name $kind $x $y [llength $sinks]]
  }
}

# Give the SRAM clock pins a tap of their own
# It hangs from the centre ahead of every balance delay, so that each SRAM can
# be delayed to just before its own capture registers.
set sram_sinks [lmap pin $sram_pins {list $pin {*}[centre [$pin getInst]]}]
lassign [centroid $sram_sinks] x y
set sram_tap [clock_buffer clock_tap_srams $trunk_buffer $centre_net $x $y]
foreach pin $sram_pins {
  $pin connect $sram_tap
}
lappend tap_nets $sram_tap
puts [format "clock: SRAM tap at %.0f %.0f um, %d SRAM clock pins" $x $y [llength $sram_pins]]

# Give clk_fmt a tap at the east end of the middle band
# The read side of the FIFO and the formatter port are there. The gate of the
# FIFO read register takes the tap directly and the registers a branch.
set fmt_gates {}
set fmt_registers {}
foreach sink $fmt_sinks {
  if {[is_gate [[lindex $sink 0] getInst]]} {
    lappend fmt_gates $sink
  } else {
    lappend fmt_registers $sink
  }
}
lassign [centre [$block findBTerm clk_fmt]] pin_x pin_y
set fmt_root [clock_buffer clock_fmt_root $trunk_buffer $fmt_net [expr {$pin_x + 8}] $pin_y]
lassign [centroid $fmt_sinks] x y
set fmt_tap [clock_buffer clock_fmt_tap $trunk_buffer $fmt_root $x $y]
set fmt_register_tap [clock_buffer clock_tap_fmt_registers $trunk_buffer $fmt_tap $x $y]
foreach sink $fmt_gates {
  [lindex $sink 0] connect $fmt_tap
}
foreach sink $fmt_registers {
  [lindex $sink 0] connect $fmt_register_tap
}
lappend trunk_nets $fmt_root $fmt_tap
lappend tap_nets $fmt_register_tap
puts [format "clock: clk_fmt tap at %.0f %.0f um, %d gates and %d registers" $x $y \
  [llength $fmt_gates] [llength $fmt_registers]]

# Route the trunk wide and spaced
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Legalize the trunk and fix it in place
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Build the tree below the taps and below every clock gate
# Each net's loads are cut by location into groups of at most a leaf, each
# group gets a buffer at its centre, and the buffers are grouped again until the
# net drives a leaf or fewer. This gives the fewest levels that the fanout
# limit allows, where the tree builder's binary tree stood five or six deep.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
puts "clock: [llength $tap_nets] taps, [llength $gated_nets] gated clocks"
set tree_count 0
set tree_buffers {}

# Put a tree buffer ahead of load pins {iterm x y}, at a point
# The resizer's own command keeps the wire estimates of the changed nets in
# step, which a buffer made in the database directly would not.
proc tree_buffer {items x y} {
  global tree_master tree_count tree_buffers
  set name clock_tree_$tree_count
  incr tree_count
  set pins [lmap item $items {
    set iterm [lindex $item 0]
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $tree_master -load_pins $pins \
    -location [list $x $y] -buffer_name $name -net_name $name]]
  [[$inst findITerm A] getNet] setSigType CLOCK
  [[$inst findITerm X] getNet] setSigType CLOCK
  lappend tree_buffers $inst
  return [list [$inst findITerm A] $x $y]
}

estimate_parasitics -placement
foreach net [concat $tap_nets $gated_nets] {
  set driver [[$net getFirstOutput] getInst]
  set name [$net getName]
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend items [list $iterm {*}[centre $iterm]]
    } else {
      lappend items [list $iterm {*}[centre [$iterm getInst]]]
    }
  }
  set depth 0
  while {[llength $items] > $leaf_size} {
    set items [lmap group [split_by_location $items $leaf_size] {
      tree_buffer $group {*}[centroid $group]
    }]
    incr depth
  }

  # Give a clock gate one buffer beside it when its loads spread
  # A gate is a weak driver, and some gated registers lie across the bank field.
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[is_gate $driver] && [llength $items] > 1 && $spread > $gate_spread} {
    set items [list [tree_buffer $items {*}[centre $driver]]]
    incr depth
  }
  puts [format "clock: %s drives %d, %d levels below it" $name [llength $items] $depth]
}
puts "clock: $tree_count tree buffers"
detailed_placement

# Size each tree buffer to its load
# The load is the pins' Liberty capacitance and the wire, taken as the net's
# half perimeter at the clock wire estimate. A buffer takes the smallest size
# that drives it within the load per drive step; the kit's buffers all give
# about 0.16 ns of slew at the slow corner at that load. The timer's own slews
# are not used here, because on nets just split by insert_buffer they stayed
# those of the unsplit net until the session was read again.
proc pin_capacitance {iterm} {
  set lib_pin [lindex [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
  return [get_property $lib_pin capacitance]
}
proc net_load {net} {
  global micron tree_wire_capacitance
  set load 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set load [expr {$load + [pin_capacitance $iterm]}]
    }
  }
  set box [$net getTermBBox]
  return [expr {$load + ([$box dx] + [$box dy]) / $micron * $tree_wire_capacitance}]
}
set tree_sizes {sg13g2_buf_2 2 sg13g2_buf_4 4 sg13g2_buf_8 8 sg13g2_buf_16 16}
for {set round 0} {$round < 2} {incr round} {
  foreach inst $tree_buffers {
    set load [net_load [[$inst findITerm X] getNet]]
    foreach {master drive} $tree_sizes {
      if {$load <= $drive * $tree_step_load} {
        break
      }
    }
    $inst swapMaster [$db findMaster $master]
  }
  detailed_placement
}
set sizes [dict create]
foreach inst $tree_buffers {
  dict incr sizes [[$inst getMaster] getName]
}
puts "clock: tree buffers by size: $sizes"

# Split every clock net wider than a leaf
# Small trees come out with a root that drives 16 or 32 branches, beyond the
# fanout limit of 8, so the branches get a level of buffers by location.
set_propagated_clock [all_clocks]
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [list $iterm {*}[centre [$iterm getInst]]]
    }
  }
  if {[llength $loads] <= $leaf_size} {
    continue
  }
  foreach group [split_by_location $loads $leaf_size] {
    set pins [lmap load $group {
      get_pins [[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]
    }]
    insert_buffer -buffer_cell $split_buffer -load_pins $pins -location [centroid $group] \
      -buffer_name clock_split_$split_count -net_name clock_split_$split_count
    [[lindex $group 0 0] getNet] setSigType CLOCK
    incr split_count
  }
}
puts "clock: $split_count buffers split wide clock nets"

# Collect the register and SRAM clock pins below a net, through buffers and gates
proc clock_pins_below {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
      } elseif {[is_gate $inst]} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        continue
      }
      # The tree builder leaves some buffers without a load as dummy loads
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $pins
}

# Return the earliest and latest slow-corner arrival over pins
proc arrival_range {pins} {
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Insert buffers in series ahead of an input pin
proc delay_input {input count} {
  global delay_buffer delay_count micron
  lassign [centre [$input getInst]] x y
  if {[[[$input getInst] getMaster] isBlock]} {
    set box [$input getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  }
  set pin [get_pins [[$input getInst] getName]/[[$input getMTerm] getName]]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $delay_buffer -load_pins $pin -location [list $x $y] \
      -buffer_name clock_delay_$delay_count -net_name clock_delay_$delay_count
    [$input getNet] setSigType CLOCK
    incr delay_count
  }
}

# Balance the groups of each clock
# A group is the sinks below one register tap or one clock gate. A group whose
# latest sink arrives early gets buffers in series ahead of its root, so that
# its latest sink ends just before the latest of its clock. The register branch
# of clk_core first takes the delay that all its taps share.
set groups {}
foreach inst [$block getInsts] {
  if {[string match clock_tap_*_registers [$inst getName]]} {
    lappend groups [list [$inst findITerm A] [[$inst findITerm X] getNet]]
  } elseif {[is_gate $inst]} {
    lappend groups [list [$inst findITerm CLK] [[$inst findITerm GCLK] getNet]]
  }
}
set branch [$block findInst clock_registers]
set delay_step 0.13
set delay_count 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set latest [dict create]
  set ranges {}
  foreach group $groups {
    set pins [clock_pins_below [lindex $group 1]]
    set clock [get_name [get_property [lindex $pins 0] clocks]]
    set range [arrival_range $pins]
    lappend ranges [list $clock {*}$range]
    if {![dict exists $latest $clock] || [lindex $range 1] > [dict get $latest $clock]} {
      dict set latest $clock [lindex $range 1]
    }
  }
  set before $delay_count
  if {$round == 0} {
    set branch_latest [arrival_range [clock_pins_below [[$branch findITerm X] getNet]]]
    delay_input [$branch findITerm A] \
      [expr {int(([dict get $latest clk_core] - [lindex $branch_latest 1]) / $delay_step)}]
  } else {
    foreach group $groups range $ranges {
      lassign $range clock first last
      delay_input [lindex $group 0] [expr {int(([dict get $latest $clock] - $last) / $delay_step)}]
    }
  }
  puts [format "clock: balance round %d, latest clk_core %.3f ns, clk_fmt %.3f ns, %d delay buffers" \
    $round [dict get $latest clk_core] [dict get $latest clk_fmt] [expr {$delay_count - $before}]]
  if {$round > 0 && $delay_count == $before} {
    break
  }
}

# Return the worst setup slack at the given pins of the flops among clock pins
proc flop_slack {clock_pins pin_names} {
  global scan_flop
  set worst 1e30
  foreach clock_pin $clock_pins {
    set inst [get_cells -of_objects $clock_pin]
    if {[get_property $inst ref_name] ne $scan_flop} {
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

# Take the last delay buffer off the input of a gate
proc undelay_input {input} {
  global block
  set driver [[$input getNet] getFirstOutput]
  set buffer [$driver getInst]
  if {![string match clock_delay_* [$buffer getName]]} {
    return 0
  }
  set source [[$buffer findITerm A] getNet]
  set net [$input getNet]
  $input disconnect
  $input connect $source
  odb::dbInst_destroy $buffer
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  return 1
}

# Hang a gate one tree level higher
# A gate whose group launches failing paths and has no delay buffer to give
# back can still start earlier, from the input net of the tree buffer that
# drives it, where that net is not on the trunk and has room under the fanout
# limit. Without this step (run rebuild-04) the engine's product gate, whose
# 420 registers spread over 750 by 1,100 um, was the latest group, and its
# paths into the scaled results missed setup by 0.73 ns on global routes.
# Returns the time gained at the slow corner, or 0.
proc raise_input {input} {
  global leaf_size
  set net [$input getNet]
  set buffer [[$net getFirstOutput] getInst]
  if {![regexp {^clock_(tree|split)_} [$buffer getName]]} {
    return 0
  }
  set upper [[$buffer findITerm A] getNet]
  set loads 0
  foreach iterm [$upper getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    }
  }
  if {[$upper getNonDefaultRule] ne "NULL" || $loads >= $leaf_size} {
    return 0
  }
  set gain [expr {[get_property [get_pins [$buffer getName]/X] arrival_max_rise]
    - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
  $input disconnect
  $input connect $upper
  set left 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr left
    }
  }
  if {$left == 0} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  puts [format "clock: %s hangs from %s, %.3f ns earlier" [[$input getInst] getName] [$upper getName] $gain]
  return $gain
}

# Skew the gate groups for setup
# A group whose flops capture failing paths takes one more delay buffer when the
# paths that it launches can spare it, and a group whose flops launch failing
# paths gives one back when the paths that it captures can spare it. Every sink
# stays within the skew window below the latest arrival of the balanced tree.
set skew_window 0.4
set skew_margin 0.05
set raised {}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set core_latest [lindex [arrival_range [all_registers -clock clk_core -clock_pins]] 1]
  set moved 0
  foreach group $groups {
    lassign $group input net
    if {![is_gate [$input getInst]]} {
      continue
    }
    set pins [clock_pins_below $net]
    if {[get_name [get_property [lindex $pins 0] clocks]] ne "clk_core"} {
      continue
    }
    lassign [arrival_range $pins] first last
    set capture [flop_slack $pins D]
    set launch [flop_slack $pins {Q Q_N}]
    if {$capture < 0 && $launch > $delay_step + $skew_margin
        && $last + $delay_step <= $core_latest} {
      delay_input $input 1
      incr moved
    } elseif {$launch < 0 && $capture > $delay_step + $skew_margin
        && $first - $delay_step >= $core_latest - $skew_window} {
      if {[undelay_input $input]} {
        incr moved
      } elseif {$capture > 2 * $delay_step + $skew_margin && [lsearch -exact $raised [$input getInst]] < 0
          && [raise_input $input] > 0} {
        lappend raised [$input getInst]
        incr moved
      }
    }
  }
  puts "clock: skew round $round, $moved groups moved"
  if {$moved == 0} {
    break
  }
}

# Return the earliest slow-corner clock arrival at the registers that capture an SRAM's output
# The search follows the outputs' nets through at most four levels of logic.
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
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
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
  if {[llength $times] == 0} {
    error "clock: no capture register found for [$sram getName]"
  }
  return [tcl::mathfunc::min {*}$times]
}

# Clock each SRAM just before its capture registers
# The SRAM tap first takes the delay that every SRAM can share, then each SRAM
# clock pin takes its own buffers in series. None is taken off again, because
# removing a cell on global routes leaves the parasitics inconsistent (EST-0104).
set sram_margin 0.05
proc balance_srams {} {
  global sram_pins sram_margin delay_step block
  set slacks {}
  foreach pin $sram_pins {
    set sram [$pin getInst]
    set arrival [get_property [get_pins [$sram getName]/A_CLK] arrival_max_rise]
    lappend slacks [expr {[capture_arrival $sram] - $sram_margin - $arrival}]
  }
  set shared [expr {int(floor([tcl::mathfunc::min {*}$slacks] / $delay_step))}]
  if {$shared > 0} {
    delay_input [[$block findInst clock_tap_srams] findITerm A] $shared
  }
  foreach pin $sram_pins slack $slacks {
    set count [expr {max(int(floor($slack / $delay_step)) - max($shared, 0), 0)}]
    if {$count > 0} {
      delay_input $pin $count
    }
    puts [format "clock: %s %.3f ns before its capture registers, %d delay buffers" \
      [[$pin getInst] getName] [expr {$slack + $sram_margin}] $count]
  }
}
estimate_parasitics -placement
balance_srams

# Time with the built tree
# The constraints are read again so that the port budgets count from the mean
# clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
apply_flow_exceptions
set_propagated_clock [all_clocks]
set_placement_padding -instances [get_cells u_engine.u_rounder.*] -left 2 -right 2
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3

# Repair slew and setup on placement wires
repair_design
repair_setup
detailed_placement

# Measure the tree on global routes from here on
# Clock wires detour around the banks, which blocks Metal4, so a tree balanced
# on placement wires is 0.3 ns off at some leaves. The global route shows them.
global_route -congestion_iterations 30
estimate_parasitics -global_routing
report_clock_tree 4_cts_global

# Route the nets that a change touched and measure again
proc reroute {body} {
  global_route -start_incremental
  uplevel 1 $body
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Collect the leaves of a clock with the input pin of their driver
# SRAMs and clock gates count as registers in the timer, and are left out here
# because the SRAMs have their own balance and a gate's delay moves its leaves.
proc clock_leaves {clock} {
  set leaves [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [is_gate [$iterm getInst]]} {
      continue
    }
    dict lappend leaves [[$iterm getNet] getName] $pin
  }
  set result {}
  dict for {name pins} $leaves {
    set driver [[[ord::get_db_block] findNet $name] getFirstOutput]
    set inst [$driver getInst]
    set input [expr {[is_gate $inst] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    lappend result [list $input $pins]
  }
  return $result
}

# Balance the leaves of each clock
# Every leaf whose earliest sink lies more than the window below the latest sink
# of its clock takes buffers ahead of its driver, as many as keep its own latest
# sink at or below that.
# The latest sink of the first round stays the target, and a leaf's own latest
# counts every sink below its net, since a net that drives registers can also
# drive the buffers of other leaves. A leaf above or below one that a round has
# delayed waits for the next round, so that no sink takes both delays at once.
set leaf_window 0.3
for {set round 0} {$round < 3} {incr round} {
  set changes {}
  foreach clock {clk_core clk_fmt} {
    set leaves [clock_leaves $clock]
    set ranges [lmap leaf $leaves {arrival_range [lindex $leaf 1]}]
    set latest [tcl::mathfunc::max {*}[lmap range $ranges {lindex $range 1}]]
    set earliest [tcl::mathfunc::min {*}[lmap range $ranges {lindex $range 0}]]
    if {$round == 0} {
      set target($clock) $latest
    }
    puts [format "clock: %s leaves %d, earliest %.3f ns, latest %.3f ns, target %.3f ns" $clock \
      [llength $leaves] $earliest $latest $target($clock)]
    set moved_pins [dict create]
    set sram_first [lindex [arrival_range [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
      -filter "lib_pin_name == A_CLK"]] 0]
    foreach leaf $leaves range $ranges {
      set first [lindex $range 0]
      if {$first >= $target($clock) - $leaf_window} {
        continue
      }
      # Keep a leaf early where its registers launch failing paths
      # Such a leaf stays no earlier than the first SRAM clock pin, so that
      # the skew of the clock does not grow.
      if {$clock eq "clk_core" && $first >= $sram_first && [flop_slack [lindex $leaf 1] {Q Q_N}] < 0} {
        continue
      }
      set net [[sta::sta_to_db_pin [lindex $leaf 1 0]] getNet]
      set below [clock_pins_below $net]
      set nested 0
      foreach pin $below {
        if {[dict exists $moved_pins [get_full_name $pin]]} {
          set nested 1
          break
        }
      }
      if {$nested} {
        continue
      }
      set last [lindex [arrival_range $below] 1]
      set count [expr {min(int(($target($clock) - $last) / $delay_step), \
        int(ceil(($target($clock) - $leaf_window - $first) / $delay_step)))}]
      if {$count > 0} {
        lappend changes [list [lindex $leaf 0] $count]
        foreach pin $below {
          dict set moved_pins [get_full_name $pin] 1
        }
      }
    }
  }
  puts "clock: leaf round $round, [llength $changes] leaves to delay"
  if {[llength $changes] == 0} {
    break
  }
  reroute {
    foreach change $changes {
      delay_input {*}$change
    }
  }
}
reroute {
  balance_srams
}
report_clock_tree 4_cts

# Repair setup and hold on global routes, hold with a margin at every corner
# The setup repair adds no buffers here, because taking chains of them out again
# crashes the global router's bookkeeping.
repair_timing -setup -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin $hold_margin
reroute {}
check_placement -verbose

save_stage 4_cts
report_timing_summary 4_cts
report_corner_slack 4_cts
report_cells 4_cts
report_rounder 4_cts
