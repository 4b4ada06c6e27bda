late-01: both late changes tried on the layout of run rebuild-01
=================================================================

The two late-change stages ran end to end on a copy of the routed base of
run rebuild-01 (commit 7075f31 flow), each on 4 threads: ECO 1 on the base,
then ECO 2 on ECO 1's result. Each result was judged by ``signoff run`` with
a copy of its configuration pointed at the trial folder, with the groups
frozen, equiv, placement, routing, antenna, drc, lvs, corners, parasitics,
clocks, sdc, constrained, exceptions, slack and electrical. The bench,
gate-level simulation, rtl, structure, crossings, power and IR drop were not
run on these trials.

ECO 1 found no net that carries the rounder's half bit in any of the eight
components, so it gates each bit that can be the half bit (bits 0 to 2 of
each scaled input) with the sticky bit, the kept LSB and the inverted shift
bits on its way into the rounder. ECO 2 adds the two flag flops on the event
clock leaves (2 sinks each afterwards), links each into scan chain 2 ahead of
its event flop (734 to 736 flops), widens the event gate's enable with the
transform start, and feeds status bits 30 and 31 through a mux ahead of the
output stage's FIFO entry register.

==========================================  =============  =============
Figure                                      ECO 1          ECO 2
==========================================  =============  =============
Cells added / resized / moved / removed     50 / 0 / 0 / 0 10 / 0 / 0 / 0
Nets rerouted (sign-off's figure)           133            37
Rounder to its result registers (ns)        0.896 to 0.859 0.859 to 0.856
New setup, hold or electrical misses        none           none
frozen, equiv, routing, antenna, DRC, LVS   pass           pass
slack, electrical                           the base's     the base's
                                            open items     open items
Scan shift through all eight chains         pass           pass
Stage time                                  27 min         45 min
==========================================  =============  =============

The base's slow-corner total negative slack rose from 0.191 to 0.1995 ns,
because one new wire added about 0.5 fF of coupling to a net on the path into
``u_engine.scaled_q[77]_reg``. In ECO 1 the router also changed 22 nets that
the change did not touch, two of them leaf nets of ``u_engine.sum_clk``, by a
few microns; the frozen clock-tree check compares cells, places and sinks and
passed. These runs are trials: the final late changes start from the frozen
base, which the base's open items still hold back.
