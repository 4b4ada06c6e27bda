release-02: the hand-off views checked against the block, release 1.0.1
========================================================================

Release 1.0.1 keeps the three layouts of release 1.0 and adds checks on what
the chip receives with them: the timing models against the block's own flat
timing, antenna figures in the abstract, and current density on the supply
grid and the clock nets. No stage of the flow changed, so no layout changed.

The run
-------

A fresh clone of commit b6e8fc2 ran, with an empty home:

.. code-block:: text

   make -j3 signoff NUM_THREADS=8 SIGNOFF_ARGS=--release SIGNOFF_JOBS=5

Its build folder held the three layout folders of run release-01
(``build/stoat_img``, ``build/stoat_img_eco1`` and ``build/stoat_img_eco2``,
without their patched sources), copied before make started. Every stage
stamp matched its inputs, since no commit after f5b094c changes an input of
a stage, so no stage ran. Make patched the late changes' sources again from
the clean checkout, built the views and their checks, ran ``signoff run
--release`` on each configuration, and ran the project's own checks on each
revision. The SHA-256 of every revision's ``6_final.odb`` and ``6_final.gds``
equals that of run release-01, and the slow models equal those that the
working build made from the same commit. The layouts being the same files,
the sign-off runs of release-01 still stand, and this run judged them again
with the release bars.

The whole make took 58 minutes. The views took 18 minutes for the three
revisions side by side on 4 threads a session. Of that, the flat timing for the model comparison took about 65 s
a corner and the derated flat timing about 85 s a corner.

Clock-to-output of cor_ready
----------------------------

The slow model gave 3.680 ns from clk_core to ``cor_ready`` at 20 fF on the
layout of run rebuild-01, and 3.138 ns on that of run release-01. Both
figures were right for their layouts. The path was traced in flat timing on
both databases, with each revision's model constraints, the slow corner's
extracted wires and the 5% late derate:

.. code-block:: text

   rebuild-01 (6_final.odb of that run)
     2.543 ^ u_ingest.cor_ready_reg/CLK (sg13g2_sdfrbp_1)
     2.917 ^ u_ingest.cor_ready_reg/Q
     3.530 ^ hold24627/X (sg13g2_dlygate4sd3_1)
     3.856 ^ output2581/X (sg13g2_buf_1)
     3.866 ^ cor_ready (out)

   release-01
     2.490 ^ u_ingest.cor_ready_reg/CLK (sg13g2_sdfrbp_1)
     2.865 ^ u_ingest.cor_ready_reg/Q
     3.286 ^ output2581/X (sg13g2_buf_1)
     3.298 ^ cor_ready (out)

On rebuild-01 the first routed ECO round (5_2_eco) put a hold delay cell,
``hold24627``, between the register and the output buffer. Its input was the
output's hold check at the fast corner, whose slack after detailed routing was
0.075 ns against the round's 0.08 ns hold margin (the register's clock came
0.108 ns before that of the reference register that the output budget counts
from). The cell takes 0.612 ns at the slow corner. From run rebuild-02 on, the
rebuilt tree clocks the register 0.027 ns before the reference register, the
hold slack after detailed routing is 0.173 ns, and no cell is added. 3.866 ns
and 3.298 ns, taken off the 5% derate, are 3.682 ns and 3.141 ns, the two
models' figures. The same change moved ``fmt_valid`` from 2.732 to 2.375 ns:
on rebuild-01 ``u_fifo.read_valid_reg`` drove 0.116 pF itself (0.73 ns slew),
and from rebuild-02 on the repeater stage (5_4_eco) put ``sg13g2_buf_4``
``eco_driver_10025507`` after it.

ECO 2's repeaters on the flag nets
----------------------------------

The design repair of ECO 2 put three ``sg13g2_buf_1`` on the nets from the
two saturation flag registers in the rounder (x = 1,027 to 1,098 um) to the
status multiplexers ahead of the formatter FIFO (x = 1,828 to 1,868 um),
about 800 um further east. Measured on ECO 2's routed database of run
release-01 at the slow corner, with extracted wires:

=====================================  ===============  =======  ==========  ==========  ===========
Net                                    Driver           Routed   Load        Slew at     Setup slack
                                                        length               the loads   of the path
=====================================  ===============  =======  ==========  ==========  ===========
``u_engine.u_rounder.sat_row_flag``    flag register    405 um   82.0 fF     0.522 ns    5.117 ns
``net25502`` (to ``eco2_status_30``)   ``wire25576``    441 um   84.5 fF     0.538 ns    5.117 ns
``u_engine.u_rounder.sat_col_flag``    flag register    14 um    --          0.052 ns    4.906 ns
``net25504``                           ``wire25578``    462 um   98.3 fF     0.624 ns    4.906 ns
``net25503`` (to ``eco2_status_31``)   ``wire25577``    434 um   76.7 fF     0.488 ns    4.906 ns
=====================================  ===============  =======  ==========  ==========  ===========

Each ``buf_1`` stands. Every slew is at least 0.376 ns under the 1.0 ns
limit of the constraints, every load is under a third of the cell's 0.3 pF
limit, and the paths have about 5 ns of setup slack at the slow corner. Each
flag rises at most once and is cleared once an image, and the status beat
reads it once an image. A larger buffer would shorten only these paths, which bind nothing,
and would need ECO 2 to be placed, routed and signed off again. The cause
is the distance from the rounder to the status word, which the frozen
floorplan fixes.

Sign-off
--------

Each ``signoff run --release`` judged a revision in 35 to 37 minutes, the
three side by side on 5 jobs each. In the clone, which has no locked copy
beside it, the lock check is not applicable; CI compares the lock.

=============================  ====================  ====================  ====================
Figure                         Base                  ECO 1                 ECO 2
=============================  ====================  ====================  ====================
Verdict, --release run         SIGNOFF PASS, 29      SIGNOFF PASS, 30      SIGNOFF PASS, 30
                               checks passed         checks passed         checks passed
Setup, slow / typ / fast (ns)  +0.044 / +2.312 /     +0.045 / +2.315 /     +0.045 / +2.315 /
                               +2.799                +2.798                +2.798
Hold, slow / typ / fast (ns)   +0.217 / +0.127 /     +0.212 / +0.127 /     +0.212 / +0.127 /
                               +0.060                +0.059                +0.059
Static IR drop                 0.123%                0.128%                0.128%
Power, workload                86.3 mW               86.4 mW               86.4 mW
=============================  ====================  ====================  ====================

The figures equal those of run release-01. Every own check passed on every
revision: the scan shift through all eight chains, the four-state checks of
the RTL and of the routed netlist, the floorplan and scan rules, the clock
report (clk_core insertion 2.969, 2.967 and 2.967 ns and skew 0.591, 0.593
and 0.594 ns at the slow corner) and current density.

Views and models
----------------

Every check on the views passed on the three revisions. Each model's 604
arcs lie within their tolerance, which was chosen before the first
comparison: 5 ps for setup, hold and the clock tree paths, which the same
engine computes on both sides, and 5 ps or 1% for clock-to-output, whose
model lumps the port wire into a load table. From the judge's output:

.. code-block:: text

   base slow clock_to_output worst -2.3 ps at cor_ready rise (clk_core),
        flat 3.141 ns, model 3.138 ns, limit 31.4 ps
   base slow setup           worst -0.0 ps at cor_data[0] rise (clk_core)
   base slow clock_tree      worst +0.0 ps at clk_core max_fall (clk_core),
        flat 2.731 ns, model 2.731 ns
   compare_models: PASS the altered arc setup clk_core cor_valid rise is
        caught, and no other

The largest difference of each arc class, model less flat, in ps at the
judge's 0.1 ps resolution, with its pin:

========  ======  ========================  ========================  ====================  =======================
Revision  Corner  Setup                     Hold                      Clock-to-output       Clock tree path
========  ======  ========================  ========================  ====================  =======================
base      slow    0.0, cor_data[0] rise     0.0, cor_data[0] fall     -2.3, cor_ready rise  0.0, clk_core max fall
base      typ     0.0, cor_data[62] fall    0.0, cor_data[0] fall     -2.2, cor_ready rise  0.0, clk_fmt min fall
base      fast    0.0, cor_data[25] fall    0.0, cor_data[16] fall    -2.2, cor_ready rise  0.0, clk_core max fall
ECO 1     slow    0.0, cor_data[27] fall    0.0, cor_data[20] rise    -2.3, cor_ready rise  0.0, clk_core max fall
ECO 1     typ     0.0, cor_data[19] rise    0.0, cor_data[0] fall     -2.3, cor_ready rise  0.0, clk_core min fall
ECO 1     fast    0.0, cor_data[12] fall    0.0, cor_data[26] fall    -2.2, cor_ready rise  0.0, clk_core max fall
ECO 2     slow    0.0, cor_data[0] fall     0.0, cor_data[15] rise    -2.3, cor_ready rise  0.0, clk_core max fall
ECO 2     typ     0.0, cor_data[44] fall    0.0, cor_data[0] fall     -2.3, cor_ready rise  0.0, clk_fmt min fall
ECO 2     fast    0.0, cor_data[46] rise    0.0, cor_data[60] rise    -2.2, cor_ready rise  0.0, clk_core max fall
========  ======  ========================  ========================  ====================  =======================

With the sign-off's 5% derate on the flat side, the arcs grow by up to
0.225 ns for setup (``fmt_ready``), 0.193 ns for hold (``scan_in[2]``),
0.189 ns for clock-to-output and 0.139 ns for the clock tree at the slow
corner, and by 0.087, 0.085, 0.079 and 0.064 ns at the fast corner. The
integration notes give these as the margins for the chip. A by-hand run on
the base model with a 5% cell delay derate in the wrapper gave the derated
flat clock-to-output to within 2.4 ps at every corner; that run is not part
of make.

The models now give ``VDD`` and ``VSS`` as ``pg_pin`` groups with the
corner's voltage. The models of release 1.0 gave them as signal inputs, on
which the model check now fails (``views: FAIL stoat_img_slow gives VDD as a
signal pin``).

Antenna figures
---------------

Every one of the 199 signal pins carries its figures, equal on the three
revisions: ``ANTENNAGATEAREA`` of 0.1092 to 1.4508 um2 on the 112 inputs
(the clocks' ``sg13g2_buf_16`` is the largest), ``ANTENNADIFFAREA`` of
0.2992 to 0.7086 um2 on the 87 outputs, and 2.0154 um2 of diode diffusion on
the 26 inputs that have an ``sg13g2_antennanp``. The check on a copy without
the gate area of ``cor_data[12]`` printed ``views: input pin cor_data[12]
has no ANTENNAGATEAREA`` and failed, as it must. A made-up chip with one
300 um Metal3 wire to ``cor_data[12]`` gave a ratio of 549.63 against 200 in
``check_antennas`` with the new abstract, where the release 1.0 abstract
left the net unchecked, so OpenROAD reads the figures. It does not see the
block's own wire behind the pin, which on ``cor_side[1]`` already reaches a
ratio of 186.

Current density
---------------

The kit's limits come from the SG13G2 Process Specification, section 2.15
(DC average, 11 years at 105 C), and the technology LEF agrees with them on
all 13 layers. Worst ratios of current to limit:

=========================  ========  ========  ========  ==========================
Element                    Base      ECO 1     ECO 2     Place
=========================  ========  ========  ========  ==========================
Metal1 cell supply pins    0.310     0.332     0.333     VSS (1330.95, 744.50)
Metal1 rails, 0.44 um      0.254     0.272     0.272     VSS (1331.96, 744.66)
Metal4 SRAM supply pins    0.008     0.008     0.008     VSS (330.49, 72.74)
Metal5 straps, 2.0 um      0.009     0.009     0.009     VDD (1791.84, 434.06)
TopMetal1 straps, 2.2 um   0.007     0.007     0.007     VDD (1240.80, 737.10)
Via1 to Via4, 5 cuts       0.040     0.041     0.041     VSS (1236.40, 744.66)
TopVia1, 2 cuts            0.028     0.030     0.030     VSS (1236.40, 744.66)
Clock nets, average        0.255     0.255     0.255     SRAM clock tap net, Via4,
                                                         slow corner
=========================  ========  ========  ========  ==========================

The supply currents are the sign-off drop analysis's, at the typical corner
with the workload's activity. The clock nets' RMS current is not judged,
because the kit gives no RMS limit. Against the DC average limit it lies
above 1 on 166 nets of the base and 167 of each late change, worst 5.89 on
``clknet_1_1_0_clock_tap_srams_net`` at the fast corner (0.503 pF, 28 ps
slew, single-cut Via4). The estimate's peak, 2 C V / t, is 47 mA there,
beyond what an ``sg13g2_buf_16`` drives, so the estimate is pessimistic; the
item is listed in ``signoff/pending``. Each check failed on its bad copy, as
it must:

.. code-block:: text

   current density: FAIL Metal1 rails segment (1332.5000, 748.4400)-(1332.7600,
     748.4400) on VDD carries 8.4320 mA, limit 0.4400 mA at 0.440 um, ratio 19.164
   current density: FAIL clock net clknet_1_1_0_clock_tap_srams_net average
     10.0353 mA each way on Via4 (1 cut), limit 0.4000 mA, ratio 25.088 at slow

Not run, and left open
----------------------

- The clock trunk's rule ``clock_trunk`` was written for 0.4 um wires at
  0.42 um spacing on Metal4 and Metal5, but the database holds the layers'
  default widths under it (``+ LAYER Metal4 WIDTH 200`` in the DEF), so the
  trunk is routed at minimum width. The figures above are of the trunk as
  routed. Correcting the rule would rebuild the layout from the clock tree
  stage, and it is listed in ``signoff/pending``.
- Supply current density was taken at the typical corner only.
- The kit's extra DRC decks and density rules were not run, as in release
  1.0.
- ``fmt_index[10]`` and ``fmt_index[11]`` are driven by tie cells, since kv
  stays below 16 in every beat, as the interface description says.
