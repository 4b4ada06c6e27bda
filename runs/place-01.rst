place-01 and place-02: channel corridor and rounder density cap
===============================================================

In place-01 the two bank columns stood flush against the east edge of the
core. Global routing after placement overflowed on the vertical layers where
the east ends of channels P and Q meet the middle band, with 265 overflowing
edges. The wires of the east banks' pins had no way north or south except
through the spine. A 60 um corridor between the east bank column and the core
edge took the overflow to 0, and the spine was widened from 200 to 280 um for
the same wires.

In place-02 the rounder's density cap was a partial placement blockage over
the area the rounder took in the run before. The placer moved the rounder out
of the blockage, away from the multipliers and the result registers, and the
worst slack fell to -3.724 ns (TNS -104.494 ns). The cap is now a padding of
two sites on each side of every rounder cell during legalization, which keeps
the rounder's density near 45% without moving it.

The figures of both runs come from the flow's reports at the time. The
databases were not kept.
