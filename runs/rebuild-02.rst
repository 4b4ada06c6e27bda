rebuild-02: the layout rebuilt from placement with the closure changes
======================================================================

The main build was rebuilt from the placement stage on 8 threads with the
closure changes of this round: capture registers at the SRAM pins, SRAM
clock leaves of their own, the leaf balance fixes, the clock step of the
routed ECO rounds, the tree pull-down and the shared repeaters of the repeater
stage. It was not a clean clone. The synthesis and floorplan databases were
reused by their content stamps. The placement ran with a copy of the
placement script whose comment named the trials as run place-04 before they
were renamed place-05, and its stamp was rewritten for the renamed comment
without rerunning it. Each later stage ran on the commit named below.

=============  ========  =======  ================================================
Stage          Seconds   Commit   Result
=============  ========  =======  ================================================
3_place        705       969d008  -0.072 ns, TNS -0.396 ns; 158 read-net buffers
                                  taken out, 544 capture registers at their pins
3_scan         81        969d008  8 chains
4_cts          1,309     b49ccfc  leaf rounds of 509, 70 and 2 leaves, latest sink
                                  held at 2.645 ns (estimated)
5_1_global     477       b49ccfc  no overflow; -0.801 ns, TNS -30.083 ns, hold
                                  +0.040 ns (global routes); 445 detoured nets
5_route        1,636     b49ccfc  no router or antenna violation; -0.648 ns
                                  extracted, hold -0.042 ns at the fast corner
5_2_eco        1,399     d649dda  750 cells added, 24 removed, 202 resized;
                                  2,011 nets touched; -0.049 ns extracted
5_3_eco        1,419     d649dda  67 added, 11 removed, 23 resized; 245 nets
                                  touched; -0.063 ns extracted
5_4_eco        1,360     f06b2e7  6 tree delay buffers out, 105 repeaters; 77
                                  added, 6 removed; 191 nets touched; none unrouted
6_final        136       f06b2e7  fill, views, extraction; -0.143 ns, TNS
                                  -0.341 ns, hold +0.078 ns
6_gds          20        f06b2e7
=============  ========  =======  ================================================

The 5_4_eco stage failed twice before it ran through. Its tree step and the
rounder-reserve undo each set a variable that also named the stage's input
database, so the route-point finder was asked to read a pin handle and
aborted (``std::__ios_failure``). Commit f06b2e7 renamed them.

The clock step of the first routed ECO round found the tree's extracted
spread at 2.521 to 3.066 ns. It took out 10 leaf delay buffers and delayed 55
early leaves and SRAMs, and the repeater stage took out 6 more tree delay
buffers. The latest sink stayed at 3.028 ns: it lies on the multiplier's
gated subtree, whose last two levels cross bank row 2 (a buffer in the middle
band drives a leaf in channel P), with no delay buffer to give back.

The extracted setup at the end misses by up to 0.143 ns on the engine's
butterfly and multiplier paths (``y_im_q``, ``y_re_q``, ``scaled_q``), whose
capture leaves the clock steps had moved earlier. The SRAM reads into the
capture registers no longer appear among the misses.
