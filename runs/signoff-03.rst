signoff-03: sign-off of the rebuilt base layout
===============================================

``signoff run signoff/stoat_img.toml -j 10 --record`` ran on the layout of run
rebuild-02 at commit f06b2e7, with the project's own checks beside it (scan
shift, clock report, four-state checks, floorplan rules). The verdict is
SIGNOFF OPEN, 27 checks passed, open: slack and electrical. DRC (main rules), LVS, antennas, equivalence, crossings, the bench, gate-level simulation, mutants and coverage pass, static IR drop is 0.14% (1.64 mV) and the power with the workload's activity 86.2 mW, and ``runs/signoff.csv`` was renewed from this run.

The SRAM reads into the capture registers, the worst misses of run
signoff-02, meet setup now. The misses that are left are the engine's
butterfly and multiplier paths:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.14252 ns (at least 0), u_engine.pick_q[6]_reg/Q to
        u_engine.y_im_q[69]_reg/D; 9 of 11722 endpoints miss, by 0.3408 ns in all

The worst path's launch clock passes a delay buffer that the routed ECO
stage's clock step added to bring an early leaf into the skew window
(``eco_delay_1225242`` ahead of ``clkbuf_3_2__f_u_engine.pick_clk``), and
the path's capture leaf passes two more. The clock step moved leaves by
arrival alone, so it delayed the launch of a path with a tenth of a
nanosecond to spare, and the later setup repair did not recover it:

.. code-block:: text

     1   19.2455    0.0761    0.1451    2.5071 ^ eco_delay_1225242/X (sg13g2_buf_2)
     4   22.0099    0.0320    0.1296    2.6367 ^ clkbuf_3_2__f_u_engine.pick_clk/X (sg13g2_buf_16)
                    0.0320    0.0016    2.6383 ^ u_engine.pick_q[6]_reg/CLK (sg13g2_sdfrbp_1)
                                        9.8185   data arrival time
                                        9.6759   data required time
                                       -0.1425   slack (VIOLATED)

Slew misses rose from 37 to 68 pins at the slow corner (worst
``eco_repeater_6025362/A`` 1.579 ns), and 18 at the typical and 3 at the fast
corner are now SRAM data inputs over their own limits
(``u_crossbar.g_bank[5].u_bank.u_ram/A_DIN[26]`` 0.685 ns against 0.476 ns at
the typical corner). The SRAMs are clocked about 0.8 ns later than before,
so the hold repair of their write data put weak buffers ahead of the pins.
No pin misses its capacitance limit and no net its fanout limit any more:
the window table's ``A_DOUT[6]`` now drives its register at the pin, and the
repeater stage held every signal net to 8 loads.

The project's clock report on the same layout, with its own extraction:

.. code-block:: text

   clock report: FAIL  slow clk_core insertion delay 3.052 ns at u_engine.g_multiplier[2].u_multiplier.carry_im_q[10]_reg/CLK (limit 3.0)
   clock report: pass  slow clk_core skew 0.532 ns, earliest 2.520 ns at u_apodizer.g_lane[1].u_window.u_ram/A_CLK (limit 0.6)
   clock report: pass  typ  clk_core insertion delay 2.055 ns, skew 0.443 ns
   clock report: pass  fast clk_core insertion delay 1.400 ns, skew 0.332 ns
   clock report: FAIL  largest clock net fanout 13 on clknet_3_2__leaf_u_apodizer.g_lane\[1\].load_clk (limit 8)

The fanout miss is six registers and seven antenna diodes that the
global-route antenna repair put on a clock leaf. The scan shift simulation
passed through all eight chains with no mismatch, the floorplan and scan rules
passed on the placed and the routed databases, and the four-state checks
passed on the RTL and on the routed netlist.

=======================================  =============  =============
Figure                                   signoff-02     signoff-03
=======================================  =============  =============
Setup, slow corner (ns)                  -0.064         -0.143
Endpoints missing setup                  6              9
SRAM reads into the capture registers    -0.064         met
Slew misses, slow / typical / fast       37 / 4 / 0     68 / 18 / 3
Capacitance misses, slow                 3              0
Fanout over 8 (signal nets)              1              0
Hold, fast corner (ns)                   +0.020         +0.062
Insertion delay, slow (ns, own report)   2.943          3.052
Skew, slow (ns, own report)              0.507          0.532
=======================================  =============  =============

What to try next: keep the clock step of the routed ECO rounds off leaves
whose registers launch or capture paths with little setup to spare, fix the
hold of the SRAM inputs with stronger cells near the pins, and build the
multiplier's gated subtree so that no buffer drives leaves across a bank row.
