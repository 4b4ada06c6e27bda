trace-01: the phases of the image interval in the workload run
===============================================================

This run traced the workload case of the testbench on the RTL and testbench
of commit 903d10d (release 1.1), to split the image interval into the phases
of the specification's throughput table. It used Verilator 5.046 with the
monitor below bound into the testbench. The monitor is not part of the
testbench and is not committed as a file; it is given here in full.

.. code-block:: text

   verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style \
     --top-module stoat_img_tb -Mdir obj <the files of design.json, in order> \
     tb/stoat_img_tb.sv tb/models/sg13g2_slgcp_1.v \
     $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
     $SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
     $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v probe.sv
   obj/Vstoat_img_tb +test=workload +period_ns=7.5

``$SRAM`` is the kit's ``libs.ref/sg13g2_sram/verilog`` folder. The monitor,
``probe.sv``:

.. code-block:: systemverilog

   // Phase trace of the workload case: prints, per image, the clk_core cycle of
   // each event of the throughput table and the formatter side's pixel span.
   module probe;
     longint core_cycle = 0;
     longint fmt_cycle = 0;
     logic ready_d = 0, last_stage_d = 0;
     longint eoi_at = -1, ready_low_from = -1;
     // formatter side
     longint first_pix = -1, last_pix = -1, idle_in_span = 0, beats = 0;
     always @(posedge stoat_img_tb.clk_core) begin
       core_cycle++;
       if (stoat_img_tb.cor_valid && stoat_img_tb.cor_ready && stoat_img_tb.dut.cor_side[31:30] == 2'd3) begin
         $display("PROBE %0d eoi_taken interval %0d", core_cycle, eoi_at < 0 ? 0 : core_cycle - eoi_at);
         eoi_at = core_cycle;
       end
       if (stoat_img_tb.dut.xform_start) $display("PROBE %0d xform_start", core_cycle);
       if (stoat_img_tb.dut.u_engine.last_stage_q && !last_stage_d) $display("PROBE %0d last_stage", core_cycle);
       if (stoat_img_tb.dut.xform_done) $display("PROBE %0d xform_done", core_cycle);
       if (stoat_img_tb.dut.u_output.status_send) $display("PROBE %0d status_send", core_cycle);
       if (stoat_img_tb.cor_ready && !ready_d) $display("PROBE %0d ready_rise low_for %0d", core_cycle, ready_low_from < 0 ? 0 : core_cycle - ready_low_from);
       if (!stoat_img_tb.cor_ready && ready_d) ready_low_from = core_cycle;
       ready_d = stoat_img_tb.cor_ready;
       last_stage_d = stoat_img_tb.dut.u_engine.last_stage_q;
     end
     always @(posedge stoat_img_tb.clk_fmt) begin
       fmt_cycle++;
       if (stoat_img_tb.fmt_valid && stoat_img_tb.fmt_ready && !stoat_img_tb.fmt_last) begin
         if (beats == 0) first_pix = fmt_cycle;
         beats++;
         last_pix = fmt_cycle;
       end else if (beats > 0 && beats < 1024) begin
         idle_in_span++;
       end
       if (stoat_img_tb.fmt_valid && stoat_img_tb.fmt_ready && stoat_img_tb.fmt_last) begin
         $display("PROBE fmt %0d beats, first to last %0d clk_fmt cycles, %0d without a beat", beats, last_pix - first_pix + 1, idle_in_span);
         beats = 0; idle_in_span = 0;
       end
     end
   endmodule
   bind stoat_img_tb probe p();

The run ended with BENCH PASS. Cycles are clk_core edges counted from the
start of the simulation.

==================================  =======  =======  =======
Event                               Image 1  Image 2  Image 3
==================================  =======  =======  =======
End-of-image beat taken             754      7,899    15,037
``xform_start``                     763      7,908    15,046
``last_stage_q`` rises (stage 5)    5,944    13,089   20,227
``xform_done``                      7,489    14,632   21,772
``cor_ready`` rises                 7,490    14,633   21,776
``u_output.status_send``            7,490    14,633   21,773
``cor_ready`` low after the beat    6,735    6,733    6,738
==================================  =======  =======  =======

The intervals between end-of-image beats are 7,145 and 7,138 cycles; the
first, the longest, is the workload run's ``FIGURE image_cycles`` (7,145 in
run release-03 too). It splits into 9 cycles to the transform start, 5,181
for stages 0 to 4, 1,545 for stage 5, 1 to ``cor_ready`` rising and 409 for
the next load (360 two-lane beats, one one-lane beat and the end-of-image
beat). On the formatter side each image's 1,024 pixel beats span 1,150
clk_fmt cycles, first and last included, and 126 of those cycles carry no
beat, with ``fmt_ready`` always high.

The run measured the workload case only, at the nominal periods; it did not
measure other radii, correlator gaps or formatter stalls.
