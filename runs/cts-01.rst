cts-01 and groute-01: scripted clock trunk and global route
===========================================================

The clock tree stage places a trunk of ``sg13g2_buf_16`` from the clk_core
pin at the southwest corner to the centre of the bank field, routes it on
Metal4 and Metal5 with a rule of double width and spacing, and splits it into
taps for the channels, the spine, the middle band and the west strip. The tree
builder makes the leaves below the taps, at most 8 sinks each, and the SRAM
clock pins hang on the register tree. The run used the stage scripts of
commit 8f28404 while they were being written, after scan stitching (seven
chains of 733 or 734 flops on clk_core, one of 116 on clk_fmt).

The project's clock report on the database, with wires estimated from
placement and the 5% late derate of the constraints:

.. code-block:: text

   clock report: FAIL  slow clk_core insertion delay 3.496 ns at u_engine.g_multiplier[2].u_multiplier.carry_re_q[13]_reg/CLK (limit 3.0)
   clock report: pass  slow clk_core skew 0.526 ns, earliest 2.970 ns at u_crossbar.capture_word[353]_reg/CLK (limit 0.6)
   clock report: pass  typ  clk_core insertion delay 2.583 ns (limit 3.0)
   clock report: pass  fast clk_core insertion delay 2.032 ns (limit 3.0)
   clock report: pass  largest clock net fanout 8 on clknet_0_u_crossbar.gather_clk, 1858 clock nets (limit 8)

=====================  ==========  ==========  ==========
Corner                 slow        typ         fast
=====================  ==========  ==========  ==========
Insertion delay (ns)   3.496       2.583       2.032
Skew (ns)              0.526       0.418       0.344
Setup WNS (ns)         -0.059      2.022       2.340
Hold WNS (ns)          0.054       0.052       0.021
=====================  ==========  ==========  ==========

Insertion delay misses the 3.0 ns limit at the slow corner by 0.5 ns, and the
latest pin is behind the engine's multiplier registers, the farthest region
from the corner. The trunk's own length across the die, about 1.8 mm, is most
of it. Skew and fanout meet their limits at every corner.

Global routing of that database with the layer adjustments of the flow
(Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) had no overflow:

.. code-block:: text

   Total          1816886        538235           29.62%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4894264 um

Setup at the slow corner read -0.617 ns (TNS -20.829 ns) from global-route
parasitics, against -0.059 ns at the clock tree stage. Detailed routing did
not run in this attempt: the script used the router's deprecated bottom-layer
option (DRT-0509) and stopped.

Not checked in these runs: extracted parasitics, antennas after detailed
routing, DRC and LVS, IR drop.
