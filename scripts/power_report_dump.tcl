# Power report netlist dump

# Check the inputs
foreach name {POWER_ODB POWER_DUMP FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power report: FAIL $name is not set"
    exit 1
  }
}
if {![file isfile $::env(POWER_ODB)]} {
  puts "power report: FAIL $::env(POWER_ODB) is missing"
  exit 1
}

# Read the layout and the typical Liberty of its cells and SRAMs
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend libraries $sram_dir/[$master getName]_typ_1p20V_25C.lib
    }
  }
}
foreach library $libraries {
  if {![file isfile $library]} {
    puts "power report: FAIL $library is missing"
    exit 1
  }
  read_liberty $library
  puts "power report: read [file tail $library]"
}

# Return a name without the escapes of the Verilog netlist
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Return the Liberty input capacitance of a master's pin in fF
# Liberty capacitance comes in the library's unit, which the scale turns
# into farads.
set femtofarads [expr {[sta::unit_scale capacitance] * 1e15}]
set pin_loads [dict create]
proc pin_load {master pin} {
  global pin_loads femtofarads
  set key $master/$pin
  if {[dict exists $pin_loads $key]} {
    return [dict get $pin_loads $key]
  }
  set cell [sta::find_liberty_cell $master]
  if {$cell eq "NULL"} {
    puts "power report: FAIL no typical Liberty cell for $master"
    exit 1
  }
  set port [$cell find_liberty_port $pin]
  if {$port eq "NULL"} {
    puts "power report: FAIL no typical Liberty pin $master/$pin"
    exit 1
  }
  set load [expr {[get_property $port capacitance] * $femtofarads}]
  dict set pin_loads $key $load
  return $load
}

# Read the routed length of every net
# The database's own wire length reaches Tcl only as a pointer, so the
# router's report of the same wires is read instead.
set wire_file $::env(POWER_DUMP).wires
report_wire_length -net [get_nets *] -detailed_route -file $wire_file
set wires [dict create]
set wire_stream [open $wire_file]
if {[string trim [gets $wire_stream]] ne "tool net total_wl #pins"} {
  puts "power report: FAIL no header in $wire_file"
  exit 1
}
while {[gets $wire_stream line] >= 0} {
  if {![regexp {^drt: (\S+) ([0-9.eE+-]+) [0-9]+\s*$} $line -> name length]} {
    puts "power report: FAIL line not understood in $wire_file: $line"
    exit 1
  }
  dict set wires [plain $name] $length
}
close $wire_stream
file delete $wire_file
puts "power report: [dict size $wires] routed nets"

set micron [expr {double([$block getDbUnitsPerMicron])}]
set stream [open $::env(POWER_DUMP) w]
puts $stream [join {instance name master x_um y_um outputs} \t]
puts $stream [join {net name driver loads wire_um wire load_ff clock} \t]

# Write every instance with its centre and output nets
set count 0
foreach inst [$block getInsts] {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [plain [[$iterm getNet] getName]]
    }
  }
  if {[llength $outputs] == 0} {
    set outputs -
  }
  set box [$inst getBBox]
  puts $stream [join [list instance [plain [$inst getName]] [[$inst getMaster] getName] \
    [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]] \
    [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]] [join $outputs " "]] \t]
  incr count
}
puts "power report: $count instances written"

# Write every signal net with its pins, wire and pin load
# A net without a routed wire takes the half perimeter of its pins.
set count 0
set estimated 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers {}
  set loads {}
  set load 0.0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set name [plain [$inst getName]]/$pin
    if {[$iterm isOutputSignal]} {
      lappend drivers $name
    } else {
      lappend loads $name
      set load [expr {$load + [pin_load [[$inst getMaster] getName] $pin]}]
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers port:[plain [$bterm getName]]
    } else {
      lappend loads port:[plain [$bterm getName]]
    }
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set name [plain [$net getName]]
  if {[dict exists $wires $name]} {
    set wire [dict get $wires $name]
    set source routed
  } elseif {[llength $xs] > 1} {
    set wire [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $micron}]
    set source estimated
    incr estimated
  } else {
    set wire 0.0
    set source estimated
    incr estimated
  }
  puts $stream [join [list net $name \
    [expr {[llength $drivers] ? [join $drivers " "] : "-"}] \
    [expr {[llength $loads] ? [join $loads " "] : "-"}] \
    [format %.3f $wire] $source [format %.4f $load] [expr {[$net getSigType] eq "CLOCK"}]] \t]
  incr count
}
close $stream
puts "power report: $count nets written, $estimated of them without a routed wire"
puts "power report: dump written to $::env(POWER_DUMP)"
