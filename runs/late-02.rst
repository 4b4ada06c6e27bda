late-02: the late changes on the frozen base
============================================

``make eco2-layout`` ran both late-change stages on the frozen base layout
of run rebuild-03 (commit 0d09354 flow, with the stages of commit 1729121),
on 4 threads each (this record first said 8, but the 8 of ``flow/eco.mk``
is overridden by the 4 of ``eco/eco.mk``, which make reads first; the
stages' command lines in run release-01 showed ``-threads 4``): ECO 1 on the base, then ECO 2 on ECO 1's result. The
sign-off run of ECO 1 ran beside ECO 2's stage.

ECO 1, round half to even
-------------------------

The stage found the rounder's input registers and gated each bit that can be
the half bit (bits 0 to 2 of each scaled input), as in run late-01:

==========================================  ==============================
Figure                                      ECO 1 on rebuild-03
==========================================  ==============================
Cells added / resized / moved / removed     51 / 0 / 0 / 0 (50 cells and
                                            one antenna diode)
Nets rerouted                               108
Rounder to its result registers (ns)        0.846 to 0.816
Worst path through the rounder (ns)         0.436 to 0.393
Setup, slow corner (ns)                     +0.044 to +0.045
Hold, slow / typical / fast (ns)            +0.220 / +0.108 / +0.051 to
                                            +0.218 / +0.106 / +0.050
Misses that the start did not have          none
Stage time                                  2,068 s
==========================================  ==============================

The figures are the stage's own, on wires extracted in a session of its own.
The project's own checks on ECO 1's layout:

.. code-block:: text

   scan shift: PASS
   xcheck: PASS
   floorplan check: all passed
   clock report: FAIL  slow clk_core insertion delay 3.029 ns at u_engine.g_multiplier[2].u_multiplier.carry_im_q[10]_reg/CLK (limit 3.0)
   clock report: pass  slow clk_core skew 0.599 ns, earliest 2.430 ns at u_apodizer.g_lane[1].u_window.u_ram/A_CLK (limit 0.6)
   clock report: pass  largest clock net fanout 8 on clknet_0_u_crossbar.gather_clk, 2587 clock nets (limit 8)
   clock report: pass  rounder event leaf clknet_1_1__leaf_u_engine.u_rounder.event_clk has 1 sinks (limit 6)

The slow insertion delay rose by 2 ps against the base. The router moves
wires of nets that the change does not touch, clock leaves among them (seen
in run late-01 too). The frozen check compares the tree's cells, places and
sinks.

``signoff run signoff/stoat_img_eco1.toml -j 6`` on ECO 1's layout, without
``--record``: 30 checks passed, among them frozen (ports, pins, pin order,
outline, clock tree against the base), equivalence with the patched RTL's
synthesis, slack, electrical, DRC (main rules), LVS and the IR drop, and the
goals (``eco_instances`` = cells added + moved = 50, at most 300). The one
failure is the record check: ``runs/signoff.csv`` has no row for
``stoat_img_eco1`` yet, so the verdict is SIGNOFF FAIL; a run with
``--record`` writes that row. The sign-off's own figures: setup +0.045 ns at
the slow corner, hold +0.218 / +0.106 / +0.040 ns, IR drop 0.13%, 50 cells
added and 0 moved by its count (the stage's own count of 51 includes an
antenna diode), 149 nets rerouted by its count (108 by the stage's), 50,605
placed cells.

ECO 2, sticky saturation flags
------------------------------

ECO 2's stage was still running on ECO 1's layout when these figures were
recorded. It had added 8 cells, listed ``u_engine.u_rounder.sat_row_flag_reg/Q``
as a new electrical miss before its repair, and touched 5 nets. Its result,
its sign-off and the views of the three revisions are not recorded here.
