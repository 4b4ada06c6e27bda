# Timing model against flat timing
source [file dirname [info script]]/kit.tcl

set side [setting VIEW_SIDE]
set corner [setting VIEW_CORNER]
set model_sdc [input_file VIEW_SDC]
set output [setting VIEW_OUTPUT]
set figures {}

# Add one figure to the table
proc record {class clock pin edge value} {
  lappend ::figures [format "%s %s %s %s %.5f" $class $clock $pin $edge $value]
}

# Return the path of least slack of a query, or nothing
# A query may find one path in each path group, such as a clock's own group
# and the group of the recovery checks.
proc worst_path {arguments} {
  set worst ""
  foreach path [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Sort the model's constraints into the flat context
# write_timing_model replaces the port budgets by arrivals of its own, and it
# ignores the clock uncertainty, the derate and the max delays, so the flat
# side leaves these out and times from a zero input delay at each port. The
# reset ports' arcs therefore carry the clock relation, not their
# latency-free limit.
# The derated side keeps the derate, to measure what the model leaves out.
# The model side takes only the clocks and the output loads onto its wrapper.
set flat_context {}
set model_context {}
set left_out [dict create]
set stream [open $model_sdc r]
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  if {[string index $line end] eq "\\"} {
    fail "$model_sdc continues a statement over lines"
  }
  regexp {^(\S+)} $line -> command
  switch -- $command {
    current_design - set_false_path - set_driving_cell - set_case_analysis -
    set_max_transition - set_max_fanout {
      lappend flat_context $line
    }
    create_clock - set_propagated_clock - set_load {
      lappend flat_context $line
      lappend model_context $line
    }
    set_timing_derate {
      if {$side eq "derated"} {
        lappend flat_context $line
      } else {
        dict incr left_out $command
      }
    }
    set_input_delay - set_output_delay - set_clock_uncertainty - set_max_delay {
      dict incr left_out $command
    }
    default {
      fail "$model_sdc holds $command, which the comparison does not know"
    }
  }
}
close $stream
if {[llength [lsearch -all -glob $model_context create_clock*]] == 0} {
  fail "$model_sdc creates no clock"
}
if {[llength [lsearch -all -glob $model_context *-waveform*]] > 0} {
  fail "$model_sdc sets a clock waveform, and the clock tree paths take the fall edge at half the period"
}
puts "views: left out of the flat context: [join [lmap {command count} $left_out {string cat "$count $command"}] {, }]"

if {$side in {flat derated}} {
  set database [input_file VIEW_DATABASE]
  set spef [input_file VIEW_SPEF]

  # Read the routed block with this corner alone
  read_corner_libraries [list $corner]
  puts "views: reading $database"
  read_db $database
  set context_sdc [file rootname $output]_context.sdc
  set stream [open $context_sdc w]
  puts $stream [join $flat_context \n]
  close $stream
  puts "views: reading $context_sdc"
  read_sdc $context_sdc
  puts "views: reading $spef"
  read_spef -corner $corner $spef
} elseif {$side eq "model"} {
  set model [input_file VIEW_MODEL]

  # Instantiate the model with every port
  puts "views: reading $model"
  define_corners $corner
  read_liberty -corner $corner $model
  set cell [get_lib_cells -quiet stoat_img_$corner/stoat_img]
  if {[llength $cell] != 1} {
    fail "$model holds no cell stoat_img in library stoat_img_$corner"
  }
  set names {}
  set declarations {}
  foreach port [get_lib_pins stoat_img_$corner/stoat_img/*] {
    set name [get_name $port]
    if {[$port is_bus_bit] || $name in {VDD VSS}} {
      continue
    }
    set range ""
    if {[$port is_bus]} {
      set indices {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [get_name [$members next]] -> index
        lappend indices $index
      }
      $members finish
      set indices [lsort -integer $indices]
      set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    lappend names $name
    lappend declarations "  [get_property $port direction] $range$name;"
  }
  set wrapper [file rootname $output]_wrapper.v
  set stream [open $wrapper w]
  puts $stream "module model_wrapper ([join $names {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  stoat_img u_block ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design model_wrapper

  # Apply the clocks and the output loads
  foreach line $model_context {
    eval $line
  }
} else {
  fail "VIEW_SIDE must be flat, derated or model, not $side"
}

set clock_of_port [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_full_name $source] [get_name $clock]
  }
}
set data_inputs [lmap port [all_inputs] {
  expr {[get_name $port] in {VDD VSS} || [dict exists $clock_of_port [get_name $port]] ? [continue] : $port}
}]
puts "views: $side side, [llength [all_clocks]] clocks, [llength $data_inputs] data inputs, [llength [all_outputs]] outputs"

# Find setup and hold from a zero input delay, one clock at a time
# A constraint arc is relative to the clock edge at the block's clock port,
# so setup is the period less the setup slack and hold is the hold slack
# negated.
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  set_input_delay 0.0 -clock $clock $data_inputs
  foreach port $data_inputs {
    set port_name [get_name $port]
    foreach edge {rise fall} {
      set path [worst_path [list -${edge}_from $port -to $clock -path_delay max]]
      if {$path ne ""} {
        record setup $clock_name $port_name $edge [expr {$period - [sta::time_sta_ui [$path slack]]}]
      }
      set path [worst_path [list -${edge}_from $port -to $clock -path_delay min]]
      if {$path ne ""} {
        record hold $clock_name $port_name $edge [expr {-[sta::time_sta_ui [$path slack]]}]
      }
    }
  }
  unset_input_delay -clock $clock $data_inputs
}

# Find clock-to-output at the context's load, one clock at a time
# The figure is the latest arrival at the port from the rising clock edge at
# the clock port. On the model side the load also takes the model's pin
# capacitance, which holds the port wire, as the chip's timing will.
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set_output_delay 0.0 -clock $clock [all_outputs]
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      set path [worst_path [list -from $clock -${edge}_to $port -path_delay max]]
      if {$path ne ""} {
        record clock_to_output $clock_name [get_name $port] $edge [sta::time_sta_ui [$path data_arrival_time]]
      }
    }
  }
  unset_output_delay -clock $clock [all_outputs]
}

# Find the clock tree paths
if {$side in {flat derated}} {
  # Take the earliest and latest arrival of each clock edge at the clock
  # pins of its registers and memories.
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set fall_time [expr {[get_property $clock period] / 2.0}]
    set sinks [all_registers -clock $clock -clock_pins]
    if {[llength $sinks] == 0} {
      fail "$clock_name reaches no register"
    }
    set latency [dict create]
    foreach pin $sinks {
      foreach delay {min max} {
        foreach edge {rise fall} {
          set arrival [get_property $pin arrival_${delay}_$edge]
          if {$edge eq "fall"} {
            set arrival [expr {$arrival - $fall_time}]
          }
          set key ${delay}_$edge
          if {![dict exists $latency $key]
              || ($delay eq "min" && $arrival < [dict get $latency $key])
              || ($delay eq "max" && $arrival > [dict get $latency $key])} {
            dict set latency $key $arrival
            dict set latency ${key}_pin [get_full_name $pin]
          }
        }
      }
    }
    foreach key {min_rise min_fall max_rise max_fall} {
      record clock_tree $clock_name [get_full_name [lindex [get_property $clock sources] 0]] $key [dict get $latency $key]
      puts [format "views: %s %s %.3f ns at %s" $clock_name $key [dict get $latency $key] [dict get $latency ${key}_pin]]
    }
    puts "views: $clock_name reaches [llength $sinks] register and memory clock pins"
  }
} else {
  # Read the clock tree path arcs from the Liberty text, which OpenSTA keeps
  # but does not report.
  set stream [open $model r]
  set pin ""
  set type ""
  set table ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> table]} {
    } elseif {[regexp {values\("([^"]+)"\)} $line -> value] && [regexp {^(min|max)_clock_tree_path$} $type -> delay]
              && $table in {cell_rise cell_fall}} {
      if {![dict exists $clock_of_port $pin]} {
        fail "clock tree path of $pin, which carries no clock"
      }
      record clock_tree [dict get $clock_of_port $pin] $pin ${delay}_[string range $table 5 end] $value
    }
  }
  close $stream
}

# Write the table
set stream [open $output.part w]
puts $stream "# stoat_img $side timing at the $corner corner"
puts $stream [join [lsort $figures] \n]
close $stream
file rename -force $output.part $output
set counts [dict create]
foreach figure $figures {
  dict incr counts [lindex $figure 0]
}
puts "views: $side side, $corner corner, [join [lmap {class count} $counts {string cat "$count $class"}] {, }] figures"
puts "views: done"
