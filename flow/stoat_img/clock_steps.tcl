# Stoat-IMG clock tree steps on the routed database

# Share the clock centre's load between two buffers
# The centre buffer drives the long trunk wires to all seven taps, about
# 0.49 pF, and took 0.34 ns at the slow corner on the extracted wires of
# rebuild-02, on the way to every clk_core sink. A second buffer beside it,
# fed from the same trunk, takes the loads that balance the two by their
# distance, so that every sink arrives earlier by about the same time and the
# skew stays. The split is made once: a centre with four loads or fewer is
# left as it is. Returns the number of buffers added.
proc split_clock_centre {} {
  set block [ord::get_db_block]
  set centre_buffer [$block findInst clock_centre]
  if {$centre_buffer eq "NULL"} {
    error "eco: no clock_centre buffer"
  }
  set centre_net [[$centre_buffer findITerm X] getNet]
  set loads {}
  lassign [centre $centre_buffer] centre_x centre_y
  foreach iterm [$centre_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getInst]] x y
      lappend loads [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] \
        [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] <= 4} {
    puts "eco: clock centre has [llength $loads] loads, left as it is"
    return 0
  }
  set sums {0 0}
  set shares {{} {}}
  foreach load [lsort -real -decreasing -index 0 $loads] {
    lassign $load distance name
    set side [expr {[lindex $sums 0] <= [lindex $sums 1] ? 0 : 1}]
    lset sums $side [expr {[lindex $sums $side] + $distance}]
    lset shares $side [concat [lindex $shares $side] [list $name]]
  }
  # insert_buffer appends a number to the names that it is given
  set split [insert_buffer -buffer_cell [[$centre_buffer getMaster] getName] \
    -load_pins [find_pins [lindex $shares 1]] -location [list $centre_x [expr {$centre_y + 4}]] \
    -buffer_name clock_centre_split -net_name clock_centre_split_net]
  set split [$block findInst [get_full_name $split]]
  set split_input [$split findITerm A]
  set source [[$centre_buffer findITerm A] getNet]
  $split_input disconnect
  $split_input connect $source
  [[$split findITerm X] getNet] setSigType CLOCK
  puts [format "eco: clock centre split, %d loads kept (%.0f um), %d moved to %s (%.0f um)" \
    [llength [lindex $shares 0]] [lindex $sums 0] [llength [lindex $shares 1]] [$split getName] [lindex $sums 1]]
  return 1
}

# Give clock leaves over the fanout limit a buffer beside their registers
# A leaf driver left on the far side of an SRAM row from its registers gives
# a long leaf route round the row's end, which picked up one antenna diode
# per register at global route and so broke the fanout limit of 8 on
# rebuild-02 (6 registers, 7 diodes). Such a leaf gets a buffer at the centre
# of its registers, which takes them over, and its diodes are taken out: the
# long route then reaches one gate, and the new leaf is short. The driver
# stays where it is, because moving it to the registers (tried first) put the
# long route on the gated root's net, whose wide-wire rule shorted against
# the Metal5 supply stripes over the SRAM row. Returns the number of leaves
# split.
proc split_diode_leaves {fanout_limit} {
  set block [ord::get_db_block]
  set split 0
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    set sinks {}
    set diodes {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq $::diode_cell} {
        lappend diodes [$iterm getInst]
      } elseif {[$master getName] eq $::scan_flop} {
        lappend sinks $iterm
      } else {
        set leaf 0
      }
    }
    if {!$leaf || [llength $diodes] == 0 || [llength $sinks] + [llength $diodes] <= $fanout_limit} {
      continue
    }
    set xs {}
    set ys {}
    set names {}
    foreach sink $sinks {
      lassign [centre [$sink getInst]] x y
      lappend xs $x
      lappend ys $y
      lappend names [[$sink getInst] getName]/[[$sink getMTerm] getName]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [find_pins $names] -location [list $x $y] \
      -buffer_name clock_leaf_split -net_name clock_leaf_split_net]
    set buffer [$block findInst [get_full_name $buffer]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    foreach diode $diodes {
      odb::dbInst_destroy $diode
      incr removed
    }
    puts [format "eco: leaf %s split, %d registers on %s at their centre, %d diodes taken out" [$net getName] \
      [llength $sinks] [$buffer getName] [llength $diodes]]
    incr split
  }
  renumber_diodes
  puts "eco: $split clock leaves over the fanout limit split, $removed diodes taken out"
  return $split
}

# Number the antenna diodes from 1 without gaps again
# The antenna repair names a new diode ANTENNA_ with the count of diodes plus
# one, and never checks the name: after diodes were taken out it made a name
# that was taken and crashed on the missing cell (segmentation fault in
# RepairAntennas::setDiodeLoc). The diodes above the count take the free
# numbers below it.
proc renumber_diodes {} {
  set block [ord::get_db_block]
  set numbers {}
  set above {}
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
      lappend numbers $number
    }
  }
  set count [llength $numbers]
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number] && $number > $count} {
      lappend above $inst
    }
  }
  set free {}
  set taken [lsort -integer $numbers]
  set index 0
  for {set number 1} {$number <= $count} {incr number} {
    while {$index < $count && [lindex $taken $index] < $number} {
      incr index
    }
    if {$index >= $count || [lindex $taken $index] != $number} {
      lappend free $number
    }
  }
  if {[llength $free] != [llength $above]} {
    error "eco: [llength $free] free diode numbers for [llength $above] diodes above $count"
  }
  foreach inst $above number $free {
    $inst rename ANTENNA_$number
  }
  if {[llength $above] > 0} {
    puts "eco: [llength $above] antenna diodes renumbered below $count"
  }
}

# Return the timing pins of instance/pin names as the database writes them
# Each name is looked up alone: a list of names that carry escaped brackets
# matches nothing, because the list quoting doubles the escapes, and a repair
# would then lose those loads without a word. A name that matches no pin or
# more than one stops the stage.
proc find_pins {names} {
  set pins {}
  foreach name $names {
    set found [get_pins -quiet $name]
    if {[llength $found] != 1} {
      error "eco: $name matches [llength $found] pins"
    }
    lappend pins $found
  }
  return $pins
}

# Return the database names of a net's input pins
proc load_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return $names
}
