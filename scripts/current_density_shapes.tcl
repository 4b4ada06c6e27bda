# Supply shapes for the current density check
source [file dirname [info script]]/views/kit.tcl

set database [input_file CURRENT_DATABASE]
set output [setting CURRENT_SHAPES]

puts "current density: reading $database"
read_db $database
set block [ord::get_db_block]

# Write one shape a row, in nanometres
# The kit's database unit is a nanometre, so coordinates are written as read.
if {[$block getDbUnitsPerMicron] != 1000} {
  fail "the database has [$block getDbUnitsPerMicron] units per micron, 1000 expected"
}
set stream [open $output w]
puts $stream "net,kind,layer,bottom,top,cuts,x0,y0,x1,y1"

set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
  }
}
if {[llength $supply_nets] == 0} {
  fail "no supply net in $database"
}

# Find a via's cut layer, metal layers, cut count and cut area around its origin
set via_figures {}
proc via_cuts {via} {
  set name [$via getName]
  if {[dict exists $::via_figures $name]} {
    return [dict get $::via_figures $name]
  }
  set cuts 0
  set metals {}
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    if {[$layer getType] ne "CUT"} {
      dict set metals [$layer getRoutingLevel] [$layer getName]
      continue
    }
    set cut_layer [$layer getName]
    if {$cuts == 0} {
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$shape xMin])}]
      set y0 [expr {min($y0, [$shape yMin])}]
      set x1 [expr {max($x1, [$shape xMax])}]
      set y1 [expr {max($y1, [$shape yMax])}]
    }
    incr cuts
  }
  if {$cuts == 0 || [dict size $metals] != 2} {
    fail "via $name has $cuts cuts and [dict size $metals] metal layers"
  }
  set levels [lsort -integer [dict keys $metals]]
  set figures [list $cut_layer [dict get $metals [lindex $levels 0]] [dict get $metals [lindex $levels 1]] \
    $cuts $x0 $y0 $x1 $y1]
  dict set ::via_figures $name $figures
  return $figures
}

foreach net $supply_nets {
  set name [$net getName]
  set counts [dict create wire 0 via 0 pin 0 cell 0]

  # Write the special wires and the cut area of each via array
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $stream "$name,wire,[[$box getTechLayer] getName],,,0,[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
        dict incr counts wire
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      lassign [via_cuts $via] cut_layer bottom top cuts x0 y0 x1 y1
      puts $stream "$name,via,$cut_layer,$bottom,$top,$cuts,[expr {$x + $x0}],[expr {$y + $y0}],[expr {$x + $x1}],[expr {$y + $y1}]"
      dict incr counts via
    }
  }

  # Write the supply pins of the SRAMs and of the cells
  # The drop analysis meshes these pins too, so its segments reach into them.
  foreach iterm [$net getITerms] {
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "pin" : "cell"}]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      puts $stream "$name,$kind,[$layer getName],,,0,[$rect xMin],[$rect yMin],[$rect xMax],[$rect yMax]"
      dict incr counts $kind
    }
  }
  puts "current density: $name has [dict get $counts wire] wires, [dict get $counts via] via arrays,\
    [dict get $counts pin] SRAM pin shapes and [dict get $counts cell] cell pin shapes"
}
close $stream
puts "current density: supply shapes written to $output"
