# Stoat-IMG limits, from the specification's targets
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks, functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_fmt"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Clocks, scan shift at 25 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_fmt"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Correlator stream
[[timing.port]]
name = ["cor_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Formatter stream
[[timing.port]]
name = ["fmt_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Clock, reset and test pins in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Every pin in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: 8,600 cycles an image at width 4 and 14,600 at width 2
[[goal]]
figure = "image_cycles_over_budget"
value = "bench_image_cycles - (20600 - 3000 * bench_engine_width)"
max = 0

# Outline, frozen with the RTL: 2,244.96 x 1,496.88 um, 1.5:1, at 46% starting utilization
[[goal]]
figure = "die_area_um2"
min = 3350000
max = 3360500

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51

# Power on the workload run at the typical corner, with extracted wires:
# at most 77 mW (release 1.0 drew 86.3 mW)
[[goal]]
figure = "power_mw"
max = 77.0
