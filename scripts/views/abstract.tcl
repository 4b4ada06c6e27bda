# Block abstract and netlists
source [file dirname [info script]]/kit.tcl

set database [input_file VIEW_DATABASE]
set view_dir [setting VIEW_DIR]
set ports_file [setting VIEW_PORTS]

puts "views: reading $database"
read_db $database
set block [ord::get_db_block]

# Read the cells' antenna figures
# The Tcl interface of the database returns no gate or diffusion area, so the
# figures are read from the kit's abstracts of the cells that the block uses.
set cell_lefs [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
foreach sram $srams {
  lappend cell_lefs $sram_dir/lef/$sram.lef
}
set cell_figures [dict create]
foreach lef $cell_lefs {
  if {![file exists $lef]} {
    fail "$lef is missing"
  }
  set stream [open $lef r]
  set macro ""
  set pin ""
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        set macro [lindex $words 1]
        set pin ""
      }
      PIN {
        set pin [lindex $words 1]
        dict set cell_figures $macro $pin {}
      }
      END {
        if {[lindex $words 1] eq $pin} {
          set pin ""
        }
      }
      ANTENNAGATEAREA - ANTENNADIFFAREA {
        set kind [expr {[lindex $words 0] eq "ANTENNAGATEAREA" ? "gate" : "diff"}]
        set area [lindex $words 1]
        if {$pin eq "" || ![string is double -strict $area]} {
          fail "unread antenna figure in $lef: [string trim $line]"
        }

        # A pin that gives its area on several layers (sg13g2_sdfbbp_1 D on
        # Metal1 and Metal2) has one gate, so only the largest figure counts.
        if {[dict exists $cell_figures $macro $pin $kind]} {
          set area [expr {max($area, [dict get $cell_figures $macro $pin $kind])}]
        }
        dict set cell_figures $macro $pin $kind $area
      }
    }
  }
  close $stream
}
puts "views: antenna figures of [dict size $cell_figures] cells read"

# Add up the gates and diffusions on every signal port's net
# A port's net ends at the pins of the first cells inside the block, so a chip
# wire that reaches the pin reaches exactly the cell pins on that net.
set bterms [dict create]
foreach bterm [$block getBTerms] {
  dict set bterms [$bterm getName] $bterm
}
set port_figures [dict create]
set failures 0
foreach name [lsort -dictionary [dict keys $bterms]] {
  set bterm [dict get $bterms $name]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [$net getWire] eq "NULL"} {
    puts "views: port $name has no routed net of its own"
    incr failures
    continue
  }
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set master [[$mterm getMaster] getName]
    set pin [$mterm getName]
    if {![dict exists $cell_figures $master $pin]} {
      puts "views: port $name reaches $master pin $pin, which no cell abstract holds"
      incr failures
      continue
    }
    set figures [dict get $cell_figures $master $pin]
    if {[dict size $figures] == 0 || ([$mterm getIoType] eq "OUTPUT" && ![dict exists $figures diff])} {
      puts "views: port $name reaches $master pin $pin, which has no antenna figure in the kit"
      incr failures
    }
    if {[dict exists $figures gate]} {
      set gate [expr {$gate + [dict get $figures gate]}]
    }
    if {[dict exists $figures diff]} {
      set diff [expr {$diff + [dict get $figures diff]}]
    }
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {[llength $layers] != 1} {
    puts "views: port $name has shapes on [llength $layers] layers"
    incr failures
  }
  set direction [$bterm getIoType]
  if {$direction in {INPUT INOUT} && $gate == 0} {
    puts "views: input $name reaches no gate"
    incr failures
  }
  if {$direction in {OUTPUT INOUT} && $diff == 0} {
    puts "views: output $name has no driver"
    incr failures
  }
  dict set port_figures $name [list $direction [lindex $layers 0] $gate $diff]
}
if {$failures > 0} {
  fail "$failures ports without antenna figures"
}

# Write the abstract
# Every layer that the block uses is obstructed over the box of all its shapes,
# so that the chip routes over the block on TopMetal2 only and reaches the pins
# from outside.
puts "views: writing $view_dir/stoat_img.lef"
write_abstract_lef -bloat_occupied_layers $view_dir/stoat_img.lef.part

# Add the antenna figures to the pins
# The figures are given on the pin's own layer, where the chip's wire lands.
set stream [open $view_dir/stoat_img.lef.part r]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
set output {}
set pin ""
set written 0
foreach line $lines {
  lappend output $line
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "PIN"} {
    set pin [lindex $words 1]
  } elseif {[lindex $words 0] eq "USE" && [dict exists $port_figures $pin]} {
    lassign [dict get $port_figures $pin] direction layer gate diff
    if {$diff > 0} {
      lappend output [format "    ANTENNADIFFAREA %.5f LAYER %s ;" $diff $layer]
    }
    if {$gate > 0} {
      lappend output "    ANTENNAMODEL OXIDE1 ;" [format "      ANTENNAGATEAREA %.5f LAYER %s ;" $gate $layer]
    }
    incr written
  }
}
if {$written != [dict size $port_figures]} {
  fail "antenna figures added to $written pins of [dict size $port_figures] signal ports"
}
set stream [open $view_dir/stoat_img.lef w]
puts $stream [join $output \n]
close $stream
file delete $view_dir/stoat_img.lef.part

# Report the figures
set inputs [dict filter $port_figures script {name figures} {expr {[lindex $figures 0] eq "INPUT"}}]
set outputs [dict filter $port_figures script {name figures} {expr {[lindex $figures 0] eq "OUTPUT"}}]
set diodes [dict keys [dict filter $inputs script {name figures} {expr {[lindex $figures 3] > 0}}]]
puts "views: antenna figures on [dict size $inputs] input and [dict size $outputs] output abstract pins"
foreach {kind ports index} [list "gate area" $inputs 2 "diffusion area" $outputs 3] {
  set sorted [lsort -real -index 1 [lmap {name figures} $ports {list $name [lindex $figures $index]}]]
  puts [format "views: %s %.4f um2 (%s) to %.4f um2 (%s)" $kind [lindex $sorted 0 1] [lindex $sorted 0 0] \
    [lindex $sorted end 1] [lindex $sorted end 0]]
}
puts "views: [llength $diodes] inputs with a diode: [join $diodes {, }]"

# Write the netlists without fill
# The kit's decap cells share the spacer class and would be left out too, but
# the flow places none.
set fill_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill_cells [$master getName]
    }
  }
}
puts "views: netlists without [join $fill_cells {, }]"
write_verilog -remove_cells $fill_cells $view_dir/stoat_img.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $view_dir/stoat_img_pg.v

# List the ports and the die for the abstract's check
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set stream [open $ports_file w]
puts $stream [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] \
  [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
set count 0
foreach bterm [$block getBTerms] {
  puts $stream "port [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
  incr count
}
close $stream
puts "views: $count ports listed in $ports_file"
puts "views: done"
