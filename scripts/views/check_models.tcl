# Timing model read-back and corner order
source [file dirname [info script]]/kit.tcl

set ports_file [input_file VIEW_PORTS]
set work_dir [setting VIEW_WORK_DIR]
set corners {slow typ fast}
set models {}
foreach corner $corners {
  dict set models $corner [input_file VIEW_MODEL_[string toupper $corner]]
}

# Read every model as a corner of its own
define_corners {*}$corners
dict for {corner model} $models {
  puts "views: reading $model"
  read_liberty -corner $corner $model
}

# Compare the model pins with the block's signal ports
set signal_ports {}
set stream [open $ports_file r]
while {[gets $stream line] >= 0} {
  if {[lindex $line 0] eq "port" && [lindex $line 3] ni {POWER GROUND}} {
    lappend signal_ports [lindex $line 1]
  }
}
close $stream
foreach corner $corners {
  set cell [get_lib_cells -quiet stoat_img_$corner/stoat_img]
  if {[llength $cell] != 1} {
    fail "[dict get $models $corner] holds no cell stoat_img in library stoat_img_$corner"
  }
  set missing [lmap port $signal_ports {
    expr {[llength [get_lib_pins -quiet stoat_img_$corner/stoat_img/$port]] == 1 ? [continue] : $port}
  }]
  if {[llength $missing] > 0} {
    fail "stoat_img_$corner lacks [llength $missing] ports: [lrange $missing 0 9]"
  }
  puts "views: stoat_img_$corner has a pin for each of the [llength $signal_ports] signal ports"
  foreach supply {VDD VSS} {
    if {[llength [get_lib_pins -quiet stoat_img_$corner/stoat_img/$supply]] != 0} {
      fail "stoat_img_$corner gives $supply as a signal pin"
    }
  }
  puts "views: stoat_img_$corner has no signal pin for VDD or VSS"
}

# Instantiate the model with its clocks and two outputs
set probe $work_dir/model_probe.v
set stream [open $probe w]
puts $stream "module model_probe (clk_core, clk_fmt, cor_ready, fmt_valid);"
puts $stream "  input clk_core;"
puts $stream "  input clk_fmt;"
puts $stream "  output cor_ready;"
puts $stream "  output fmt_valid;"
puts $stream "  stoat_img u_block (.clk_core(clk_core), .clk_fmt(clk_fmt), .cor_ready(cor_ready), .fmt_valid(fmt_valid));"
puts $stream "endmodule"
close $stream
read_verilog $probe
link_design model_probe

# Time the outputs from propagated clocks
# With ideal clocks, OpenSTA takes the first corner's clock tree path off every
# corner's clock-to-output, so the clocks are propagated here.
create_clock -name clk_core -period 7.5 [get_ports clk_core]
create_clock -name clk_fmt -period 10.0 [get_ports clk_fmt]
set_propagated_clock [all_clocks]
set_output_delay 0.0 -clock clk_core [get_ports cor_ready]
set_output_delay 0.0 -clock clk_fmt [get_ports fmt_valid]
set_load 0.020 [get_ports {cor_ready fmt_valid}]

# Compare clock-to-output between the corners
set failures 0
foreach {clock output} {clk_core cor_ready clk_fmt fmt_valid} {
  set delays {}
  foreach corner $corners {
    set path [find_timing_paths -to [get_ports $output] -scenes $corner -path_delay max]
    if {[llength $path] != 1} {
      fail "no path from $clock to $output at the $corner corner"
    }
    set delay [sta::time_sta_ui [$path data_arrival_time]]
    dict set delays $corner $delay
    puts [format "views: %-4s %s to %s %.3f ns" $corner $clock $output $delay]
  }
  foreach {slower faster} {slow typ typ fast} {
    if {[dict get $delays $faster] >= [dict get $delays $slower] - 0.001} {
      puts [format "views: %s to %s is not shorter at the %s corner than at the %s corner" $clock $output $faster $slower]
      incr failures
    }
  }
}
if {$failures > 0} {
  fail "the models' corners are out of order"
}
puts "views: PASS timing models"
