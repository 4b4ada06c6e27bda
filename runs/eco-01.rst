eco-01: first round of the routed-database ECO
==============================================

The ECO stage of commit 6e7d3ea ran once on the routed database of run
route-01 and the finishing stage extracted the result. The stage reads SPEF
that a separate extraction run writes from the kit's rules, because an
extraction inside the routing session left segments in the wires on which
the detailed router stopped (DRT-1010, on nets that the ECO had not touched).

The extracted slack at its start equals what sign-off measured in run
signoff-01 (-0.595 ns, TNS -7.809 ns, slow corner). The stage then:

* made 50 moves of clk_core leaves in three rounds. The pick register's eight
  leaves lost a delay buffer each, the butterfly and multiplier sum leaves and
  one capture leaf gained one to three, and four gather leaves lost one. Slack went from
  -0.595 to -0.313 ns with no change of the tree's latest arrival.
* repaired 391 slew, 81 capacitance and 5 fanout misses (170 cells resized,
  73 buffers),
* moved the strongest leaf driver of ``u_crossbar.lane_data_clk``, which
  stood 180 um from its four sinks, to their centre,
* repaired setup to +0.031 ns with a 0.05 ns margin, and hold with 64
  buffers,
* unrouted 545 of the 720 touched nets and routed them again in four passes
  (3,981, 346, 268, 4, 0 violations). One antenna round cleared 16 antenna
  violations.

.. code-block:: text

   5_2_eco: detailed route after the ECO
   nets touched 720
   router violations 0
   antenna violations 0

   6_final: worst slack and total negative slack at every corner
   corner   setup_ns  setup_tns    hold_ns   hold_tns
   slow       -0.137     -0.182     -0.022     -0.022
   typ         2.328      0.000     -0.025     -0.025
   fast        2.723      0.000     -0.070     -0.070

   u_crossbar.capture_word[277]_reg/D   9.148    9.285   -0.137 (VIOLATED)
   u_crossbar.g_bank[7].u_bank.u_ram/A_DIN[2] (fast, hold)   1.511    1.441   -0.070 (VIOLATED)

The worst path left is an SRAM read (clock to A_DOUT 5.458 ns at the slow
corner) through three buffers that the repair had added, the first a
sg13g2_buf_1 driving 54 fF. Its nets had no extracted wires while the
repair ran, so they were timed from their pins alone. The same holds for
the hold buffers at the SRAM input. The fix is a second round on the
extracted result and wider margins (0.15 ns setup, 0.08 ns hold), in run
eco-02.
