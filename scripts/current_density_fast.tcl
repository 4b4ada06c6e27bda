# Supply segment currents at the fast corner
source [file dirname [info script]]/views/kit.tcl

set database [input_file CURRENT_DATABASE]
set spef_file [input_file CURRENT_SPEF]
set sdc_file [input_file CURRENT_SDC]
set activity_file [input_file CURRENT_ACTIVITY]
set feed_file [input_file CURRENT_FEED_POINTS]
set typical_power_file [input_file CURRENT_TYPICAL_POWER]
set output_dir [setting CURRENT_OUTPUT]
set corner fast

# Read the cell library of the corner
define_corners $corner
lassign [dict get $corner_files $corner] cell_library sram_suffix
read_liberty -corner $corner $platform_dir/lib/$cell_library.lib

# Read the SRAM libraries with a combinational data output arc
# The timer keeps the workload's activity off a data output that its arc
# from the clock makes a register output. The sign-off power run reads the
# SRAMs in the same way.
file mkdir $output_dir/liberty
foreach sram $srams {
  set library $sram_dir/lib/${sram}_$sram_suffix.lib
  if {![file exists $library]} {
    fail "$library is missing"
  }
  set stream [open $library]
  set text [read $stream]
  close $stream
  set arcs [regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text]
  if {$arcs != 1} {
    fail "$library has $arcs rising_edge arcs, the data output's alone expected"
  }
  set copy $output_dir/liberty/[file tail $library]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  read_liberty -corner $corner $copy
}

# Read the routed block and its wires
puts "current density: reading $database"
read_db $database
puts "current density: reading $spef_file"
read_spef -corner $corner $spef_file
set scene [sta::find_scene $corner]

# Take the ports' drivers and loads from the constraints
# Clocks stay undefined, as in the sign-off power run, because a defined
# clock replaces the workload's activity on its network by its own.
set port_commands 0
set stream [open $sdc_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
    eval $line
    incr port_commands
  }
}
close $stream
if {$port_commands == 0} {
  fail "no set_driving_cell or set_load in $sdc_file"
}
puts "current density: $sdc_file has $port_commands port driver and load commands"

# Apply the workload's activity
# The activity file keeps its figures in the ::so namespace and applies them
# to the pins and ports in a loop at its end.
namespace eval ::so {}
puts "current density: reading $activity_file"
source $activity_file

# Count the pins that the workload leaves without activity
# The sign-off power check asks for the activity of 95 % of the pins, and
# this run must rest on at least as much.
set pins 0
set missing 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      incr missing
    }
  }
}
puts "current density: the workload leaves $missing of $pins pins without activity"
if {$pins == 0 || $missing > 0.05 * $pins} {
  fail "$missing of $pins pins have no activity from $activity_file"
}

# Add up the instances' power at the corner
# The drop analysis takes the same figures from the timer. An instance power
# given to it as well would be added to them.
set total 0.0
set macro_total 0.0
foreach inst [sta::network_leaf_instances] {
  set watts [lindex [sta::instance_power $inst $scene] 3]
  set total [expr {$total + $watts}]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    set macro_total [expr {$macro_total + $watts}]
  }
}

# Compare the total with the typical sign-off run
set typical 0.0
set stream [open $typical_power_file]
if {[gets $stream] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "$typical_power_file has no instance power header"
}
while {[gets $stream line] >= 0} {
  set watts [lindex [split $line \t] 5]
  if {![string is double -strict $watts]} {
    fail "line not understood in $typical_power_file: $line"
  }
  set typical [expr {$typical + $watts}]
}
close $stream
puts [format "current density: the %s corner has %.2f mW of power (SRAMs %.2f mW), the typical sign-off run %.2f mW, ratio %.3f" \
  $corner [expr {$total * 1e3}] [expr {$macro_total * 1e3}] [expr {$typical * 1e3}] [expr {$total / $typical}]]

# Take the supply from the corner's cell library
set library $platform_dir/lib/[lindex [dict get $corner_files $corner] 0].lib
if {[catch {exec grep -m1 -E {^\s*nom_voltage\s*:} $library} line]
    || ![regexp {nom_voltage\s*:\s*([0-9.]+)} $line -> volts]} {
  fail "no nom_voltage in $library"
}
puts "current density: the $corner corner has a supply of $volts V"

# Take the layer resistances from the technology LEF
# The database holds the figures that set_layer_rc wrote for extraction,
# while the sign-off drop analysis uses the kit's.
set tech [ord::get_db_tech]
set layer ""
set stream [open $tech_lef]
while {[gets $stream line] >= 0} {
  set line [string trim [lindex [split $line #] 0]]
  if {[regexp {^LAYER\s+(\S+)$} $line -> layer]} {
    continue
  }
  if {$layer ne "" && $line eq "END $layer"} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;$} $line -> ohms]} {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
      fail "the database has no layer $layer of $tech_lef"
    }
    $tech_layer setResistance $ohms
    lappend resistances "$layer $ohms"
  }
}
close $stream
puts "current density: resistances from $tech_lef: [join $resistances {, }]"

# Read the feed points of each supply net
set stream [open $feed_file]
set feed_text [read $stream]
close $stream
set block [ord::get_db_block]
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $volts
    lappend supply_nets $net
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
    lappend supply_nets $net
  }
}
if {[llength $supply_nets] == 0} {
  fail "no supply net in $database"
}

file mkdir $output_dir
set listing {}
foreach net $supply_nets {
  set name [$net getName]
  if {![regexp "sources\\.$name = \\\[(.*?)\\n\\\]" $feed_text -> points]} {
    fail "no sources.$name in $feed_file"
  }

  # Collect the net's wires and its via centres on each layer
  set wires {}
  set via_centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend wires [[$box getTechLayer] getName] $box
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        dict lappend via_centres [$layer getName] [$box getViaXY]
      }
    }
  }
  set feeds {}
  set stretched 0
  set longest 0
  foreach {- layer x y} [regexp -all -inline {\["(\w+)",\s*([0-9.]+),\s*([0-9.]+)\]} $points] {
    set x [expr {round($x * 1000)}]
    set y [expr {round($y * 1000)}]
    set found ""
    foreach box [expr {[dict exists $wires $layer] ? [dict get $wires $layer] : {}}] {
      if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
        set found $box
        break
      }
    }
    if {$found eq ""} {
      fail "no $layer wire of $name under the feed point ($x, $y) nm"
    }

    # Make a square as wide as the wire, centred on the point
    # The solver drops a feed that holds none of its nodes, so a square
    # without a via is stretched along the wire to the nearest via centre,
    # where the solver always puts a node.
    set half [expr {min([$found getDX], [$found getDY]) / 2}]
    set feed [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    set along [expr {[$found getDY] > [$found getDX] ? 1 : 0}]
    set point [lindex [list $x $y] $along]
    set nearest ""
    foreach centre [expr {[dict exists $via_centres $layer] ? [dict get $via_centres $layer] : {}}] {
      lassign $centre via_x via_y
      if {$via_x < [$found xMin] || $via_x > [$found xMax] || $via_y < [$found yMin] || $via_y > [$found yMax]} {
        continue
      }
      set place [lindex $centre $along]
      if {$nearest eq "" || abs($place - $point) < abs($nearest - $point)} {
        set nearest $place
      }
    }
    if {$nearest eq ""} {
      fail "no via on the $layer wire of $name under the feed point ($x, $y) nm"
    }
    if {$nearest < $point - $half} {
      lset feed $along [expr {$nearest - 1}]
    } elseif {$nearest > $point + $half} {
      lset feed [expr {$along + 2}] [expr {$nearest + 1}]
    }
    set stretch [expr {max(0, abs($nearest - $point) - $half)}]
    if {$stretch > 0} {
      incr stretched
      set longest [expr {max($longest, $stretch)}]
    }
    lappend feeds [list $layer {*}$feed]
  }
  if {[llength $feeds] == 0} {
    fail "sources.$name in $feed_file holds no feed point"
  }
  puts [format "current density: %s has %d feed points, %d of them stretched to a via, by up to %.3f um" \
    $name [llength $feeds] $stretched [expr {$longest / 1000.0}]]

  # Feed the net at its feed points alone
  # The solver feeds a net over all of its pins, so the pins become plain
  # wires and a new pin holds the feed points.
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${name}_feed]
  }
  set pin [odb::dbBPin_create $port]
  foreach feed $feeds {
    odb::dbBox_create $pin [$tech findLayer [lindex $feed 0]] {*}[lrange $feed 1 4]
  }
  $pin setPlacementStatus FIRM

  # Solve the net and write its segment currents
  # A file of an earlier run is removed first, so that a solver that writes
  # nothing can't leave it to be judged.
  set currents $output_dir/$name.current.csv
  file delete -force $currents
  puts "current density: solving $name at the $corner corner"
  analyze_power_grid -net $name -corner $corner -enable_em -em_outfile $currents
  if {![file exists $currents] || [file size $currents] == 0} {
    fail "the drop analysis wrote no segment currents for $name"
  }
  lappend listing "$name=$currents"
}

# List the current files for the judge
set stream [open $output_dir/currents.txt.part w]
puts $stream [join $listing \n]
close $stream
file rename -force $output_dir/currents.txt.part $output_dir/currents.txt
puts "current density: segment currents of [llength $listing] nets listed in $output_dir/currents.txt"
