Stoat-IMG integration notes
===========================

Stoat-IMG is delivered as one flat hard block for a chip-level floorplan. This
page tells you what the block needs from the chip around it: supply, clocks,
resets, pin positions, timing budgets and test access. Port functions are in
the interface description, and the block's plan is in the specification.

Block outline
-------------

========================  =========================================
Item                      Value
========================  =========================================
Die                       2,244.96 x 1,496.88 um, 3.360 mm2
Core                      2,211.36 x 1,474.20 um, 3.260 mm2
Aspect ratio              1.5:1, long side east-west
Starting utilization      46.1% (cells with scan, plus macros)
Macros                    eight 256 x 64 and two 256 x 16 SRAMs
Signal layers             Metal1 to Metal5
Supply pins               TopMetal1 straps, VDD and VSS
Left to the chip          TopMetal2, over the whole block
========================  =========================================

The outline figures come from the floorplan stage of the run recorded as
``place-02`` in the run table. They are fixed at RTL freeze.

Pins
----

=====================  ============================  =========================
Group                  Edge                          Layer
=====================  ============================  =========================
``cor_*``              west, middle band             Metal3
``fmt_*``              east, middle band             Metal3
clocks and resets      west, lowest 30 um            Metal3
``scan_*``             south, under the west strip   Metal2
=====================  ============================  =========================

clk_core and rst_core_n enter at the southwest corner, next to the chip's
clock block. Keep the chip's clock route to that corner short, because the
block's own insertion delay budget of 3.0 ns is spent inside the block.

Supply
------

The block's grid is Metal1 rails under the standard-cell rows, Metal5 stripes
over the SRAMs that join their Metal4 supply pins, and TopMetal1 straps that
run north-south across the whole block, alternating VDD and VSS. The TopMetal1
straps are the block's supply pins. The chip must strap TopMetal2 east-west
across the block and drop vias to every TopMetal1 strap of the same net where
they cross.

The block's sign-off assumes chip TopMetal2 straps at a pitch of 100 um for
each net, VDD 25 um and VSS 75 um above the core's south edge, each feeding
every TopMetal1 strap of its net that it crosses. The block's static IR drop
limit of 3% of the supply on each rail is measured from those crossings, and
the final layout drops 1.21 mV (0.10%) on VDD and 1.23 mV (0.10%) on VSS with
the workload's activity (run signoff-02). The feed points are generated from
the floorplan's straps with ``make feed-points``, so a change of the chip's
strap pitch or offsets goes into ``scripts/feed_points.py`` and the points
are generated again.
Because drops add through the hierarchy, the chip's own grid down to the
TopMetal2 straps must be budgeted separately, so that the sum stays within the
chip's limit.

Clocks and resets
-----------------

==========  ==========  ===========  ===========================================
Clock       Period      Shift        Notes
==========  ==========  ===========  ===========================================
clk_core    7.5 ns      40 ns        insertion delay at most 3.0 ns, skew at most 0.6 ns
clk_fmt     10 ns       40 ns        asynchronous to clk_core
==========  ==========  ===========  ===========================================

Both resets are asynchronous, active low, and synchronized inside the block.
Each must be held low for at least one period of its own clock. You can reset
either domain alone: the interface description gives the outcome of each.

Port budgets
------------

The block meets its timing with these outside delays, counted from the mean
clock arrival at the block's registers. The chip must meet the remainder of
each period.

=================  ===============  ===============  ================
Ports              Input delay      Output delay     Load
=================  ===============  ===============  ================
``cor_*``          3.4 ns           3.4 ns           20 fF
``fmt_*``          4.0 ns           4.0 ns           20 fF
other ports        half the period  half the period  20 fF
any port, shift    10 ns            10 ns            20 fF
=================  ===============  ===============  ================

Every input is assumed to be driven by ``sg13g2_buf_4``.

Test
----

Scan is full and runs in eight chains at 25 MHz. Chains 0 to 6 are on
clk_core and chain 7 is on clk_fmt, so both clocks must be pulsed together in
shift and no lockup latch is needed between the chip's chains and the block's.
Set ``scan_mode`` high for the whole test, and ``scan_en`` high to shift. In
``scan_mode`` the block's internal resets follow the reset pins. The SRAMs'
built-in self-test pins are tied inactive inside the block.

Views
-----

The hand-off views are built by ``make`` from one checkout: GDS, LEF abstract,
Liberty timing model for each corner, the final netlist, SPEF for each corner,
and the SDC for each mode.
