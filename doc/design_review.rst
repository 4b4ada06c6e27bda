Design review
=============

The plan was reviewed before design work by passes that read only the
requirements and the plan and worked concrete cases through it. A second set
of cases came from a later reading of the plan. Each fault below is listed
with its failing case, its severity, the fix that the specification carries
(or the reason for none), and the test or run that covers it. The testbench
runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - With bank[2] as the parity of all 11 address bits, banks 1 and 7 get
       320 words and banks 3 and 5 get 192, which a 256-word macro cannot hold.
     - high
     - bank[2] = bank[1] xor a[0], address {a[8:6], a[5:1]}: 256 words a bank,
       one-to-one, and four banks (two in each half) for every pair.
     - model self-test over all 2,048 words and 3,072 pairs; every stage of
       every bench run reads and writes back all 2,048 words
   * - 2
     - The word address {v[4:0], u[5:0]} puts (0, 63) and its partner
       (32, 31) in different words, so one word holds two samples of one
       butterfly and every visibility with r below 0 is transformed at the
       wrong u.
     - medium
     - Word {v[4:0], u[5] xor v[5], u[4:0]}, half v[5].
     - model self-test; bench run ``quadrants`` checks every pixel
   * - 3
     - A registered first read-mux level, a separate gather, two butterfly
       cycles and a write register at the bank give 11 to 13 cycles from read
       to write-back, against the limit of 10.
     - medium
     - Both read-mux levels in one cycle, the gather in the half-1 register,
       both adder levels in one cycle, and no register at the bank: 9 cycles
       for every word.
     - RTL assertion on the read-to-write distance of every stage write (all
       bench runs); placed timing of the crossbar and butterfly stages
   * - 4
     - The other domain's reset, synchronized with asynchronous assertion,
       clears the FIFO's write pointer inside a clk_core cycle while the
       engine is stalled, so stages advance unevenly; the mirror case drops
       ``fmt_valid`` between clk_fmt edges.
     - high
     - A flush handshake that acts on each domain's own edges, FIFO storage
       without reset, and ports driven from flops of their own domain.
     - ``core_reset`` and ``fmt_reset`` (mid-traffic, full FIFO), with the
       bench's check that ports change only after their own clock edges
   * - 5
     - Round half up never reads the bits below the half bit, so synthesis
       removes them, and rebuilding the all-zero test for the change to round
       half to even costs about 270 cells, over the 300-instance limit.
     - high
     - Each rounder's below-half sticky bit is computed in the multiply stage,
       registered and kept through synthesis.
     - the rounding-change run, with its instance count and equivalence proof
   * - 6
     - The tree builder fills every clock leaf to the fanout limit of 8, so
       the flops of the saturation-flag change have no leaf to join, and the
       status register's gate is closed while saturation happens.
     - medium
     - The rounder's event flags have their own gate, clocked whenever
       rounding runs, whose leaf has at most 6 sinks in the base.
     - the floorplan and clock check, which reports that leaf's sink count;
       bench run ``saturation``
   * - 7
     - With the formatter stalled, image N+1 loads while N's status waits, and
       a malformed visibility of N+1 is counted in N's status.
     - medium
     - Counts are captured at the end-of-image beat into the output stage's
       status register, and the live counters restart.
     - ``status_race``
   * - 8
     - A clk_core reset in mid-output leaves 500 pixel beats without a status
       beat, so the formatter joins them to the next image.
     - medium
     - The first beat after every clk_core reset is a status beat with the
       reset flag.
     - ``core_reset``
   * - 9
     - An SRAM clock lead of 0.2 to 0.3 ns plus the tree's register skew comes
       to 0.57 to 0.63 ns against the skew limit of 0.6 ns.
     - medium
     - SRAM clock pins are balanced with the register leaves, and the inputs'
       hold is met with delay cells. Skew is measured over register and SRAM
       clock pins.
     - the project's clock script at every corner; hold at the slow and fast
       corners in sign-off
   * - 10
     - The limits allow 62,000 cells, twice the planned 31,000, and hold no
       bound on insertion delay or skew.
     - low
     - No change: the cell bound is a ceiling set on purpose, the size is held
       by the count at first synthesis and the engine width, and the sign-off
       tool's clock figures do not measure the specification's. The project's
       clock script measures insertion delay and skew.
     - size records in the run table; the project's clock script
   * - 11
     - A clk_fmt reset late in the last stage drops pixel beats of image N,
       but N's loss flag was captured at its end-of-image beat, so the damaged
       image is reported as complete and the next one is flagged.
     - high
     - The loss flag is sampled when the status beat is written into the FIFO
       and cleared by that write, and a flush counts as a loss.
     - ``fmt_reset`` checks that the damaged image's own status has the flag
   * - 12
     - With the formatter stalled, image N's status waits in the one status
       register while image N+1 loads, and N+1's end-of-image beat overwrites
       it.
     - medium
     - An end-of-image beat is not accepted while an earlier status beat waits
       to enter the FIFO.
     - ``status_race``
   * - 13
     - A clk_core reset clears the write pointer at once. If the pointer
       reaches clk_fmt before the reset, the read side sees old entries as
       new, and a short pulse between clk_fmt edges is never seen there.
     - high
     - A flush request that stays asserted until acknowledged, two more
       synchronizer stages on the write pointer than on the request, and the
       read side held for five cycles after the request ends.
     - ``core_reset``, with a formatter that is always ready
   * - 14
     - One index goes with four pixels whose positions are not defined, and
       the order of u and v in the index is open, so a formatter can misplace
       three of every four pixels or transpose the image.
     - medium
     - The index is {kv, ku} and pixel i lies at (ku, kv + 16i).
     - model test that the beats cover every pixel once; every bench run
       compares beats pixel by pixel

Risks of the power recovery
---------------------------

Release 1.1 rebuilds the clock tree below the taps and the gates to lower the
block's workload power. The power report of release 1.0.1's base layout (run
power-01) showed no clock gate or memory enable worth changing, so the RTL
stays as frozen. Each risk of the change is listed with what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Risk
     - Severity
     - Fix or reason for none
     - Covered by
   * - 15
     - A rebuilt clock tree moves every sink's arrival, so a register pair
       whose capture clock now arrives later than its launch loses hold, in
       the functional mode and on the shift paths between scan cells.
     - high
     - The clock tree stage repairs hold at every corner with a 0.05 ns
       margin on global routes, and the routed rounds repair again on
       extracted wires. Release 1.1 is held to release 1.0's fast-corner
       hold margin of +0.060 ns; the margin reached is in the release's run
       record.
     - sign-off hold in both modes at the fast corner on extracted wires;
       the scan shift simulation of the routed netlist through all eight
       chains
   * - 16
     - A clock gate added to save power can hide a functional path: a
       register that must load on a cycle whose enable is low keeps its old
       value.
     - high
     - No gate was added or changed. The report gives each gate's enable
       duty (the large ones 0.415 to 0.831 of the workload's cycles) and the
       275 ungated clk_core registers 2.1 mW, too little to pay for a new
       gate and its proof.
     - the locked bench on the unchanged RTL; the equivalence proof from the
       RTL to each routed netlist
   * - 17
     - A memory enable narrowed to save power can drop a read or a write.
     - high
     - No enable was changed. Each bank is enabled on 0.441 to 0.443 of the
       cycles, exactly its writes (0.234) and reads (0.208), and every read
       is captured, so an enable that is high without an access does not
       occur.
     - the report's SRAM table; every bench run reads and writes back all
       2,048 words in every stage
   * - 18
     - Smaller tree buffers give slower clock edges, which lengthen the
       registers' clock-to-output and setup times, and a gate whose
       registers lie across the bank field can drive its branch too weakly.
     - medium
     - Each tree buffer is sized to its load for about 0.16 ns of slew at
       the slow corner, and a gate whose loads spread over 100 um drives one
       buffer beside it.
     - sign-off's slew check on every clock pin; the project's clock report
       (insertion delay and skew at every corner)
   * - 19
     - The trunk's wide-wire rule, now in effect, takes more of Metal4 and
       Metal5 across the bank field and can push other nets into detours.
     - low
     - The rule covers only the seven trunk nets.
     - global route overflow; the routed DRC; the trunk rule check, which
       reads the rule and every trunk segment's width back
