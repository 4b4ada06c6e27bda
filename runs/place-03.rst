place-03 and place-04: setup repair at placement
================================================

place-03 used the flow of commit fcdf411 without its setup repair step. It
placed the design with timing-driven global placement, design
repair and legalization, without setup repair. All ten worst endpoints were
in the butterfly stage of the engine:

.. code-block:: text

   worst slack max -0.579
   tns max -5.640
   Startpoint: u_engine.pick_q[19]_reg
   Endpoint: u_engine.y_im_q[52]_reg

The path is the one-hot pick of the four butterfly samples from the eight
gathered halves, two carry-save levels and an 18-bit carry-propagate adder,
about 32 gate levels, with weak mapped cells driving long wires. place-04
added ``repair_timing -setup`` between design repair and legalization:

.. code-block:: text

   worst slack max -0.045
   tns max -0.136
   u_engine.y_im_q[35]_reg/D (sg13g2_sdfrbp_1)    6.904    6.949   -0.045 (VIOLATED)
   u_engine.scaled_q[119]_reg/D (sg13g2_sdfrbp_1) 6.882    6.899   -0.016 (VIOLATED)

=============================  ==========  ==========
Figure                         place-03    place-04
=============================  ==========  ==========
WNS, slow corner (ns)          -0.579      -0.045
TNS (ns)                       -5.640      -0.136
Standard cells                 44,688      44,725
Buffers and delay cells        6,914       6,951
Utilization with macros        48.4%       48.4%
Global-route overflow          0           0
Rounder slack to its result    --          1.157 ns
=============================  ==========  ==========

The worst slack is within 5% of the period (0.375 ns), so the RTL is not
changed for it. The remaining paths are the butterfly and the multiplier's
carry-propagate cycle, which both keep their two adder levels in one cycle
to hold the read-to-write latency at 9 cycles. The rounder keeps 1.157 ns of
slack, above the 0.75 ns that the change of rounding needs.
