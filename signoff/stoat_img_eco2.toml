# Stoat-IMG sign-off, revision eco2 (saturation flags on top of eco1)
include = ["signoff/stoat_img.limits.toml", "signoff/stoat_img.power.toml"]
design = "$design_json"
patience = 3

# The design description is written by make from the patched copy, with its
# paths taken from the project root. The contrast run of the tests swaps it.
[vars]
design_json = "build/stoat_img_eco2/design.json"

[files]
synth = "build/stoat_img_eco2/1_synth.v"
odb = "build/stoat_img_eco2/6_final.odb"
gds = "build/stoat_img_eco2/6_final.gds"

[timing]
max_fanout = 8

# Change on the routed eco1 layout
# Cells are added and moved, and routes change, but the outline, the pins and
# the clock tree of eco1 stay as they are. The two flag flops are new sinks of
# the rounder's event gate, on the leaves that already clock the event flops.
[frozen]
start = "build/stoat_img_eco1/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_engine.u_rounder.sat_row_flag_reg", "u_engine.u_rounder.sat_col_flag_reg"]
reason = "the saturation flag flops are the change's own sinks, added to the existing leaves of the event gate's clock, which had room for them"

# At most 300 instances added or moved
# Placement is not frozen, because legalizing the new cells may push
# neighbours aside. Every moved cell counts here instead.
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 300

[[goal]]
figure = "eco_instances_touched"
value = "cells_added + cells_moved + cells_resized + cells_removed"

# Decks
# The kit's extra rules are left out, as in the base revision.
[decks]
extra_rules = false

# Modes
[[mode]]
name = "func"
sdc = ["constraints/stoat_img.func.sdc"]
vars = { STOAT_TEST_PINS = "held" }

[[mode]]
name = "shift"
sdc = ["constraints/stoat_img.shift.sdc"]

# SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by placement, so only functional mode is compared"

# Constant outputs
[[allow]]
what = "constant_output"
names = ["fmt_index[10]", "fmt_index[11]"]
reason = "the index is {kv, ku} with kv below 16 in every beat, so kv[5:4] is always 0 and the port keeps its width for the interface"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fmt_n"]
modes = ["func"]
reason = "each reset pin asserts at any time and is released through a two-stage reset synchronizer of its own clock"

[[crossing]]
scheme = "static"
from = ["rst_core_n", "rst_fmt_n"]
modes = ["shift"]
reason = "both reset pins are held inactive while the chains shift, and scan_mode takes them past their synchronizers"

# Output FIFO, clk_core to clk_fmt
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_request_q_reg", "u_fifo.write_ack_q_reg"]
reason = "flush request and acknowledge of the write side, levels that hold until the read side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray_q[*]_reg"]
stages = 4
reason = "Gray-coded write pointer, with two stages more than the flush request so that no pointer from before a flush is seen after it"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].entry_q[*]_reg"]
reason = "FIFO words are written before the write pointer moves past them, and the read register's clock gate opens only on a pop, which follows from the synchronized write pointer"

# Output FIFO, clk_fmt to clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_request_q_reg", "u_fifo.read_ack_q_reg"]
reason = "flush request and acknowledge of the read side, levels that hold until the write side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray_q[*]_reg"]
reason = "Gray-coded read pointer, which changes one bit at a time"

# Coverage
[[coverage.exclude]]
module = "stoat_twiddle"
text = ["6'd17: begin", "6'd19: begin", "6'd23: begin", "6'd25: begin", "6'd29: begin", "6'd31: begin", "6'd32: begin", "6'd34: begin", "6'd35: begin", "6'd37: begin", "6'd38: begin", "6'd40: begin", "6'd41: begin", "6'd43: begin", "6'd44: begin", "6'd46: begin", "6'd47: begin", "6'd48: begin", "6'd49: begin", "6'd50: begin", "6'd51: begin", "6'd52: begin", "6'd53: begin", "6'd54: begin", "6'd55: begin", "6'd56: begin", "6'd57: begin", "6'd58: begin", "6'd59: begin", "6'd60: begin", "6'd61: begin", "6'd62: begin", "6'd63: begin"]
reason = "the exponent e = m n 4^(2-d) mod 64 only takes products of m up to 3 and n up to 15, so no stage asks for these entries; the table is written out whole for reading"

[[coverage.exclude]]
module = "stoat_reset_sync"
text = ["assign rst_n = scan_mode ? rst_pin_n : stage_q[1];"]
reason = "scan_mode is held low in every functional run; the bypass is exercised by the scan shift simulation"

# Power
[power]
workload = "test=workload"
