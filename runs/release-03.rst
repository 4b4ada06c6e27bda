release-03: release 1.1, the rebuilt clock tree at 74 mW
========================================================

Release 1.1 rebuilds the base's clock tree, and with it placement's last
steps, the routing and the two late changes, on the floorplan, pins, macro
places and supply grid of release 1.0. This run built all three revisions
and judged them, first with ``--record`` and then with the release bars.

The run
-------

A fresh clone of commit 996e62a, with ``build/`` linked to an empty folder,
ran on 15 cores:

.. code-block:: text

   make -j3 signoff NUM_THREADS=8 SIGNOFF_ARGS=--record

The first record failed the base on sign-off's clock check: 10 of 5,250
register clock pins had 179 ps of slew at the typical corner against
150 ps. Eight were the registers that ``u_engine.u_source_gate`` drives by
itself, and two the flops of ``u_fmt_reset_sync``, 1,288 um from their leaf
driver. The make was stopped, the closing round gained a step that gives
such pins a ``buf_8`` beside them (commit 45b9982), and the clone was pulled
and ``make`` run again in the same build folder, so that only the closing
round and the stages after it ran again. That step's first limit, 0.19 ns
of slow-corner slew, also moved the latest clk_core sink, whose 0.192 ns pass
at the typical corner, and the clock report then read 0.699 ns of skew. The
make was stopped once more, the limit became 0.20 ns (commit 4586b55), and
the third make from the closing round on is the one of record. Stages up to
the repeater stage were therefore built once, from an empty folder, at
commit 996e62a, and no input of theirs changed afterwards.

Commit 8ac6a53 renamed the clock net of the current density check's
demonstration (the new tree has no ``clknet_`` nets), which the base's
own-check run had stopped on, and the clone was pulled before the late
changes' checks ran. The base's current density check was run again by
hand with ``make current-density-base``. The release bars then ran on each
revision by hand, each in a folder of its own:

.. code-block:: text

   signoff run signoff/stoat_img.toml --release -j 4 --out <folder>

Sign-off
--------

=====================================  ===============  ===============  ===============  ===============
Figure                                 Base             ECO 1            ECO 2            1.0.1 base
=====================================  ===============  ===============  ===============  ===============
``--record``                           PASS, 29         PASS, 30         PASS, 30         --
``--release``                          PASS, 30         PASS, 31         PASS, 31         PASS, 29
Power, workload (mW)                   74.092           74.150           74.168           86.317
Setup, slow (ns)                       +0.0823          +0.0824          +0.0824          +0.0442
Hold, worst (ns)                       +0.0758          +0.0751          +0.0759          +0.0598
Static IR drop                         0.080%           0.083%           0.083%           0.123%
Cell area (um2)                        845,070          845,630          845,860          902,341
Wire length (um)                       3,971,600        3,978,300        3,980,700        4,047,086
Instances added (tool)                 --               50               10               50 and 11
=====================================  ===============  ===============  ===============  ===============

Every check passed on every revision: lock, design, size, bench, structure,
crossings, antenna, coverage, placement, equivalence, grid, parasitics,
electrical, slack, corners, macros, constraints, clocks, exceptions, SDC,
power, routing, gate-level simulation, RTL, LVS, DRC (main rules), mutants,
IR and the goals, among them the power goal of 77.0 mW, and on the late
changes the frozen table and the 300-instance goal. The release bars add the
record comparison. The release 1.0.1 column is run power-01 (lock aside) and
release-02.

Stage figures of the base
-------------------------

.. code-block:: text

   5_5_eco  eco: 8 register clock pins of u_engine.source_clk moved to eco_close_leaf26150
            eco: 2 register clock pins of clock_tree_4922490 moved to eco_close_leaf26151
            eco: closing pass 1, 14 changes, slow setup 0.082 ns (was 0.010 ns)
   6_final  setup +0.082 / +2.363 / +2.807 ns, hold +0.193 / +0.130 / +0.077 ns

The project's clock report on the base (extracted wires, 5% late derate):

.. code-block:: text

   slow clk_core insertion delay 2.667 ns at u_crossbar.lane_data_q[57]_reg/CLK (limit 3.0)
   slow clk_core skew 0.489 ns, earliest 2.178 ns at u_engine.pick_q[30]_reg/CLK (limit 0.6)
   typ  clk_core insertion delay 1.737 ns, skew 0.337 ns
   fast clk_core insertion delay 1.161 ns, skew 0.233 ns
   largest clock net fanout 8 on clock_tap_middle_gates_net, 1880 clock nets (limit 8)

Power, before and after
-----------------------

The workload power breakdown (``make power-report-base``) on this run's
base, beside the same report on release 1.0.1's base (run power-01):

.. code-block:: text

   figure (mW)                      release 1.0.1   release 1.1
   workload power                   86.317          74.092
   clock tree cells                 19.279          7.447   (2,905 to 1,815 cells)
   clock gates                      0.263           0.240
   registers                        19.640          19.452
   SRAMs                            25.613          25.614
   branch cells below the gates     13.504          4.154
   clock_delay* buffers             2.453 (874)     1.686 (929)
   u_product_gate, flops + branch   7.664           5.096
   buffers outside the tree         11.800          11.619
   hold buffers                     0.587 (1,192)   0.603 (1,323)

An excerpt of the report on this run's base (``build/power_report/base/report.txt``,
written by ``scripts/power_report.py``), in the same sections as run power-01's:

.. code-block:: text

   Gated branches by level below the clock gates, summed over the gates
     level  cells  idle  nets        load fF          wire um  gates   regs  SRAMs other       mW  masters
     gates     63     0    63     7.7/17.3       24.9/473.5        0      2      0     0    0.240  slgcp_1:63
     1         71     0    71    16.8/78.2      517.5/3012.1       0    109      0     7    0.522  buf_16:2 buf_2:19 buf_4:8 buf_8:42
     2        217     0   217    16.9/28.0      253.1/1762.1       0    744      0     0    0.870  buf_16:3 buf_2:132 buf_4:53 buf_8:29
     3        528     0   528     6.3/23.8       30.3/891.8        0    635      0     1    0.719  buf_16:1 buf_2:507 buf_4:17 buf_8:3
     4        446     0   446    16.2/23.8      138.9/640.2        0   2243      0     0    1.097  buf_16:2 buf_2:299 buf_4:138 buf_8:7
     5        155     0   155    18.9/23.8      183.2/478.8        0    941      0     0    0.547  buf_16:5 buf_2:88 buf_4:62
     6         33     0    33    23.5/23.8      195.8/1225.8       0    260      0     0    0.399  buf_16:1 buf_2:20 buf_4:9 buf_8:3
     branch cells below the gates: 4.154 mW

   gate                                                clock  enable  pulses  flops  cells  flops mW branch mW  gate mW flops+branch
   u_engine.u_product_gate.u_cell                   clk_core   0.831   0.831    420    177     3.670     1.426    0.007        5.096
   u_engine.u_sum_gate.u_cell                       clk_core   0.831   0.831    168     46     1.937     0.335    0.005        2.272
   u_engine.u_butterfly_gate.u_cell                 clk_core   0.831   0.831    144     49     1.888     0.373    0.006        2.260

   unit                         cells  by name  internal  switching  leakage  total mW   share
   u_engine                     26086     2863    15.753      9.161    0.005    24.919   33.6%
   u_crossbar                    8877     2260    31.620      6.927    0.004    38.551   52.0%
   clock tree                    1815        0     3.013      4.434    0.001     7.447   10.1%

   cause                 cells       mW  masters
   slew/capacitance        721    1.258  buf_1:83 buf_2:13 buf_4:129 buf_8:496
   placement repair       6343    9.135  buf_1:4550 buf_16:9 buf_2:1244 buf_4:424 buf_8:116
   hold                   1323    0.603  buf_2:2 buf_8:1 dlygate4sd3_1:1320

The SRAM section is unchanged: each bank enabled in 0.44 of the cycles,
written in 0.23 and read in 0.208, 25.614 mW for the ten SRAMs.

Each saving lies where run power-01 put the cost: the tree's own cells, and
most of all the gated branches, whose ``sg13g2_buf_16`` cells are now sized
to their loads. Registers, SRAMs and the repairs outside the tree are
unchanged within 0.2 mW. The engine's product gate branch keeps 1.4 mW,
because its registers spread over most of the engine.

The own checks
--------------

On each revision's final layout (``make signoff``'s own checks, base's
current density run again by hand as said above):

=========================================  ===============  ===============  ===============
Check                                      Base             ECO 1            ECO 2
=========================================  ===============  ===============  ===============
Scan shift, all eight chains               pass             pass             pass
Clock report, slow insertion / skew (ns)   2.667 / 0.489    2.671 / 0.489    2.673 / 0.489
Clock trunk rule read back                 pass             pass             pass
Trunk segments at 0.40 um                  193              193              194
Four-state check, RTL and netlist          pass, pass       pass, pass       pass, pass
Floorplan and scan rules                   pass             pass             pass
Supply current density, typical / fast     0.206 / 0.207    0.211 / 0.211    0.211 / 0.211
Clock nets, average current                0.217            0.217            0.217
Views and their checks                     pass             pass             pass
Timing models, worst arc (ps)              -2.3             -2.3             -2.3
=========================================  ===============  ===============  ===============

The trunk rule check reads the rule clock_trunk back as 0.40 um wide at
0.42 um spacing on Metal4 and Metal5, finds it on all 7 trunk nets and every
Metal4 and Metal5 segment of them at 0.40 um, and fails on its bad copy. It
also lists 25 delay-buffer nets that inherited the rule from the trunk net
they were cut from; these are not judged. The supply current density at the
fast corner is solved by the project's own drop analysis with the fast
libraries and extraction; the demonstrations (one rail at 100 times its
current at each corner, the SRAM clock tap net at 100 times its wire) failed
as they must.

Not run, and left open
----------------------

- The clock nets' RMS current is still not judged, because the kit gives no
  RMS limit. Held to the DC average limit as a stand-in, the estimate lies
  above it on 72 of the base's 1,880 clock nets, worst 6.42 times on
  ``clock_tree_42422865`` (0.493 pF at the fast corner, one Via4 cut). The
  average current passes on every net, worst 0.217 of its limit.
- Clock vias are single-cut, as the router leaves them; double cuts were
  not tried.
- The current density limits are the specification's at 105 C; the fast
  corner runs at -40 C.
- The release bars ran by hand, as in release 1.0, because the tool refuses
  ``--record`` and ``--release`` in one run.
