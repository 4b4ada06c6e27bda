# Stoat-IMG late-change steps

# Open the start database of a change with its extracted wires
# The start is a finished layout, so its fill is taken out to make room.
proc open_start {start} {
  read_db $start
  set ::clock_tree_built 1
  apply_settings
  set_propagated_clock [all_clocks]
  foreach corner {slow typ fast} {
    read_spef -corner $corner [file rootname $start]_$corner.spef
  }
  remove_fillers
}

# Return each cell's master and location, keyed by instance name, fill aside
proc cell_states {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set result [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $result
}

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

# Return the cells that differ between two states
proc changed_cells {before after} {
  set names {}
  dict for {name cell} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $cell} {
      lappend names $name
    }
  }
  return $names
}

# Return the nets of changed cells and the nets whose pins changed
proc changed_nets {cells_before nets_before} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach name [changed_cells $cells_before [cell_states]] {
    foreach iterm [[$block findInst $name] getITerms] {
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
  return [dict keys $touched]
}

# Make a cell, place it at a point in microns and connect its pins to nets
# A net named in the connections that does not exist yet is made.
proc add_cell {name master x y connections} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  if {$inst eq "NULL"} {
    error "eco: cannot make $name"
  }
  dict for {pin net_name} $connections {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation [expr {int($x * $micron - [$cell getWidth] / 2)}] [expr {int($y * $micron - [$cell getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Move a pin to another net
proc move_pin {inst_name pin net_name} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $inst_name] findITerm $pin]
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
}

# Return the centre of a set of instances in microns
proc centre_of {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Return the worst setup slack into the rounder's result registers
proc rounder_slack {} {
  set path [find_timing_paths -path_delay max -to [get_pins {u_engine.result_a_q*/D u_engine.result_b_q*/D}]]
  return [get_property $path slack]
}

# Return the worst setup slack of paths through the rounder's cells
proc rounder_stage_slack {} {
  set path [find_timing_paths -path_delay max -through [get_cells u_engine.u_rounder.*]]
  return [get_property $path slack]
}

# Return the endpoints that miss setup or hold, as {corner check} endpoint lists
proc missed_endpoints {} {
  set result [dict create]
  foreach scene [sta::scenes] {
    foreach {check delay} {setup max hold min} {
      set names {}
      foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
          -group_path_count 100000 -endpoint_path_count 1] {
        lappend names [get_full_name [get_property $path endpoint]]
      }
      dict set result "$scene $check" [lsort -unique $names]
    }
  }
  return $result
}

# Return the pins over their slew, capacitance or fanout limit
proc electrical_misses {file} {
  tee -file $file -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set pins {}
  foreach line [split [exec cat $file] \n] {
    if {[string match "*(VIOLATED)" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

# Record the figures that a change is judged by
proc timing_figures {stage} {
  set figures [dict create rounder [rounder_slack] stage [rounder_stage_slack]]
  foreach scene [sta::scenes] {
    set corner [sta::find_scene $scene]
    dict set figures "$scene setup" [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
    dict set figures "$scene hold" [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
  }
  dict set figures misses [missed_endpoints]
  dict set figures electrical [electrical_misses $::report_dir/${stage}_electrical.txt]
  return $figures
}

# Repair slew, capacitance, setup and hold on the change alone
# Every cell and net away from the change is held with dont_touch meanwhile,
# so that the base layout's own misses are left as they are. The cells on the
# changed nets stay free, because the resizer stops with an error where it
# must buffer a net ahead of a load that it may not touch. Clock nets stay
# held with their drivers, since the tree is frozen. New nets have no
# extracted wires yet and are timed from their pins, which the margins cover.
# Buffer removal is left out: it would take out cells of the start, and its
# slew estimate crashed the resizer on a routed change.
proc repair_change {cells nets} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 1
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 1
  }
  foreach name $cells {
    [$block findInst $name] setDoNotTouch 0
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 0
    }
  }
  repair_design -slew_margin 15 -cap_margin 15
  repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin 0.08
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
}

# Legalize the changed cells and route the changed nets
# Unchanged cells are locked meanwhile, so that their routes stay valid. The
# incremental global route must have been started before the first change.
proc route_change {stage cells_before nets_before} {
  set block [ord::get_db_block]
  set locked {}
  set cells_now [cell_states]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict exists $cells_now $name]
        && [dict get $cells_before $name] eq [dict get $cells_now $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take the wires off every changed net
  set touched [changed_nets $cells_before $nets_before]
  set destroyed 0
  foreach name $touched {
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
  puts "eco: [llength $touched] nets touched, $destroyed routed nets unrouted"

  global_route -end_incremental
  detailed_route -output_drc $::report_dir/${stage}_drc.rpt -verbose 1

  # Repair antennas on the rerouted nets, at most twice
  for {set round 0} {$round < 2} {incr round} {
    if {[check_antennas -report_file $::report_dir/${stage}_antennas.txt] == 0} {
      break
    }
    repair_antennas $::diode_cell -iterations 1
    detailed_route -output_drc $::report_dir/${stage}_drc.rpt -verbose 1
  }

  # Count what is left, and stop on any net left without wires
  set unrouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  set file [open_report $stage drc "$stage: detailed route of the change"]
  set stream [open $file a]
  puts $stream "nets touched [llength $touched]"
  puts $stream "router violations [drt::detailed_route_num_drvs]"
  puts $stream "antenna violations [check_antennas -report_file $::report_dir/${stage}_antennas.txt]"
  puts $stream "unrouted nets [llength $unrouted]"
  close $stream
  puts [exec cat $file]
  if {[llength $unrouted] > 0} {
    error "eco: [llength $unrouted] nets have no wires: [lrange $unrouted 0 9]"
  }
  return $touched
}

# Extract the routed change in a session of its own and read its wires
proc extract_change {stage} {
  save_stage $stage
  exec env EXTRACT_STAGE=$stage openroad -no_init -no_splash -exit $::env(FLOW_DIR)/stoat_img/spef.tcl \
    > $::build_dir/logs/${stage}_extract.log 2>@1
  read_corners $stage
}

# Return the misses that the start did not have
proc new_misses {figures_before figures} {
  set found {}
  dict for {key names} [dict get $figures misses] {
    foreach name $names {
      if {[lsearch -exact [dict get $figures_before misses $key] $name] < 0} {
        lappend found "$key $name"
      }
    }
  }
  foreach pin [dict get $figures electrical] {
    if {[lsearch -exact [dict get $figures_before electrical] $pin] < 0} {
      lappend found "electrical $pin"
    }
  }
  foreach item $found {
    puts "eco: new miss $item"
  }
  return $found
}

# Fill the rows, write the views and extract every corner
# A Verilog netlist has one name space for nets and instances, so a net that
# carries an instance's name stops the stage.
proc finish_change {} {
  set block [ord::get_db_block]
  set clashes {}
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      lappend clashes [$net getName]
    }
  }
  if {[llength $clashes] > 0} {
    error "eco: [llength $clashes] nets share an instance's name: [lrange $clashes 0 9]"
  }
  filler_placement $::fill_cells
  check_placement -verbose
  global_connect
  save_stage 6_final
  write_verilog -remove_cells $::fill_cells $::build_dir/6_final.v
  write_def $::build_dir/6_final.def
  extract_corners 6_final
  read_corners 6_final
  report_timing_summary 6_final
  report_corner_slack 6_final
  report_cells 6_final
  report_rounder 6_final
}

# Write what the change touched and its timing before and after
proc report_change {stage cells_start rerouted before after misses} {
  set cells_end [cell_states]
  set added {}
  set resized {}
  set moved {}
  set removed {}
  dict for {name cell} $cells_end {
    if {![dict exists $cells_start $name]} {
      lappend added "$name ([lindex $cell 0])"
      continue
    }
    set old [dict get $cells_start $name]
    if {[lindex $old 0] ne [lindex $cell 0]} {
      lappend resized "$name ([lindex $old 0] to [lindex $cell 0])"
    }
    if {[lrange $old 1 end] ne [lrange $cell 1 end]} {
      lappend moved $name
    }
  }
  dict for {name cell} $cells_start {
    if {![dict exists $cells_end $name]} {
      lappend removed $name
    }
  }

  set file [open_report $stage change "$stage: cells and nets of the change, start $::env(ECO_START)"]
  set stream [open $file a]
  puts $stream [format "%-22s %6d" "cells added" [llength $added]]
  puts $stream [format "%-22s %6d" "cells resized" [llength $resized]]
  puts $stream [format "%-22s %6d" "cells moved" [llength $moved]]
  puts $stream [format "%-22s %6d" "cells removed" [llength $removed]]
  puts $stream [format "%-22s %6d" "changed in all" \
    [llength [lsort -unique [concat [lmap item $added {lindex $item 0}] [lmap item $resized {lindex $item 0}] $moved $removed]]]]
  puts $stream [format "%-22s %6d" "nets rerouted" [llength $rerouted]]
  puts $stream ""
  puts $stream [format "%-34s %10s %10s" figure before after]
  puts $stream [format "%-34s %10.3f %10.3f" "rounder to result registers, ns" [dict get $before rounder] [dict get $after rounder]]
  puts $stream [format "%-34s %10.3f %10.3f" "worst path through the rounder, ns" [dict get $before stage] [dict get $after stage]]
  foreach scene [sta::scenes] {
    foreach check {setup hold} {
      puts $stream [format "%-34s %10.3f %10.3f" "$scene $check slack, ns" \
        [dict get $before "$scene $check"] [dict get $after "$scene $check"]]
      puts $stream [format "%-34s %10d %10d" "$scene $check endpoints missed" \
        [llength [dict get $before misses "$scene $check"]] [llength [dict get $after misses "$scene $check"]]]
    }
  }
  puts $stream [format "%-34s %10d %10d" "pins over slew, cap or fanout" \
    [llength [dict get $before electrical]] [llength [dict get $after electrical]]]
  puts $stream [format "%-34s %10s %10d" "misses that the start did not have" "" [llength $misses]]
  foreach {title items} [list "new misses" $misses added $added resized $resized moved $moved removed $removed \
      "nets rerouted" $rerouted] {
    puts $stream "\n$title:"
    foreach item [lsort $items] {
      puts $stream "  $item"
    }
  }
  close $stream
  puts [exec cat $file]
}
