# Stoat-IMG scan shift constraints

# Core clock
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Formatter clock
create_clock -name clk_fmt -period 40.0 [get_ports clk_fmt]
set_clock_uncertainty -setup 0.3 [get_clocks clk_fmt]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fmt]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test pins and resets
# Hold the scan enable high, so that every flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Hold the test mode high, so that the internal resets follow the reset pins
set_case_analysis 1 [get_ports scan_mode]
# Hold both reset pins inactive, since a reset while shifting would clear the chains
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_fmt_n]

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
set_input_delay {*}$core_edge -max 10.0 $cor_inputs
set_input_delay {*}$core_edge -min 0.0 $cor_inputs
set_output_delay {*}$core_edge -max 10.0 [get_ports cor_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports cor_ready]

# Formatter stream
set fmt_outputs [get_ports {fmt_valid fmt_data[*] fmt_index[*] fmt_last}]
set_input_delay {*}$fmt_edge -max 10.0 [get_ports fmt_ready]
set_input_delay {*}$fmt_edge -min 0.0 [get_ports fmt_ready]
set_output_delay {*}$fmt_edge -max 10.0 $fmt_outputs
set_output_delay {*}$fmt_edge -min 0.0 $fmt_outputs

# Scan chains 0 to 6 on clk_core
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 10.0 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 10.0 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out

# Scan chain 7 on clk_fmt
set_input_delay {*}$fmt_edge -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fmt_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fmt_edge -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fmt_edge -min 0.0 [get_ports {scan_out[7]}]

# Output FIFO crossings
# The only paths from clk_core to clk_fmt are the FIFO's Gray write pointer,
# its flush request and acknowledge into synchronizers, and the FIFO words.
# The chains stay within one clock, so these bounds are the functional ones.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fmt]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fmt]
# The only paths from clk_fmt to clk_core are the FIFO's Gray read pointer
# and its flush request and acknowledge, each into a synchronizer.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_fmt] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fmt] -to [get_clocks clk_core]
