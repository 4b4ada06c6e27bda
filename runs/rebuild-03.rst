rebuild-03: the last routed stages again, and a closing round
===============================================================

The main build kept the databases of run rebuild-02 up to the second routed
ECO round (``5_3_eco``, commit d649dda flow) and ran the repeater stage
again, then two new stages, on 8 threads. It was not a clean clone. Sign-off
of the result is run signoff-04.

=============  ========  =======  ================================================
Stage          Seconds   Commit   Result
=============  ========  =======  ================================================
5_4_eco        1,565     0d09354  105 repeaters, 103 weak drivers buffered, clock
                                  centre split, one leaf split (7 diodes out);
                                  217 cells added, 14 removed; 374 nets touched;
                                  none unrouted; -0.096 ns extracted, hold
                                  +0.057 / +0.011 / +0.005 ns
5_5_eco        1,465     0d09354  5 buffers pulled to their drivers, 1 clock
                                  delay buffer given back, 54 hold buffers; 60
                                  cells added, 57 moved; 224 nets rerouted;
                                  +0.044 ns extracted, hold +0.220 / +0.108 /
                                  +0.051 ns; one net at fanout 9
5_6_eco        533       0d09354  the net at fanout 9 split (3 loads to a
                                  buffer); 2 nets touched, none unrouted
6_final        133       0d09354  fill, views, extraction; +0.044 ns, hold
                                  +0.220 / +0.108 / +0.051 ns
6_gds          16        0d09354
=============  ========  =======  ================================================

Commit 0d09354 holds the scripts that ran, recorded after the stages ran;
no script changed between a stage's start and that commit. The first
fanout-stage run kept 7 gates and the buffer on the split net, and its
antenna repair put a diode on it again (9 loads); the stage now leaves room
for one diode, and that run is the one in the table.

Repeater stage
--------------

On rebuild-02 the repeater stage handed ``get_pins`` lists of instance/pin
names as the database writes them. A name with escaped brackets, as every
SRAM pin and every bracketed register has, matched nothing inside a list,
because the list quoting doubles the escapes:

.. code-block:: text

   [WARNING STA-0363] pin 'u_crossbar.g_bank\\[5\\].u_bank.u_ram/A_DIN[26]' not found.

So the stage had reported 105 repeaters and added 77 cells, and the SRAM data
inputs of banks 5 and 7, which signoff-03 listed over their limits, had no
repeater. The stage now looks each name up alone and stops on a name that
matches no pin (seen to stop on ``A_DIN[999]``). The worst remaining slews of
signoff-03 were the repeaters' own inputs, behind single-drive cells (1.58 ns
at ``eco_repeater_6025362/A``), so each net repeated for a slew miss now also
gets a buffer beside a single- or double-drive driver: 103 of them.

Clock steps that were tried on the way:

- Moving far leaf drivers to their registers (42 of them over 100 um away)
  and taking their diodes out ahead of the incremental route. The antenna
  repair then crashed (segmentation fault in ``RepairAntennas::setDiodeLoc``):
  it names a new diode ``ANTENNA_`` with the count of diodes plus one, and
  after diodes were taken out that name was taken. The diodes are now
  renumbered from 1 without gaps after any are taken out.
- The same moves in the first routed round, for the two leaves that carry
  diodes only. The detailed router could not clear 20 to 28 shorts: the
  moved driver's input net is the gated root ``clknet_0_u_apodizer.g_lane[1].load_clk``,
  whose wide-wire rule met the Metal5 supply stripes over bank 4. The run was
  stopped; the first two rounds of rebuild-02 were kept, and a leaf over the
  fanout limit now gets a buffer beside its registers instead, with its
  driver left in place.
- The centre split ahead of the stage's timing repairs. The changed trunk nets
  have no extracted wires, so the sinks read 0.39 to 0.53 ns early, unevenly,
  and hold repair found 686 endpoints and put in 501 buffers. The run was
  stopped; the clock steps now come after the repairs.

The clock centre split shares the trunk's 0.49 pF between two buffers
(3 and 4 taps). It gained 0.015 ns at the latest sink (3.052 to 3.037 ns):
the long trunk wires to the taps, not the buffer, set that delay.

Closing round
-------------

The repeater stage's result missed setup by 0.096 ns at 11 endpoints, all in
the engine. A first version of the closing round repaired setup and hold on
the extracted wires, with the clock nets held. Its repair reported +0.102 ns
after one resize and 25 pin swaps, and the routed result was -0.117 ns at 14
endpoints: the resizer times a net whose cell it has changed without its
extracted wire. A second version sized only, and read the extracted wires
again after each pass; it found 3 cells to size in four passes and was
stopped.

The round that ran reads the worst paths instead:

.. code-block:: text

   eco: place15539 pulled 203 um to _55819_ (sg13g2_xnor2_1), path slack -0.058 ns
   eco: place17727 pulled 143 um to _32860_ (sg13g2_nand4_1), path slack -0.077 ns
   eco: clock_delay_61223340 taken out above u_engine.g_multiplier[1].u_multiplier.sum_re_q[4]_reg, path slack -0.096 ns, capture slack below 1.518 ns

A buffer that is the only load of a weak gate's long net moves beside the
gate and becomes a buf_4, and the nearest delay buffer above the launch
register of a failing path is taken out where the registers below it can
spare it. The ``scaled_q`` paths are some forty gates deep with no weak
stage, and their capture leaves already carry the delay that the rounder's
reserve allows, so their launch side was the lever. Hold repair followed with
the clock nets held. Extracted in its own session, the round ended with
setup +0.044 ns at the slow corner, no endpoint missed, and hold +0.220,
+0.108 and +0.051 ns. The rounder keeps 0.846 ns to its result registers.

The round's antenna repair put a diode on ``scan_enable_1_46``, which then
drove 8 gates and the diode, one over the fanout limit. The fanout stage
gives three of its loads to a buffer and routes the two nets again.

The project's clock report on the final layout reads the slow-corner
insertion delay at 3.027 ns (limit 3.0 ns) and the skew at 0.599 ns (limit
0.6 ns); typical and fast pass with 2.055 and 1.413 ns. The largest clock net
fanout is 8.
