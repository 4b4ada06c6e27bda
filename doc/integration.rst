Stoat-IMG integration notes
===========================

Stoat-IMG is delivered as one flat hard block for a chip-level floorplan, in
three revisions built from one checkout. Its port functions are in the
interface description, and its plan is in the specification.

These notes describe release 1.1, whose layouts commit 8ac6a53 builds.
Each figure on this page names the run that made it (see Stoat-IMG runs).
The layouts, their views and the checks on them are those of run
release-03, which built all three revisions with ``make signoff`` from a
clean clone. Release 1.1 rebuilt the clock tree, placement's last steps and
the routing, so the figures that depend on them (clock arrivals, timing
model arcs, clock-to-output, current density) are given again below. Where a
paragraph still names run release-02, its figure is release 1.0.1's and was
not compared on the new layouts; the views' own checks passed on them
(run release-03).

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

The outline figures come from the floorplan stage of run place-04, the
first floorplan of the frozen RTL, and the layouts of run release-01 have the
same outline. They are fixed at RTL freeze, and the late changes keep them.

Pins
----

The block has 199 signal pins and the two supply pins. Each signal pin is a
Metal3 (west and east edges) or Metal2 (south edge) shape of 0.2 x 0.72 um on
the edge of the outline. Positions are pin centres in microns from the
block's southwest corner, measured along the edge (y on the west and east
edges, x on the south edge). No pin is on the north edge.

.. The table below is the output of scripts/views/check_abstract.tcl on the
   base revision's abstract. Regenerate it with make views and do not edit it.

====================  =====  =========  =======  =====  ======================
Port                  Width  Direction  Layer    Edge   Span along the edge
====================  =====  =========  =======  =====  ======================
``clk_core``          1      input      Metal3   west   38.64 um
``rst_core_n``        1      input      Metal3   west   39.48 um
``rst_fmt_n``         1      input      Metal3   west   40.32 um
``clk_fmt``           1      input      Metal3   west   41.16 um
``cor_side``          32     input      Metal3   west   708.12 to 788.76 um
``cor_data``          64     input      Metal3   west   709.80 to 789.60 um
``cor_ready``         1      output     Metal3   west   719.04 um
``cor_valid``         1      input      Metal3   west   770.28 um
``scan_out``          8      output     Metal2   south  57.60 to 64.32 um
``scan_in``           8      input      Metal2   south  65.28 to 72.00 um
``scan_en``           1      input      Metal2   south  277.44 um
``scan_mode``         1      input      Metal2   south  278.40 um
``fmt_index``         12     output     Metal3   east   688.80 to 779.52 um
``fmt_last``          1      output     Metal3   east   716.52 um
``fmt_data``          64     output     Metal3   east   717.36 to 780.36 um
``fmt_valid``         1      output     Metal3   east   747.60 um
``fmt_ready``         1      input      Metal3   east   748.44 um
====================  =====  =========  =======  =====  ======================

The bits of ``cor_data`` and ``cor_side`` are interleaved over the same
stretch of the west edge, as are ``fmt_data`` and ``fmt_index`` on the east
edge. ``stoat_img_pins.csv`` among the views gives every bit. Both clocks and
both resets enter on the west edge, 39 to 41 um above the southwest corner and
next to the chip's clock block. clk_fmt enters there although its own tree is
at the east end of the block.

The abstract obstructs Metal1 to TopMetal1 over the box of the block's
shapes, which ends at y = 1,486.17 um. The top 10.7 um of the outline holds
no metal of the block and is not obstructed, so your router may use it.

Each signal pin of the abstract carries the antenna figures of the cells
behind it, on the pin's own layer, from the kit's cell abstracts (run
release-02, equal on all three revisions):

==============================  ==============================  ===================
Pins                            Figure                          Range
==============================  ==============================  ===================
112 inputs                      ``ANTENNAGATEAREA``, the gate   0.1092 to
                                area that the pin's net         1.4508 um2
                                reaches inside the block
26 of those inputs, with an     ``ANTENNADIFFAREA`` as well,    2.0154 um2
``sg13g2_antennanp`` diode      the diode's diffusion
87 outputs                      ``ANTENNADIFFAREA``, the        0.2992 to
                                driver's diffusion area         0.7086 um2
==============================  ==============================  ===================

Every port net ends at its first cell, one gate or one driver, so the
figures are those of one cell and, where there is one, its diode. OpenROAD's
``check_antennas`` on a chip that holds the abstract reads these figures. It
checks your wire to each input against the gate behind the pin, and credits
the driver or diode behind a pin as it does for a standard cell. It ignores
the ``LAYER`` given with a figure and any partial metal area, so it does not
see the block's own wire between the pin and the first cell. On some inputs
that wire already uses most of the cumulative ratio limit of 200
(``cor_side[1]`` reaches 186 at Metal3, which leaves about 7 um of Metal3 for
your wire). The outputs and the 26 inputs with a diode need nothing more.
Put an antenna diode beside each chip net that reaches one of the other 86
inputs (the clocks, the resets, ``scan_en``, ``scan_mode``, ``scan_in``,
``cor_valid``, 58 bits of ``cor_data`` and 13 of ``cor_side``), or check
antennas on the merged GDS. ``make views`` reads the figures back and fails
on a signal pin without them.

Supply
------

The block's grid is Metal1 rails under the standard-cell rows, Metal5 stripes
over the SRAMs that join their Metal4 supply pins, and TopMetal1 straps that
run north-south across the whole block, alternating VDD and VSS. The TopMetal1
straps are the block's supply pins:

======  ======  ========  ========  ===================================
Net     Straps  Width     Pitch     Centres (x from the west edge)
======  ======  ========  ========  ===================================
VDD     44      2.2 um    50.4 um   31.20 to 2,198.40 um
VSS     44      2.2 um    50.4 um   26.80 to 2,194.00 um
======  ======  ========  ========  ===================================

Each strap runs from y = 11.1 um to y = 1,485.8 um. You must strap TopMetal2
east-west across the block and drop vias to every TopMetal1 strap of the same
net where they cross.

The block's sign-off assumes chip TopMetal2 straps at a pitch of 100 um for
each net, VDD 25 um and VSS 75 um above the core's south edge (at y =
11.34 um). That gives 15 VDD straps (y = 36.34 to 1,436.34 um) and 14 VSS
straps (y = 86.34 to 1,386.34 um), and 660 VDD and 616 VSS feed points, one
at each crossing with a TopMetal1 strap of the same net. The block's static
IR drop limit of 3% of the supply on each rail is measured from those
crossings. With the workload's activity the sign-off tool reads 0.123%
(1.47 mV) on the base and 0.128% (1.54 mV) on both late changes, the worst
rail of each (run release-01). The feed points are
generated from the floorplan's straps with ``make feed-points``, so a change
of the chip's strap pitch or offsets goes into ``scripts/feed_points.py`` and
the points are generated again. Because drops add through the hierarchy, the
chip's own grid down to the TopMetal2 straps must be budgeted separately, so
that the sum stays within the chip's limit.

Current density
---------------

``make signoff`` checks current density on every revision against the DC
average limits of the SG13G2 Process Specification, section 2.15, which hold
for 11 years at 105 C. The supply check takes the current of every segment
of the VDD and VSS grids from the sign-off's drop analysis (typical corner,
the workload's activity, 74.1 mW on the base) and each segment's width or via cut count
from the layout. The clock check takes each clock net's extracted
capacitance at every corner, moves C V through the narrowest wire of each
layer and the smallest via of each cut layer on every edge, and judges the
average current in each direction, C V f. The supply check runs a second
time on a drop analysis of the project's own at the fast corner (1.32 V,
-40 C, the fast extraction), where the block draws the most current. Worst
ratios of current to limit (run release-03, base / ECO 1 / ECO 2):

============================  ==========================  ==================================
Element                       Ratio, typical / fast       Where
============================  ==========================  ==================================
Metal1 rails, 0.44 um         0.206 / 0.207 (base)        VDD, x = 1,483 um, y = 748.4 um
                              0.211 / 0.211 (ECO 1)
                              0.211 / 0.211 (ECO 2)
Metal1 cell supply pins       0.112 / 0.117 at most       beside clock buffers of the engine
Via1 to Via4 stacks           0.026 / 0.027 at most       VDD, x = 1,342 um, y = 612.4 um
Metal5 and TopMetal1 straps   0.009 at most
Clock nets, average current   0.217, every revision       ``clock_tree_42422865``, single-cut
                                                          Via4, fast corner
============================  ==========================  ==================================

Release 1.0.1 stood at 0.310 (typical) and 0.295 (fast, run power-01) on the
Metal1 cell supply pins, and at 0.255 on the clock nets.

The kit gives no RMS or peak limit, so the clock nets' RMS current is not
judged. It is estimated from a triangular pulse as long as the driver's
slew, and lies above the DC average limit on 72 of the 1,880 clock nets of
the base, by up to 6.4 times on ``clock_tree_42422865`` at the fast corner.
Every clock via of the block is single-cut, and every clock wire is 0.2 um
wide except the trunk's, which is 0.4 um on Metal4 and Metal5. Ask the
foundry for an RMS rule for the clock nets, and check the block's clock
wiring with it.

Metal fill
----------

The block carries no metal fill. Its rows hold the kit's filler cells
(``sg13g2_fill_1`` and ``sg13g2_fill_2``), and its GDS has no shape on a fill
datatype of any layer. The kit's density rules were not run on the block
(run signoff-02), so you must fill the block's area with the chip and check
density at the chip.

Clocks and resets
-----------------

==========  ==========  ===========  ===========================================
Clock       Period      Shift        Notes
==========  ==========  ===========  ===========================================
clk_core    7.5 ns      40 ns        insertion delay at most 3.0 ns, skew at most 0.6 ns
clk_fmt     10 ns       40 ns        asynchronous to clk_core
==========  ==========  ===========  ===========================================

The block's clock tree starts at its clock pins, so your tree must allow for
the block's insertion delay when it balances the block against the chip's own
registers. The block's clock report gives the latest and earliest arrival at
its register and SRAM clock pins, with extracted wires and the 5% OCV
derates:

========  ======  ========  ========  ========  ========
Revision  Corner  Clock     Latest    Earliest  Skew
========  ======  ========  ========  ========  ========
base      slow    clk_core  2.667 ns  2.178 ns  0.489 ns
base      typ     clk_core  1.737 ns  1.400 ns  0.337 ns
base      fast    clk_core  1.161 ns  0.927 ns  0.233 ns
ECO 1     slow    clk_core  2.671 ns  2.182 ns  0.489 ns
ECO 1     typ     clk_core  1.741 ns  1.404 ns  0.337 ns
ECO 1     fast    clk_core  1.164 ns  0.931 ns  0.233 ns
ECO 2     slow    clk_core  2.673 ns  2.184 ns  0.489 ns
ECO 2     typ     clk_core  1.741 ns  1.404 ns  0.337 ns
ECO 2     fast    clk_core  1.163 ns  0.930 ns  0.233 ns
all       slow    clk_fmt   1.682 ns  1.358 ns  0.323 ns
all       typ     clk_fmt   1.095 ns  0.886 ns  0.209 ns
all       fast    clk_fmt   0.747 ns  0.603 ns  0.144 ns
========  ======  ========  ========  ========  ========

These are the figures of ``scripts/clock_report.tcl`` on the extracted wires
of run release-03. Every revision meets the specification's 3.0 ns of
insertion delay and 0.6 ns of skew at every corner. The late changes move the
latest arrival by 4 ps at most, because their router reroutes a few clock
leaves. Release 1.0.1 stood at 2.969 ns and 0.591 ns at the slow corner.

The Liberty models give the insertion delay to the chip's timing as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin
(rising edge, run release-03; ``make views`` writes them for each revision):

========  ======  ====================  ====================
Revision  Corner  clk_core min / max    clk_fmt min / max
========  ======  ====================  ====================
base      slow    2.020 / 2.486 ns      1.240 / 1.548 ns
base      typ     1.301 / 1.622 ns      0.812 / 1.011 ns
base      fast    0.864 / 1.087 ns      0.556 / 0.693 ns
ECO 1     slow    2.024 / 2.490 ns      1.240 / 1.548 ns
ECO 1     typ     1.306 / 1.627 ns      0.812 / 1.011 ns
ECO 1     fast    0.868 / 1.090 ns      0.556 / 0.693 ns
ECO 2     slow    2.026 / 2.492 ns      1.240 / 1.548 ns
ECO 2     typ     1.305 / 1.626 ns      0.812 / 1.011 ns
ECO 2     fast    0.867 / 1.089 ns      0.556 / 0.693 ns
========  ======  ====================  ====================

Allow for an insertion delay of 2.68 ns at the slow corner, from the clock
pin to the latest register or SRAM of clk_core, on every revision. It is the
clock report's figure, which counts an ``sg13g2_buf_4`` driving the clock pin
(53 ps at the slow corner) and the 5% late derate. The
``max_clock_tree_path`` arc of the slow model leaves both out: (2.486 ns +
0.053 ns) x 1.05 = 2.666 ns on the base. With the derate that you apply to
the models (see Using the timing models), your timing reads 2.486 x 1.05 =
2.610 ns from the pin, plus the delay of your own driver ahead of it (run
release-03 compared the arc with the block's flat timing).

Both resets are asynchronous, active low, and synchronized inside the block.
Each must be held low for at least one period of its own clock. You can reset
either domain alone. The interface description gives the outcome of each.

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

Revisions
---------

The base is the routed layout of the frozen RTL. ECO 1 and ECO 2 are scripts
on the routed database, so they keep the base's outline, pins, power grid and
clock tree, and each adds or moves at most 300 instances. ECO 2 is built on
top of ECO 1.

========  =========================  ===========================================  ======================
Revision  Layout                     Function                                     Status bits 30 and 31
========  =========================  ===========================================  ======================
base      ``build/stoat_img``        engine rounds half up at every stage         reserved, 0
ECO 1     ``build/stoat_img_eco1``   engine rounds half to even at every stage    reserved, 0
ECO 2     ``build/stoat_img_eco2``   as ECO 1, plus sticky saturation flags       row pass (30),
                                                                                  column pass (31)
========  =========================  ===========================================  ======================

Round half to even removes the brightness-temperature bias of round half up.
Take ECO 2, the latest revision, unless the chip needs the base's rounding.
In that case take the base, which has neither change. ECO 1 is delivered as
the step between them and offers nothing that ECO 2 lacks. The three
revisions are exchangeable at the chip without a change of floorplan, and
``make views`` fails if an ECO's pins or supply straps differ from the base's.

Views
-----

``make views`` builds the views of every revision into
``build/views/REVISION/``, where REVISION is ``base``, ``eco1`` or ``eco2``.
``make views-base``, ``make views-eco1`` and ``make views-eco2`` build one
revision. Each builds the revision's layout first if that is out of date, and
rebuilds the views only when the content of the layout files, the view
scripts or the constraints changes. To build them from a layout elsewhere,
set ``VIEWS_SOURCE_base`` (or ``_eco1``, ``_eco2``) to its directory and
``VIEWS_DIR`` to another output folder. The three revisions took 18 minutes side by side in run release-02, on 4
threads a session, most of it in the flat timing of the model comparison
(about 65 s a corner, and 85 s with the derate).

=====================  ================================================  ================================================
View                   File                                              Made by
=====================  ================================================  ================================================
Layout                 ``stoat_img.gds``                                 copy of the revision's ``6_final.gds``
Abstract               ``stoat_img.lef``                                 ``write_abstract_lef -bloat_occupied_layers``,
                                                                         with antenna figures from the layout
Netlist                ``stoat_img.v``                                   ``write_verilog``, without supplies and fill
Netlist with supplies  ``stoat_img_pg.v``                                ``write_verilog -include_pwr_gnd``, without fill
Timing model           ``stoat_img_slow.lib``, ``_typ``, ``_fast``       ``write_timing_model``, one session a corner,
                                                                         supplies as ``pg_pin``
Parasitics             ``stoat_img_slow.spef``, ``_typ``, ``_fast``      copy of the revision's extracted wires
Constraints            ``stoat_img.func.sdc``, ``stoat_img.shift.sdc``   ``write_sdc`` of the mode on the routed block
Pin list               ``stoat_img_pins.csv``                            read from the abstract (generated)
=====================  ================================================  ================================================

Each model is a library ``stoat_img_CORNER`` holding the cell ``stoat_img``.
The corners are those of the block's sign-off:

======  ====================================  ======================  =====================
Corner  Standard cells                        SRAMs                   Extracted capacitance
======  ====================================  ======================  =====================
slow    ``sg13g2_stdcell_slow_1p08V_125C``    ``slow_1p08V_125C``     nominal rules x 1.12
typ     ``sg13g2_stdcell_typ_1p20V_25C``      ``typ_1p20V_25C``       nominal rules
fast    ``sg13g2_stdcell_fast_1p32V_m40C``    ``fast_1p32V_m55C``     nominal rules x 0.88
======  ====================================  ======================  =====================

The kit's fast SRAM view is characterized at -55 C, against -40 C for the
cells.

Checks on the views
~~~~~~~~~~~~~~~~~~~

``make views`` fails unless every check below passes. Every check passed on
the views of all three revisions in run release-03, as in run release-02.

====================================================  ================================================
Check                                                 Result (base / ECO 1 / ECO 2)
====================================================  ================================================
Abstract reads back into OpenROAD                     size 2,244.96 x 1,496.88 um, equal to the die
Abstract pins equal the ports (name, direction, use)  201 pins for 201 ports
Every signal pin lies on an edge                      199 pins on the west, south and east edges
Metal1 to Metal5 obstructed, TopMetal2 free           obstructions on Metal1 to TopMetal1
SDC holds plain SDC commands only                     func 615 statements, shift 606, on each
SDC alone times the project's endpoints, func         15,857 / 15,857 / 15,863 setup endpoints,
                                                      15,837 / 15,837 / 15,843 hold endpoints
SDC alone times the project's endpoints, shift        11,805 / 11,805 / 11,809 setup endpoints,
                                                      11,791 / 11,791 / 11,795 hold endpoints
SDC alone gives the project's slow slack, func        setup +0.044 / +0.045 / +0.045 ns,
                                                      hold +0.217 / +0.212 / +0.212 ns
SDC alone gives the project's slow slack, shift       setup +5.651 ns, hold +0.217 / +0.212 / +0.212 ns
Every signal pin carries its antenna figures          112 inputs, 87 outputs; a copy without one
                                                      pin's figure fails, as it must
Each model has a pin for each signal port             199 pins at each corner, supplies as pg_pin
Each model's arcs equal flat timing                   604 arcs a model, all within tolerance; a
                                                      copy with one arc moved fails, as it must
Clock-to-output falls from slow to typical to fast    see below
Every ECO has the base's pins and supply straps       ECO 1 and ECO 2 equal the base
====================================================  ================================================

An SDC that holds plain SDC commands has no variable, ``source``, procedure
or other Tcl, and every value is written out. The SDC alone is read into a
fresh OpenSTA with the slow Liberty and the netlist, without the project's
scripts, and no endpoint is left unconstrained. The worst slack is then taken
with the slow corner's wires.

The models' clock-to-output with a 20 fF load and propagated clocks (run
release-03):

========  ======  ===========================  ===========================
Revision  Corner  clk_core to ``cor_ready``    clk_fmt to ``fmt_valid``
========  ======  ===========================  ===========================
base      slow    2.924 ns                     2.634 ns
base      typ     1.865 ns                     1.644 ns
base      fast    1.233 ns                     1.031 ns
ECO 1     slow    2.922 ns                     2.634 ns
ECO 1     typ     1.863 ns                     1.644 ns
ECO 1     fast    1.231 ns                     1.031 ns
ECO 2     slow    2.922 ns                     2.634 ns
ECO 2     typ     1.862 ns                     1.644 ns
ECO 2     fast    1.229 ns                     1.031 ns
========  ======  ===========================  ===========================

Release 1.0.1's views gave 3.138 ns on ``cor_ready`` at the slow corner. The
rebuilt tree clocks the block's registers about 0.3 ns earlier, and both
figures matched their own layouts (runs release-02 and release-03).

Timing models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` times every revision flat at every corner, one corner a
session, from its routed database with that corner's extracted wires, and
times each model in a wrapper in the same context: the clocks and periods,
propagated clocks, ``sg13g2_buf_4`` driving every data input, 20 fF on
every output, case analysis and false paths, and neither derate nor clock
uncertainty on either side. It compares every arc of the model with the
flat figure that the arc stands for:

=================  ==================================================  ===================
Arc                Flat figure                                         Tolerance
=================  ==================================================  ===================
Setup, per edge    period less the worst setup slack from a zero       5 ps
                   input delay at the pin
Hold, per edge     worst hold slack from a zero input delay, negated   5 ps
Clock-to-output    latest arrival at the pin from the clock edge at    5 ps or 1%,
                   the clock pin, rise and fall                        the larger
Clock tree path    earliest and latest arrival of each clock edge at   5 ps
                   the clock's register and SRAM clock pins
=================  ==================================================  ===================

The tolerances were set before the first comparison. Both sides are timed
by the same engine from the same netlist, wires and slews, so setup, hold
and the tree can differ only by the model's print step of 10 fs. A model
gives the port wire as a pin capacitance and its clock-to-output as a table
over the load, where flat timing has the wire's RC network, hence the 1%.
The check fails on an arc outside its tolerance, on a missing arc and on a
line it cannot read. It is seen to fail on every run: it times a copy of
the slow model with the setup arc of ``cor_valid`` moved by 0.100 ns, and
passes only if that arc alone is caught.

Every arc of every model lies within its tolerance (run release-03, 604
arcs a model). Every setup, hold and clock tree path arc equals its flat
figure to 0.05 ps. The largest differences, model less flat, are on
clock-to-output:

======  ============================================  ==============
Corner  Clock-to-output, base / ECO 1 / ECO 2         Pin
======  ============================================  ==============
slow    -2.3 / -2.3 / -2.3 ps                         ``cor_ready``
typ     -2.3 / -2.3 / -2.3 ps                         ``cor_ready``
fast    -2.2 / -2.2 / -2.2 ps                         ``cor_ready``
======  ============================================  ==============

Not compared: the output transition tables, the pin capacitances on their
own (they enter the clock-to-output figures), the shift mode, for which no
model is written, and any context other than the one above.

Using the timing models
~~~~~~~~~~~~~~~~~~~~~~~

Each model was written with only its own corner and that corner's wires
loaded, from the functional constraints with the clock pins' driving cells
left out, because a driving cell on a clock pin is counted into every arc.
``VDD`` and ``VSS`` are supply pins (``pg_pin``) at the corner's voltage.

The models carry no OCV derate, because ``write_timing_model`` leaves the
constraints' derates out, while the block's sign-off derates every delay by
5% (late 1.05, early 0.95). Apply that derate to the block's instance as a
cell delay derate (``set_timing_derate -late 1.05 -cell_delay`` and
``-early 0.95``). Its clock tree path and clock-to-output arcs then agree
with the block's derated flat timing to 3 ps. Do not derate its check arcs,
which mix data and clock delays. Instead, tighten the input constraints by
the following margins, which the 5% derate adds to the block's own setup
and hold requirements at its pins (run release-03, equal on the three revisions to
0.3 ps):

======  ===============================  ===============================
Corner  Setup margin, worst pin          Hold margin, worst pin
======  ===============================  ===============================
slow    0.235 ns (``fmt_ready``)         0.173 ns (``scan_in[2]``)
typ     0.142 ns (``fmt_ready``)         0.114 ns (``scan_in[2]``)
fast    0.087 ns (``fmt_ready``)         0.077 ns (``scan_in[2]``)
======  ===============================  ===============================

The setup and hold arcs count the delay of an ``sg13g2_buf_4`` driving the
pin at a zero input transition. Your timing adds your own driver's delay on
top, so a driver as strong as that is counted twice, which is pessimistic.

The resets are asynchronous. The models give ``rst_core_n`` and
``rst_fmt_n`` a setup arc against their clock (-1.92 ns for ``rst_core_n``
at the slow corner), which is the path to the reset synchronizers. The
block's own constraints give each reset a maximum delay that ignores clock
latency instead. Constrain the resets at the chip as asynchronous inputs,
with your reset tree's own timing, and take the arcs as information.

Time the models with propagated clocks. With ideal clocks, the arcs lose the
block's clock latency, and with several corners in one session, OpenSTA takes
the first corner's clock tree path off every corner's clock-to-output (the
fast ``fmt_valid`` arc then reads -0.26 ns).

The written constraints count the port budgets from the clock pin of one
register, which they name with ``-reference_pin``: the register nearest the
mean clock arrival on that revision's layout. They therefore apply only to the
netlist of the same revision. The functional constraints hold ``scan_en``
and ``scan_mode`` low by case analysis, as the block's sign-off does.
