rebuild-04: the rebuilt clock tree brought to the release margins
==================================================================

Release 1.1 rebuilds the clock tree for power (commit 00da53d): every tap
and clock gate drives a fanout-8 tree cut by location, with each buffer sized
to its load, in place of the tree builder's binary trees of
``sg13g2_buf_16``. The floorplan, placement and scan stitching are those of
release 1.0 and did not run again in substance. This run took the new tree
through routing twice and found why the first build missed setup.

Both builds ran in the main checkout on 8 threads from an empty build
folder, except where the table says otherwise. The second build's clock tree
and global route ran on 4 threads in a folder of their own, and its later
stages on 8. The release build of run release-03 repeats it from a clean
clone at 8 threads throughout, and its figures are those of record.

First build: the flow of commit 2627279
---------------------------------------

The closing round of this build already read its worst paths in passes and
sized gates (``5_5_eco`` below, commit 996e62a's ``eco_close.tcl``), so its
figures show what the closing round can do with the tree as built.

.. code-block:: text

   4_cts      setup -0.789 ns, TNS -32.829 ns (estimated wires)
   5_1        setup -0.734 ns, TNS -26.653 ns (global routes)
   5_4 start  setup -0.072 ns extracted
   5_5 start  setup -0.233 ns extracted
   5_5 end    setup -0.067 ns after three passes (6 threads)

Every failing path ran from the engine's multiplier registers to the scaled
results, for example ``g_multiplier[1].u_multiplier.sum_re_q[3]`` to
``scaled_q[137]``: a carry chain of about 40 single-drive gates, launched
late and captured early. On global routes the launch register's clock arrived
at 2.136 ns and the capture register's at 1.916 ns, so the tree took 0.22 ns
from a path that had none to spare. The clock tree stage reported the engine's
gate groups as follows (slow corner, placement wires):

.. code-block:: text

   group                   sinks  first  last   capture  launch  input driver
   u_engine.u_product_gate 420    2.034  2.237  1.124    -0.172  clock_tree_1422529
   u_engine.u_sum_gate     168    2.109  2.183  -0.172   2.642   clock_delay_12123465

The product gate's 420 registers spread over 750 by 1,100 um, so its gated
tree is the deepest of the block and the latest group. Its capture paths had
1.1 ns to spare, but the skew step of the tree stage could only take back a
delay buffer above a gate, and the product gate had none. The sum gate could
not take one more delay step either, because its last sink would then have
passed the latest clk_core sink by 8 ps.

The closing round pulled 4 buffers to their drivers and sized up 8 cells
(an ``or3_1``, an ``or4_1`` and two ``a21o_1`` to their double drive, three
``buf_2`` to ``buf_4`` and one of these on to ``buf_8``), and then found no
gate with a larger size left on the failing paths:
most of the chain is ``a221oi_1``, ``o21ai_1`` and ``xnor2_1``, which the kit
has in one size only.

The repeater stage cost 0.16 ns on the same paths. With both clock arrivals
within 0.02 ns of their values at its start, the data path from
``sum_re_q[3]`` to ``scaled_q[137]`` grew from 6.990 ns to 7.152 ns in small
steps over many gates (``_42735_``, an ``a221oi_1``, from 0.430 ns to
0.465 ns), with the same loads on each net. That points to coupling from the
routes that the stage changed nearby. It was not traced further, because the
second build's repeater stage did not repeat it (-0.036 ns at its start and
+0.010 ns at its end).

A build of the same flow on another host at 8 threads went on to the fanout
stage, where the antenna repair of the closing round had left a clock leaf of
the FIFO's synchronizers with 7 registers and its diodes, over the fanout
limit. The fanout stage split it by distance like a data net, which gave 5
registers a ``buf_4`` of their own and 0.64 ns more clock, and hold between
clk_fmt registers failed by 0.294 ns at the slow corner and 0.082 ns at the
fast corner.

The fix
-------

Commit 996e62a changes three stages.

- Clock tree: a gate whose group launches failing paths and has no delay
  buffer to give back hangs from the input net of the tree buffer above it,
  where that net is not a trunk net and has room under the fanout limit. The
  product gate moved to the middle tap (``clock: u_engine.u_product_gate.u_cell
  hangs from clock_tap_middle_gates_net, 0.183 ns earlier``), which then
  drives 8. The leaf balance on global routes no longer delays a leaf whose
  registers launch failing paths, as long as the leaf stays later than the
  first SRAM clock pin, so that the skew of clk_core does not grow.
- Closing round: each pass also sizes up the gates of every path within the
  round's target of +0.05 ns. A size is kept only where its endpoint gains at
  least 2 ps and neither the worst slow setup nor the fast corner's hold gets
  worse. Sizing changes no net, so the extracted wires stay valid until the
  pass routes and extracts the change.
- Fanout stage: a clock leaf over the limit gives all its registers to a
  ``buf_8`` beside them, as the repeater stage already does, and its diodes
  are taken out.

Second build: the flow of commit 996e62a
----------------------------------------

.. code-block:: text

   4_cts      setup -0.624 ns, TNS -14.025 ns (estimated wires)
   5_1        setup -0.629 ns, TNS -11.185 ns (global routes)
   5_4 start  setup -0.036 ns extracted
   5_5 start  setup +0.010 ns extracted, fast hold -0.053 ns
   5_5 end    setup +0.082 ns after one pass: 3 buffers pulled, 9 gates sized,
              hold buffers; 87 cells added, 9 resized, 6 moved, 204 nets
   5_6        no net over the fanout limit
   6_final    setup +0.082 ns, hold +0.193 / +0.125 / +0.077 ns

===================================  =============  =============  ===============
Figure                               First build    Second build   Release 1.0.1
===================================  =============  =============  ===============
Setup, slow, 6_final (ns)            -0.067 [1]     +0.082         +0.044
Hold, fast, 6_final (ns)             -0.082 [2]     +0.077         +0.060
clk_core insertion, slow (ns)        --             2.667          2.969
clk_core skew, slow (ns)             --             0.489          0.591
Clock buffers at the tree stage      1,387          1,775          --
Clock nets                           --             1,878          2,588
Workload power estimate (mW)         --             73.9           86.1 [3]
===================================  =============  =============  ===============

[1] At the end of the closing round; the build did not go further on this
host. [2] The build on the other host. [3] The same estimate on release
1.0.1's base rebuilt at commit 4e6ab76, whose sign-off measured 86.3 mW.

The clock figures are the project's clock report on the second build's
``6_final.odb`` with its own extraction. The power estimate
(``scripts/power_estimate.tcl``) reads the activity of release 1.0.1's
workload run, which names the same registers and gates, and the typical
corner's extraction of each layout; on release 1.0.1's base it reads 0.18 mW
under the sign-off figure. Sign-off's own power figure for the new base is
that of run release-03.

What it left
------------

- Raising the product gate took 388 more delay buffers at the tree stage
  (1,775 against 1,387), because the leaf balance on global routes then
  aimed at a latest sink 0.06 ns later. The power estimate still falls from
  86.1 to 73.9 mW.
- The 0.16 ns that the first build's repeater stage lost was not traced to a
  net.
- The fanout stage's clock-leaf split did not run in the second build, since
  no clock leaf went over the limit there.
