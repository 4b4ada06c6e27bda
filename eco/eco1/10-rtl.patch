diff --git a/doc/specification.rst b/doc/specification.rst
index 3928d8e..76d1775 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -173,9 +173,16 @@
    z_re = y_re * C - y_im * S,   z_im = y_re * S + y_im * C
 
 Each component is then scaled by the stage's right shift s (0, 1 or 2),
-rounded half up and saturated:
+rounded to the nearest integer with a tie going to the even one, and
+saturated:
 
-   out = sat16((z + 2^(13+s)) >> (14+s))
+   t = z >> (14+s),  h = bit 13+s of z,  r = 1 if any of bits 12+s to 0 of z is 1
+
+   out = sat16(t + (h and (r or t[0])))
+
+so that 2.5 becomes 2, 3.5 becomes 4 and -2.5 becomes -2. Round half up, the
+rounding of the base revision, adds h alone and differs only where h is 1 and
+r and t[0] are both 0.
 
 A saturation event is any component that sat16 clamps. Events of stages 0 to
 2 are row-pass events, those of stages 3 to 5 column-pass events.
@@ -187,14 +194,12 @@
 real parts to the output stage and writes zero to both halves of each word it
 read.
 
-Provision for a change of rounding
-   The rounder also receives, for each component, the below-half sticky bit:
-   the OR of bits (12+s) down to 0 of z. It is computed in the multiply stage
-   and registered with the product, and it is kept through synthesis although
-   round half up does not use it. It is the one part of the base design that
-   serves only a late change: a change to round half to even sets the
-   increment to half and (sticky or lsb), where half is bit 13+s and lsb is bit
-   14+s of z.
+Sticky bit
+   The rounder receives r for each component as a registered sticky bit. It
+   is computed in the multiply stage from the full product and registered
+   with bits 32:13 of z. Because it covers bits 12+s down to 0, it already
+   includes the one or two low bits of the rounder's input that a shift of 1
+   or 2 drops, so the rounder needs only h and t[0] besides it.
 
 Stage schedule
 --------------
@@ -615,13 +620,25 @@
 
 After netlist freeze the floorplan, macros, grid and clock tree stay fixed.
 Each change is a script on the routed database that adds or moves at most 300
-instances, and new flops join existing clock leaves and scan chains. Two
-changes are provided for in the base design:
-
-- Round half to even at every stage. The rounder receives each component's
-  registered below-half sticky bit, and the change sets the increment to half
-  and (sticky or lsb). The rounder keeps at least 0.75 ns of setup slack in
-  the base layout for it.
-- Sticky row-pass and column-pass saturation flags in status bits 30 and 31.
-  The rounder's saturation events exist in the base design, and their gate's
-  clock leaf has room for two more flops.
+instances, and new flops join existing clock leaves and scan chains. Each
+change is a patch to the RTL and documents of the base, applied to a copy,
+and the changed layout must be proved equivalent to the patched RTL.
+
+=========  ===================================================  ==============
+Revision   Change                                               Contains
+=========  ===================================================  ==============
+base       none                                                 frozen RTL
+eco1       round half to even at every stage                    change 1
+eco2       sticky saturation flags in status bits 30 and 31     changes 1, 2
+=========  ===================================================  ==============
+
+This document describes revision eco1.
+
+- Change 1, round half to even. In each of the eight components the
+  increment changes from h to h and (r or t[0]), one OR-AND gate on the
+  rounder's increment, with no register, port or clock gate added. The
+  sticky bits were registered for this change in the base, and the rounder
+  keeps at least 0.75 ns of setup slack in the base layout for the gate.
+- Change 2, sticky saturation flags. The rounder's saturation events exist
+  in the base design, and their gate's clock leaf has room for two more
+  flops.
diff --git a/rtl/stoat_engine.sv b/rtl/stoat_engine.sv
index 317892d..83e5e65 100644
--- a/rtl/stoat_engine.sv
+++ b/rtl/stoat_engine.sv
@@ -588,10 +588,10 @@ module stoat_engine
     end
   end
 
-  // product registers, with the sticky bits kept for a change of rounding
+  // product registers and below-half sticky bits
   logic sum_clk;
   logic [7:0][19:0] scaled_q;
-  (* keep *) logic [7:0] sticky_q;
+  logic [7:0] sticky_q;
 
   stoat_clock_gate u_sum_gate (
     .clk(clk),
diff --git a/rtl/stoat_rounder.sv b/rtl/stoat_rounder.sv
index 63f875c..07e9a5c 100644
--- a/rtl/stoat_rounder.sv
+++ b/rtl/stoat_rounder.sv
@@ -7,7 +7,7 @@ module stoat_rounder (
   input  logic row_pass,
   input  logic [1:0] shift,
   input  logic [7:0][19:0] scaled,
-  (* keep *) input logic [7:0] sticky,
+  input  logic [7:0] sticky,
   output logic [7:0][15:0] result,
   output logic sat_row_event,
   output logic sat_col_event
@@ -15,8 +15,9 @@ module stoat_rounder (
 
   logic [7:0] saturated;
 
-  // Each scaled input is bits 32:13 of a product z. The output is
-  // sat16((z + 2^(13+s)) >> (14+s)), with the shift value 3 acting as 2.
+  // Each scaled input is bits 32:13 of a product z, and its sticky bit is the
+  // OR of bits 12+s down to 0 of z. The output is z / 2^(14+s) rounded half to
+  // even and saturated, with the shift value 3 acting as 2.
   for (genvar c = 0; c < 8; c++) begin : g_component
     logic signed [19:0] value;
     logic signed [19:0] shifted;
@@ -26,9 +27,7 @@ module stoat_rounder (
     logic [15:0] rounded;
     logic above;
     logic below;
-    /* verilator lint_off UNUSEDSIGNAL */
-    (* keep *) logic below_half;
-    /* verilator lint_on UNUSEDSIGNAL */
+    logic below_half;
 
     assign value = scaled[c];
     assign below_half = sticky[c];
@@ -42,10 +41,11 @@ module stoat_rounder (
       endcase
     end
 
-    // round half up
+    // Round half to even. The sticky bit already covers the bits of scaled
+    // that the shift drops, so the kept LSB is the only other input.
     assign truncated = shifted >>> 1;
     assign half = shifted[0];
-    assign increment = half;
+    assign increment = half & (below_half | truncated[0]);
     assign rounded = truncated[15:0] + 16'(increment);
 
     // Find saturation from the truncated value, beside the increment rather
