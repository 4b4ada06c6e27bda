# Block timing model at one corner
source [file dirname [info script]]/kit.tcl

set corner [setting VIEW_CORNER]
set database [input_file VIEW_DATABASE]
set model_sdc [input_file VIEW_SDC]
set spef [input_file VIEW_SPEF]
set output [setting VIEW_OUTPUT]

# Read the routed block with this corner alone
# With several corners loaded, the fast model takes the slow corner's
# clock-to-output, so each corner gets a session of its own.
read_corner_libraries [list $corner]
puts "views: reading $database"
read_db $database
puts "views: reading $model_sdc"
read_sdc $model_sdc
puts "views: reading $spef"
read_spef -corner $corner $spef

# Write the model
puts "views: writing $output"
write_timing_model -library_name stoat_img_$corner -cell_name stoat_img -scene $corner $output

# Declare the supply pins as power and ground
# write_timing_model gives VDD and VSS as signal inputs, so a chip's timing
# would take them for data pins. They become pg_pin groups on the corner's
# supply voltage.
set voltage [dict get {slow 1.08 typ 1.20 fast 1.32} $corner]
set stream [open $output r]
set text [read $stream]
close $stream
foreach {pin type} {VDD primary_power VSS primary_ground} {
  set signal_pin "    pin(\"$pin\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
  set power_pin "    pg_pin(\"$pin\") \{\n      voltage_name : $pin;\n      pg_type : $type;\n    \}\n"
  if {[string first $signal_pin $text] < 0} {
    fail "no signal pin $pin in $output"
  }
  set text [string map [list $signal_pin $power_pin] $text]
}
set units "  voltage_unit                   : \"1v\";\n"
if {[string first $units $text] < 0} {
  fail "no voltage unit in $output"
}
set maps "  voltage_map(VDD, $voltage);\n  voltage_map(VSS, 0.0);\n"
set text [string map [list $units "$units$maps"] $text]
set stream [open $output w]
puts -nonewline $stream $text
close $stream
puts "views: VDD and VSS written as supply pins at $voltage V"
puts "views: done"
