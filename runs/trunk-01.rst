trunk-01: a repeater on the clock trunk
=======================================

The one open figure of the base after run signoff-04 was the slow-corner
clk_core insertion delay, 3.027 ns against 3.0 ns in the project's clock
report. This run tried a fourth fix, at a different place from the three
before it (run rebuild-03 lists them): the trunk from the clock root to the
clock centre, which every clk_core sink shares.

The cause, read on the extracted wires
--------------------------------------

A probe session read ``build/stoat_img/6_final.odb`` of run rebuild-03 with
its slow-corner SPEF, one corner loaded, and walked the clock path of the
latest sink up to the port:

.. code-block:: text

   Fanout   Cap     Slew    Delay   Time    Description
        1  0.0190  0.0544  0.0268  0.0268  ^ clk_core (in)
        2  0.3555  0.0833  0.1359  0.1627  ^ clock_root/X (sg13g2_buf_16)
        4  0.3266  0.1627  0.5413  0.7040  ^ clock_centre_split25512/X (sg13g2_buf_16)
        1  0.0802  0.0557  0.2356  0.9396  ^ clock_tap_middle_gates/X (sg13g2_buf_16)
   ...
        6  0.0281  0.0394  0.2558  3.0259  ^ clkbuf_leaf_20_u_engine.g_multiplier[1].u_multiplier.product_clk/X
                           0.0012  3.0271  ^ u_engine.g_multiplier[2].u_multiplier.carry_im_q[10]_reg/CLK

``clock_root`` stands beside the clk_core port at 23, 36 um and drives the
trunk net ``clock_root_net`` (the wide-wire rule ``clock_trunk``) alone to the
two centre buffers at 1,247, 735 um: 1.9 mm and 0.323 pF of wire. The arrival
at the centre buffers' inputs is 0.388 ns against 0.163 ns at the root's
output, so 0.225 ns of wire, and their input slew is 0.44 ns, which makes the
centre buffers take 0.32 ns to their own loads, where a buf_16 with a sharp
input takes about 0.15 ns. Eleven sinks stood above 3.0 ns: six on one
multiplier leaf (3.027 ns) and five on one ``sum_clk`` leaf (3.005 ns).

Two local fixes were read and dropped before the run:

- Feeding the multiplier leaf from the level above (``clkbuf_4_9_0``, on the
  same side of bank row 2) would take its six sinks about 0.37 ns earlier,
  but the fastest hold path launched from them has 0.139 ns at the fast
  corner, which the shift (about 0.17 ns there) would break.
- Taking a delay buffer off the ``sum_clk`` leaf would break setup into
  ``u_engine.scaled_q[98]_reg``, which has 0.091 ns at the slow corner.

A change on the trunk moves every clk_core sink by the same time, so it
leaves skew, setup and hold between registers as they are. The constraints
count the port budgets from the mean clock arrival, so the port paths move
with the tree too.

The change
----------

New stage ``5_7_eco`` (``flow/stoat_img/eco_trunk.tcl``, commit 2ddcb0f) on
the routed database of the fanout stage: a buf_16 on the trunk's line of half
length (the points whose Manhattan distances to the root and to the centre
are equal), at the point farthest from any SRAM and from the core's edge, so
that each new wire is 960 um long and runs in a channel. The trunk's
wide-wire rule is given to the new net, and only the two trunk nets are
routed again (``route_change`` with every other cell locked). The finishing
stage now opens ``5_7_eco``.

The run: ``make build/stoat_img/5_7_eco.odb NUM_THREADS=4`` on the rebuild-03
databases, 1,068 s.

.. code-block:: text

   eco: trunk from 23 36 to 1247 735 um, 1923 um long; repeater at 394 626 um, 140 um from any macro
   eco: clock_trunk_repeater25575 drives clock_trunk_net25501 to 2 centre buffers, rule clock_trunk
   5_7_eco: detailed route of the change
   nets touched 2
   router violations 0
   antenna violations 0
   unrouted nets 0

Arrivals on the extracted wires (``5_7_eco_trunk.txt``):

.. code-block:: text

   slow  clock_root/X                       arrival 0.158 ns
   slow  clock_trunk_repeater25575/A        arrival 0.199 ns
   slow  clock_trunk_repeater25575/X        arrival 0.364 ns
   slow  clock_centre_split25512/A          arrival 0.434 ns
   typ   clock_centre_split25512/A          arrival 0.299 ns
   fast  clock_centre_split25512/A          arrival 0.212 ns

The centre's input now arrives 0.046 ns later than before, but with a sharp
slew, so that the centre buffers are faster by more than that.

Figures
-------

The project's clock report on ``5_7_eco.odb`` with its own SPEF of each
corner:

=====================================  ==============  ==============
Figure                                 rebuild-03      trunk-01
=====================================  ==============  ==============
Insertion delay, slow (ns, limit 3.0)  3.027           2.969
Insertion delay, typical (ns)          2.055           1.990
Insertion delay, fast (ns)             1.413           1.360
Skew, slow / typ / fast (ns)           0.599 / 0.453   0.591 / 0.451
                                       / 0.322         / 0.321
Setup, slow (ns)                       +0.044          +0.044
Hold, slow / typ / fast (ns, flow)     +0.220 / +0.108 +0.217 / +0.127
                                       / +0.051        / +0.068
Cells                                  50,554          50,555
Pins over slew, cap or fanout          0               0
=====================================  ==============  ==============

The floorplan and scan rules (``check_floorplan.py --final``) pass on the
stage's database. The figures of this run are the stage's own at 4 threads;
the release build runs the stage at 8 threads from an empty build folder,
and its sign-off figures are those of record.

What it leaves
--------------

- The slow-corner skew still stands near its limit (0.591 ns), because the
  change moves every sink alike.
- The multiplier leaf is still the latest sink, for the cause that run
  rebuild-03 gave: five buffer levels of the gated ``product_clk`` subtree
  that cross bank row 2.
