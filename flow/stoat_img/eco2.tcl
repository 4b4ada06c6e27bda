# Stoat-IMG saturation flags in the status word
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/stoat_img/setup.tcl
source $::env(FLOW_DIR)/stoat_img/extract.tcl
source $::env(FLOW_DIR)/stoat_img/eco_steps.tcl

set stage eco2
set start $::env(ECO_START)
file mkdir $build_dir/logs
open_start $start
set block [ord::get_db_block]
set before [timing_figures ${stage}_start]
report_corner_slack ${stage}_start
set cells_start [cell_states]
set nets_start [net_pins]

# Start the incremental global route ahead of any change
# A net that is made before this gets no route guide, and the detailed router
# then leaves it unrouted without a word.
global_route -start_incremental

# Return the one instance whose name matches a pattern
proc single_inst {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

# Return the net that a buffer tree is driven from
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Return every net of the buffer tree below a net
proc tree_nets {root} {
  set nets [list $root]
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
          lappend pending $output
        }
      }
    }
  }
  return $nets
}

# Return the driver location of a net in microns
proc driver_centre {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {1e9 1e9}
  }
  return [centre [$driver getInst]]
}

# Return the net of a tree nearest to a point that has room for more loads
# A tree of the scan enable or of a reset has at most 8 loads on a net, the
# kit's fanout limit, so a new flop joins a net that has fewer.
proc nearest_with_room {nets x y} {
  set best "NULL"
  set best_distance 1e30
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    lassign [driver_centre $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$loads < 8 && $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: no net of the tree of [[lindex $nets 0] getName] has room for a load"
  }
  return $best
}

# Find the event flops behind the rounder's event gate
set gate [single_inst u_engine.u_rounder.u_event_gate.*]
set enable [[$gate findITerm GATE] getNet]
set event_flops {}
foreach net [tree_nets [[$gate findITerm GCLK] getNet]] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getName] eq $scan_flop} {
      lappend event_flops [$iterm getInst]
    }
  }
}
foreach pass {row col} {
  set flop [lsearch -all -inline -glob [lmap inst $event_flops {$inst getName}] *sat_${pass}_*]
  if {[llength $flop] != 1} {
    error "eco: the event gate clocks [llength $flop] $pass event flops"
  }
  set event($pass) [$block findInst [lindex $flop 0]]
  puts "eco: $pass events in [lindex $flop 0]"
}

# Find the transform start and the pixel beat select
set start_flop [single_inst *.xform_start*_reg]
set start_nets [tree_nets [[$start_flop findITerm Q] getNet]]
set pixel_flop [single_inst u_engine.pix_valid*_reg]
set pixel_nets [tree_nets [[$pixel_flop findITerm Q] getNet]]

# Return the flop that a net comes from through buffers, or NULL
proc source_flop {net} {
  set driver [[tree_root $net] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::scan_flop} {
    return "NULL"
  }
  return [$driver getInst]
}

# Return the flops in the combinational fan-in of a net
proc fanin_flops {net} {
  set flops [dict create]
  set seen [dict create]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $::scan_flop} {
      dict set flops [$inst getName] $inst
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return [dict values $flops]
}

# Find the beat register bit that feeds a status bit
# The status beat leaves on fmt_data through the FIFO: the read register takes
# one of the FIFO words, and every word is loaded from the same flop of the
# output stage's beat register, whose input is where the status bit enters.
proc status_entry {bit} {
  set port [[ord::get_db_block] findBTerm "fmt_data\[$bit\]"]
  set read_flop [source_flop [$port getNet]]
  if {$read_flop eq "NULL"} {
    error "eco: fmt_data\[$bit\] does not come from a flop"
  }
  set sources [dict create]
  foreach word [fanin_flops [[$read_flop findITerm D] getNet]] {
    set flop [source_flop [[$word findITerm D] getNet]]
    if {$flop ne "NULL"} {
      dict lappend sources [$flop getName] [$word getName]
    }
  }
  set best ""
  set count 0
  dict for {name words} $sources {
    if {[llength $words] > $count} {
      set best $name
      set count [llength $words]
    }
  }
  if {$count < 2} {
    error "eco: no flop feeds the FIFO words of fmt_data\[$bit\]"
  }
  puts "eco: status bit $bit enters at $best, which loads $count FIFO words"
  return [[ord::get_db_block] findInst $best]
}

# Add the flags beside their event flops
# A flag is set by its pass's event and cleared on the edge after the transform
# start, with the event winning. The new flops join their event flop's clock
# leaf, and each goes into the scan chain just ahead of its event flop, shifting
# out through Q_N as the stitching does wherever Q_N is free.
set new_cells {}
lassign [centre $event(row)] x y
set start_near [nearest_with_room $start_nets $x $y]
add_cell eco2_start_inverted sg13g2_inv_1 $x $y [list A [$start_near getName] Y eco2_start_n]
lappend new_cells eco2_start_inverted

foreach pass {row col} {
  set flop $event($pass)
  lassign [centre $flop] x y
  set flag u_engine.u_rounder.sat_${pass}_flag_reg
  set clock [[$flop findITerm CLK] getNet]
  set reset [nearest_with_room [tree_nets [tree_root [[$flop findITerm RESET_B] getNet]]] $x $y]
  set scan_enable [nearest_with_room [tree_nets [tree_root [[$flop findITerm SCE] getNet]]] $x $y]
  set scan_in [[$flop findITerm SCD] getNet]
  [$flop findITerm SCD] disconnect

  add_cell eco2_${pass}_flag_next sg13g2_a21o_1 $x $y [list A1 u_engine.u_rounder.sat_${pass}_flag \
    A2 eco2_start_n B1 [[[$flop findITerm Q] getNet] getName] X eco2_${pass}_flag_d]
  add_cell $flag $scan_flop $x $y [list D eco2_${pass}_flag_d CLK [$clock getName] \
    RESET_B [$reset getName] SCE [$scan_enable getName] SCD [$scan_in getName] \
    Q u_engine.u_rounder.sat_${pass}_flag Q_N eco2_${pass}_flag_scan]
  [$flop findITerm SCD] connect [$block findNet eco2_${pass}_flag_scan]
  lappend new_cells eco2_${pass}_flag_next $flag

  set sinks 0
  foreach iterm [$clock getITerms] {
    incr sinks [$iterm isInputSignal]
  }
  puts "eco: $flag on [$clock getName] with $sinks sinks, reset [$reset getName], scan enable [$scan_enable getName]"
  if {$sinks > 8} {
    error "eco: [$clock getName] drives $sinks clock pins"
  }
}

# Open the event gate at the transform start too, the edge that clears the flags
lassign [centre $gate] x y
add_cell eco2_event_enable sg13g2_or2_1 $x $y \
  [list A [$enable getName] B [[nearest_with_room $start_nets $x $y] getName] X eco2_event_gate_enable]
[$gate findITerm GATE] disconnect
[$gate findITerm GATE] connect [$block findNet eco2_event_gate_enable]
lappend new_cells eco2_event_enable

# Drive status bits 30 and 31 from the row and column flags
# The beat register takes the pixel data while a pixel beat is loaded and the
# status word otherwise, in which these two bits were 0.
foreach {bit pass} {30 row 31 col} {
  set entry [status_entry $bit]
  lassign [centre $entry] x y
  set data [[$entry findITerm D] getNet]
  add_cell eco2_status_$bit sg13g2_mux2_1 $x $y [list S [[nearest_with_room $pixel_nets $x $y] getName] \
    A0 u_engine.u_rounder.sat_${pass}_flag A1 [$data getName] X eco2_status_bit_$bit]
  [$entry findITerm D] disconnect
  [$entry findITerm D] connect [$block findNet eco2_status_bit_$bit]
  lappend new_cells eco2_status_$bit
}
puts "eco: [llength $new_cells] cells added"

# Repair, place and route the change
repair_change [changed_cells $cells_start [cell_states]] [changed_nets $cells_start $nets_start]
set rerouted [route_change ${stage}_route $cells_start $nets_start]
extract_change ${stage}_route
set routed [timing_figures ${stage}_route]

# Repair again what the extracted wires show
# The second round starts from the routed state, so that only its own changes
# are placed and routed again.
if {[llength [new_misses $before $routed]] > 0} {
  set cells_round [cell_states]
  set nets_round [net_pins]
  global_route -start_incremental
  repair_change [changed_cells $cells_start $cells_round] [changed_nets $cells_start $nets_start]
  set rerouted [lsort -unique [concat $rerouted [route_change ${stage}_repair $cells_round $nets_round]]]
  extract_change ${stage}_repair
}

# Finish and report
finish_change
set after [timing_figures ${stage}_final]
report_change $stage $cells_start $rerouted $before $after [new_misses $before $after]
