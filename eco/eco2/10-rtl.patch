diff --git a/doc/interface.rst b/doc/interface.rst
index d7a5163..77f2ee1 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -113,12 +113,16 @@
 28       loss                 a formatter reset or a dropped beat since the previous status
                               beat was written into the FIFO; a clk_core reset clears it
 29       reset                first status beat after a clk_core reset; counts are zero
-30       row saturation       reserved, 0
-31       column saturation    reserved, 0
+30       row saturation       a result component of stage 0, 1 or 2 of this image was
+                              clamped to -32,768 or 32,767
+31       column saturation    the same for stage 3, 4 or 5
 =======  ===================  ==============================================================
 
 Counts are captured when the end-of-image beat is accepted. The loss flag is
-sampled when the status beat is written into the FIFO.
+sampled when the status beat is written into the FIFO. The saturation flags
+are collected over the image's transform and cleared when the next image's
+transform starts, so a status beat reports exactly its own image. They are 0
+in the status beat after a clk_core reset.
 
 Resets
 ------
@@ -135,7 +139,7 @@
                           to the lost image or to earlier ones. ``fmt_valid`` is then low until the
                           flush and the clear pass have ended, and no stale entry is sent. The
                           first formatter beat afterwards is a status
-                          beat with the reset flag set.
+                          beat with the reset flag set and both saturation flags clear.
                           The reset clears the loss flag. That status beat has it set when a
                           formatter reset overlaps the clk_core reset or follows it before the
                           beat is written, and may have it set when one ended a few cycles before.
@@ -143,7 +147,8 @@
                           beats in the FIFO, a status beat among them, are discarded and not sent.
                           The transform goes on, and the beats it offers during the flush are
                           dropped, except a status beat, which is held until the flush ends.
-                          The next status beat written into the FIFO has the loss flag set.
+                          The next status beat written into the FIFO has the loss flag set, and
+                          its saturation flags are those of its image.
 Both low                  As for ``rst_core_n``; the loss flag of the first status beat is also set.
 ========================  ===========================================================================
 
@@ -180,4 +185,9 @@
                                                 alone. A clk_core reset's flush ends on clk_fmt
                                                 edges, so while clk_fmt is stopped the beat and
                                                 the next end-of-image beat wait.
+Saturation event while a status beat is sent    Not possible: an image's status beat is sent after the
+                                                last rounding of its transform and before the next
+                                                transform starts.
+Saturation event at the start of a transform    The flag is set; not reachable, because the first
+                                                rounding comes at least 9 cycles after the start.
 ==============================================  ========================================================
diff --git a/doc/specification.rst b/doc/specification.rst
index 76d1775..364be0a 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -284,6 +284,25 @@
 keeps the handshake rules of the interface description, section Correlator
 beats.
 
+The two saturation flags report whether any component was clamped in the
+image's row passes (stages 0 to 2) or in its column passes (stages 3 to 5).
+They are held in the rounder, next to the saturation events that set them:
+
+- A flag is set by every saturation event of its pass, one edge after the
+  event is registered.
+- Both flags are cleared at the edge after ``xform_start``, when the next
+  image's transform starts. An event at that edge would win, but none can
+  come then, because the first rounding of a transform is at least 9 cycles
+  after its start.
+- Between the last rounding of an image and the next transform start the
+  flags do not change. The status beat of the image is sent in that
+  interval, since the next end-of-image beat waits for it, so the flags need
+  no capture register. A status beat whose write a flush refuses is written
+  after the flush with the same flags; one already in the FIFO is discarded
+  by a formatter reset and not sent.
+- A clk_core reset clears both flags, so the status beat after it has them
+  at 0. A clk_fmt reset leaves them unchanged.
+
 Throughput
 ----------
 
@@ -375,8 +394,11 @@
 (``sg13g2_slgcp_1``) on every register group with an enable: each engine
 pipeline stage, the capture registers of each bank, the apodizer, the
 configuration registers, the output stage and the FIFO storage. The rounder
-has a separate gate for its saturation event flags, whose clock leaf has at
-most 6 sinks in the base design.
+has a separate gate for its saturation event registers and the two
+saturation flags, whose clock leaf has at most 6 sinks in the base design
+and 8 with the flags. Its enable includes ``xform_start`` as well as the
+rounding stage's activity, so that the flags can be cleared while no
+rounding runs.
 
 Unit interfaces
 ---------------
@@ -401,6 +423,10 @@
 ``stage_shift``        ingest, engine      12     right shift of stage k in bits 2k+1:2k (3 acts as 2)
 ``xform_done``         engine, ingest,     1      pulse in the cycle of the last write of stage 5
                        output
+``sat_row_flag``       engine, output      1      a component of a row pass was clamped since the
+                                                  transform started
+``sat_col_flag``       engine, output      1      a component of a column pass was clamped since the
+                                                  transform started
 ``pix_valid``          engine, output      1      pixel beat
 ``pix_data``           engine, output      64     pixel i in bits 16i+15:16i
 ``pix_index``          engine, output      12     {kv, ku} of the beat
@@ -632,13 +658,15 @@
 eco2       sticky saturation flags in status bits 30 and 31     changes 1, 2
 =========  ===================================================  ==============
 
-This document describes revision eco1.
+This document describes revision eco2.
 
 - Change 1, round half to even. In each of the eight components the
   increment changes from h to h and (r or t[0]), one OR-AND gate on the
   rounder's increment, with no register, port or clock gate added. The
   sticky bits were registered for this change in the base, and the rounder
   keeps at least 0.75 ns of setup slack in the base layout for the gate.
-- Change 2, sticky saturation flags. The rounder's saturation events exist
-  in the base design, and their gate's clock leaf has room for two more
-  flops.
+- Change 2, sticky saturation flags. Two flops are added on the rounder's
+  event gate, whose clock leaf had room for them, and join a scan chain of
+  clk_core. The gate's enable gains ``xform_start``, each flag takes one
+  AND-OR gate, and status bits 30 and 31 take the flags in place of zero, in
+  all about ten gates. No clock gate or clock is added.
diff --git a/rtl/stoat_engine.sv b/rtl/stoat_engine.sv
index 83e5e65..a9b924f 100644
--- a/rtl/stoat_engine.sv
+++ b/rtl/stoat_engine.sv
@@ -17,9 +17,9 @@ module stoat_engine
   output logic [INDEX_BITS-1:0] pix_index,
   input  logic [FIFO_PTR_BITS-1:0] out_free,
 
-  // saturation events
-  output logic sat_row_event,
-  output logic sat_col_event,
+  // saturation flags of the image
+  output logic sat_row_flag,
+  output logic sat_col_flag,
 
   // bank accesses through the crossbar
   output logic stage_read_valid,
@@ -618,13 +618,14 @@ module stoat_engine
     .rst_n(rst_n),
     .scan_en(scan_en),
     .active(token_q[8] || token_q[9]),
+    .start(xform_start),
     .row_pass(row_pass_q),
     .shift(shift_q),
     .scaled(scaled_q),
     .sticky(sticky_q),
     .result(rounded),
-    .sat_row_event(sat_row_event),
-    .sat_col_event(sat_col_event)
+    .sat_row_flag(sat_row_flag),
+    .sat_col_flag(sat_col_flag)
   );
 
   logic [3:0][COMPLEX_BITS-1:0] result;
diff --git a/rtl/stoat_img.sv b/rtl/stoat_img.sv
index b9c6338..0e0f1ce 100644
--- a/rtl/stoat_img.sv
+++ b/rtl/stoat_img.sv
@@ -90,12 +90,9 @@ module stoat_img
   logic [11:0] stage_shift;
   logic xform_done;
 
-  // saturation events, read by the status word's saturation flags only in
-  // the revision that adds them
-  /* verilator lint_off UNUSEDSIGNAL */
-  logic sat_row_event;
-  logic sat_col_event;
-  /* verilator lint_on UNUSEDSIGNAL */
+  // saturation flags of the image
+  logic sat_row_flag;
+  logic sat_col_flag;
 
   // engine to output stage
   logic pix_valid;
@@ -218,8 +215,8 @@ module stoat_img
     .pix_data(pix_data),
     .pix_index(pix_index),
     .out_free(out_free),
-    .sat_row_event(sat_row_event),
-    .sat_col_event(sat_col_event),
+    .sat_row_flag(sat_row_flag),
+    .sat_col_flag(sat_col_flag),
     .stage_read_valid(stage_read_valid),
     .stage_read_word(stage_read_word),
     .stage_read_data(stage_read_data),
@@ -238,6 +235,8 @@ module stoat_img
     .pix_index(pix_index),
     .out_free(out_free),
     .xform_done(xform_done),
+    .sat_row_flag(sat_row_flag),
+    .sat_col_flag(sat_col_flag),
     .eoi_accept(eoi_accept),
     .count_accepted(count_accepted),
     .count_malformed(count_malformed),
diff --git a/rtl/stoat_output.sv b/rtl/stoat_output.sv
index f29db32..cfca711 100644
--- a/rtl/stoat_output.sv
+++ b/rtl/stoat_output.sv
@@ -16,6 +16,8 @@ module stoat_output
   input  logic [INDEX_BITS-1:0] pix_index,
   output logic [FIFO_PTR_BITS-1:0] out_free,
   input  logic xform_done,
+  input  logic sat_row_flag,
+  input  logic sat_col_flag,
 
   // counts of the image from the ingest
   input  logic eoi_accept,
@@ -59,7 +61,7 @@ module stoat_output
 
   assign status_send = status_waiting_q && status_armed_q && !clear_active && !fifo_flushing
                        && !pix_valid && !(beat_valid_q && beat_last_q) && fifo_free > 5'(beat_valid_q);
-  assign status_word = {2'b00, status_reset_q, loss_q, status_counts_q};
+  assign status_word = {sat_col_flag, sat_row_flag, status_reset_q, loss_q, status_counts_q};
 
   // beat register
   logic beat_load;
diff --git a/rtl/stoat_rounder.sv b/rtl/stoat_rounder.sv
index 07e9a5c..b304ca5 100644
--- a/rtl/stoat_rounder.sv
+++ b/rtl/stoat_rounder.sv
@@ -4,13 +4,14 @@ module stoat_rounder (
   input  logic rst_n,
   input  logic scan_en,
   input  logic active,
+  input  logic start,
   input  logic row_pass,
   input  logic [1:0] shift,
   input  logic [7:0][19:0] scaled,
   input  logic [7:0] sticky,
   output logic [7:0][15:0] result,
-  output logic sat_row_event,
-  output logic sat_col_event
+  output logic sat_row_flag,
+  output logic sat_col_flag
 );
 
   logic [7:0] saturated;
@@ -58,16 +59,18 @@ module stoat_rounder (
     assign result[c] = saturated[c] ? {below, {15{above}}} : rounded;
   end
 
-  // Saturation events have their own gate, open while the rounding stage
-  // works and for one cycle after, so that two status flops can join its
-  // leaf. Nothing reads the events yet, so they are kept through synthesis.
-  (* keep *) logic sat_row_q;
-  (* keep *) logic sat_col_q;
+  // Saturation events and the image's sticky flags share a gate, open while
+  // the rounding stage works and for one cycle after. It also opens at the
+  // transform start, which is the only edge that clears the flags.
+  logic sat_row_q;
+  logic sat_col_q;
+  logic sat_row_flag_q;
+  logic sat_col_flag_q;
   logic event_clk;
 
   stoat_clock_gate u_event_gate (
     .clk(clk),
-    .enable(active | sat_row_q | sat_col_q),
+    .enable(active | sat_row_q | sat_col_q | start),
     .test_enable(scan_en),
     .gclk(event_clk)
   );
@@ -82,7 +85,18 @@ module stoat_rounder (
     end
   end
 
-  assign sat_row_event = sat_row_q;
-  assign sat_col_event = sat_col_q;
+  // an event in the cycle of the start is kept
+  always_ff @(posedge event_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sat_row_flag_q <= 1'b0;
+      sat_col_flag_q <= 1'b0;
+    end else begin
+      sat_row_flag_q <= sat_row_q | (sat_row_flag_q & ~start);
+      sat_col_flag_q <= sat_col_q | (sat_col_flag_q & ~start);
+    end
+  end
+
+  assign sat_row_flag = sat_row_flag_q;
+  assign sat_col_flag = sat_col_flag_q;
 
 endmodule
