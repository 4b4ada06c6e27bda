rebuild-01: the layout rebuilt from a clean checkout
====================================================

A fresh clone was built with ``make`` on 8 threads, from the RTL to the GDS.
The clone was updated as the stage scripts were committed, so each stage ran
on the commit named below, and every stage after a change ran again from its
inputs' content stamps. The final stages ran on commit 7075f31, and the
whole sign-off run with the project's own checks on commit 908c39f (run
signoff-02).

=============  ========  =======  ================================================
Stage          Seconds   Commit   Result
=============  ========  =======  ================================================
1_synth        141       a45516f  netlist equal to the main build's
2_floorplan    8         a45516f
3_place        500       a45516f  database equal to the main build's
3_scan         77        a45516f  8 chains, 733 or 734 flops on clk_core, 116 on clk_fmt
4_cts          1,305     a45516f  database equal to the main build's
5_1_global     361       a45516f  no overflow; -0.796 ns, hold +0.024 ns (global routes)
5_route        2,128     a45516f  no router or antenna violation
5_2_eco        1,917     a87a6da  1,847 nets touched; no router or antenna violation
5_3_eco        1,171     a87a6da  112 nets touched; no router or antenna violation
5_4_eco        1,574     7075f31  232 repeaters, 439 nets touched, none unrouted
6_final        127       7075f31  16 trunk nets renamed; fill, views, extraction
6_gds          18        7075f31
=============  ========  =======  ================================================

The stages up to the global route gave byte-equal databases to those of the
main build, so they repeat exactly at 8 threads. The detailed route did not:
the main build's routed database of run route-01 had the clock trunk's nets
renamed with a ``_net`` suffix by a step that no commit holds, and its routes
differ from this one. Runs signoff-01 and eco-01 to eco-03 were made on that
database, and this run supersedes them. The trunk nets carried the names of
their buffers, which a Verilog netlist can't hold, and sign-off's netlist
reader stopped on them. The finishing stage now renames them.

Extracted slack at the start of each ECO stage, and at the end:

.. code-block:: text

   stage     corner   setup_ns  setup_tns    hold_ns   hold_tns
   5_2_eco   slow       -0.595     -7.777      0.021      0.000
             fast        2.745      0.000     -0.077     -0.291
   5_3_eco   slow        0.012      0.000      0.222      0.000
             fast        2.765      0.000      0.019      0.000
   5_4_eco   slow        0.015      0.000      0.222      0.000
             fast        2.765      0.000      0.080      0.000
   6_final   slow       -0.064     -0.191      0.121      0.000
             typ         2.342      0.000      0.054      0.000
             fast        2.734      0.000     -0.005     -0.007

   5_1_global congestion: Metal2 44.88%, Metal3 46.32%, Metal4 19.95%,
   Metal5 22.80%, no overflow

   5_4_eco: 50,143 cells, 892,336 um2, utilization 52.0% (without fill)

The second ECO round met setup and hold on extracted wires. The repeater
stage then cost 0.08 ns of setup on SRAM reads into ``u_crossbar.capture_word``
and at one multiplier endpoint: a repeater next to an SRAM output adds a
buffer's delay to a read that already takes 5.46 ns from the clock, and the
stage's setup repair saw the split nets with their whole old routes. The
flow's own report gives -0.005 ns of hold at the fast corner; sign-off, with
its own extraction, finds hold met at every corner.

The project's own checks on this layout:

.. code-block:: text

   scan shift: PASS
   clock report: pass  slow clk_core insertion delay 2.943 ns (limit 3.0)
   clock report: pass  slow clk_core skew 0.507 ns (limit 0.6)
   clock report: pass  typ  clk_core insertion delay 1.980 ns, skew 0.396 ns
   clock report: pass  fast clk_core insertion delay 1.361 ns, skew 0.308 ns
   clock report: info  slow clk_fmt insertion delay 1.516 ns, skew 0.096 ns
   clock report: pass  largest clock net fanout 8, 2256 clock nets (limit 8)

The rebuild to the GDS took 9,300 s of stage time, about two hours and a
half, much of it beside other runs on the same machine.

Left open: the repeater stage gives each far load of a net its own
repeater, so a driver with two far loads in one direction now drives two
half routes, and the worst slew misses left are on such repeaters' inputs.
One repeater for the loads that share a route would serve better. The SRAM
outputs need no repeater where the read path is critical.
