signoff-04: SIGNOFF PASS on the base layout
===========================================

``signoff run signoff/stoat_img.toml -j 6 --record`` ran on the layout of run
rebuild-03 at commit 0d09354, with the open items of that commit's
``signoff/pending`` (the own clock report's insertion delay only). The
verdict is SIGNOFF PASS, 29 checks passed, and frozen, rebuilt, levels,
faults and record not applicable (record because ``--record`` renewed
``runs/signoff.csv`` from this run). The run took 26 minutes; DRC, LVS and the
IR drop took most of it.

============================  ==============================================
Figure                        Value
============================  ==============================================
Setup, slow corner            +0.044 ns, worst u_engine.pick_q[25]_reg to
                              u_engine.y_re_q[14]_reg
Setup, typical / fast         +2.303 / +2.790 ns
Hold, slow / typical / fast   +0.220 / +0.108 / +0.041 ns, worst at the fast
                              corner u_ingest.visibility_sample[52]_reg to
                              u_mapper.map_sample[52]_reg
Shift mode                    setup +5.651 ns slow, hold +0.041 ns fast
Slew, capacitance, fanout     no pin over its limit at any corner
DRC (main rules), LVS,        pass
antennas, equivalence
Static IR drop                0.12% (1.48 mV)
Power, workload               86.3 mW
Placed cells                  50,554, 902,296 um2, 52.3% with the SRAMs
Wire                          4,047,091 um
============================  ==============================================

The project's own checks ran on the same layout beside it:

.. code-block:: text

   scan shift: chain 7, length 116, 1416 bits compared, 0 mismatches
   scan shift: PASS
   xcheck: 1024 pixel beats and 2 status beats received
   xcheck: PASS
   floorplan check: all passed
   clock report: FAIL  slow clk_core insertion delay 3.027 ns at u_engine.g_multiplier[2].u_multiplier.carry_im_q[10]_reg/CLK (limit 3.0)
   clock report: pass  slow clk_core skew 0.599 ns, earliest 2.428 ns at u_apodizer.g_lane[1].u_window.u_ram/A_CLK (limit 0.6)
   clock report: pass  typ  clk_core insertion delay 2.055 ns at u_engine.g_multiplier[2].u_multiplier.sum_im_q[10]_reg/CLK (limit 3.0)
   clock report: pass  fast clk_core insertion delay 1.413 ns at u_engine.g_multiplier[2].u_multiplier.carry_im_q[10]_reg/CLK (limit 3.0)
   clock report: pass  largest clock net fanout 8 on clknet_0_u_crossbar.gather_clk, 2587 clock nets (limit 8)

The worst setup path at the slow corner, from the sign-off's report:

.. code-block:: text

   Startpoint: u_engine.pick_q[25]_reg
   Endpoint: u_engine.y_re_q[14]_reg
                                        9.5585   data arrival time
                                        9.6028   data required time
                                        0.0443   slack (MET)

Against signoff-03, the setup miss of -0.143 ns at 9 endpoints is closed, the
slew misses (68, 18 and 3 pins) are gone, and the clock leaf with 13 pins
became two leaves. signoff-03's record gave the SRAM data-input slews to the
hold repair of their write data; the cause found in run rebuild-03 was the
repeater stage's name lookup, which had left those inputs without repeaters.
Hold at the fast corner fell from +0.062 to +0.041 ns.

The slow-corner skew of 0.599 ns meets the 0.6 ns limit by 1 ps, and the
insertion delay misses its limit by 0.027 ns; both are the project's own
figures, which ``signoff`` does not measure.
