synth-01: trial synthesis and engine width
==========================================

The first synthesis of the full RTL at ``ENGINE_WIDTH`` = 4 (commit e33b7a9,
``make synth``, slow-corner Liberty, delay-oriented ABC script) gave:

.. code-block:: text

   first synthesis: logic cells 35526 (35524 without buffers and ties)
   logic area: 615738 um2

With a later change to how register names are kept, the count is 35,297 logic
cells (5,250 flops, 63 clock gates) plus the ten SRAMs. The unit estimates
from the unit harnesses are about 22,100 cells for the engine (each of the
three complex multipliers about 5,000), 4,000 for the crossbar, 5,000 for the
apodizer, 1,960 for the FIFO, 870 for the mapper, 600 for the ingest and 230
for the output stage.

=============  ==============  ====================================================
Width          Cells           Source
=============  ==============  ====================================================
4              35,307          synthesized, with the ten SRAMs
2              about 24,000    estimate: half the multipliers and butterfly lanes
=============  ==============  ====================================================

Width 4 is 4,300 cells above the 31,000 target and width 2 would be about
7,000 below it, so width 4 is the nearer and stays. Width 2 was not built.
The engine is larger than its estimate of 14,000 cells because the twelve
18 x 16 products a cycle are built from Booth rows and carry-save trees, and
the kit has no full-adder cell.
