# Clock net loads and wires for the current density check
source [file dirname [info script]]/views/kit.tcl

set database [input_file CURRENT_DATABASE]
set sdc_file [input_file CURRENT_SDC]
set output [setting CURRENT_CLOCK_TABLE]
set corners {slow typ fast}

# Read the routed block, the views of every corner and the wires
read_corner_libraries $corners
puts "current density: reading $database"
read_db $database
puts "current density: reading $sdc_file"
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner $corners {
  set spef [input_file CURRENT_SPEF_[string toupper $corner]]
  puts "current density: reading $spef for the $corner corner"
  read_spef -corner $corner $spef
}

# Take each corner's supply from its cell library
set volts {}
foreach corner $corners {
  set library $platform_dir/lib/[lindex [dict get $corner_files $corner] 0].lib
  if {[catch {exec grep -m1 -E {^\s*nom_voltage\s*:} $library} line]
      || ![regexp {nom_voltage\s*:\s*([0-9.]+)} $line -> value]} {
    fail "no nom_voltage in $library"
  }
  dict set volts $corner $value
}

# Walk the clock networks from the clock ports, as the clock report does
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc tree_below {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]
          || ([regexp {^sg13g2_s?lgcp_} $master] && $pin eq "CLK")} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return $nets
}

set block [ord::get_db_block]
set clock_nets {}
foreach port {clk_core clk_fmt} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on the clock port $port"
  }
  set period [get_property [get_clocks $port] period]
  set nets [tree_below [$bterm getNet]]
  foreach net $nets {
    lappend clock_nets [list $net $port $period]
  }
  puts "current density: $port has [llength $nets] clock nets, period $period ns"
}

# Count the cuts of each via
set cut_counts {}
proc cut_count {via} {
  set name [$via getName]
  if {![dict exists $::cut_counts $name]} {
    set cuts 0
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getType] eq "CUT"} {
        set cut_layer [[$box getTechLayer] getName]
        incr cuts
      }
    }
    dict set ::cut_counts $name [list $cut_layer $cuts]
  }
  return [dict get $::cut_counts $name]
}

# Keep the narrowest wire of each layer and the smallest via of each cut layer
# A path's width is its rule's width on that layer when the encoder wrote a
# rule, and the layer's default width otherwise (taper segments, plain nets).
# The decoder can't hand a patch's corners to Tcl, so a patch is taken at the
# layer's minimum width, which no routed shape may be narrower than.
proc narrowest {net} {
  set tech [ord::get_db_tech]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set width 0
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
              || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set last ""
    } elseif {$op == $::odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last ne "" && $point ne $last} {
        set found [keep_smaller $found [$layer getName] $width]
      }
      set last $point
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set found [keep_smaller $found {*}[cut_count $via]]
      set layer [$decoder getLayer]
      set width [$layer getWidth]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      set found [keep_smaller $found [$layer getName] [$layer getWidth]]
    }
  }
  return $found
}

proc keep_smaller {found layer size} {
  if {![dict exists $found $layer]} {
    dict set found $layer [list $size 1]
  } else {
    lassign [dict get $found $layer] smallest count
    dict set found $layer [list [expr {min($smallest, $size)}] [incr count]]
  }
  return $found
}

# Read the slew at the net's driver in one corner
proc driver_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -scenes $corner -digits 5 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
    fail "no slew at [get_full_name $pin] in the $corner corner: [string trim $text]"
  }
  return [expr {min($rise_min, $rise_max, $fall_min, $fall_max)}]
}

# Write one row per net and corner
set dbu [$block getDbUnitsPerMicron]
set stream [open $output w]
puts $stream "net,clock,period_ns,corner,volts,wire_pf,pin_pf,driver,driver_slew_ns,loads,layers"
foreach entry $clock_nets {
  lassign $entry net clock period
  set name [$net getName]
  set sta_net [get_nets -quiet $name]
  if {$sta_net eq ""} {
    fail "the timer has no net $name"
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set driver_pin [get_pins $driver_name]
  } else {
    set bterm [lindex [$net getBTerms] 0]
    set driver_name [$bterm getName]
    set driver_pin [get_ports $driver_name]
  }
  set layers {}
  dict for {layer figures} [narrowest $net] {
    lassign $figures smallest count
    if {[[[ord::get_db_tech] findLayer $layer] getType] ne "CUT"} {
      set smallest [format %.3f [expr {double($smallest) / $dbu}]]
    }
    lappend layers "$layer:$smallest:$count"
  }
  if {[llength $layers] == 0} {
    fail "clock net $name has no routed wire"
  }
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set wire_pf [expr {[$sta_net wire_capacitance $scene max] * 1e12}]
    set pin_pf [expr {[$sta_net pin_capacitance $scene max] * 1e12}]
    puts $stream [format "%s,%s,%s,%s,%s,%.6f,%.6f,%s,%.5f,%d,%s" $name $clock $period $corner \
      [dict get $volts $corner] $wire_pf $pin_pf $driver_name [driver_slew $driver_pin $corner] $loads [join $layers " "]]
  }
}
close $stream
puts "current density: [llength $clock_nets] clock nets written to $output"
