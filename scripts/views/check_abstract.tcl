# Abstract read-back and pin table
source [file dirname [info script]]/kit.tcl

set lef [input_file VIEW_LEF]
set ports_file [input_file VIEW_PORTS]
set pins_csv [setting VIEW_PINS_CSV]
set pins_table [setting VIEW_PINS_TABLE]

# Read the abstract into a fresh database
read_lef $tech_lef
puts "views: reading $lef"
read_lef $lef
set master [[ord::get_db] findMaster stoat_img]
if {$master eq "NULL"} {
  fail "$lef holds no macro stoat_img"
}
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set width [expr {[$master getWidth] / $micron}]
set height [expr {[$master getHeight] / $micron}]

# Read the block's ports and die
set ports [dict create]
set stream [open $ports_file r]
while {[gets $stream line] >= 0} {
  switch [lindex $line 0] {
    die {
      lassign [lrange $line 1 end] die_x1 die_y1 die_x2 die_y2
    }
    port {
      dict set ports [lindex $line 1] [lrange $line 2 3]
    }
    default {
      fail "unread line in $ports_file: $line"
    }
  }
}
close $stream
if {![info exists die_x2] || [dict size $ports] == 0} {
  fail "$ports_file lists no die or no port"
}

# Compare the outline
if {abs($width - ($die_x2 - $die_x1)) > 0.001 || abs($height - ($die_y2 - $die_y1)) > 0.001} {
  fail "abstract size $width x $height um, die [expr {$die_x2 - $die_x1}] x [expr {$die_y2 - $die_y1}] um"
}
puts "views: abstract size $width x $height um, equal to the die"

# Compare the pins with the ports
set failures 0
set pins [dict create]
foreach mterm [$master getMTerms] {
  dict set pins [$mterm getName] $mterm
}
foreach name [lsort [dict keys $ports]] {
  if {![dict exists $pins $name]} {
    puts "views: port $name has no pin in the abstract"
    incr failures
  }
}
foreach name [lsort [dict keys $pins]] {
  if {![dict exists $ports $name]} {
    puts "views: abstract pin $name is no port of the block"
    incr failures
    continue
  }
  set mterm [dict get $pins $name]
  lassign [dict get $ports $name] direction use
  if {[$mterm getIoType] ne $direction} {
    puts "views: pin $name is [$mterm getIoType] in the abstract and $direction in the block"
    incr failures
  }
  set supply [expr {$use in {POWER GROUND}}]
  if {$supply != ([$mterm getSigType] in {POWER GROUND})} {
    puts "views: pin $name is [$mterm getSigType] in the abstract and $use in the block"
    incr failures
  }
}
if {$failures > 0} {
  fail "$failures differences between the abstract's pins and the block's ports"
}
puts "views: [dict size $pins] abstract pins, equal to the block's [dict size $ports] ports"

# Read the pins' antenna figures as text
# The LEF reader passes over statements that it does not know, so every line
# of a pin section is read here as well, and a line not understood fails.
set statements {
  {^DIRECTION (INPUT|OUTPUT|INOUT) ;$}
  {^USE (SIGNAL|CLOCK|POWER|GROUND) ;$}
  {^SHAPE ABUTMENT ;$}
  {^PORT$}
  {^END$}
  {^LAYER \S+ ;$}
  {^RECT( -?[0-9]+(\.[0-9]+)?){4} ;$}
  {^ANTENNAMODEL OXIDE1 ;$}
}
set antenna [dict create]
set unread 0
set number 0
set pin ""
set stream [open $lef r]
while {[gets $stream line] >= 0} {
  incr number
  set statement [join [regexp -all -inline {\S+} $line] " "]
  if {$pin eq ""} {
    if {[regexp {^PIN (\S+)$} $statement -> pin]} {
      dict set antenna $pin layers {}
    }
    continue
  }
  if {$statement eq "END $pin"} {
    set pin ""
  } elseif {[regexp {^(ANTENNAGATEAREA|ANTENNADIFFAREA) ([0-9]+(\.[0-9]+)?) LAYER (\S+) ;$} $statement \
    -> keyword area fraction layer] && ![dict exists $antenna $pin $keyword]} {
    dict set antenna $pin $keyword [list $area $layer]
  } elseif {[regexp {^LAYER (\S+) ;$} $statement -> layer]} {
    dict set antenna $pin layers [concat [dict get $antenna $pin layers] [list $layer]]
  } elseif {$statement ne ""} {
    set known 0
    foreach pattern $statements {
      if {[regexp $pattern $statement]} {
        set known 1
        break
      }
    }
    if {!$known} {
      puts "views: line $number in pin $pin is not understood: $statement"
      incr unread
    }
  }
}
close $stream

# Check the figures of every signal pin
# An input needs the gate area behind it and an output the diffusion area of
# its driver, both on the pin's own layer.
set missing 0
set diodes {}
set counts [dict create INPUT 0 OUTPUT 0 INOUT 0]
foreach name [lsort -dictionary [dict keys $pins]] {
  set mterm [dict get $pins $name]
  set direction [$mterm getIoType]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict incr counts $direction
  set needed [dict get {INPUT ANTENNAGATEAREA OUTPUT ANTENNADIFFAREA INOUT {ANTENNAGATEAREA ANTENNADIFFAREA}} $direction]
  foreach keyword $needed {
    if {![dict exists $antenna $name $keyword]} {
      puts "views: [string tolower $direction] pin $name has no $keyword"
      incr missing
      continue
    }
    lassign [dict get $antenna $name $keyword] area layer
    if {$area <= 0 || $layer ni [dict get $antenna $name layers]} {
      puts "views: pin $name has $keyword $area on $layer, not a positive area on its own layer"
      incr missing
    }
  }
  if {$direction eq "INPUT" && [dict exists $antenna $name ANTENNADIFFAREA]} {
    lappend diodes $name
  }

  # Confirm that the LEF reader took the gate area into the default oxide
  # model, which is the one that the antenna check reads.
  if {[dict exists $antenna $name ANTENNAGATEAREA] && ![$mterm hasDefaultAntennaModel]} {
    puts "views: pin $name has a gate area that the LEF reader did not take"
    incr missing
  }
}
if {$unread > 0 || $missing > 0} {
  fail "$unread lines not understood and $missing antenna figures missing or wrong in the pin sections"
}
puts "views: antenna figures on [dict get $counts INPUT] input and [dict get $counts OUTPUT] output abstract pins,\
  [llength $diodes] inputs with a diode"

# Return the edge that a pin shape touches
proc edge_of {box} {
  global micron width height
  set x1 [expr {[$box xMin] / $micron}]
  set y1 [expr {[$box yMin] / $micron}]
  set x2 [expr {[$box xMax] / $micron}]
  set y2 [expr {[$box yMax] / $micron}]
  if {$x1 <= 0.0005} {
    return [list west [expr {($y1 + $y2) / 2}]]
  }
  if {abs($x2 - $width) <= 0.0005} {
    return [list east [expr {($y1 + $y2) / 2}]]
  }
  if {$y1 <= 0.0005} {
    return [list south [expr {($x1 + $x2) / 2}]]
  }
  if {abs($y2 - $height) <= 0.0005} {
    return [list north [expr {($x1 + $x2) / 2}]]
  }
  return [list inside [expr {($x1 + $x2) / 2}]]
}

# Find the edge of every signal pin and count the supply straps
set rows {}
foreach name [lsort -dictionary [dict keys $pins]] {
  set mterm [dict get $pins $name]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[llength $boxes] == 0} {
    puts "views: pin $name has no shape"
    incr failures
    continue
  }
  set layer [[[lindex $boxes 0] getTechLayer] getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    set centres [lsort -real [lmap box $boxes {expr {([$box xMin] + [$box xMax]) / 2 / $micron}}]]
    puts [format "views: supply pin %s, %d %s straps, first at x %.2f um, last at x %.2f um" \
      $name [llength $boxes] $layer [lindex $centres 0] [lindex $centres end]]
    lappend rows [list $name [$mterm getIoType] $layer top [lindex $centres 0] [llength $boxes]]
    continue
  }
  lassign [edge_of [lindex $boxes 0]] side position
  if {$side eq "inside"} {
    puts "views: pin $name lies inside the outline, on no edge"
    incr failures
  }
  lappend rows [list $name [$mterm getIoType] $layer $side $position 1]
}
if {$failures > 0} {
  fail "$failures pins without a shape on an edge"
}

# Check the obstructions
set obstructed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni $obstructed} {
    lappend obstructed $layer
  }
}
puts "views: obstructions on [join $obstructed {, }]"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {$layer ni $obstructed} {
    fail "$layer is not obstructed"
  }
}
if {"TopMetal2" in $obstructed} {
  fail "TopMetal2 is obstructed, but it belongs to the chip"
}

# Write every pin
set stream [open $pins_csv w]
puts $stream "# Generated by scripts/views/check_abstract.tcl from [file tail $lef]; do not edit"
puts $stream "pin,direction,layer,side,position_um,shapes"
foreach row $rows {
  lassign $row name direction layer side position shapes
  puts $stream [format "%s,%s,%s,%s,%.2f,%d" $name $direction $layer $side $position $shapes]
}
close $stream
puts "views: [llength $rows] pins written to $pins_csv"

# Group the signal pins by bus for the table
set groups [dict create]
foreach row $rows {
  lassign $row name direction layer side position
  if {$side eq "top"} {
    continue
  }
  regsub {\[[0-9]+\]$} $name {} bus
  set key [list $bus $direction $layer $side]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count low high
    dict set groups $key [list [incr count] [expr {min($low, $position)}] [expr {max($high, $position)}]]
  } else {
    dict set groups $key [list 1 $position $position]
  }
}
set order {west 0 south 1 east 2 north 3}
set sorted {}
dict for {key figures} $groups {
  lassign $key bus direction layer side
  lassign $figures count low high
  lappend sorted [list [dict get $order $side] $low $bus $direction $layer $side $count $high]
}
set sorted [lsort -real -index 1 $sorted]
set sorted [lsort -integer -index 0 $sorted]
set rule "====================  =====  =========  =======  =====  ======================"
set stream [open $pins_table w]
puts $stream ".. Generated by scripts/views/check_abstract.tcl from [file tail $lef]; do not edit."
puts $stream ""
puts $stream $rule
puts $stream [format "%-20s  %-5s  %-9s  %-7s  %-5s  %s" Port Width Direction Layer Edge "Span along the edge"]
puts $stream $rule
foreach item $sorted {
  lassign $item rank low bus direction layer side count high
  set span [expr {$count == 1 ? [format "%.2f um" $low] : [format "%.2f to %.2f um" $low $high]}]
  puts $stream [format "%-20s  %-5d  %-9s  %-7s  %-5s  %s" "``$bus``" $count [string tolower $direction] $layer $side $span]
}
puts $stream $rule
close $stream
puts "views: [dict size $groups] pin groups written to $pins_table"
puts "views: PASS abstract"
