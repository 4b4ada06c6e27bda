eco-02: two rounds of the routed-database ECO
=============================================

The ECO stage of commit a87a6da ran twice on the routed database of run
route-01, with a setup margin of 0.15 ns and a hold margin of 0.08 ns, and
the finishing stage extracted the result. The first round made the same 50
leaf moves as run eco-01, repaired slew and capacitance on 381 nets, and
added 619 hold buffers at the wider margin. It touched 1,960 nets. Its
result, extracted, read:

.. code-block:: text

   corner   setup_ns  setup_tns    hold_ns   hold_tns
   slow       -0.235     -0.363      0.179      0.000
   typ         2.334      0.000      0.089      0.000
   fast        2.727      0.000      0.040      0.000

The worst path was again an SRAM read into ``u_crossbar.capture_word``. The
second round delayed three capture leaves of banks 4 and 5 by six steps in
all, which alone gave +0.016 ns, repaired setup to +0.152 ns and hold to
+0.080 ns, and touched 145 nets. Both rounds ended with no router or antenna
violation:

.. code-block:: text

   5_2_eco  nets touched 1960  violations 4952, 719, 663, 0; 19 antennas, 751, 21, 13, 0
   5_3_eco  nets touched 145   violations 503, 45, 44, 0; 1 antenna, 35, 8, 4, 0

   6_final: worst slack and total negative slack at every corner
   corner   setup_ns  setup_tns    hold_ns   hold_tns
   slow       -0.037     -0.053      0.177      0.000
   typ         2.335      0.000      0.125      0.000
   fast        2.728      0.000      0.076      0.000

   standard cells 49,906, 889,609 um2 (without fill), utilization 51.9%

Hold is met at every corner. Two setup endpoints miss at the slow corner,
``u_engine.scaled_q[77]`` (-0.037 ns) and ``scaled_q[157]`` (-0.016 ns),
on the multiplier's carry-propagate path. The second round's repair saw
every endpoint at +0.152 ns or more, so the loss most likely came with the
nets that it routed again, which it timed without wires.

A sign-off run of the timing and electrical checks on this layout
(``--only structure,slack,electrical,clocks``) agreed on the setup figure
and found the electrical misses unchanged from run signoff-01 in kind: 237
pins over 1.0 ns at the slow corner, SRAM output loads up to 109 fF against
64 fF, and SRAM data inputs up to 0.696 ns against 0.476 ns at the typical
corner. The repair had buffered those nets, and the new routes came out as
long as the old ones. The routes show why: the SRAM rows block Metal1 to
Metal4, so a net from one side of a row to the other runs round the row's
end. Net ``_18035_``, from ``_52746_`` (1667, 1191) to ``_52748_`` (1680,
930), has 1,244 um of wire through the spine at x = 1300 for a span of 273
um. Of 1,993 nets with more than 400 um of wire, 441 have more than twice
their span. The repair places its buffers on the straight line across the
SRAM, and legalization moves them next to the row, where they gain nothing.
The next stage puts a repeater half way along the route instead (run
eco-03).
