Stoat-IMG interface
===================

Stoat-IMG has two streams: the correlator stream on clk_core, which carries
visibilities, configuration and end-of-image beats, and the formatter stream on
clk_fmt, which carries pixel beats and one status beat after each image. Both
use valid and ready, and a beat transfers on a rising edge of its clock where
valid and ready are both high. This page gives every port, the beat formats,
the configuration registers, the status word, what each reset does, and the
outcome wherever two requests can meet on one address or resource.

Ports
-----

=================  ====  =========  ========  ==================================================
Port               Dir   Bits       Clock     Function
=================  ====  =========  ========  ==================================================
``clk_core``       in    1                    core clock, 133 MHz
``rst_core_n``     in    1          async     core reset, active low
``clk_fmt``        in    1                    formatter clock, 100 MHz, asynchronous to clk_core
``rst_fmt_n``      in    1          async     formatter reset, active low
``cor_valid``      in    1          clk_core  correlator beat valid
``cor_ready``      out   1          clk_core  Stoat-IMG accepts the beat
``cor_data``       in    64         clk_core  lane 0 in bits 31:0, lane 1 in bits 63:32
``cor_side``       in    32         clk_core  beat type and coordinates or address
``fmt_valid``      out   1          clk_fmt   formatter beat valid
``fmt_ready``      in    1          clk_fmt   formatter accepts the beat
``fmt_data``       out   64         clk_fmt   four pixels, or the status word in bits 31:0
``fmt_index``      out   12         clk_fmt   {kv, ku} of the first pixel, 0 in a status beat
``fmt_last``       out   1          clk_fmt   status beat
``scan_en``        in    1          both      scan shift enable, also the clock gates' test enable
``scan_mode``      in    1          static    scan test mode, internal resets follow the pins
``scan_in``        in    8          both      chain inputs, chain 7 on clk_fmt
``scan_out``       out   8          both      chain outputs
=================  ====  =========  ========  ==================================================

``scan_en`` and ``scan_mode`` must be low in functional operation.

Correlator beats
----------------

The source keeps a beat on offer valid and unchanged until it is taken, and
raises ``cor_valid`` without waiting for ``cor_ready``; the block relies on
both. While a status beat waits to enter the FIFO, ``cor_ready`` rises only in
the cycle after a beat other than end of image has been offered, and falls in
the cycle after that beat is taken, so the input takes at most one beat every
second cycle. For this reason ``cor_ready`` is low for one cycle after the
first beat of a load that starts in the first ready cycle after a transform.
A source that waited for ``cor_ready`` would wait until the status beat is
written, and with ``rst_fmt_n`` held low, until the formatter reset ends.

``cor_side[31:30]`` gives the beat type.

=====  ==================  =========================================================
Type   Beat                Contents
=====  ==================  =========================================================
0      two visibilities    lane 0 and lane 1
1      one visibility      lane 0 only; lane 1 is ignored
2      configuration       address in ``cor_side[7:0]``, data in ``cor_data``
3      end of image        no contents; starts the transform
=====  ==================  =========================================================

For a visibility, lane l (0 or 1) has its sample in ``cor_data[32l+31:32l]``
(I in the low 16 bits, Q in the high 16 bits, two's complement) and its
coordinates in ``cor_side[15l+14:15l]``: q in bits 4:0, r in bits 9:5 and s in
bits 14:10 of that field, each a 5-bit two's complement number. Unused bits of
``cor_side`` are ignored.

Configuration
-------------

A configuration beat writes one register. It takes effect for every visibility
that follows it in the stream, and never during a transform, because the input
is not ready from the end-of-image beat until the transform's last write.

================  ============  ==========================================  ===============
Address           Register      Data                                        Reset value
================  ============  ==========================================  ===============
0x00 to 0x3F      window        entries 4n to 4n+3 from ``cor_data`` bits   32,768 (unity)
                                15:0, 31:16, 47:32 and 63:48
0x40              radius        R in ``cor_data[3:0]``                      15
0x41              stage shifts  stage k in ``cor_data[2k+1:2k]``, k = 0     0xAAA (2 each)
                                to 5; the value 3 acts as 2
0x42 to 0xFF      none          ignored
================  ============  ==========================================  ===============

A window beat (address n below 0x40) writes four entries into both window
tables and holds ``cor_ready`` low for the three cycles that the tables take
to accept them.

Formatter beats
---------------

An image gives 1,024 pixel beats and then one status beat. In a pixel beat
``fmt_last`` is 0, ``fmt_index`` is {kv[5:0], ku[5:0]}, and pixel i (i = 0 to
3) in ``fmt_data[16i+15:16i]`` is the real part of the image at (ku, kv + 16i),
a 16-bit two's complement value. kv is below 16 in every beat. The order of
the beats is set by the stage schedule in the specification. Every pixel of
the image appears in exactly one beat.

In a status beat ``fmt_last`` is 1, ``fmt_index`` is 0, ``fmt_data[63:32]``
is 0, and ``fmt_data[31:0]`` is the status word.

Status word
-----------

=======  ===================  ==============================================================
Bits     Field                Meaning
=======  ===================  ==============================================================
11:0     accepted             visibilities written into the image, saturating at 4,095
19:12    malformed            visibilities whose coordinates do not sum to zero, saturating
27:20    outside              visibilities outside the hexagon of radius R, saturating
28       loss                 a formatter reset or a dropped beat since the previous status
                              beat was written into the FIFO; a clk_core reset clears it
29       reset                first status beat after a clk_core reset; counts are zero
30       row saturation       reserved, 0
31       column saturation    reserved, 0
=======  ===================  ==============================================================

Counts are captured when the end-of-image beat is accepted. The loss flag is
sampled when the status beat is written into the FIFO.

Resets
------

========================  ===========================================================================
Event                     Outcome
========================  ===========================================================================
``rst_core_n`` low        The image in progress is lost and the configuration returns to its reset
                          values. ``cor_ready`` is low until the 256-cycle clear pass after release
                          has ended. The FIFO is flushed: beats at its head can still transfer,
                          unchanged and in order, at the first three clk_fmt rising edges after
                          ``rst_core_n`` falls (two request synchronizer stages, then the output
                          register; four edges where the first stage resolves late). They belong
                          to the lost image or to earlier ones. ``fmt_valid`` is then low until the
                          flush and the clear pass have ended, and no stale entry is sent. The
                          first formatter beat afterwards is a status
                          beat with the reset flag set.
                          The reset clears the loss flag. That status beat has it set when a
                          formatter reset overlaps the clk_core reset or follows it before the
                          beat is written, and may have it set when one ended a few cycles before.
``rst_fmt_n`` low         ``fmt_valid`` is low at once and stays low until the flush ends. The
                          beats in the FIFO, a status beat among them, are discarded and not sent.
                          The transform goes on, and the beats it offers during the flush are
                          dropped, except a status beat, which is held until the flush ends.
                          The next status beat written into the FIFO has the loss flag set.
Both low                  As for ``rst_core_n``; the loss flag of the first status beat is also set.
========================  ===========================================================================

A reset pin must stay low for at least one period of its own clock. No width
relative to the other clock is needed, because the FIFO flush is held until
the other side has acknowledged it.

Where requests meet
-------------------

==============================================  ========================================================
Case                                            Outcome
==============================================  ========================================================
Two visibilities of one beat at one lattice     Lane 1 is written after lane 0 and keeps its value.
point
Two beats with visibilities at one lattice      The later beat's value is kept.
point
Both lanes of a beat in one bank                Lane 0 is written first, lane 1 one cycle later;
                                                the beat costs at most one cycle of ``cor_ready``
                                                low. A lane dropped as malformed or outside the
                                                hexagon is not written and conflicts with nothing.
Configuration beat between visibilities         Applies to the visibilities after it only.
Window entry written and read in one beat       Not possible: a window beat writes the tables while
                                                no visibility is in the apodizer.
End-of-image beat while a status beat waits     Not accepted until that status beat is in the FIFO;
                                                visibility and configuration beats are still
                                                accepted, at most one every second cycle.
Stage read and write-back on one bank           Not possible: reads and writes of one cycle are in
                                                opposite halves of the banks.
Pixel beat offered while the FIFO flushes       Dropped; the loss flag is set.
Status beat while the FIFO flushes              Held until the flush ends, then written with the
                                                loss flag as bit 28 defines it: set after a
                                                formatter reset, clear after a clk_core reset
                                                alone. A clk_core reset's flush ends on clk_fmt
                                                edges, so while clk_fmt is stopped the beat and
                                                the next end-of-image beat wait.
==============================================  ========================================================
