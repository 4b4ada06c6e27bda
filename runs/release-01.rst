release-01: make signoff from an empty build folder, with the release bars
==========================================================================

The release run built all three revisions from the RTL in a fresh clone of
the repository, with an empty build folder and an empty home, and signed
each off with the release bars:

.. code-block:: text

   make -j3 signoff NUM_THREADS=8 SIGNOFF_ARGS="--record --release"

The clone was made at commit 7203937. While its clock tree stage ran, it was
moved to commit 2ddcb0f (the clock trunk repeater stage and the sign-off
target of each revision), where ``make -j3`` stopped at once for want of a
rule for the views' DEF, and then to commit 46fa342, which adds that rule;
make was started again there, and the stamps kept synthesis, floorplan,
placement and scan, whose inputs the new commits leave as they were. The run
was stopped once more when the second routed ECO round had just started, and
started again at commit f5b094c, whose only changes are to the own checks'
place in ``make signoff``; the stamps kept the first routed round. Every
stage's database up to the fanout stage is bit-identical to the one that the
working build holds from runs rebuild-02 and rebuild-03, made on the same
inputs: the SHA-256 of ``1_synth.v``, ``2_floorplan.odb``, ``3_place.odb``,
``3_scan.odb``, ``4_cts.odb``, ``5_1_global.odb``, ``5_route.odb``,
``5_2_eco.odb``, ``5_3_eco.odb``, ``5_4_eco.odb``, ``5_5_eco.odb`` and
``5_6_eco.odb`` were compared.

Stage times
-----------

From each folder's ``runtime.txt`` (8 threads for the base stages, 4 for the
late-change stages, which ``eco/eco.mk`` sets):

========================  ========  ========================  ========
Stage                     Time      Stage                     Time
========================  ========  ========================  ========
synthesis                 133 s     routed round 1 (5_2)      1,493 s
floorplan                 10 s      routed round 2 (5_3)      1,256 s
placement                 520 s     repeater stage (5_4)      1,608 s
scan stitching            79 s      closing round (5_5)       1,434 s
clock tree                1,239 s   fanout stage (5_6)        514 s
global route              490 s     trunk repeater (5_7)      533 s
detailed route            1,875 s   finish and GDS            146 s
ECO 1 stage and GDS       2,479 s   ECO 2 stage and GDS       2,320 s
========================  ========  ========================  ========

The base took 189 minutes of stage time, the two late changes 80. The views
took about 6 minutes a revision, and each sign-off run 25 to 40 minutes,
side by side with the next stage.

The trunk repeater stage on 8 threads placed its buffer where run trunk-01
did, and the clock report reads the same figures.

Sign-off
--------

The first ``make signoff`` call of each revision stopped at once with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``: the tool refuses ``--record`` and ``--release`` in
one run. The layouts, views and own checks of that make run stand. The
sign-off runs were then made by hand in the same checkout, each as soon as
its revision's layout was built: first ``signoff run CONFIG -j 6 --record``
(the base's on 8 cores), which wrote each configuration's rows of
``runs/signoff.csv``, then ``signoff run CONFIG -j 4 --release --out
build/signoff/release_NAME`` (ECO 2's on 8 cores). The Makefile now says that the two can't be
combined. In the clone, which has no locked copy beside it, the lock check
is not applicable; CI compares the lock on every commit.

=============================  ====================  ====================  ====================
Figure                         Base                  ECO 1                 ECO 2
=============================  ====================  ====================  ====================
Verdict, --record run          SIGNOFF PASS, 28      SIGNOFF PASS, 29      SIGNOFF PASS, 29
                               checks passed         checks passed         checks passed
Verdict, --release run         SIGNOFF PASS, 29      SIGNOFF PASS, 30      SIGNOFF PASS, 30
                               checks passed         checks passed         checks passed
Setup, slow / typ / fast (ns)  +0.044 / +2.312 /     +0.045 / +2.315 /     +0.045 / +2.315 /
                               +2.799                +2.798                +2.798
Hold, slow / typ / fast (ns)   +0.217 / +0.127 /     +0.212 / +0.127 /     +0.212 / +0.127 /
                               +0.060                +0.059                +0.059
Shift mode, setup / hold (ns)  +5.651 / +0.060       +5.651 / +0.059       +5.651 / +0.059
Slew, capacitance, fanout      no pin over a limit   no pin over a limit   no pin over a limit
DRC (main rules), LVS,         pass                  pass                  pass
antennas, router
Static IR drop                 0.123% (1.47 mV)      0.128% (1.54 mV)      0.128% (1.54 mV)
Power, workload                86.3 mW               86.4 mW               86.4 mW
Placed cells, area, use        50,555, 902,341 um2,  50,606, 902,898 um2,  50,617, 903,134 um2,
                               52.3%                 52.3%                 52.3%
Wire                           4,047,086 um          4,053,900 um          4,056,455 um
Equivalence                    with the base RTL     with the patched RTL  with the patched RTL
Frozen (ports, pins, order,    --                    pass, start the base  pass, start ECO 1
outline, clock tree)
Instances added + moved        --                    50 (goal <= 300)      11 (goal <= 300)
Nets rerouted (tool's count)   --                    151                   45
=============================  ====================  ====================  ====================

The worst setup path of the base at the slow corner is the one of run
signoff-04, 0.4 ps worse (``timing/func/slow_1p08V_125C/setup.rpt``, cut):

.. code-block:: text

   Startpoint: u_engine.pick_q[25]_reg (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_engine.y_re_q[14]_reg (rising edge-triggered flip-flop clocked by clk_core)
        1   18.9548    0.0544    0.0268    0.0268 ^ clk_core (in)
        1  121.8575    0.0604    0.1311    0.1580 ^ clock_root/X (sg13g2_buf_16)
        2  201.8341    0.0918    0.2062    0.3642 ^ clock_trunk_repeater25575/X (sg13g2_buf_16)
        4  326.7601    0.1483    0.2930    0.6572 ^ clock_centre_split25512/X (sg13g2_buf_16)
        ...
        4   15.8513    0.0296    0.1246    2.5344 ^ clkbuf_3_5__f_u_engine.pick_clk/X (sg13g2_buf_16)
                       0.0296    0.0003    2.5347 ^ u_engine.pick_q[25]_reg/CLK (sg13g2_sdfrbp_1)
        3   20.2817    0.1147    0.3650    2.8997 v u_engine.pick_q[25]_reg/Q (sg13g2_sdfrbp_1)
        ...  (27 cells)
        1   25.2672    0.0825    0.1909    9.4976 v place15531/X (sg13g2_buf_2)
                                           9.5003   data arrival time
                                           0.0442   slack (MET)

The worst hold path is at the fast corner, from
``u_ingest.visibility_sample[52]_reg`` to ``u_mapper.map_sample[52]_reg``
(+0.060 ns), as in signoff-04.

The project's own checks
------------------------

From ``build/signoff_status/REVISION/`` of the make run:

=====================================  ===================  ===================  ===================
Check                                  Base                 ECO 1                ECO 2
=====================================  ===================  ===================  ===================
Scan shift, all eight chains           PASS, 0 mismatches   PASS, 0 mismatches   PASS, 0 mismatches
                                       (733/734 flops on    (as the base)        (chain 2: 736 flops,
                                       clk_core chains,                          with the two flags)
                                       116 on clk_fmt)
Clock insertion, slow / typ / fast     2.969 / 1.990 /      2.967 / 1.988 /      2.967 / 1.989 /
(ns, limit 3.0)                        1.360                1.359                1.359
Clock skew, slow / typ / fast          0.591 / 0.451 /      0.593 / 0.452 /      0.594 / 0.452 /
(ns, limit 0.6)                        0.321                0.321                0.321
Largest clock net fanout (limit 8)     8, 2,588 clock nets  8, 2,588 clock nets  8, 2,588 clock nets
Sinks on each rounder event leaf       1                    1                    2
(limit 6)
Four-state check, routed netlist       PASS                 PASS                 PASS
Four-state check, RTL                  PASS                 PASS                 PASS
Floorplan and scan rules, final        PASS                 PASS                 PASS
=====================================  ===================  ===================  ===================

The clk_fmt figures are the same on all three: 1.517 / 1.040 / 0.715 ns of
insertion delay and 0.124 / 0.082 / 0.054 ns of skew (slow, typical, fast).

Views
-----

``make views`` built all three revisions (``build/views/REVISION``); every
check of the views passed on each, and ``make views`` found the pins and
supply straps of both late changes equal to the base's. The Liberty
``min_clock_tree_path`` / ``max_clock_tree_path`` arcs (rising, ns):

========  ======  ====================  ====================
Revision  Corner  clk_core              clk_fmt
========  ======  ====================  ====================
base      slow    2.211 / 2.774         1.273 / 1.391
base      typ     1.434 / 1.864         0.881 / 0.959
base      fast    0.972 / 1.277         0.611 / 0.662
ECO 1     slow    2.207 / 2.772         1.273 / 1.391
ECO 1     typ     1.432 / 1.862         0.881 / 0.959
ECO 1     fast    0.970 / 1.276         0.611 / 0.662
ECO 2     slow    2.207 / 2.772         1.273 / 1.391
ECO 2     typ     1.432 / 1.862         0.881 / 0.959
ECO 2     fast    0.970 / 1.276         0.611 / 0.662
========  ======  ====================  ====================

What it leaves
--------------

- The slow-corner skew stands 6 to 9 ps under its limit on every revision.
- The slow-corner setup slack of the base is 44 ps, on a path inside the
  engine; the late changes keep it.
- The kit's extra DRC decks and the density rules were not run (as in every
  sign-off of this block; the integration notes give the fill to the chip).
