cts-02: SRAM clock leaves and a leaf balance that holds its target
===================================================================

On the worst setup path of run signoff-02 the bank's clock pin arrived
0.42 ns after its capture register's. The tree script had hung each SRAM
clock pin on the nearest ungated register leaf, whose branch carries the
register tap's balance delay, while the capture registers sit behind their
bank's clock gate.

The SRAM clock pins now have a tap of their own on the trunk's centre, ahead
of every balance delay. Each SRAM is delayed until it is clocked at least
0.05 ns and at most one delay step before the earliest register that
captures its outputs. On the rebuilt placement (commit 969d008) the tree
stage printed, before the SRAM delays:

.. code-block:: text

   clock: u_crossbar.g_bank\[3\].u_bank.u_ram 0.845 ns before its capture registers, 2 delay buffers
   clock: u_crossbar.g_bank\[0\].u_bank.u_ram 1.018 ns before its capture registers, 3 delay buffers
   clock: u_apodizer.g_lane\[0\].u_window.u_ram 1.016 ns before its capture registers, 3 delay buffers

The first trial of this change, on the placement of run rebuild-01, showed
that the leaf balance on global routes counted the SRAM clock pins and the
clock gates as leaves, because the timer lists them among the registers.
Once an SRAM had delay buffers of its own, the balance took it for a late
leaf and set out to delay nearly every other leaf after it:

.. code-block:: text

   clock: leaf round 0, 280 leaves to delay
   clock: leaf round 1, 1135 leaves to delay
   clock: leaf round 2, 1093 leaves to delay

With SRAMs and gates left out the rounds took 271, 64 and 3 leaves. On the
rebuilt placement the balance still ran away (521 leaves, then 1,102), because
the rerouting of round 0 moved the latest sink 0.18 ns and each round chased
it. The target now stays at round 0's latest sink (commit 9764645). That run
held the target but ended 0.11 ns over it: a leaf and a buffer above it were
delayed in the same round, and both delays landed on the same sinks. No leaf
is now delayed in the round in which a leaf above or below it is (commit
b49ccfc):

==========================  ================  ==============  ==============
Leaf rounds                 rebuilt, first    target held     nested skipped
==========================  ================  ==============  ==============
Leaves delayed by round     521, 1,102        520, 65, 0      509, 70, 2
Latest sink after (ns)      2.819             2.757           2.645
Target (ns)                 --                2.644           2.644
==========================  ================  ==============  ==============

Removing a delay buffer on global routes stopped the script with
``[ERROR EST-0104] inconsistent parasitics state``, so the SRAM balance on
global routes only adds delay buffers.

The tree stage's own estimate (no extraction) put the insertion delay at
3.506 ns and the skew over register and SRAM pins at 0.624 ns, against
3.388 and 0.403 ns for the tree of run rebuild-01, whose extracted figures
were 2.943 and 0.507 ns. The earliest sink is now the lower window table's
clock pin, which follows its early capture registers. The routed ECO stage
therefore brings the tree into its limits on extracted wires before it
repairs timing.
