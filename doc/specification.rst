Stoat-IMG specification
=======================

Stoat-IMG is the imager of a synthetic-aperture microwave radiometer
processor. It takes accumulated visibilities from the correlator of a
three-arm Y array, folds each one onto a 64 x 64 oblique lattice, weights it
by a circularly symmetric Kaiser-Bessel window, and transforms the lattice in
place with six radix-4 stages: three row passes along the lattice axis u and
three column passes along v. The real part of the result leaves through an
asynchronous FIFO to the formatter as a stream of 16-bit pixels, followed by a
status word for each image.

The block is one flat hard macro on IHP SG13G2, clocked at 133 MHz, of about
31,000 standard cells and ten single-port SRAMs. The hexagonal lattice and the
window follow "Efficient Fully-Digital Beamformer for Very-Large Non-Uniform
Arrays using Hexagonal Transformations", Section III (the hexagonal
transformation of a rectangular grid) and Section I (the Kaiser-Bessel
window). The beamforming application of that paper is background only.

Every figure that a test needs is stated once, in this document or in the
interface description. Port and register tables are in the interface
description.

Data flow
---------

.. code-block:: text

   cor_* --> ingest --> mapper --> apodizer --> crossbar --> 8 banks
                |                     |            ^   |
             config              window tables     |   v
                                                 engine (6 stages)
                                                       |
                                      output stage --> async FIFO --> fmt_*

========================  =====================  ===========================================================
Unit                      Module                 Function
========================  =====================  ===========================================================
Ingest and parser         ``stoat_ingest``       input handshake, beat types, configuration registers, live counters
Lattice mapper            ``stoat_mapper``       sum-zero and hexagon tests, fold onto the lattice, word and bank
Apodizer                  ``stoat_apodizer``     squared hexagonal radius, window lookup, I and Q weighting, two lanes
Butterfly engine          ``stoat_engine``       stage sequencer, radix-4 butterfly, twiddles, complex multipliers
Rounder                   ``stoat_rounder``      scaling, rounding and saturation of one stage result
Bank crossbar             ``stoat_crossbar``     bank select, conflict check, two read and two write word ports
Output stage              ``stoat_output``       pixel and status beats, status register, loss flag
Output FIFO               ``stoat_async_fifo``   clk_core to clk_fmt, Gray pointers, flush handshake
Wrappers                  ``stoat_bank_ram``,    SRAMs, clock gates and synchronizers
                          ``stoat_window_ram``,
                          ``stoat_clock_gate``,
                          ``stoat_sync``,
                          ``stoat_reset_sync``
Top                       ``stoat_img``          ports, reset synchronizers, unit instances
========================  =====================  ===========================================================

The package ``stoat_pkg`` holds ``ENGINE_WIDTH`` (samples per cycle) and the
shared widths. The engine is built for ``ENGINE_WIDTH`` = 4, which is the
planned width and gives the instance count nearest the 31,000 target (the
count at each width tried is in the run records).

Normal operation
----------------

An image is processed in three phases.

#. Load. Visibility beats are mapped, weighted and written into the banks, one
   16-bit I and Q sample (32 bits) into one half of a 64-bit bank word. Lattice
   points that receive no visibility stay zero. Configuration beats take
   effect in stream order between visibilities.
#. Transform. The end-of-image beat closes the load. Once the last load write
   is done, the engine runs six stages in place. ``cor_ready`` stays low from
   the end-of-image beat until the last write of stage 5.
#. Output. Stage 5 sends the real parts of its results to the output stage
   and writes zero behind every word it reads, so the banks are clear for the
   next image. After the last pixel beat the output stage sends the image's
   status beat. The next image can load while the FIFO drains.

After a reset of clk_core a clear pass writes zero to every bank word and
unity (32,768) to every window table entry, 256 cycles with ``cor_ready`` low,
and the output stage then sends a status beat with the reset flag set.

Lattice mapping
---------------

A visibility carries three 5-bit two's complement coordinates q, r and s
(-16 to 15). It is processed as follows, in this order:

#. If q + r + s is not 0 (as integers), the visibility is malformed. It is
   counted and dropped.
#. If max(\|q\|, \|r\|, \|s\|) is greater than the radius R, it is outside the
   hexagon. It is counted and dropped. Note that -16 is always outside,
   because R is at most 15.
#. Otherwise it is accepted and counted. Its lattice point is
   (u, v) = (q mod 64, r mod 64), and its squared hexagonal radius is
   rho2 = q*q + q*r + r*r, which is at most 225 and indexes the window table.

The lattice is periodic in both axes, so a negative coordinate folds to the
top of its axis: (q, r) = (0, -1) is (u, v) = (0, 63).

Memory organization
-------------------

The image occupies 2,048 words of 64 bits in eight banks of 256 words. A word
holds the two samples (u, v) and (u xor 32, v xor 32). The sample (u, v) lies
in word

   a = {v[4:0], u[5] xor v[5], u[4:0]}        (11 bits)

in the low half (bits 31:0) when v[5] is 0, and in the high half (bits 63:32)
when v[5] is 1. Within a half, I is in the low 16 bits and Q in the high 16
bits.

The bank of word a is

   bank[1:0] = (a[10] + a[9:8] + a[7:6] + a[5:4] + a[3:2] + a[1:0]) mod 4

   bank[2]   = bank[1] xor a[0]

and the address within the bank is {a[8:6], a[5:1]}. Enumeration over all
2,048 words gives exactly 256 words in each bank and a one-to-one map; the
model's self-test repeats that enumeration.

The two samples of a word always belong to two butterflies of the same stage
with the same twiddles. Every stage therefore reads four words (eight samples,
two butterflies) and writes the same four words back in place. For every pair
of every stage the four words lie in four different banks, two in banks 0 to 3
(half 0) and two in banks 4 to 7 (half 1). The model's self-test checks this
over all 3,072 pairs.

Apodizer arithmetic
-------------------

The window table has 256 entries of 16-bit unsigned weights, where 32,768 is
unity (weights up to 65,535/32,768 are allowed). For an accepted visibility
with weight w = window[rho2], each of I and Q becomes

   y = sat16((x * w + 16384) >> 15)

where ``>>`` is an arithmetic shift (floor), and sat16 clamps to -32,768 ..
32,767. Both lanes use the same table contents, held in two copies (one
256 x 16 SRAM per lane) and written together by configuration beats.

Transform arithmetic
--------------------

Stage k (0 to 5) transforms along u for k = 0, 1, 2 and along v for k = 3, 4,
5. Its digit position is d = 2 - (k mod 3), so that stages 0 and 3 combine
points 16 apart, stages 1 and 4 points 4 apart, and stages 2 and 5 adjacent
points (decimation in frequency, radix 4).

A butterfly takes the four samples x_m (m = 0 to 3) whose coordinate along
the stage's axis is c_m = base + m * 4^d, where base has its digit d zero and
the other coordinate is fixed. With n = base mod 4^d:

.. code-block:: text

   y0 = x0 +   x1 + x2 +   x3
   y1 = x0 + j x1 - x2 - j x3
   y2 = x0 -   x1 + x2 -   x3
   y3 = x0 - j x1 - x2 + j x3

The kernel is exp(+j 2 pi n k / 64), the image-synthesis direction of the
transform. Each y_m (18 bits a component) is multiplied by the twiddle W(e)
with e = m * n * 4^(2-d) mod 64:

   W(e) = C(e) + j S(e),  C(e) = round(16384 cos(2 pi e / 64)),
   S(e) = round(16384 sin(2 pi e / 64))

rounded to the nearest integer (no value lies on a half). W(0) is exactly
16,384, so the unmultiplied output y0, and every output of stages 2 and 5,
goes through the same scaling as a product with W(0). The full-precision
product z = y * W has the components

   z_re = y_re * C - y_im * S,   z_im = y_re * S + y_im * C

Each component is then scaled by the stage's right shift s (0, 1 or 2),
rounded half up and saturated:

   out = sat16((z + 2^(13+s)) >> (14+s))

A saturation event is any component that sat16 clamps. Events of stages 0 to
2 are row-pass events, those of stages 3 to 5 column-pass events.

The results out_m are written back to the coordinates c_m that x_m came from.
After stage 5, the sample at lattice position (u, v) holds the image pixel at
frequency (digitrev(u), digitrev(v)), where digitrev reverses the three base-4
digits of a 6-bit value. Stage 5 does not write results back. It sends the
real parts to the output stage and writes zero to both halves of each word it
read.

Provision for a change of rounding
   The rounder also receives, for each component, the below-half sticky bit:
   the OR of bits (12+s) down to 0 of z. It is computed in the multiply stage
   and registered with the product, and it is kept through synthesis although
   round half up does not use it. It is the one part of the base design that
   serves only a late change: a change to round half to even sets the
   increment to half and (sticky or lsb), where half is bit 13+s and lsb is bit
   14+s of z.

Stage schedule
--------------

Each stage processes its 512 butterfly pairs in the order p = 0 to 511. The
pair's representative butterfly A has v[5] = 0 in a row stage and u[5] = 0 in
a column stage. Its partner B is at A's coordinates xor (32, 32).

- Row stage: A is the row v = p[8:4]. The four bits of u other than its digit
  d are p[3:0], most significant first.
- Column stage: A is the column u = p[8:4]. The four bits of v other than its
  digit d are p[3:0], most significant first.

A pair's two words in banks 0 to 3 are read in one cycle (its read edge R)
and its two words in banks 4 to 7 in the next (R+1). Pairs start on every
second cycle, so reads alternate halves. Every word is written back exactly 9
cycles after it was read, so writes fall in the half opposite to the reads of
the same cycle and a full stage has no read-against-write conflict. The
pipeline, counted from the edge R at which the SRAMs of half 0 sample the
read address:

=======================================  ==================  ==========================
Step                                     Edge, half 0 / 1    Registers at
=======================================  ==================  ==========================
Address, bank select, conflict check     R-1 / R             crossbar
SRAM read (5.2 ns at the slow corner)    R+1 / R+2           capture flops at DOUT
Read crossbar, both mux levels           R+2 / R+3           spine (half 1 completes the gather)
Butterfly A, both adder levels           R+4                 spine
Butterfly B                              R+5                 spine
Twiddle multiply, two cycles             R+6 / R+7           spine (A / B)
Scale, round, saturate                   R+7 / R+8           spine (A / B)
Write crossbar, no register at the bank  R+9 / R+10          SRAM write edge
=======================================  ==================  ==========================

Read-to-write latency is 9 cycles for every word, within the limit of 10. A
stage starts only after the previous stage's last write (edge R+10 of its
last pair). In stages 0 to 4 pairs start on every second cycle without gaps,
so a stage takes 1,036 cycles: 1,024 for its pairs, one to register the map of
the first pair, and 11 to drain.

In stage 5 the sequencer starts a pair only when the FIFO holds at least two
free entries beyond the beats already in flight, and it keeps starts on even
cycles counted from the stage start, so a skipped slot never brings a read
against a write.

The crossbar stalls a later request by one cycle when two requests of the same
cycle meet on one bank. The schedule above never causes that. The load does:
when both lanes of a beat fall in one bank, lane 0 is written first and lane 1
one cycle later, and the beat costs at most one cycle of ``cor_ready`` low. A
lane dropped as malformed or outside the hexagon is not written, so it
conflicts with nothing. A later write to the same sample replaces an earlier
one (a duplicate visibility keeps its last value; within a beat, lane 1 is
later).

Output order and index
----------------------

Stage 5 produces two beats a pair, A's then B's, in pair order. A beat holds
the four results of one butterfly at column u and base row v (digit 0 of v
zero). Its index is

   fmt_index = {kv[5:0], ku[5:0]},  ku = digitrev(u),  kv = digitrev(v)

and pixel i (i = 0 to 3, in ``fmt_data[16i+15:16i]``) lies at the image
coordinates (ku, kv + 16 i). Note that kv is below 16 for every beat. The
beats of an image cover all 4,096 pixels once.

Status word
-----------

The output stage holds the status of the image being transformed in its
status register until that image's status beat enters the FIFO. The counts are
captured at the end-of-image beat, and the live counters then start again for
the next image. The loss flag is sampled when the status beat is written into
the FIFO and cleared by that write or by a clk_core reset. A new loss in the
same cycle takes priority and is kept for the next status beat. The bit
layout is in the interface description.

An end-of-image beat is not accepted while an earlier status beat is still
waiting to enter the FIFO. Visibility and configuration beats can still be
accepted then, at most one every second cycle. Both hold for a source that
keeps the handshake rules of the interface description, section Correlator
beats.

Throughput
----------

At ``ENGINE_WIDTH`` = 4 the image budget is 8,600 cycles. With R = 15 (721
visibilities in 361 beats), the correlator always valid, the formatter always
ready and clk_fmt at 100 MHz, the longest image interval of the workload run
splits as follows (run trace-01):

=================================================  ==========
Phase                                              Cycles
=================================================  ==========
Load: 361 beats, the end-of-image beat and stalls  409
End-of-image beat to transform start               9
Stages 0 to 4, 5 x 1,036 and the start cycle       5,181
Stage 5, paced by the FIFO's free entries          1,545
Transform end to ``cor_ready`` rising              1
Total                                              7,145
=================================================  ==========

The workload run of the testbench measures the total, the longest interval
between accepted end-of-image beats, and prints ``FIGURE image_cycles`` and
``FIGURE engine_width`` (7,145 in run release-03). Run trace-01 read the
phases from the same simulation with a monitor that is not part of the
testbench.

Stage 5 is paced by the FIFO's free entries as the write side counts them.
That count lags the reads by the read pointer's synchronizers, and the 16
entries do not cover that loop, so the FIFO runs empty about one clk_fmt cycle
in nine: the 1,024 pixel beats of an image span 1,150 clk_fmt cycles, 126 of
them without a beat. The status beat goes into the FIFO as the next load
starts.

Clocks, resets and modes
------------------------

=========  ===========  ============  =============================================
Clock      Functional   Scan shift    Domain
=========  ===========  ============  =============================================
clk_core   7.5 ns       40 ns         everything except the FIFO read side
clk_fmt    10 ns        40 ns         FIFO read side and the formatter port
=========  ===========  ============  =============================================

The clocks are asynchronous. Each reset pin asserts asynchronously and is
released through a ``stoat_reset_sync`` of its own domain (two stages). In
``scan_mode`` the internal resets follow the pins directly.

The FIFO is flushed whenever either domain is reset, through a request and
acknowledge handshake that acts on each domain's own clock edges:

- The write side (clk_core) holds its pointer at zero and drops every beat
  offered while a flush is in progress. A clk_core reset starts a flush
  request that stays asserted until the read side has acknowledged it, so a
  reset pulse of any width reaches the read side.
- The read side (clk_fmt) holds ``fmt_valid`` low and its pointer at zero from
  the clk_fmt edge at which it sees the request, and for five clk_fmt cycles
  after the request ends. The Gray write pointer passes through four
  synchronizer stages, two more than the request, so the read side never sees
  a stale pointer after a flush.
- A clk_fmt reset makes the write side flush, on clk_core edges, through the
  same handshake in the other direction. The write side then holds its
  pointer at zero, and drops beats, from the clk_core edge at which it sees
  the read side's request until five clk_core cycles after the request ends.
- The FIFO storage has no reset.

A reset of clk_core alone ends the image in progress and returns the
configuration to its reset values. ``fmt_valid`` falls within the few clk_fmt
edges that the interface description gives under Resets, the clear pass runs,
and the first beat after it is a status beat with the reset flag set, so the
formatter never joins a partial image to the next.

A reset of clk_fmt alone leaves the transform running. The output stage drops
beats until the flush has ended, and the next status beat written into the
FIFO has the loss flag set.

No port accepts a transfer while the logic behind it is in reset or in a
flush: ``cor_ready`` is low from reset until the clear pass ends, and
``fmt_valid`` is low while the read side is held.

Scan
----

Every flop is a scan flop (``sg13g2_sdfrbp_1``), inserted after synthesis and
stitched by placement into eight chains, ``scan_in[n]`` to ``scan_out[n]``.
Chains 0 to 6 are on clk_core and chain 7 on clk_fmt, so no lockup latch is
needed, and no chain ends on the first stage of a synchronizer. ``scan_en``
selects shift and also enables every clock gate through its test input.

Clock gating is hand-instantiated through ``stoat_clock_gate``
(``sg13g2_slgcp_1``) on every register group with an enable: each engine
pipeline stage, the capture registers of each bank, the apodizer, the
configuration registers, the output stage and the FIFO storage. The rounder
has a separate gate for its saturation event flags, whose clock leaf has at
most 6 sinks in the base design.

Unit interfaces
---------------

The signals between units are listed here so that each unit can be built and
tested on its own. All are on clk_core and active high unless named ``_n``.
A valid signal transfers in every cycle in which it is high, unless a ready
is listed for it.

=====================  ==================  =====  =========================================================
Signal                 From, to            Bits   Meaning
=====================  ==================  =====  =========================================================
``clear_active``       ingest, all         1      clear pass in progress (256 cycles after clk_core reset)
``clear_addr``         ingest, all         8      word written by the clear pass in every bank and table
``load_valid``         apodizer, crossbar  2      lane carries a weighted sample
``load_word``          apodizer, crossbar  2x11   word address a of the lane's sample
``load_high``          apodizer, crossbar  2      sample goes into the high half (v[5])
``load_sample``        apodizer, crossbar  2x32   Q in bits 31:16, I in bits 15:0
``load_ready``         crossbar, apodizer  1      registered; low in the cycle after a lane conflict, when
                                                  the lanes offered must be held
``xform_start``        ingest, engine      1      pulse: end of image reached and every load write done
``stage_shift``        ingest, engine      12     right shift of stage k in bits 2k+1:2k (3 acts as 2)
``xform_done``         engine, ingest,     1      pulse in the cycle of the last write of stage 5
                       output
``pix_valid``          engine, output      1      pixel beat
``pix_data``           engine, output      64     pixel i in bits 16i+15:16i
``pix_index``          engine, output      12     {kv, ku} of the beat
``out_free``           output, engine      5      free FIFO entries as the write side sees them, registered
``eoi_accept``         ingest, output      1      pulse: end-of-image beat accepted and counted
``count_accepted``     ingest, output      12     visibilities accepted in this image, saturating
``count_malformed``    ingest, output      8      malformed visibilities in this image, saturating
``count_outside``      ingest, output      8      visibilities outside the hexagon in this image, saturating
``status_waiting``     output, ingest      1      a status beat is held and not yet written into the FIFO
``fifo_write``         output, FIFO        1      write one entry
``fifo_entry``         output, FIFO        77     {last, index[11:0], data[63:0]}
``fifo_free``          FIFO, output        5      free entries seen by the write side
``fifo_flushing``      FIFO, output        1      write side held by a flush; writes are dropped
=====================  ==================  =====  =========================================================

The counts are valid in the cycle of ``eoi_accept``, which may come a few
cycles after the end-of-image beat, and include every visibility of the beats
accepted before it. ``xform_start``
follows ``eoi_accept`` once the apodizer pipeline and the crossbar hold no
load write.

Floorplan
---------

The block is a rectangle of aspect ratio 1.5:1, long side east-west. Its core
is sized for a starting utilization of 46%: the synthesized standard-cell area
with scan flops, plus the 801,710 um2 of the ten macros, over the core area.
The macros alone are

===================================  =====  ==================  ============
Macro                                Count  Size (um)           Area (um2)
===================================  =====  ==================  ============
RM_IHPSG13_1P_256x64_c2_bm_bist      8      784.48 x 118.78     745,456
RM_IHPSG13_1P_256x16_c2_bm_bist      2      236.80 x 118.78     56,254
===================================  =====  ==================  ============

The floorplan script computes the outline from the synthesized netlist. The
RTL is frozen (see RTL freeze), and the outline that it gives is fixed:

=========================  ==========================  ===============
Item                       Size                        Area (um2)
=========================  ==========================  ===============
Die                        2,244.96 x 1,496.88 um      3,360,436
Core                       2,211.36 x 1,474.20 um      3,259,987
Standard cells with scan   35,297 cells                700,700
Macros                     10 SRAMs                    801,699
=========================  ==========================  ===============

so the starting utilization is 46.09% and the die's aspect ratio 1.4998:1
(floorplan of run place-04, from the netlist of run synth-01).

The banks stand in two columns of four with a vertical spine of 280 um
between the columns and a corridor of 60 um between the east column and the
core edge. The plan's spine of 200 um and banks flush with the east edge
overflowed at the east ends of the channels (run place-01), so both were
widened. Every signal pin of a bank is on one long edge, so each bank is
placed unrotated (R0 or MX) with its pins facing a channel:

=========================  ===========  =============
Rows from north            Orientation  Pins face
=========================  ===========  =============
row 3, at the north edge   R0           channel P
channel P, about 240 um
row 2                      MX           channel P
middle band
row 1                      R0           channel Q
channel Q, about 240 um
row 0, at the south edge   MX           channel Q
=========================  ===========  =============

Channels P and Q are 240 um high and the middle band 519 um. Banks 0 to 3
(half 0, read together) line channel P and banks 4 to 7 line channel Q, so
each channel completes the first read-mux level of its own half and sends
only two words to the spine. Each channel holds the DOUT capture registers,
the first read-mux level, the 2:1 write muxes and the hold delay cells of its
four banks. Each capture register stands in one of the two rows next to its
SRAM's pin edge, straight across from its pin, so that every read net is one
short wire. It is moved there after global placement, with any buffer that the
placer put in the read net taken out. Every macro has a halo of 10 um. The engine fills
the spine and the centre of the middle band, where it meets both channels.
The sequencer, configuration and status logic sit in the west half of the
middle band, and the output stage and FIFO in its east half next to the
formatter pins. A west strip of 302 um holds the ingest, mapper and
apodizer, with the two window tables against the west edge facing each other
across a gap of 140 um (R0 above, MX below) that holds the apodizer and the
correlator pins. The rounder is placed with a density cap around it, so
that a later change of rounding finds room.

=================================  ====================================
Pins                               Edge
=================================  ====================================
``cor_*``                          west
``fmt_*``                          east
clocks and resets                  southwest corner
``scan_*``                         south
=================================  ====================================

Clock tree
----------

clk_core enters at the southwest corner, far from the banks and the engine.
A placed trunk of buffers, routed on Metal4 and Metal5, runs from the corner
to the centre of the bank field and splits into taps for channel P, channel
Q, the spine, the middle band and the west strip. Its wide-wire rule
``clock_trunk`` gives the trunk nets 0.4 um wires at 0.42 um spacing on
Metal4 and Metal5, twice the layers' minimum. Release 1.0 wrote the rule in a
form the tool did not take, so its trunk was routed at minimum width; the
project's trunk rule check now reads the rule and the width of every trunk
segment back from the routed database.

Below each tap and each clock gate the clock tree stage builds a tree of its
own, with the fewest levels that the fanout limit of 8 allows (IHP's limit
binds clock nets too): the loads are cut by location into groups of at most
8, each group gets a buffer at its centre, and the buffers are grouped the
same way until the net drives 8 or fewer. A gate whose loads spread over more
than 100 um drives one buffer beside it, since a gate is a weak driver. Each
tree buffer takes the smallest of sg13g2_buf_2, _4, _8 and _16 that drives
its load, the pins and the wire, within 25 fF a drive step, which gives
about 0.16 ns of slew at the slow corner. Release 1.0 used the tree builder's
binary tree, five or six levels of sg13g2_buf_16, which drew 16 mW of the
block's 86.3 mW on the workload (run release-02). The SRAM clock pins have a tap of their own
on the trunk's centre, ahead of every balance delay, below which the tree
stage groups them like any other load.
Each SRAM is then delayed, in steps of one buffer, until it is clocked
at least 0.05 ns and at most one step before the earliest register that
captures its outputs, so that no read loses time to its own clock. clk_fmt has
a short tree at the east end of the middle band.

The tree stage then skews whole gate groups for setup. A group whose
registers capture failing paths takes one more delay buffer at its gate, and
a group whose registers launch them gives one back. A launching group with no
delay buffer to give back hangs its gate one level higher, from the net that
feeds the tree buffer above it, where that net has room under the fanout
limit and is not a trunk net. The engine's product gate, with 420 registers
spread over most of the engine, is hung from the middle tap this way, 0.18 ns
earlier, because its paths into the scaled results are the longest of the
block (run rebuild-04). The leaf balance on global routes leaves such early
leaves where they are, as long as they stay later than the first SRAM clock
pin, so the skew does not grow.

The read path sets the budget. With no clock lead on the SRAMs it keeps
about 1.5 ns at the slow corner, by this estimate from the slow-corner
Liberty tables (the routed figure is in the run records):

=========================================  ========
Item                                       ns
=========================================  ========
Period                                     7.50
SRAM clock to output, slow, with 5% OCV    -5.47
Capture flop setup                         -0.15
Setup uncertainty                          -0.25
Clock OCV on the capture path              -0.15
Margin                                     1.48
=========================================  ========

Insertion delay (the latest arrival at any register or SRAM clock pin) must
be at most 3.0 ns and skew (the latest less the earliest arrival over the same
pins) at most 0.6 ns, at every corner. The sign-off tool reports the mean
register arrival and leaves macro pins out, so the project's clock script
measures both figures.

The clock script reads the project's own extraction and takes every arrival
late, with the 5% OCV derate of the constraints, so its insertion delay stands
about 0.14 ns above the nominal arrival at the slow corner. That derate is the
margin under the 3.0 ns limit. It covers the difference between the project's
extraction and the sign-off tool's, which on the layout of run signoff-02,
read once with each, was nil at the slow and typical corners (2.943 and
1.980 ns with both) and 0.055 ns at the fast corner (1.416 against 1.361 ns),
where the insertion delay is 1.6 ns below the limit. The routed ECO stage aims
at 2.95 ns and a skew of 0.5 ns, so that the last rounds of repair, which
reroute some clock nets, keep the figures under their limits.

Power grid
----------

The grid has Metal1 rails under the cell rows and TopMetal1 straps across
the whole block, which are the block's supply pins. Over each SRAM a macro
grid of Metal5 stripes crosses the SRAM's Metal4 supply stripes and ties VDD!
and VDDARRAY! to VDD. Metal5 carries no straps over the standard cells: Metal5
runs east-west like the rails, so straps there would block the rails' via
stacks up to TopMetal1. TopMetal2 is left to the chip. Static IR drop must be at
most 3% of the supply on each rail, fed from the chip's TopMetal2 crossings
that the integration notes state.

RTL freeze
----------

The RTL of commit e33b7a9 is frozen, with the outline given under Floorplan.
The routed runs called for no change to it: every miss that they showed
(slew on nets routed round the SRAM rows, SRAM read paths, a few tens of
picoseconds of setup) is a matter of the layout and is worked on there. Any
later change to the RTL needs a reason from a report, a review or a failing
test, and is made on the routed database as a late change.

Netlist freeze
--------------

The netlist of commit 2ddcb0f is frozen: the base layout that ``make
signoff`` builds at that commit, which the release run release-01 built from
an empty build folder and judged SIGNOFF PASS. Its floorplan, macros, power
grid and clock tree are fixed from here on, and any later change is a late
change on that routed database. The freeze first stood at commit 0d09354
(the layout of run rebuild-03, signed off by run signoff-04), whose clock
report read a slow-corner clk_core insertion delay of 3.027 ns against
3.0 ns. Commit 2ddcb0f adds one stage after the routed rounds: a repeater
half way along the clock trunk, which takes every clk_core sink earlier by
the same time and leaves the rest of the layout as it was (run trunk-01).

Release 1.1 reopened the freeze below the floorplan for power: the RTL,
synthesis, floorplan, macros, pins and grid are unchanged, and the clock
tree, the routing and the late changes were made again. The base layout that
``make signoff`` builds at commit 8ac6a53 (run release-03) is frozen in its
place, and ECO 1 and ECO 2 start from it.

Late changes
------------

After netlist freeze the floorplan, macros, grid and clock tree stay fixed.
Each change is a script on the routed database that adds or moves at most 300
instances, and new flops join existing clock leaves and scan chains. Two
changes are provided for in the base design:

- Round half to even at every stage. The rounder receives each component's
  registered below-half sticky bit, and the change sets the increment to half
  and (sticky or lsb). The rounder keeps at least 0.75 ns of setup slack in
  the base layout for it.
- Sticky row-pass and column-pass saturation flags in status bits 30 and 31.
  The rounder's saturation events exist in the base design, and their gate's
  clock leaf has room for two more flops.
