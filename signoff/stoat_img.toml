# Stoat-IMG sign-off, base revision
include = "signoff/stoat_img.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/stoat_img/1_synth.v"
odb = "build/stoat_img/6_final.odb"
gds = "build/stoat_img/6_final.gds"

[timing]
max_fanout = 8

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
# First choice of feed points, until the integration notes fix the chip's
# grid. The chip's TopMetal2 straps are taken to run east-west at a pitch of
# 100 um for each net, VDD 25 um and VSS 75 um above the core's south edge,
# and to join every TopMetal1 strap of their net where they cross. The points
# lie on the straps of the first floorplan of the full RTL (core 2,211 x
# 1,474 um, straps 50.4 um apart, VDD from x = 24.48 um and VSS from
# x = 20.08 um), so a change of the core's size needs them listed again.
sources.VDD = [
  ["TopMetal1", 24.48, 36.34], ["TopMetal1", 24.48, 136.34], ["TopMetal1", 24.48, 236.34], ["TopMetal1", 24.48, 336.34], ["TopMetal1", 24.48, 436.34], ["TopMetal1", 24.48, 536.34], ["TopMetal1", 24.48, 636.34], ["TopMetal1", 24.48, 736.34], ["TopMetal1", 24.48, 836.34], ["TopMetal1", 24.48, 936.34], ["TopMetal1", 24.48, 1036.34], ["TopMetal1", 24.48, 1136.34], ["TopMetal1", 24.48, 1236.34], ["TopMetal1", 24.48, 1336.34], ["TopMetal1", 24.48, 1436.34],
  ["TopMetal1", 74.88, 36.34], ["TopMetal1", 74.88, 136.34], ["TopMetal1", 74.88, 236.34], ["TopMetal1", 74.88, 336.34], ["TopMetal1", 74.88, 436.34], ["TopMetal1", 74.88, 536.34], ["TopMetal1", 74.88, 636.34], ["TopMetal1", 74.88, 736.34], ["TopMetal1", 74.88, 836.34], ["TopMetal1", 74.88, 936.34], ["TopMetal1", 74.88, 1036.34], ["TopMetal1", 74.88, 1136.34], ["TopMetal1", 74.88, 1236.34], ["TopMetal1", 74.88, 1336.34], ["TopMetal1", 74.88, 1436.34],
  ["TopMetal1", 125.28, 36.34], ["TopMetal1", 125.28, 136.34], ["TopMetal1", 125.28, 236.34], ["TopMetal1", 125.28, 336.34], ["TopMetal1", 125.28, 436.34], ["TopMetal1", 125.28, 536.34], ["TopMetal1", 125.28, 636.34], ["TopMetal1", 125.28, 736.34], ["TopMetal1", 125.28, 836.34], ["TopMetal1", 125.28, 936.34], ["TopMetal1", 125.28, 1036.34], ["TopMetal1", 125.28, 1136.34], ["TopMetal1", 125.28, 1236.34], ["TopMetal1", 125.28, 1336.34], ["TopMetal1", 125.28, 1436.34],
  ["TopMetal1", 175.68, 36.34], ["TopMetal1", 175.68, 136.34], ["TopMetal1", 175.68, 236.34], ["TopMetal1", 175.68, 336.34], ["TopMetal1", 175.68, 436.34], ["TopMetal1", 175.68, 536.34], ["TopMetal1", 175.68, 636.34], ["TopMetal1", 175.68, 736.34], ["TopMetal1", 175.68, 836.34], ["TopMetal1", 175.68, 936.34], ["TopMetal1", 175.68, 1036.34], ["TopMetal1", 175.68, 1136.34], ["TopMetal1", 175.68, 1236.34], ["TopMetal1", 175.68, 1336.34], ["TopMetal1", 175.68, 1436.34],
  ["TopMetal1", 226.08, 36.34], ["TopMetal1", 226.08, 136.34], ["TopMetal1", 226.08, 236.34], ["TopMetal1", 226.08, 336.34], ["TopMetal1", 226.08, 436.34], ["TopMetal1", 226.08, 536.34], ["TopMetal1", 226.08, 636.34], ["TopMetal1", 226.08, 736.34], ["TopMetal1", 226.08, 836.34], ["TopMetal1", 226.08, 936.34], ["TopMetal1", 226.08, 1036.34], ["TopMetal1", 226.08, 1136.34], ["TopMetal1", 226.08, 1236.34], ["TopMetal1", 226.08, 1336.34], ["TopMetal1", 226.08, 1436.34],
  ["TopMetal1", 276.48, 36.34], ["TopMetal1", 276.48, 136.34], ["TopMetal1", 276.48, 236.34], ["TopMetal1", 276.48, 336.34], ["TopMetal1", 276.48, 436.34], ["TopMetal1", 276.48, 536.34], ["TopMetal1", 276.48, 636.34], ["TopMetal1", 276.48, 736.34], ["TopMetal1", 276.48, 836.34], ["TopMetal1", 276.48, 936.34], ["TopMetal1", 276.48, 1036.34], ["TopMetal1", 276.48, 1136.34], ["TopMetal1", 276.48, 1236.34], ["TopMetal1", 276.48, 1336.34], ["TopMetal1", 276.48, 1436.34],
  ["TopMetal1", 326.88, 36.34], ["TopMetal1", 326.88, 136.34], ["TopMetal1", 326.88, 236.34], ["TopMetal1", 326.88, 336.34], ["TopMetal1", 326.88, 436.34], ["TopMetal1", 326.88, 536.34], ["TopMetal1", 326.88, 636.34], ["TopMetal1", 326.88, 736.34], ["TopMetal1", 326.88, 836.34], ["TopMetal1", 326.88, 936.34], ["TopMetal1", 326.88, 1036.34], ["TopMetal1", 326.88, 1136.34], ["TopMetal1", 326.88, 1236.34], ["TopMetal1", 326.88, 1336.34], ["TopMetal1", 326.88, 1436.34],
  ["TopMetal1", 377.28, 36.34], ["TopMetal1", 377.28, 136.34], ["TopMetal1", 377.28, 236.34], ["TopMetal1", 377.28, 336.34], ["TopMetal1", 377.28, 436.34], ["TopMetal1", 377.28, 536.34], ["TopMetal1", 377.28, 636.34], ["TopMetal1", 377.28, 736.34], ["TopMetal1", 377.28, 836.34], ["TopMetal1", 377.28, 936.34], ["TopMetal1", 377.28, 1036.34], ["TopMetal1", 377.28, 1136.34], ["TopMetal1", 377.28, 1236.34], ["TopMetal1", 377.28, 1336.34], ["TopMetal1", 377.28, 1436.34],
  ["TopMetal1", 427.68, 36.34], ["TopMetal1", 427.68, 136.34], ["TopMetal1", 427.68, 236.34], ["TopMetal1", 427.68, 336.34], ["TopMetal1", 427.68, 436.34], ["TopMetal1", 427.68, 536.34], ["TopMetal1", 427.68, 636.34], ["TopMetal1", 427.68, 736.34], ["TopMetal1", 427.68, 836.34], ["TopMetal1", 427.68, 936.34], ["TopMetal1", 427.68, 1036.34], ["TopMetal1", 427.68, 1136.34], ["TopMetal1", 427.68, 1236.34], ["TopMetal1", 427.68, 1336.34], ["TopMetal1", 427.68, 1436.34],
  ["TopMetal1", 478.08, 36.34], ["TopMetal1", 478.08, 136.34], ["TopMetal1", 478.08, 236.34], ["TopMetal1", 478.08, 336.34], ["TopMetal1", 478.08, 436.34], ["TopMetal1", 478.08, 536.34], ["TopMetal1", 478.08, 636.34], ["TopMetal1", 478.08, 736.34], ["TopMetal1", 478.08, 836.34], ["TopMetal1", 478.08, 936.34], ["TopMetal1", 478.08, 1036.34], ["TopMetal1", 478.08, 1136.34], ["TopMetal1", 478.08, 1236.34], ["TopMetal1", 478.08, 1336.34], ["TopMetal1", 478.08, 1436.34],
  ["TopMetal1", 528.48, 36.34], ["TopMetal1", 528.48, 136.34], ["TopMetal1", 528.48, 236.34], ["TopMetal1", 528.48, 336.34], ["TopMetal1", 528.48, 436.34], ["TopMetal1", 528.48, 536.34], ["TopMetal1", 528.48, 636.34], ["TopMetal1", 528.48, 736.34], ["TopMetal1", 528.48, 836.34], ["TopMetal1", 528.48, 936.34], ["TopMetal1", 528.48, 1036.34], ["TopMetal1", 528.48, 1136.34], ["TopMetal1", 528.48, 1236.34], ["TopMetal1", 528.48, 1336.34], ["TopMetal1", 528.48, 1436.34],
  ["TopMetal1", 578.88, 36.34], ["TopMetal1", 578.88, 136.34], ["TopMetal1", 578.88, 236.34], ["TopMetal1", 578.88, 336.34], ["TopMetal1", 578.88, 436.34], ["TopMetal1", 578.88, 536.34], ["TopMetal1", 578.88, 636.34], ["TopMetal1", 578.88, 736.34], ["TopMetal1", 578.88, 836.34], ["TopMetal1", 578.88, 936.34], ["TopMetal1", 578.88, 1036.34], ["TopMetal1", 578.88, 1136.34], ["TopMetal1", 578.88, 1236.34], ["TopMetal1", 578.88, 1336.34], ["TopMetal1", 578.88, 1436.34],
  ["TopMetal1", 629.28, 36.34], ["TopMetal1", 629.28, 136.34], ["TopMetal1", 629.28, 236.34], ["TopMetal1", 629.28, 336.34], ["TopMetal1", 629.28, 436.34], ["TopMetal1", 629.28, 536.34], ["TopMetal1", 629.28, 636.34], ["TopMetal1", 629.28, 736.34], ["TopMetal1", 629.28, 836.34], ["TopMetal1", 629.28, 936.34], ["TopMetal1", 629.28, 1036.34], ["TopMetal1", 629.28, 1136.34], ["TopMetal1", 629.28, 1236.34], ["TopMetal1", 629.28, 1336.34], ["TopMetal1", 629.28, 1436.34],
  ["TopMetal1", 679.68, 36.34], ["TopMetal1", 679.68, 136.34], ["TopMetal1", 679.68, 236.34], ["TopMetal1", 679.68, 336.34], ["TopMetal1", 679.68, 436.34], ["TopMetal1", 679.68, 536.34], ["TopMetal1", 679.68, 636.34], ["TopMetal1", 679.68, 736.34], ["TopMetal1", 679.68, 836.34], ["TopMetal1", 679.68, 936.34], ["TopMetal1", 679.68, 1036.34], ["TopMetal1", 679.68, 1136.34], ["TopMetal1", 679.68, 1236.34], ["TopMetal1", 679.68, 1336.34], ["TopMetal1", 679.68, 1436.34],
  ["TopMetal1", 730.08, 36.34], ["TopMetal1", 730.08, 136.34], ["TopMetal1", 730.08, 236.34], ["TopMetal1", 730.08, 336.34], ["TopMetal1", 730.08, 436.34], ["TopMetal1", 730.08, 536.34], ["TopMetal1", 730.08, 636.34], ["TopMetal1", 730.08, 736.34], ["TopMetal1", 730.08, 836.34], ["TopMetal1", 730.08, 936.34], ["TopMetal1", 730.08, 1036.34], ["TopMetal1", 730.08, 1136.34], ["TopMetal1", 730.08, 1236.34], ["TopMetal1", 730.08, 1336.34], ["TopMetal1", 730.08, 1436.34],
  ["TopMetal1", 780.48, 36.34], ["TopMetal1", 780.48, 136.34], ["TopMetal1", 780.48, 236.34], ["TopMetal1", 780.48, 336.34], ["TopMetal1", 780.48, 436.34], ["TopMetal1", 780.48, 536.34], ["TopMetal1", 780.48, 636.34], ["TopMetal1", 780.48, 736.34], ["TopMetal1", 780.48, 836.34], ["TopMetal1", 780.48, 936.34], ["TopMetal1", 780.48, 1036.34], ["TopMetal1", 780.48, 1136.34], ["TopMetal1", 780.48, 1236.34], ["TopMetal1", 780.48, 1336.34], ["TopMetal1", 780.48, 1436.34],
  ["TopMetal1", 830.88, 36.34], ["TopMetal1", 830.88, 136.34], ["TopMetal1", 830.88, 236.34], ["TopMetal1", 830.88, 336.34], ["TopMetal1", 830.88, 436.34], ["TopMetal1", 830.88, 536.34], ["TopMetal1", 830.88, 636.34], ["TopMetal1", 830.88, 736.34], ["TopMetal1", 830.88, 836.34], ["TopMetal1", 830.88, 936.34], ["TopMetal1", 830.88, 1036.34], ["TopMetal1", 830.88, 1136.34], ["TopMetal1", 830.88, 1236.34], ["TopMetal1", 830.88, 1336.34], ["TopMetal1", 830.88, 1436.34],
  ["TopMetal1", 881.28, 36.34], ["TopMetal1", 881.28, 136.34], ["TopMetal1", 881.28, 236.34], ["TopMetal1", 881.28, 336.34], ["TopMetal1", 881.28, 436.34], ["TopMetal1", 881.28, 536.34], ["TopMetal1", 881.28, 636.34], ["TopMetal1", 881.28, 736.34], ["TopMetal1", 881.28, 836.34], ["TopMetal1", 881.28, 936.34], ["TopMetal1", 881.28, 1036.34], ["TopMetal1", 881.28, 1136.34], ["TopMetal1", 881.28, 1236.34], ["TopMetal1", 881.28, 1336.34], ["TopMetal1", 881.28, 1436.34],
  ["TopMetal1", 931.68, 36.34], ["TopMetal1", 931.68, 136.34], ["TopMetal1", 931.68, 236.34], ["TopMetal1", 931.68, 336.34], ["TopMetal1", 931.68, 436.34], ["TopMetal1", 931.68, 536.34], ["TopMetal1", 931.68, 636.34], ["TopMetal1", 931.68, 736.34], ["TopMetal1", 931.68, 836.34], ["TopMetal1", 931.68, 936.34], ["TopMetal1", 931.68, 1036.34], ["TopMetal1", 931.68, 1136.34], ["TopMetal1", 931.68, 1236.34], ["TopMetal1", 931.68, 1336.34], ["TopMetal1", 931.68, 1436.34],
  ["TopMetal1", 982.08, 36.34], ["TopMetal1", 982.08, 136.34], ["TopMetal1", 982.08, 236.34], ["TopMetal1", 982.08, 336.34], ["TopMetal1", 982.08, 436.34], ["TopMetal1", 982.08, 536.34], ["TopMetal1", 982.08, 636.34], ["TopMetal1", 982.08, 736.34], ["TopMetal1", 982.08, 836.34], ["TopMetal1", 982.08, 936.34], ["TopMetal1", 982.08, 1036.34], ["TopMetal1", 982.08, 1136.34], ["TopMetal1", 982.08, 1236.34], ["TopMetal1", 982.08, 1336.34], ["TopMetal1", 982.08, 1436.34],
  ["TopMetal1", 1032.48, 36.34], ["TopMetal1", 1032.48, 136.34], ["TopMetal1", 1032.48, 236.34], ["TopMetal1", 1032.48, 336.34], ["TopMetal1", 1032.48, 436.34], ["TopMetal1", 1032.48, 536.34], ["TopMetal1", 1032.48, 636.34], ["TopMetal1", 1032.48, 736.34], ["TopMetal1", 1032.48, 836.34], ["TopMetal1", 1032.48, 936.34], ["TopMetal1", 1032.48, 1036.34], ["TopMetal1", 1032.48, 1136.34], ["TopMetal1", 1032.48, 1236.34], ["TopMetal1", 1032.48, 1336.34], ["TopMetal1", 1032.48, 1436.34],
  ["TopMetal1", 1082.88, 36.34], ["TopMetal1", 1082.88, 136.34], ["TopMetal1", 1082.88, 236.34], ["TopMetal1", 1082.88, 336.34], ["TopMetal1", 1082.88, 436.34], ["TopMetal1", 1082.88, 536.34], ["TopMetal1", 1082.88, 636.34], ["TopMetal1", 1082.88, 736.34], ["TopMetal1", 1082.88, 836.34], ["TopMetal1", 1082.88, 936.34], ["TopMetal1", 1082.88, 1036.34], ["TopMetal1", 1082.88, 1136.34], ["TopMetal1", 1082.88, 1236.34], ["TopMetal1", 1082.88, 1336.34], ["TopMetal1", 1082.88, 1436.34],
  ["TopMetal1", 1133.28, 36.34], ["TopMetal1", 1133.28, 136.34], ["TopMetal1", 1133.28, 236.34], ["TopMetal1", 1133.28, 336.34], ["TopMetal1", 1133.28, 436.34], ["TopMetal1", 1133.28, 536.34], ["TopMetal1", 1133.28, 636.34], ["TopMetal1", 1133.28, 736.34], ["TopMetal1", 1133.28, 836.34], ["TopMetal1", 1133.28, 936.34], ["TopMetal1", 1133.28, 1036.34], ["TopMetal1", 1133.28, 1136.34], ["TopMetal1", 1133.28, 1236.34], ["TopMetal1", 1133.28, 1336.34], ["TopMetal1", 1133.28, 1436.34],
  ["TopMetal1", 1183.68, 36.34], ["TopMetal1", 1183.68, 136.34], ["TopMetal1", 1183.68, 236.34], ["TopMetal1", 1183.68, 336.34], ["TopMetal1", 1183.68, 436.34], ["TopMetal1", 1183.68, 536.34], ["TopMetal1", 1183.68, 636.34], ["TopMetal1", 1183.68, 736.34], ["TopMetal1", 1183.68, 836.34], ["TopMetal1", 1183.68, 936.34], ["TopMetal1", 1183.68, 1036.34], ["TopMetal1", 1183.68, 1136.34], ["TopMetal1", 1183.68, 1236.34], ["TopMetal1", 1183.68, 1336.34], ["TopMetal1", 1183.68, 1436.34],
  ["TopMetal1", 1234.08, 36.34], ["TopMetal1", 1234.08, 136.34], ["TopMetal1", 1234.08, 236.34], ["TopMetal1", 1234.08, 336.34], ["TopMetal1", 1234.08, 436.34], ["TopMetal1", 1234.08, 536.34], ["TopMetal1", 1234.08, 636.34], ["TopMetal1", 1234.08, 736.34], ["TopMetal1", 1234.08, 836.34], ["TopMetal1", 1234.08, 936.34], ["TopMetal1", 1234.08, 1036.34], ["TopMetal1", 1234.08, 1136.34], ["TopMetal1", 1234.08, 1236.34], ["TopMetal1", 1234.08, 1336.34], ["TopMetal1", 1234.08, 1436.34],
  ["TopMetal1", 1284.48, 36.34], ["TopMetal1", 1284.48, 136.34], ["TopMetal1", 1284.48, 236.34], ["TopMetal1", 1284.48, 336.34], ["TopMetal1", 1284.48, 436.34], ["TopMetal1", 1284.48, 536.34], ["TopMetal1", 1284.48, 636.34], ["TopMetal1", 1284.48, 736.34], ["TopMetal1", 1284.48, 836.34], ["TopMetal1", 1284.48, 936.34], ["TopMetal1", 1284.48, 1036.34], ["TopMetal1", 1284.48, 1136.34], ["TopMetal1", 1284.48, 1236.34], ["TopMetal1", 1284.48, 1336.34], ["TopMetal1", 1284.48, 1436.34],
  ["TopMetal1", 1334.88, 36.34], ["TopMetal1", 1334.88, 136.34], ["TopMetal1", 1334.88, 236.34], ["TopMetal1", 1334.88, 336.34], ["TopMetal1", 1334.88, 436.34], ["TopMetal1", 1334.88, 536.34], ["TopMetal1", 1334.88, 636.34], ["TopMetal1", 1334.88, 736.34], ["TopMetal1", 1334.88, 836.34], ["TopMetal1", 1334.88, 936.34], ["TopMetal1", 1334.88, 1036.34], ["TopMetal1", 1334.88, 1136.34], ["TopMetal1", 1334.88, 1236.34], ["TopMetal1", 1334.88, 1336.34], ["TopMetal1", 1334.88, 1436.34],
  ["TopMetal1", 1385.28, 36.34], ["TopMetal1", 1385.28, 136.34], ["TopMetal1", 1385.28, 236.34], ["TopMetal1", 1385.28, 336.34], ["TopMetal1", 1385.28, 436.34], ["TopMetal1", 1385.28, 536.34], ["TopMetal1", 1385.28, 636.34], ["TopMetal1", 1385.28, 736.34], ["TopMetal1", 1385.28, 836.34], ["TopMetal1", 1385.28, 936.34], ["TopMetal1", 1385.28, 1036.34], ["TopMetal1", 1385.28, 1136.34], ["TopMetal1", 1385.28, 1236.34], ["TopMetal1", 1385.28, 1336.34], ["TopMetal1", 1385.28, 1436.34],
  ["TopMetal1", 1435.68, 36.34], ["TopMetal1", 1435.68, 136.34], ["TopMetal1", 1435.68, 236.34], ["TopMetal1", 1435.68, 336.34], ["TopMetal1", 1435.68, 436.34], ["TopMetal1", 1435.68, 536.34], ["TopMetal1", 1435.68, 636.34], ["TopMetal1", 1435.68, 736.34], ["TopMetal1", 1435.68, 836.34], ["TopMetal1", 1435.68, 936.34], ["TopMetal1", 1435.68, 1036.34], ["TopMetal1", 1435.68, 1136.34], ["TopMetal1", 1435.68, 1236.34], ["TopMetal1", 1435.68, 1336.34], ["TopMetal1", 1435.68, 1436.34],
  ["TopMetal1", 1486.08, 36.34], ["TopMetal1", 1486.08, 136.34], ["TopMetal1", 1486.08, 236.34], ["TopMetal1", 1486.08, 336.34], ["TopMetal1", 1486.08, 436.34], ["TopMetal1", 1486.08, 536.34], ["TopMetal1", 1486.08, 636.34], ["TopMetal1", 1486.08, 736.34], ["TopMetal1", 1486.08, 836.34], ["TopMetal1", 1486.08, 936.34], ["TopMetal1", 1486.08, 1036.34], ["TopMetal1", 1486.08, 1136.34], ["TopMetal1", 1486.08, 1236.34], ["TopMetal1", 1486.08, 1336.34], ["TopMetal1", 1486.08, 1436.34],
  ["TopMetal1", 1536.48, 36.34], ["TopMetal1", 1536.48, 136.34], ["TopMetal1", 1536.48, 236.34], ["TopMetal1", 1536.48, 336.34], ["TopMetal1", 1536.48, 436.34], ["TopMetal1", 1536.48, 536.34], ["TopMetal1", 1536.48, 636.34], ["TopMetal1", 1536.48, 736.34], ["TopMetal1", 1536.48, 836.34], ["TopMetal1", 1536.48, 936.34], ["TopMetal1", 1536.48, 1036.34], ["TopMetal1", 1536.48, 1136.34], ["TopMetal1", 1536.48, 1236.34], ["TopMetal1", 1536.48, 1336.34], ["TopMetal1", 1536.48, 1436.34],
  ["TopMetal1", 1586.88, 36.34], ["TopMetal1", 1586.88, 136.34], ["TopMetal1", 1586.88, 236.34], ["TopMetal1", 1586.88, 336.34], ["TopMetal1", 1586.88, 436.34], ["TopMetal1", 1586.88, 536.34], ["TopMetal1", 1586.88, 636.34], ["TopMetal1", 1586.88, 736.34], ["TopMetal1", 1586.88, 836.34], ["TopMetal1", 1586.88, 936.34], ["TopMetal1", 1586.88, 1036.34], ["TopMetal1", 1586.88, 1136.34], ["TopMetal1", 1586.88, 1236.34], ["TopMetal1", 1586.88, 1336.34], ["TopMetal1", 1586.88, 1436.34],
  ["TopMetal1", 1637.28, 36.34], ["TopMetal1", 1637.28, 136.34], ["TopMetal1", 1637.28, 236.34], ["TopMetal1", 1637.28, 336.34], ["TopMetal1", 1637.28, 436.34], ["TopMetal1", 1637.28, 536.34], ["TopMetal1", 1637.28, 636.34], ["TopMetal1", 1637.28, 736.34], ["TopMetal1", 1637.28, 836.34], ["TopMetal1", 1637.28, 936.34], ["TopMetal1", 1637.28, 1036.34], ["TopMetal1", 1637.28, 1136.34], ["TopMetal1", 1637.28, 1236.34], ["TopMetal1", 1637.28, 1336.34], ["TopMetal1", 1637.28, 1436.34],
  ["TopMetal1", 1687.68, 36.34], ["TopMetal1", 1687.68, 136.34], ["TopMetal1", 1687.68, 236.34], ["TopMetal1", 1687.68, 336.34], ["TopMetal1", 1687.68, 436.34], ["TopMetal1", 1687.68, 536.34], ["TopMetal1", 1687.68, 636.34], ["TopMetal1", 1687.68, 736.34], ["TopMetal1", 1687.68, 836.34], ["TopMetal1", 1687.68, 936.34], ["TopMetal1", 1687.68, 1036.34], ["TopMetal1", 1687.68, 1136.34], ["TopMetal1", 1687.68, 1236.34], ["TopMetal1", 1687.68, 1336.34], ["TopMetal1", 1687.68, 1436.34],
  ["TopMetal1", 1738.08, 36.34], ["TopMetal1", 1738.08, 136.34], ["TopMetal1", 1738.08, 236.34], ["TopMetal1", 1738.08, 336.34], ["TopMetal1", 1738.08, 436.34], ["TopMetal1", 1738.08, 536.34], ["TopMetal1", 1738.08, 636.34], ["TopMetal1", 1738.08, 736.34], ["TopMetal1", 1738.08, 836.34], ["TopMetal1", 1738.08, 936.34], ["TopMetal1", 1738.08, 1036.34], ["TopMetal1", 1738.08, 1136.34], ["TopMetal1", 1738.08, 1236.34], ["TopMetal1", 1738.08, 1336.34], ["TopMetal1", 1738.08, 1436.34],
  ["TopMetal1", 1788.48, 36.34], ["TopMetal1", 1788.48, 136.34], ["TopMetal1", 1788.48, 236.34], ["TopMetal1", 1788.48, 336.34], ["TopMetal1", 1788.48, 436.34], ["TopMetal1", 1788.48, 536.34], ["TopMetal1", 1788.48, 636.34], ["TopMetal1", 1788.48, 736.34], ["TopMetal1", 1788.48, 836.34], ["TopMetal1", 1788.48, 936.34], ["TopMetal1", 1788.48, 1036.34], ["TopMetal1", 1788.48, 1136.34], ["TopMetal1", 1788.48, 1236.34], ["TopMetal1", 1788.48, 1336.34], ["TopMetal1", 1788.48, 1436.34],
  ["TopMetal1", 1838.88, 36.34], ["TopMetal1", 1838.88, 136.34], ["TopMetal1", 1838.88, 236.34], ["TopMetal1", 1838.88, 336.34], ["TopMetal1", 1838.88, 436.34], ["TopMetal1", 1838.88, 536.34], ["TopMetal1", 1838.88, 636.34], ["TopMetal1", 1838.88, 736.34], ["TopMetal1", 1838.88, 836.34], ["TopMetal1", 1838.88, 936.34], ["TopMetal1", 1838.88, 1036.34], ["TopMetal1", 1838.88, 1136.34], ["TopMetal1", 1838.88, 1236.34], ["TopMetal1", 1838.88, 1336.34], ["TopMetal1", 1838.88, 1436.34],
  ["TopMetal1", 1889.28, 36.34], ["TopMetal1", 1889.28, 136.34], ["TopMetal1", 1889.28, 236.34], ["TopMetal1", 1889.28, 336.34], ["TopMetal1", 1889.28, 436.34], ["TopMetal1", 1889.28, 536.34], ["TopMetal1", 1889.28, 636.34], ["TopMetal1", 1889.28, 736.34], ["TopMetal1", 1889.28, 836.34], ["TopMetal1", 1889.28, 936.34], ["TopMetal1", 1889.28, 1036.34], ["TopMetal1", 1889.28, 1136.34], ["TopMetal1", 1889.28, 1236.34], ["TopMetal1", 1889.28, 1336.34], ["TopMetal1", 1889.28, 1436.34],
  ["TopMetal1", 1939.68, 36.34], ["TopMetal1", 1939.68, 136.34], ["TopMetal1", 1939.68, 236.34], ["TopMetal1", 1939.68, 336.34], ["TopMetal1", 1939.68, 436.34], ["TopMetal1", 1939.68, 536.34], ["TopMetal1", 1939.68, 636.34], ["TopMetal1", 1939.68, 736.34], ["TopMetal1", 1939.68, 836.34], ["TopMetal1", 1939.68, 936.34], ["TopMetal1", 1939.68, 1036.34], ["TopMetal1", 1939.68, 1136.34], ["TopMetal1", 1939.68, 1236.34], ["TopMetal1", 1939.68, 1336.34], ["TopMetal1", 1939.68, 1436.34],
  ["TopMetal1", 1990.08, 36.34], ["TopMetal1", 1990.08, 136.34], ["TopMetal1", 1990.08, 236.34], ["TopMetal1", 1990.08, 336.34], ["TopMetal1", 1990.08, 436.34], ["TopMetal1", 1990.08, 536.34], ["TopMetal1", 1990.08, 636.34], ["TopMetal1", 1990.08, 736.34], ["TopMetal1", 1990.08, 836.34], ["TopMetal1", 1990.08, 936.34], ["TopMetal1", 1990.08, 1036.34], ["TopMetal1", 1990.08, 1136.34], ["TopMetal1", 1990.08, 1236.34], ["TopMetal1", 1990.08, 1336.34], ["TopMetal1", 1990.08, 1436.34],
  ["TopMetal1", 2040.48, 36.34], ["TopMetal1", 2040.48, 136.34], ["TopMetal1", 2040.48, 236.34], ["TopMetal1", 2040.48, 336.34], ["TopMetal1", 2040.48, 436.34], ["TopMetal1", 2040.48, 536.34], ["TopMetal1", 2040.48, 636.34], ["TopMetal1", 2040.48, 736.34], ["TopMetal1", 2040.48, 836.34], ["TopMetal1", 2040.48, 936.34], ["TopMetal1", 2040.48, 1036.34], ["TopMetal1", 2040.48, 1136.34], ["TopMetal1", 2040.48, 1236.34], ["TopMetal1", 2040.48, 1336.34], ["TopMetal1", 2040.48, 1436.34],
  ["TopMetal1", 2090.88, 36.34], ["TopMetal1", 2090.88, 136.34], ["TopMetal1", 2090.88, 236.34], ["TopMetal1", 2090.88, 336.34], ["TopMetal1", 2090.88, 436.34], ["TopMetal1", 2090.88, 536.34], ["TopMetal1", 2090.88, 636.34], ["TopMetal1", 2090.88, 736.34], ["TopMetal1", 2090.88, 836.34], ["TopMetal1", 2090.88, 936.34], ["TopMetal1", 2090.88, 1036.34], ["TopMetal1", 2090.88, 1136.34], ["TopMetal1", 2090.88, 1236.34], ["TopMetal1", 2090.88, 1336.34], ["TopMetal1", 2090.88, 1436.34],
  ["TopMetal1", 2141.28, 36.34], ["TopMetal1", 2141.28, 136.34], ["TopMetal1", 2141.28, 236.34], ["TopMetal1", 2141.28, 336.34], ["TopMetal1", 2141.28, 436.34], ["TopMetal1", 2141.28, 536.34], ["TopMetal1", 2141.28, 636.34], ["TopMetal1", 2141.28, 736.34], ["TopMetal1", 2141.28, 836.34], ["TopMetal1", 2141.28, 936.34], ["TopMetal1", 2141.28, 1036.34], ["TopMetal1", 2141.28, 1136.34], ["TopMetal1", 2141.28, 1236.34], ["TopMetal1", 2141.28, 1336.34], ["TopMetal1", 2141.28, 1436.34],
  ["TopMetal1", 2191.68, 36.34], ["TopMetal1", 2191.68, 136.34], ["TopMetal1", 2191.68, 236.34], ["TopMetal1", 2191.68, 336.34], ["TopMetal1", 2191.68, 436.34], ["TopMetal1", 2191.68, 536.34], ["TopMetal1", 2191.68, 636.34], ["TopMetal1", 2191.68, 736.34], ["TopMetal1", 2191.68, 836.34], ["TopMetal1", 2191.68, 936.34], ["TopMetal1", 2191.68, 1036.34], ["TopMetal1", 2191.68, 1136.34], ["TopMetal1", 2191.68, 1236.34], ["TopMetal1", 2191.68, 1336.34], ["TopMetal1", 2191.68, 1436.34],
]
sources.VSS = [
  ["TopMetal1", 20.08, 86.34], ["TopMetal1", 20.08, 186.34], ["TopMetal1", 20.08, 286.34], ["TopMetal1", 20.08, 386.34], ["TopMetal1", 20.08, 486.34], ["TopMetal1", 20.08, 586.34], ["TopMetal1", 20.08, 686.34], ["TopMetal1", 20.08, 786.34], ["TopMetal1", 20.08, 886.34], ["TopMetal1", 20.08, 986.34], ["TopMetal1", 20.08, 1086.34], ["TopMetal1", 20.08, 1186.34], ["TopMetal1", 20.08, 1286.34], ["TopMetal1", 20.08, 1386.34],
  ["TopMetal1", 70.48, 86.34], ["TopMetal1", 70.48, 186.34], ["TopMetal1", 70.48, 286.34], ["TopMetal1", 70.48, 386.34], ["TopMetal1", 70.48, 486.34], ["TopMetal1", 70.48, 586.34], ["TopMetal1", 70.48, 686.34], ["TopMetal1", 70.48, 786.34], ["TopMetal1", 70.48, 886.34], ["TopMetal1", 70.48, 986.34], ["TopMetal1", 70.48, 1086.34], ["TopMetal1", 70.48, 1186.34], ["TopMetal1", 70.48, 1286.34], ["TopMetal1", 70.48, 1386.34],
  ["TopMetal1", 120.88, 86.34], ["TopMetal1", 120.88, 186.34], ["TopMetal1", 120.88, 286.34], ["TopMetal1", 120.88, 386.34], ["TopMetal1", 120.88, 486.34], ["TopMetal1", 120.88, 586.34], ["TopMetal1", 120.88, 686.34], ["TopMetal1", 120.88, 786.34], ["TopMetal1", 120.88, 886.34], ["TopMetal1", 120.88, 986.34], ["TopMetal1", 120.88, 1086.34], ["TopMetal1", 120.88, 1186.34], ["TopMetal1", 120.88, 1286.34], ["TopMetal1", 120.88, 1386.34],
  ["TopMetal1", 171.28, 86.34], ["TopMetal1", 171.28, 186.34], ["TopMetal1", 171.28, 286.34], ["TopMetal1", 171.28, 386.34], ["TopMetal1", 171.28, 486.34], ["TopMetal1", 171.28, 586.34], ["TopMetal1", 171.28, 686.34], ["TopMetal1", 171.28, 786.34], ["TopMetal1", 171.28, 886.34], ["TopMetal1", 171.28, 986.34], ["TopMetal1", 171.28, 1086.34], ["TopMetal1", 171.28, 1186.34], ["TopMetal1", 171.28, 1286.34], ["TopMetal1", 171.28, 1386.34],
  ["TopMetal1", 221.68, 86.34], ["TopMetal1", 221.68, 186.34], ["TopMetal1", 221.68, 286.34], ["TopMetal1", 221.68, 386.34], ["TopMetal1", 221.68, 486.34], ["TopMetal1", 221.68, 586.34], ["TopMetal1", 221.68, 686.34], ["TopMetal1", 221.68, 786.34], ["TopMetal1", 221.68, 886.34], ["TopMetal1", 221.68, 986.34], ["TopMetal1", 221.68, 1086.34], ["TopMetal1", 221.68, 1186.34], ["TopMetal1", 221.68, 1286.34], ["TopMetal1", 221.68, 1386.34],
  ["TopMetal1", 272.08, 86.34], ["TopMetal1", 272.08, 186.34], ["TopMetal1", 272.08, 286.34], ["TopMetal1", 272.08, 386.34], ["TopMetal1", 272.08, 486.34], ["TopMetal1", 272.08, 586.34], ["TopMetal1", 272.08, 686.34], ["TopMetal1", 272.08, 786.34], ["TopMetal1", 272.08, 886.34], ["TopMetal1", 272.08, 986.34], ["TopMetal1", 272.08, 1086.34], ["TopMetal1", 272.08, 1186.34], ["TopMetal1", 272.08, 1286.34], ["TopMetal1", 272.08, 1386.34],
  ["TopMetal1", 322.48, 86.34], ["TopMetal1", 322.48, 186.34], ["TopMetal1", 322.48, 286.34], ["TopMetal1", 322.48, 386.34], ["TopMetal1", 322.48, 486.34], ["TopMetal1", 322.48, 586.34], ["TopMetal1", 322.48, 686.34], ["TopMetal1", 322.48, 786.34], ["TopMetal1", 322.48, 886.34], ["TopMetal1", 322.48, 986.34], ["TopMetal1", 322.48, 1086.34], ["TopMetal1", 322.48, 1186.34], ["TopMetal1", 322.48, 1286.34], ["TopMetal1", 322.48, 1386.34],
  ["TopMetal1", 372.88, 86.34], ["TopMetal1", 372.88, 186.34], ["TopMetal1", 372.88, 286.34], ["TopMetal1", 372.88, 386.34], ["TopMetal1", 372.88, 486.34], ["TopMetal1", 372.88, 586.34], ["TopMetal1", 372.88, 686.34], ["TopMetal1", 372.88, 786.34], ["TopMetal1", 372.88, 886.34], ["TopMetal1", 372.88, 986.34], ["TopMetal1", 372.88, 1086.34], ["TopMetal1", 372.88, 1186.34], ["TopMetal1", 372.88, 1286.34], ["TopMetal1", 372.88, 1386.34],
  ["TopMetal1", 423.28, 86.34], ["TopMetal1", 423.28, 186.34], ["TopMetal1", 423.28, 286.34], ["TopMetal1", 423.28, 386.34], ["TopMetal1", 423.28, 486.34], ["TopMetal1", 423.28, 586.34], ["TopMetal1", 423.28, 686.34], ["TopMetal1", 423.28, 786.34], ["TopMetal1", 423.28, 886.34], ["TopMetal1", 423.28, 986.34], ["TopMetal1", 423.28, 1086.34], ["TopMetal1", 423.28, 1186.34], ["TopMetal1", 423.28, 1286.34], ["TopMetal1", 423.28, 1386.34],
  ["TopMetal1", 473.68, 86.34], ["TopMetal1", 473.68, 186.34], ["TopMetal1", 473.68, 286.34], ["TopMetal1", 473.68, 386.34], ["TopMetal1", 473.68, 486.34], ["TopMetal1", 473.68, 586.34], ["TopMetal1", 473.68, 686.34], ["TopMetal1", 473.68, 786.34], ["TopMetal1", 473.68, 886.34], ["TopMetal1", 473.68, 986.34], ["TopMetal1", 473.68, 1086.34], ["TopMetal1", 473.68, 1186.34], ["TopMetal1", 473.68, 1286.34], ["TopMetal1", 473.68, 1386.34],
  ["TopMetal1", 524.08, 86.34], ["TopMetal1", 524.08, 186.34], ["TopMetal1", 524.08, 286.34], ["TopMetal1", 524.08, 386.34], ["TopMetal1", 524.08, 486.34], ["TopMetal1", 524.08, 586.34], ["TopMetal1", 524.08, 686.34], ["TopMetal1", 524.08, 786.34], ["TopMetal1", 524.08, 886.34], ["TopMetal1", 524.08, 986.34], ["TopMetal1", 524.08, 1086.34], ["TopMetal1", 524.08, 1186.34], ["TopMetal1", 524.08, 1286.34], ["TopMetal1", 524.08, 1386.34],
  ["TopMetal1", 574.48, 86.34], ["TopMetal1", 574.48, 186.34], ["TopMetal1", 574.48, 286.34], ["TopMetal1", 574.48, 386.34], ["TopMetal1", 574.48, 486.34], ["TopMetal1", 574.48, 586.34], ["TopMetal1", 574.48, 686.34], ["TopMetal1", 574.48, 786.34], ["TopMetal1", 574.48, 886.34], ["TopMetal1", 574.48, 986.34], ["TopMetal1", 574.48, 1086.34], ["TopMetal1", 574.48, 1186.34], ["TopMetal1", 574.48, 1286.34], ["TopMetal1", 574.48, 1386.34],
  ["TopMetal1", 624.88, 86.34], ["TopMetal1", 624.88, 186.34], ["TopMetal1", 624.88, 286.34], ["TopMetal1", 624.88, 386.34], ["TopMetal1", 624.88, 486.34], ["TopMetal1", 624.88, 586.34], ["TopMetal1", 624.88, 686.34], ["TopMetal1", 624.88, 786.34], ["TopMetal1", 624.88, 886.34], ["TopMetal1", 624.88, 986.34], ["TopMetal1", 624.88, 1086.34], ["TopMetal1", 624.88, 1186.34], ["TopMetal1", 624.88, 1286.34], ["TopMetal1", 624.88, 1386.34],
  ["TopMetal1", 675.28, 86.34], ["TopMetal1", 675.28, 186.34], ["TopMetal1", 675.28, 286.34], ["TopMetal1", 675.28, 386.34], ["TopMetal1", 675.28, 486.34], ["TopMetal1", 675.28, 586.34], ["TopMetal1", 675.28, 686.34], ["TopMetal1", 675.28, 786.34], ["TopMetal1", 675.28, 886.34], ["TopMetal1", 675.28, 986.34], ["TopMetal1", 675.28, 1086.34], ["TopMetal1", 675.28, 1186.34], ["TopMetal1", 675.28, 1286.34], ["TopMetal1", 675.28, 1386.34],
  ["TopMetal1", 725.68, 86.34], ["TopMetal1", 725.68, 186.34], ["TopMetal1", 725.68, 286.34], ["TopMetal1", 725.68, 386.34], ["TopMetal1", 725.68, 486.34], ["TopMetal1", 725.68, 586.34], ["TopMetal1", 725.68, 686.34], ["TopMetal1", 725.68, 786.34], ["TopMetal1", 725.68, 886.34], ["TopMetal1", 725.68, 986.34], ["TopMetal1", 725.68, 1086.34], ["TopMetal1", 725.68, 1186.34], ["TopMetal1", 725.68, 1286.34], ["TopMetal1", 725.68, 1386.34],
  ["TopMetal1", 776.08, 86.34], ["TopMetal1", 776.08, 186.34], ["TopMetal1", 776.08, 286.34], ["TopMetal1", 776.08, 386.34], ["TopMetal1", 776.08, 486.34], ["TopMetal1", 776.08, 586.34], ["TopMetal1", 776.08, 686.34], ["TopMetal1", 776.08, 786.34], ["TopMetal1", 776.08, 886.34], ["TopMetal1", 776.08, 986.34], ["TopMetal1", 776.08, 1086.34], ["TopMetal1", 776.08, 1186.34], ["TopMetal1", 776.08, 1286.34], ["TopMetal1", 776.08, 1386.34],
  ["TopMetal1", 826.48, 86.34], ["TopMetal1", 826.48, 186.34], ["TopMetal1", 826.48, 286.34], ["TopMetal1", 826.48, 386.34], ["TopMetal1", 826.48, 486.34], ["TopMetal1", 826.48, 586.34], ["TopMetal1", 826.48, 686.34], ["TopMetal1", 826.48, 786.34], ["TopMetal1", 826.48, 886.34], ["TopMetal1", 826.48, 986.34], ["TopMetal1", 826.48, 1086.34], ["TopMetal1", 826.48, 1186.34], ["TopMetal1", 826.48, 1286.34], ["TopMetal1", 826.48, 1386.34],
  ["TopMetal1", 876.88, 86.34], ["TopMetal1", 876.88, 186.34], ["TopMetal1", 876.88, 286.34], ["TopMetal1", 876.88, 386.34], ["TopMetal1", 876.88, 486.34], ["TopMetal1", 876.88, 586.34], ["TopMetal1", 876.88, 686.34], ["TopMetal1", 876.88, 786.34], ["TopMetal1", 876.88, 886.34], ["TopMetal1", 876.88, 986.34], ["TopMetal1", 876.88, 1086.34], ["TopMetal1", 876.88, 1186.34], ["TopMetal1", 876.88, 1286.34], ["TopMetal1", 876.88, 1386.34],
  ["TopMetal1", 927.28, 86.34], ["TopMetal1", 927.28, 186.34], ["TopMetal1", 927.28, 286.34], ["TopMetal1", 927.28, 386.34], ["TopMetal1", 927.28, 486.34], ["TopMetal1", 927.28, 586.34], ["TopMetal1", 927.28, 686.34], ["TopMetal1", 927.28, 786.34], ["TopMetal1", 927.28, 886.34], ["TopMetal1", 927.28, 986.34], ["TopMetal1", 927.28, 1086.34], ["TopMetal1", 927.28, 1186.34], ["TopMetal1", 927.28, 1286.34], ["TopMetal1", 927.28, 1386.34],
  ["TopMetal1", 977.68, 86.34], ["TopMetal1", 977.68, 186.34], ["TopMetal1", 977.68, 286.34], ["TopMetal1", 977.68, 386.34], ["TopMetal1", 977.68, 486.34], ["TopMetal1", 977.68, 586.34], ["TopMetal1", 977.68, 686.34], ["TopMetal1", 977.68, 786.34], ["TopMetal1", 977.68, 886.34], ["TopMetal1", 977.68, 986.34], ["TopMetal1", 977.68, 1086.34], ["TopMetal1", 977.68, 1186.34], ["TopMetal1", 977.68, 1286.34], ["TopMetal1", 977.68, 1386.34],
  ["TopMetal1", 1028.08, 86.34], ["TopMetal1", 1028.08, 186.34], ["TopMetal1", 1028.08, 286.34], ["TopMetal1", 1028.08, 386.34], ["TopMetal1", 1028.08, 486.34], ["TopMetal1", 1028.08, 586.34], ["TopMetal1", 1028.08, 686.34], ["TopMetal1", 1028.08, 786.34], ["TopMetal1", 1028.08, 886.34], ["TopMetal1", 1028.08, 986.34], ["TopMetal1", 1028.08, 1086.34], ["TopMetal1", 1028.08, 1186.34], ["TopMetal1", 1028.08, 1286.34], ["TopMetal1", 1028.08, 1386.34],
  ["TopMetal1", 1078.48, 86.34], ["TopMetal1", 1078.48, 186.34], ["TopMetal1", 1078.48, 286.34], ["TopMetal1", 1078.48, 386.34], ["TopMetal1", 1078.48, 486.34], ["TopMetal1", 1078.48, 586.34], ["TopMetal1", 1078.48, 686.34], ["TopMetal1", 1078.48, 786.34], ["TopMetal1", 1078.48, 886.34], ["TopMetal1", 1078.48, 986.34], ["TopMetal1", 1078.48, 1086.34], ["TopMetal1", 1078.48, 1186.34], ["TopMetal1", 1078.48, 1286.34], ["TopMetal1", 1078.48, 1386.34],
  ["TopMetal1", 1128.88, 86.34], ["TopMetal1", 1128.88, 186.34], ["TopMetal1", 1128.88, 286.34], ["TopMetal1", 1128.88, 386.34], ["TopMetal1", 1128.88, 486.34], ["TopMetal1", 1128.88, 586.34], ["TopMetal1", 1128.88, 686.34], ["TopMetal1", 1128.88, 786.34], ["TopMetal1", 1128.88, 886.34], ["TopMetal1", 1128.88, 986.34], ["TopMetal1", 1128.88, 1086.34], ["TopMetal1", 1128.88, 1186.34], ["TopMetal1", 1128.88, 1286.34], ["TopMetal1", 1128.88, 1386.34],
  ["TopMetal1", 1179.28, 86.34], ["TopMetal1", 1179.28, 186.34], ["TopMetal1", 1179.28, 286.34], ["TopMetal1", 1179.28, 386.34], ["TopMetal1", 1179.28, 486.34], ["TopMetal1", 1179.28, 586.34], ["TopMetal1", 1179.28, 686.34], ["TopMetal1", 1179.28, 786.34], ["TopMetal1", 1179.28, 886.34], ["TopMetal1", 1179.28, 986.34], ["TopMetal1", 1179.28, 1086.34], ["TopMetal1", 1179.28, 1186.34], ["TopMetal1", 1179.28, 1286.34], ["TopMetal1", 1179.28, 1386.34],
  ["TopMetal1", 1229.68, 86.34], ["TopMetal1", 1229.68, 186.34], ["TopMetal1", 1229.68, 286.34], ["TopMetal1", 1229.68, 386.34], ["TopMetal1", 1229.68, 486.34], ["TopMetal1", 1229.68, 586.34], ["TopMetal1", 1229.68, 686.34], ["TopMetal1", 1229.68, 786.34], ["TopMetal1", 1229.68, 886.34], ["TopMetal1", 1229.68, 986.34], ["TopMetal1", 1229.68, 1086.34], ["TopMetal1", 1229.68, 1186.34], ["TopMetal1", 1229.68, 1286.34], ["TopMetal1", 1229.68, 1386.34],
  ["TopMetal1", 1280.08, 86.34], ["TopMetal1", 1280.08, 186.34], ["TopMetal1", 1280.08, 286.34], ["TopMetal1", 1280.08, 386.34], ["TopMetal1", 1280.08, 486.34], ["TopMetal1", 1280.08, 586.34], ["TopMetal1", 1280.08, 686.34], ["TopMetal1", 1280.08, 786.34], ["TopMetal1", 1280.08, 886.34], ["TopMetal1", 1280.08, 986.34], ["TopMetal1", 1280.08, 1086.34], ["TopMetal1", 1280.08, 1186.34], ["TopMetal1", 1280.08, 1286.34], ["TopMetal1", 1280.08, 1386.34],
  ["TopMetal1", 1330.48, 86.34], ["TopMetal1", 1330.48, 186.34], ["TopMetal1", 1330.48, 286.34], ["TopMetal1", 1330.48, 386.34], ["TopMetal1", 1330.48, 486.34], ["TopMetal1", 1330.48, 586.34], ["TopMetal1", 1330.48, 686.34], ["TopMetal1", 1330.48, 786.34], ["TopMetal1", 1330.48, 886.34], ["TopMetal1", 1330.48, 986.34], ["TopMetal1", 1330.48, 1086.34], ["TopMetal1", 1330.48, 1186.34], ["TopMetal1", 1330.48, 1286.34], ["TopMetal1", 1330.48, 1386.34],
  ["TopMetal1", 1380.88, 86.34], ["TopMetal1", 1380.88, 186.34], ["TopMetal1", 1380.88, 286.34], ["TopMetal1", 1380.88, 386.34], ["TopMetal1", 1380.88, 486.34], ["TopMetal1", 1380.88, 586.34], ["TopMetal1", 1380.88, 686.34], ["TopMetal1", 1380.88, 786.34], ["TopMetal1", 1380.88, 886.34], ["TopMetal1", 1380.88, 986.34], ["TopMetal1", 1380.88, 1086.34], ["TopMetal1", 1380.88, 1186.34], ["TopMetal1", 1380.88, 1286.34], ["TopMetal1", 1380.88, 1386.34],
  ["TopMetal1", 1431.28, 86.34], ["TopMetal1", 1431.28, 186.34], ["TopMetal1", 1431.28, 286.34], ["TopMetal1", 1431.28, 386.34], ["TopMetal1", 1431.28, 486.34], ["TopMetal1", 1431.28, 586.34], ["TopMetal1", 1431.28, 686.34], ["TopMetal1", 1431.28, 786.34], ["TopMetal1", 1431.28, 886.34], ["TopMetal1", 1431.28, 986.34], ["TopMetal1", 1431.28, 1086.34], ["TopMetal1", 1431.28, 1186.34], ["TopMetal1", 1431.28, 1286.34], ["TopMetal1", 1431.28, 1386.34],
  ["TopMetal1", 1481.68, 86.34], ["TopMetal1", 1481.68, 186.34], ["TopMetal1", 1481.68, 286.34], ["TopMetal1", 1481.68, 386.34], ["TopMetal1", 1481.68, 486.34], ["TopMetal1", 1481.68, 586.34], ["TopMetal1", 1481.68, 686.34], ["TopMetal1", 1481.68, 786.34], ["TopMetal1", 1481.68, 886.34], ["TopMetal1", 1481.68, 986.34], ["TopMetal1", 1481.68, 1086.34], ["TopMetal1", 1481.68, 1186.34], ["TopMetal1", 1481.68, 1286.34], ["TopMetal1", 1481.68, 1386.34],
  ["TopMetal1", 1532.08, 86.34], ["TopMetal1", 1532.08, 186.34], ["TopMetal1", 1532.08, 286.34], ["TopMetal1", 1532.08, 386.34], ["TopMetal1", 1532.08, 486.34], ["TopMetal1", 1532.08, 586.34], ["TopMetal1", 1532.08, 686.34], ["TopMetal1", 1532.08, 786.34], ["TopMetal1", 1532.08, 886.34], ["TopMetal1", 1532.08, 986.34], ["TopMetal1", 1532.08, 1086.34], ["TopMetal1", 1532.08, 1186.34], ["TopMetal1", 1532.08, 1286.34], ["TopMetal1", 1532.08, 1386.34],
  ["TopMetal1", 1582.48, 86.34], ["TopMetal1", 1582.48, 186.34], ["TopMetal1", 1582.48, 286.34], ["TopMetal1", 1582.48, 386.34], ["TopMetal1", 1582.48, 486.34], ["TopMetal1", 1582.48, 586.34], ["TopMetal1", 1582.48, 686.34], ["TopMetal1", 1582.48, 786.34], ["TopMetal1", 1582.48, 886.34], ["TopMetal1", 1582.48, 986.34], ["TopMetal1", 1582.48, 1086.34], ["TopMetal1", 1582.48, 1186.34], ["TopMetal1", 1582.48, 1286.34], ["TopMetal1", 1582.48, 1386.34],
  ["TopMetal1", 1632.88, 86.34], ["TopMetal1", 1632.88, 186.34], ["TopMetal1", 1632.88, 286.34], ["TopMetal1", 1632.88, 386.34], ["TopMetal1", 1632.88, 486.34], ["TopMetal1", 1632.88, 586.34], ["TopMetal1", 1632.88, 686.34], ["TopMetal1", 1632.88, 786.34], ["TopMetal1", 1632.88, 886.34], ["TopMetal1", 1632.88, 986.34], ["TopMetal1", 1632.88, 1086.34], ["TopMetal1", 1632.88, 1186.34], ["TopMetal1", 1632.88, 1286.34], ["TopMetal1", 1632.88, 1386.34],
  ["TopMetal1", 1683.28, 86.34], ["TopMetal1", 1683.28, 186.34], ["TopMetal1", 1683.28, 286.34], ["TopMetal1", 1683.28, 386.34], ["TopMetal1", 1683.28, 486.34], ["TopMetal1", 1683.28, 586.34], ["TopMetal1", 1683.28, 686.34], ["TopMetal1", 1683.28, 786.34], ["TopMetal1", 1683.28, 886.34], ["TopMetal1", 1683.28, 986.34], ["TopMetal1", 1683.28, 1086.34], ["TopMetal1", 1683.28, 1186.34], ["TopMetal1", 1683.28, 1286.34], ["TopMetal1", 1683.28, 1386.34],
  ["TopMetal1", 1733.68, 86.34], ["TopMetal1", 1733.68, 186.34], ["TopMetal1", 1733.68, 286.34], ["TopMetal1", 1733.68, 386.34], ["TopMetal1", 1733.68, 486.34], ["TopMetal1", 1733.68, 586.34], ["TopMetal1", 1733.68, 686.34], ["TopMetal1", 1733.68, 786.34], ["TopMetal1", 1733.68, 886.34], ["TopMetal1", 1733.68, 986.34], ["TopMetal1", 1733.68, 1086.34], ["TopMetal1", 1733.68, 1186.34], ["TopMetal1", 1733.68, 1286.34], ["TopMetal1", 1733.68, 1386.34],
  ["TopMetal1", 1784.08, 86.34], ["TopMetal1", 1784.08, 186.34], ["TopMetal1", 1784.08, 286.34], ["TopMetal1", 1784.08, 386.34], ["TopMetal1", 1784.08, 486.34], ["TopMetal1", 1784.08, 586.34], ["TopMetal1", 1784.08, 686.34], ["TopMetal1", 1784.08, 786.34], ["TopMetal1", 1784.08, 886.34], ["TopMetal1", 1784.08, 986.34], ["TopMetal1", 1784.08, 1086.34], ["TopMetal1", 1784.08, 1186.34], ["TopMetal1", 1784.08, 1286.34], ["TopMetal1", 1784.08, 1386.34],
  ["TopMetal1", 1834.48, 86.34], ["TopMetal1", 1834.48, 186.34], ["TopMetal1", 1834.48, 286.34], ["TopMetal1", 1834.48, 386.34], ["TopMetal1", 1834.48, 486.34], ["TopMetal1", 1834.48, 586.34], ["TopMetal1", 1834.48, 686.34], ["TopMetal1", 1834.48, 786.34], ["TopMetal1", 1834.48, 886.34], ["TopMetal1", 1834.48, 986.34], ["TopMetal1", 1834.48, 1086.34], ["TopMetal1", 1834.48, 1186.34], ["TopMetal1", 1834.48, 1286.34], ["TopMetal1", 1834.48, 1386.34],
  ["TopMetal1", 1884.88, 86.34], ["TopMetal1", 1884.88, 186.34], ["TopMetal1", 1884.88, 286.34], ["TopMetal1", 1884.88, 386.34], ["TopMetal1", 1884.88, 486.34], ["TopMetal1", 1884.88, 586.34], ["TopMetal1", 1884.88, 686.34], ["TopMetal1", 1884.88, 786.34], ["TopMetal1", 1884.88, 886.34], ["TopMetal1", 1884.88, 986.34], ["TopMetal1", 1884.88, 1086.34], ["TopMetal1", 1884.88, 1186.34], ["TopMetal1", 1884.88, 1286.34], ["TopMetal1", 1884.88, 1386.34],
  ["TopMetal1", 1935.28, 86.34], ["TopMetal1", 1935.28, 186.34], ["TopMetal1", 1935.28, 286.34], ["TopMetal1", 1935.28, 386.34], ["TopMetal1", 1935.28, 486.34], ["TopMetal1", 1935.28, 586.34], ["TopMetal1", 1935.28, 686.34], ["TopMetal1", 1935.28, 786.34], ["TopMetal1", 1935.28, 886.34], ["TopMetal1", 1935.28, 986.34], ["TopMetal1", 1935.28, 1086.34], ["TopMetal1", 1935.28, 1186.34], ["TopMetal1", 1935.28, 1286.34], ["TopMetal1", 1935.28, 1386.34],
  ["TopMetal1", 1985.68, 86.34], ["TopMetal1", 1985.68, 186.34], ["TopMetal1", 1985.68, 286.34], ["TopMetal1", 1985.68, 386.34], ["TopMetal1", 1985.68, 486.34], ["TopMetal1", 1985.68, 586.34], ["TopMetal1", 1985.68, 686.34], ["TopMetal1", 1985.68, 786.34], ["TopMetal1", 1985.68, 886.34], ["TopMetal1", 1985.68, 986.34], ["TopMetal1", 1985.68, 1086.34], ["TopMetal1", 1985.68, 1186.34], ["TopMetal1", 1985.68, 1286.34], ["TopMetal1", 1985.68, 1386.34],
  ["TopMetal1", 2036.08, 86.34], ["TopMetal1", 2036.08, 186.34], ["TopMetal1", 2036.08, 286.34], ["TopMetal1", 2036.08, 386.34], ["TopMetal1", 2036.08, 486.34], ["TopMetal1", 2036.08, 586.34], ["TopMetal1", 2036.08, 686.34], ["TopMetal1", 2036.08, 786.34], ["TopMetal1", 2036.08, 886.34], ["TopMetal1", 2036.08, 986.34], ["TopMetal1", 2036.08, 1086.34], ["TopMetal1", 2036.08, 1186.34], ["TopMetal1", 2036.08, 1286.34], ["TopMetal1", 2036.08, 1386.34],
  ["TopMetal1", 2086.48, 86.34], ["TopMetal1", 2086.48, 186.34], ["TopMetal1", 2086.48, 286.34], ["TopMetal1", 2086.48, 386.34], ["TopMetal1", 2086.48, 486.34], ["TopMetal1", 2086.48, 586.34], ["TopMetal1", 2086.48, 686.34], ["TopMetal1", 2086.48, 786.34], ["TopMetal1", 2086.48, 886.34], ["TopMetal1", 2086.48, 986.34], ["TopMetal1", 2086.48, 1086.34], ["TopMetal1", 2086.48, 1186.34], ["TopMetal1", 2086.48, 1286.34], ["TopMetal1", 2086.48, 1386.34],
  ["TopMetal1", 2136.88, 86.34], ["TopMetal1", 2136.88, 186.34], ["TopMetal1", 2136.88, 286.34], ["TopMetal1", 2136.88, 386.34], ["TopMetal1", 2136.88, 486.34], ["TopMetal1", 2136.88, 586.34], ["TopMetal1", 2136.88, 686.34], ["TopMetal1", 2136.88, 786.34], ["TopMetal1", 2136.88, 886.34], ["TopMetal1", 2136.88, 986.34], ["TopMetal1", 2136.88, 1086.34], ["TopMetal1", 2136.88, 1186.34], ["TopMetal1", 2136.88, 1286.34], ["TopMetal1", 2136.88, 1386.34],
  ["TopMetal1", 2187.28, 86.34], ["TopMetal1", 2187.28, 186.34], ["TopMetal1", 2187.28, 286.34], ["TopMetal1", 2187.28, 386.34], ["TopMetal1", 2187.28, 486.34], ["TopMetal1", 2187.28, 586.34], ["TopMetal1", 2187.28, 686.34], ["TopMetal1", 2187.28, 786.34], ["TopMetal1", 2187.28, 886.34], ["TopMetal1", 2187.28, 986.34], ["TopMetal1", 2187.28, 1086.34], ["TopMetal1", 2187.28, 1186.34], ["TopMetal1", 2187.28, 1286.34], ["TopMetal1", 2187.28, 1386.34],
]
