signoff-02: whole sign-off of the rebuilt layout
================================================

``make signoff SIGNOFF_ARGS=--record`` ran in the clean checkout of run
rebuild-01 at commit 908c39f, so ``signoff run signoff/stoat_img.toml``
judged the GDS that the rebuild had just written, in both modes and at all
three corners, and the project's own checks followed. The verdict is OPEN:
every check that failed is on the pending list.

.. code-block:: text

   SIGNOFF OPEN stoat_img (not signed off): 26 passed; open: slack, electrical;
   not applicable: lock, frozen, rebuilt, levels, faults, record

   OPEN  electrical   5 of 19 items passed
         fail slew/func/slow_1p08V_125C: 37 pins over; worst eco_repeater_4424854/A 1.957 ns (at most 1)
         fail capacitance/func/slow_1p08V_125C: 3 pins over; worst
              u_apodizer.g_lane[1].u_window.u_ram/A_DOUT[6] 73.22 fF (at most 64), _52824_/X 307.8 fF (at most 300)
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst fanout24781/X 9 (at most 8)
         fail slew/func/typ_1p20V_25C: 4 pins over; worst eco_repeater_4424854/A 1.154 ns (at most 1)
         (the same in mode shift, and the fanout at every corner)
   OPEN  slack        35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.063774 ns, u_crossbar.g_bank[5].u_bank.u_ram/A_DOUT[17]
              to u_crossbar.capture_word[337]_reg/D; 6 of 11722 endpoints miss, by 0.1907 ns in all

Every other check passed: design, size, bench, coverage, structure,
crossings, equiv, rtl, gatesim, mutants, placement, macros, grid, routing,
antenna, parasitics, corners, clocks, sdc, constrained, exceptions, power,
ir, drc and lvs, and the goal on the image interval.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
setup slack, slow / typical / fast     -0.064 / +2.339 / +2.693 ns
hold slack, slow / typical / fast      +0.121 / +0.054 / +0.020 ns
clk_fmt setup slack, slow              +1.552 ns
IR drop, VDD / VSS                     1.21 mV / 1.23 mV, 0.10% of 1.2 V each
power with the workload's activity     85.2 mW
cell area, without fill                892,336 um2
wire length                            3,961,030 um
=====================================  ==========================================

The figures went to ``runs/signoff.csv`` (16 of them), against which later
runs are compared.

The worst path, from sign-off's slow-corner report (clock tree lines
shortened):

.. code-block:: text

   Startpoint: u_crossbar.g_bank[5].u_bank.u_ram   Endpoint: u_crossbar.capture_word[337]_reg
                          Cap      Slew     Delay      Time
                                   0.0639   0.0100    2.6676 ^ u_crossbar.g_bank[5].u_bank.u_ram/A_CLK
        1    7.4759    0.0733    5.4571    8.1247 ^ u_crossbar.g_bank[5].u_bank.u_ram/A_DOUT[17]
        1   70.0458    0.4454    0.4128    8.5374 ^ wire24174/X (sg13g2_buf_1)
        1   43.5332    0.1054    0.3709    8.9083 ^ wire22110/X (sg13g2_buf_4)
        1  115.0293    0.1967    0.3042    9.2125 ^ place21633/X (sg13g2_buf_4)
                       0.2029    0.0288    9.2414 ^ u_crossbar.capture_word[337]_reg/D
                                           9.2414   data arrival time
                                           9.7465 ^ u_crossbar.capture_word[337]_reg/CLK
                                 -0.2500   9.4965   clock uncertainty
                                  0.0618   9.5583   clock reconvergence pessimism
                                 -0.3807   9.1776   library setup time
                                          -0.0638   slack (VIOLATED)

Two things cost this path its last 64 ps. The SRAM's clock pin arrives
0.42 ns after the capture register's: the SRAM hangs on a leaf of the
register branch, whose seven delay buffers balance the ungated registers
against the gated ones, and the capture register sits behind its bank's
clock gate. And the first
buffer after the SRAM output is a sg13g2_buf_1 that drives 70 fF. Neither
comes from the repeater stage. Either an earlier SRAM clock leaf or a
stronger first buffer would close it.

What was not checked, as sign-off's notes say: the kit's extra DRC rules
(``[decks] extra_rules = false``, as at a release of over 10,000 cells) and
the density rules, because the layout carries no metal fill; the SRAMs are
the kit's black boxes in DRC and LVS; glitch power, since the activity comes
from a run without cell delays; equivalence and RTL comparison hold scan_en
and scan_mode low, so the scan outputs were not compared there, and the
scan shift simulation below covers them.

The project's own checks, run by the same target on the same layout:

.. code-block:: text

   scan shift: chain 0 to 6, lengths 733 or 734, chain 7 length 116, 0 mismatches
   scan shift: PASS
   clock report: pass  slow clk_core insertion delay 2.943 ns (limit 3.0)
   clock report: pass  slow clk_core skew 0.507 ns (limit 0.6)
   clock report: pass  typ  clk_core insertion delay 1.980 ns, skew 0.396 ns
   clock report: pass  fast clk_core insertion delay 1.361 ns, skew 0.308 ns
   xcheck: PASS
   floorplan check: all passed

The target's last line then read "signoff: every check passed", because it
took the sign-off command's exit status, which is 0 for OPEN. The target now
says that its own checks passed and points at the verdict, so an OPEN run
is not read as signed off.
