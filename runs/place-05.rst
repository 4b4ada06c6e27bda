place-05: capture registers at the SRAM pins, and fences for the bank crossings
================================================================================

The sign-off run signoff-02 missed setup on six SRAM reads into the capture
registers and had 37 slew misses on nets routed round the ends of the bank
rows. Both were read back to placement. A capture register stood up to 150 um
from its SRAM's output pin, behind a chain of the placer's buffers, and the
placer, which sees no bank row, put connected cells on both sides of a row.
These trials ran the placement stage alone from the floorplan of run
rebuild-01 and measured every net's global route against its bounding box
(``report_detours``: nets over 100 um routed over twice their span).

=====================================================  ========  ========  ========
Trial                                                  WNS (ns)  TNS (ns)  Detoured
=====================================================  ========  ========  ========
rebuild-01's placement (flow of commit 7075f31)        -0.072    -0.442    614
Crossing registers fenced in the spine at the middle   -0.898    -26.184   390
band's centre, capture registers fixed at the pins
before global placement
Crossing registers fenced beside the two inner rows,   -0.859    -11.279   468
capture registers fixed before global placement
Capture registers fixed before global placement,       -0.806    -5.559    558
no fence
Capture registers moved after global placement,        -0.511    -9.860    634
reset roots held out of the placer's repair
Each channel fenced for its crossbar slice (1,488      -2.433    --        --
cells a channel), stopped at the start of setup repair  at start
Capture registers moved after global placement, with   -0.072    -0.396    613
the placer's buffers in the read nets taken out
(adopted, commit 969d008)
=====================================================  ========  ========  ========

Every change of global placement moved the engine's butterfly paths (pick
registers to ``y_re_q`` and ``y_im_q``, about 32 gate levels), which set the
worst slack in all trials. Fencing 706 crossing registers in the spine took
the space where the engine meets both channels and cost 0.8 ns. Fencing each
channel for its crossbar slice pushed the rest of the engine into the middle
band and the west strip, and setup repair started 2.4 ns short, so that trial
was stopped. Registers fixed at the pins before global placement drew the
read logic into the channels and cost 0.7 ns. Moving them after global
placement leaves the engine where it was, and with the buffers that the
placer's own repair had put into the read nets taken out (158 of them), all
544 registers that an SRAM output drives alone stand at their pins.

No trial cut the number of detoured nets at equal timing, so none of the
fences was kept. The detoured nets are the crossbar's own crossings of the
bank rows and the repair buffers on them, and the repeater stage after
routing serves them.

A fence held during global placement stopped the placer's timing-driven
repair with ``[CRITICAL RSZ-2008] buffering pin _60166_/X: wire step options
empty`` on the root of the core reset. Holding both reset roots with
``set_dont_touch`` during global placement, and taking the fences off before
the later repairs, avoided it.

Not run: the trials were not taken through the clock tree or routing, so the
figures are estimates on placement wires, and the detour counts come from a
global route on the placed cells.
