# Stoat-IMG functional constraints

# Core clock
create_clock -name clk_core -period 7.5 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Formatter clock
create_clock -name clk_fmt -period 10.0 [get_ports clk_fmt]
set_clock_uncertainty -setup 0.3 [get_clocks clk_fmt]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fmt]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test pins
# Functional operation holds scan_en and scan_mode low, and sign-off sets
# STOAT_TEST_PINS to held for that. The flow leaves it unset, so that the
# pins stay free and repair also meets hold on the shift paths.
if {[info exists ::env(STOAT_TEST_PINS)] && $::env(STOAT_TEST_PINS) eq "held"} {
  # Hold the scan enable low, as functional operation requires
  set_case_analysis 0 [get_ports scan_en]
  # Hold the test mode low, so that the resets pass their synchronizers
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # Leave scan_mode untimed in the flow. It is set before a test and held
  # through it, and its path into every reset pin would otherwise be timed
  # at the functional clock.
  set_false_path -from [get_ports scan_mode]
}

# Electrical limits
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fmt_edge [at_mean_arrival clk_fmt]

# Correlator stream
set cor_inputs [get_ports {cor_valid cor_data[*] cor_side[*]}]
set_input_delay {*}$core_edge -max 3.4 $cor_inputs
set_input_delay {*}$core_edge -min 0.0 $cor_inputs
set_output_delay {*}$core_edge -max 3.4 [get_ports cor_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports cor_ready]

# Formatter stream
set fmt_outputs [get_ports {fmt_valid fmt_data[*] fmt_index[*] fmt_last}]
set_input_delay {*}$fmt_edge -max 4.0 [get_ports fmt_ready]
set_input_delay {*}$fmt_edge -min 0.0 [get_ports fmt_ready]
set_output_delay {*}$fmt_edge -max 4.0 $fmt_outputs
set_output_delay {*}$fmt_edge -min 0.0 $fmt_outputs

# Scan chains 0 to 6 on clk_core
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 3.75 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 3.75 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out

# Scan chain 7 on clk_fmt
set_input_delay {*}$fmt_edge -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fmt_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fmt_edge -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fmt_edge -min 0.0 [get_ports {scan_out[7]}]

# Test pins on both clocks
set test_pins [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_edge -max 3.75 $test_pins
set_input_delay {*}$core_edge -min 0.0 $test_pins
set_input_delay {*}$fmt_edge -max 5.0 -add_delay $test_pins
set_input_delay {*}$fmt_edge -min 0.0 -add_delay $test_pins

# Asynchronous resets
# rst_core_n asserts at any time and reaches only its two-stage reset
# synchronizer, so bound it to one clk_core period instead of timing it.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
# rst_fmt_n asserts at any time and reaches only its two-stage reset
# synchronizer, so bound it to one clk_fmt period instead of timing it.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_fmt_n]
set_false_path -hold -from [get_ports rst_fmt_n]

# Output FIFO crossings
# The only paths from clk_core to clk_fmt are the FIFO's Gray write pointer,
# its flush request and acknowledge into synchronizers, and the FIFO words,
# which are read only after the pointer shows them written. Bound them to the
# shorter period, so that a pointer changes one bit at a time at the far end.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fmt]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fmt]
# The only paths from clk_fmt to clk_core are the FIFO's Gray read pointer
# and its flush request and acknowledge, each into a synchronizer. Bound them
# to the shorter period, so that a pointer changes one bit at a time.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_fmt] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fmt] -to [get_clocks clk_core]
