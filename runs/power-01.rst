power-01: where release 1.0.1's base draws its power
=====================================================

Release 1.0.1 draws 86.3 mW on the workload run, and the specification's goal
for release 1.1 is 77.0 mW. This run rebuilt the base of release 1.0.1, signed
it off again, and split its workload power by clock level, clock gate, SRAM,
unit and repair cause. It also ran the new fast-corner supply current density
check on the same layout for the first time.

The runs
--------

The base was rebuilt from commit 4e6ab76 (release 1.0.1) in a separate work
tree with an empty build folder:

.. code-block:: text

   make -j2 finish NUM_THREADS=8

The flow took about 80 minutes to ``6_final.gds``. The sign-off ran on that
layout with 6 cores, neither recording nor with the release bars, and took
11 minutes:

.. code-block:: text

   signoff run signoff/stoat_img.toml --out /var/cache/stoat_img/signoff101 -j 6

The breakdown report and the current density checks ran from the main branch
on that sign-off's outputs, each on 4 threads, with the changes below. The
main branch moved from commit 2627279 to 996e62a during the runs, and the two
do not differ in any script used here.

.. code-block:: text

   make power-report-base POWER_SIGNOFF_DIR=/var/cache/stoat_img/signoff101 \
     POWER_REPORT_DIR=/var/cache/stoat_img/power101
   make current-density-base CURRENT_DIR=/var/cache/stoat_img/cd101 \
     CURRENT_SOURCE_base=<4e6ab76 work tree>/build/stoat_img \
     CURRENT_RUN_base=/var/cache/stoat_img/signoff101 CURRENT_THREADS=4

The rebuild reproduces the release
----------------------------------

The verdict is SIGNOFF FAIL, with 29 checks passed and only ``lock`` failed.
The lock check compares the limits file with the locked one, which now holds
the 77.0 mW power goal, and 4e6ab76's limits file predates that goal. Every other check passed, and every recorded figure equals release 1.0.1's
record:

=======================  =====================  =====================
Figure                   Release 1.0.1 record   Run power-01
=======================  =====================  =====================
Workload power           86.3167 mW             86.3167 mW
Setup slack, slow        +0.044234 ns           +0.044234 ns
Hold slack               +0.05975 ns            +0.05975 ns
Cell area                902,341 um2            902,341 um2
Wire length              4.04709e6 um           4,047,086 um
Static IR drop           0.123% (1.47 mV)       0.123% (1.47 mV)
=======================  =====================  =====================

The sign-off's power table for run power-01, at the typical corner with the
workload's activity on all 174,767 pins:

==================  ==========
Group               mW
==================  ==========
Internal            62.733
Switching           23.569
Leakage             0.015
Clock               19.542
Sequential          19.640
Combinational       21.521
Macro (SRAMs)       25.613
Total               86.317
==================  ==========

The breakdown report
--------------------

The report ran on the first attempt, and no change to its scripts was needed.
Its sections add up to the sign-off's table. The unit sums give 62.733 mW
internal, 23.570 mW switching, 0.014 mW leakage and 86.317 mW in total, which
differ from the table only in the third decimal, because each unit is rounded
first. The registers (19.640 mW) equal the sequential group, the SRAMs
(25.613 mW) the macro group, and the clock tree cells with the clock gates
(19.279 and 0.263 mW) the clock group.

The clk_core tree from its port, and the gated branches below the 63 gates:

.. code-block:: text

   clk_core, 133.332 MHz on the workload, 5.337 mW, 62 gates, 275 registers and 10 SRAMs on the ungated tree
   level  cells  idle  nets        load fF          wire um  gates   regs  SRAMs other       mW  masters
   1          1     0     1    17.3/17.3      995.0/995.0        0      0      0     0    0.041  buf_16:1
   3          2     0     2    46.0/54.7     1302.7/1413.2       0      0      0     0    0.132  buf_16:2
   9         56     0    56     4.6/34.7       68.6/2263.0      28      0      0     0    0.353  buf_16:2 buf_2:54
   14        64     0    64    15.3/40.0      114.2/813.7        0    139      1     0    1.141  buf_16:34 buf_2:30
   15        55    20    35    13.3/18.0      305.5/1251.1       0    126      5     3    0.962  buf_16:28 buf_2:7 inv_1:20

   Gated branches by level below the clock gates, summed over the gates
   gates     63     0    63    17.3/17.3       11.4/37.2         0      0      0     0    0.263  slgcp_1:63
   2        246     0   246    41.4/138.7     212.5/897.3        0    255      0     0    1.782  buf_16:144 buf_2:24 buf_8:78
   3        916    22   894    14.0/34.7       91.7/979.0        0   1848      0     0    2.651  buf_16:476 buf_2:420 buf_8:1 inv_1:19
   4        682   134   548    14.8/69.3       83.7/1098.8       0   1532      0     1    3.836  buf_16:353 buf_2:195 inv_1:134
   branch cells below the gates: 13.504 mW

   clkbuf*                1304   12.905  buf_16:1304
   clock_delay*            874    2.453  buf_2:874

The largest clock gates by the power of their registers and branch:

.. code-block:: text

   gate                                                clock  enable  pulses  flops  cells  flops mW branch mW  gate mW flops+branch
   u_engine.u_product_gate.u_cell                   clk_core   0.831   0.831    420    262     3.712     3.952    0.007        7.664
   u_engine.u_butterfly_gate.u_cell                 clk_core   0.831   0.831    144    119     1.878     1.325    0.007        3.203
   u_engine.u_sum_gate.u_cell                       clk_core   0.831   0.831    168    115     1.950     1.012    0.007        2.962
   u_crossbar.u_gather_gate.u_cell                  clk_core   0.415   0.415    256    129     1.310     0.708    0.008        2.018
   u_engine.u_write_data_gate.u_cell                clk_core   0.831   0.831    128     73     0.938     1.067    0.007        2.005
   u_crossbar.g_bank[7].u_capture_gate.u_cell       clk_core   0.208   0.208     64     73     0.179     0.170    0.005        0.349
   all gates                                                                   4934   2457    17.353    13.504    0.263       30.857

SRAM enables against accesses, power by unit, and the buffers outside the
clock tree by cause:

.. code-block:: text

   SRAM                                                unit  enabled  written   read  captured      mW  capture gate
   u_apodizer.g_lane[0].u_window.u_ram           u_apodizer    0.065    0.016  0.049     0.049   0.159  u_apodizer.g_lane[0].u_weight_gate.u_cell
   u_crossbar.g_bank[0].u_bank.u_ram             u_crossbar    0.441    0.234  0.208     0.208   3.157  u_crossbar.g_bank[0].u_capture_gate.u_cell
   all SRAMs                                                                                    25.613

   unit                         cells  by name  internal  switching  leakage  total mW   share
   u_engine                     26121     2863    15.884      9.245    0.005    25.134   29.1%
   u_crossbar                    8816     2260    31.673      7.024    0.004    38.700   44.8%
   u_fifo                        3776     2559     1.195      0.192    0.002     1.388    1.6%
   clock tree                    2905        0    12.397      6.880    0.002    19.279   22.3%

   cause                 cells       mW  masters
   slew/capacitance        756    1.339  buf_1:97 buf_2:11 buf_4:139 buf_8:509
   placement repair       6341    9.194  buf_1:4531 buf_16:3 buf_2:1246 buf_4:456 buf_8:105
   hold                   1192    0.587  buf_16:1 buf_2:1 buf_8:1 dlygate4sd3_1:1189
   late-stage repair       208    0.602  buf_4:206 buf_8:2
   all                    9534   11.800

The clock network (tree cells, gates and the 5,250 registers they clock) takes
39.2 mW, 45% of the block, and the SRAMs take 25.6 mW. Of the tree's
19.3 mW, 12.9 mW is in the 1,304 ``sg13g2_buf_16`` cells that the tree builder
placed, and 13.5 mW lies below the clock gates, whose enables stand at 0.83 for
the engine's large register groups. Every bank is enabled in 0.44 of the
cycles and written in 0.23, and its capture gate opens in the same 0.208 of
the cycles that read it. The buffers outside the clock tree draw 11.8 mW, 9.2
mW of it in the 6,341 buffers of the placement's own repair. u_crossbar's
38.7 mW holds its eight banks (25.3 mW).

Fast-corner supply current density
----------------------------------

``scripts/current_density_fast.tcl`` solves the supply grid again with the
fast corner's cell libraries and extraction (1.32 V, -40 C) and the workload's
activity, at the same feed points as the sign-off. The corner draws 106.61 mW
(SRAMs 35.01 mW) against 86.32 mW at the typical corner.

Every step of the check ran, and both demonstrations failed as they must, but
``make current-density-base`` then stopped with ``Error 1`` and printed no
verdict. The last rule of ``flow/current_density.mk`` set the corner's label
with ``corner=$([ $check = supply_fast ] && echo " at fast")``. For any other
check the test fails, so the assignment fails too, and the recipe's shell
(``bash -eo pipefail``) ended at once. The rule now sets the label in an
``if``, names a missing report, and counts a missing status file as a
failure. The fast session also deletes each net's current file before the
solver writes it, so that a file of an earlier run can't be judged.

=====================================  ===========================  =======================
                                       Before                       After
=====================================  ===========================  =======================
``make current-density-base``          exit 2 after the demos,      exit 0, base PASS
                                       no verdict line
Fast check with no feed points         (not tried)                  exit 2, fast drop
for VDD                                                             analysis failed
=====================================  ===========================  =======================

Worst ratio of current to the limit of the SG13G2 Process Specification,
section 2.15 (DC average, 11 years at 105 C), in run power-01:

=========================  ========  ========  ==========================
Element                    Typical   Fast      Place (fast)
=========================  ========  ========  ==========================
Metal1 cell supply pins    0.310     0.295     VSS (1330.95, 744.50)
Metal1 rails, 0.44 um      0.254     0.242     VSS (1331.96, 744.66)
Metal4 SRAM supply pins    0.008     0.009     VSS (330.49, 72.74)
Metal5 straps, 2.0 um      0.009     0.011     VDD (1791.84, 434.06)
TopMetal1 straps, 2.2 um   0.007     0.007     VDD (1240.80, 737.10)
Via1 to Via4, 5 cuts       0.040     0.040     VSS (1236.40, 744.66)
TopVia1, 2 cuts            0.028     0.028     VSS (1236.40, 744.66)
=========================  ========  ========  ==========================

The typical figures equal those of run release-02. The worst Metal1 ratio
falls at the fast corner, although the block draws 23% more power. The worst
places lie beside clock buffers (``clock_centre`` and a ``product_clk`` branch
buffer of u_engine, both ``sg13g2_buf_16``), whose current is mostly C V f on
their wires. The fast extraction gives the wires 0.786 times their typical
capacitance, which outweighs the 1.1 times higher supply. The SRAMs' own pins
and the straps that feed them rise by about 25%.

The fast demonstration scaled the largest VDD rail segment a hundredfold and
the check failed on it, as it must:

.. code-block:: text

   current density: base copy of VDD's fast currents with segment (28.2800, 37.8000)-(28.5400, 37.8000) on VDD at 100 times 8.126e-05 A
   current density: FAIL Metal1 rails segment (28.2800, 37.8000)-(28.5400, 37.8000) on VDD carries 8.1260 mA, limit 0.4400 mA at 0.440 um, ratio 18.468
   current density: base supply check at fast fails as it must on the copy in /var/cache/stoat_img/cd101/base/demo/fast
   current density: base supply check PASS
   current density: base supply check at fast PASS
   current density: base clock check PASS
   current density: base PASS, reports in /var/cache/stoat_img/cd101/base

Not run, and not checked
------------------------

- Only the base was rebuilt and measured. ECO 1 and ECO 2 of release 1.0.1
  have no breakdown and no fast-corner current density figure.
- The sign-off was not recorded (``runs/signoff.csv`` is unchanged) and did
  not apply the release bars. Its lock check failed as described above.
- The project's own checks on the final layout (scan shift, four-state
  simulation, floorplan check and clock report) were not run. The clock
  report that the flow runs after the clock tree stage failed on the rebuild
  (slow insertion delay 3.506 ns, skew 0.624 ns), which make ignores at that
  stage. The trunk repeater and the routed stages come after it, and the
  sign-off's clock checks passed on the final layout.
- The breakdown's power is the sign-off's typical-corner figure without
  glitches. A synthesized cell takes the unit of most of the pins it drives,
  so the unit split of shared logic is an estimate.
- The current density limits are the specification's at 105 C, and the
  fast corner runs at -40 C. The fast solve reads the SRAM libraries with a
  combinational data output arc, as the sign-off's power run does.
- A check of the final recipe with one missing report and a non-zero status
  was run by hand on copied reports. It failed as it must.
