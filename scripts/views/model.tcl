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
puts "views: done"
