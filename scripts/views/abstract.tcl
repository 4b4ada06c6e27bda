# Block abstract and netlists
source [file dirname [info script]]/kit.tcl

set database [input_file VIEW_DATABASE]
set view_dir [setting VIEW_DIR]
set ports_file [setting VIEW_PORTS]

puts "views: reading $database"
read_db $database
set block [ord::get_db_block]

# Write the abstract
# Every layer that the block uses is obstructed over the box of all its shapes,
# so that the chip routes over the block on TopMetal2 only and reaches the pins
# from outside.
puts "views: writing $view_dir/stoat_img.lef"
write_abstract_lef -bloat_occupied_layers $view_dir/stoat_img.lef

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
