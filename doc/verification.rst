Stoat-IMG verification
======================

Stoat-IMG is verified against a bit-accurate reference model written from the
specification before the RTL. The model generates the stimulus and the exact
expected formatter stream for every testbench run, and the self-checking
top-level testbench compares every beat. The sign-off command runs the
testbench on the RTL and on netlists, draws mutants, and measures coverage.
The project's own scripts cover what the sign-off command does not measure.

Reference model
---------------

``model/stoat_model.py`` models the parser, mapper, apodizer, the six stages
with scaling, rounding and saturation, the output order and index, and the
status word. ``model/schedule.py`` counts the cycles of the schedule and
checks the bank claims of the memory organization. You run both with
``make test-model``.

==========================================  =========================================================
Self-test                                   What it checks
==========================================  =========================================================
bank map                                    256 words a bank and a one-to-one map over all 2,048 words
pairs                                       four banks, two in each half, for all 3,072 pairs
word address                                no word holds two samples of one butterfly; (0, -1) folds
                                            to (0, 63)
transform against numpy                     fixed-point result within a derived error bound of the
                                            floating-point inverse transform
output order                                every pixel appears in exactly one beat
rounding                                    round half to even differs from round half up only on
                                            exact halves
schedule                                    every write 9 cycles after its read, in the half opposite
                                            to that cycle's reads; the image budget at widths 4 and 2
==========================================  =========================================================

Every self-test was seen to fail on a deliberately broken model (for example
the parity bank map, the old word formula, a conjugated twiddle or a missing
digit reversal). ``model/make_cases.py --check`` regenerates the committed
cases and fails on any difference.

Testbench runs
--------------

The testbench ``tb/stoat_img_tb.sv`` reads ``tests/cases/NAME/input.hex`` and
``expect.hex`` for the run ``+test=NAME``. In every run it also checks that
``cor_ready`` and the ``fmt_*`` outputs change only just after their own clock
edges (or at their own domain's reset), that ``cor_ready`` is low in reset and
for the 256 cycles of the clear pass, and that the clocks drift against each
other (clk_fmt is 10.006 ns).

================  ====================================================================================
Run               What it adds to the beat-by-beat comparison
================  ====================================================================================
workload          three full-hexagon images, correlator always valid, formatter always ready; prints
                  ``FIGURE image_cycles`` and ``FIGURE engine_width``; fails over 8,600 cycles
config            window, radius and stage-shift beats right before and after visibilities
errors            malformed, outside-hexagon (including -16) and duplicate visibilities, one-lane
                  beats, both lanes in one bank
backpressure      random correlator gaps and long formatter stalls
saturation        full-scale samples with zero shifts
core_reset        a 9 ns clk_core reset in mid-output and one during a load, a beat offered in the
                  first cycle after each release, then the reset status beat and an exact image
fmt_reset         a clk_fmt reset with the FIFO full; later beats are an in-order subsequence of the
                  unsent ones, and the damaged image's own status has the loss flag; a second clk_fmt
                  reset held past the end of stage 5, after which the next end-of-image beat must wait
                  for the write side's hold
quadrants         visibilities in all four sign quadrants and single impulses, pixel by pixel
status_race       a status beat held by the formatter while a short image's end-of-image beat waits;
                  each status word carries its own image's counts
================  ====================================================================================

All nine runs take 3.4 s of simulation together. The testbench was seen to
fail on a behavioural stand-in of the block with faults injected (wrong
pixels or counts, ``cor_ready`` rising in the clear pass, stale FIFO beats
after either reset, a missing loss flag, ``fmt_valid`` changing between
edges, an end-of-image beat accepted while a status waits, a hang) and on
damaged case files.

The testbench does not check: unknown values (Verilator is two-state, so the
X check below covers them), ``fmt_valid`` falling before a transfer, the
exact number of stall cycles of a window beat or a lane conflict, both
resets at once as a scenario, or scan. Read-to-write latency and the
absence of read-against-write conflicts are checked by assertions in the
crossbar, in every run.

The write side's hold after a flush is checked at the ports in the fmt_reset
run. The second clk_fmt reset there is held until image 1's status beat waits
behind the flush and image 2's end-of-image beat is offered. After
``rst_fmt_n`` rises, the read side's request can end no earlier than the fifth
clk_fmt edge (two reset synchronizer stages, two acknowledge stages and the
request flop). The write side sees the end through two stages and then holds
for five clk_core cycles, so the status beat enters the FIFO at the eighth
clk_core edge after that clk_fmt edge at the earliest, and the end-of-image
beat can be taken from the ninth. The testbench fails an earlier one. The RTL
takes it at the eleventh edge, and with the hold cut to two cycles at the
eighth. The bound leaves two edges of slack, so a hold cut to three or four
cycles would still pass. This is a known weakness of the check.

Mutants and coverage
--------------------

The sign-off mutant draw catches 30 of 30 mutants over all modules and 20 of
20 in control logic, with 2 mutants proved equivalent and 3 set aside by the
tool's RAM and scan rule (mutant run with the flush-hold check above). The
mutant ``u_fifo.write_hold_count_q[0]`` stuck at 0, which shortens the write
side's hold after a flush from five cycles to two, is caught by the fmt_reset
run.

Line and branch coverage reach 100% of the counted points against the
specification's 90%, with two exclusions, each with its reason in the
sign-off configuration: the 33 twiddle table entries that no stage can
address, and the scan-mode bypass of the reset synchronizers (CI run of
commit 6e7d3ea). Coverage is part of ``make ci``, so a change that drops it
below 90% fails CI.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Script
     - What it checks
     - Seen to fail on
   * - ``scripts/xcheck.sh``
     - four-state Icarus run from all-X inputs: no control output
       (``cor_ready``, ``fmt_valid``, ``fmt_last``, ``scan_out``) unknown after
       reset, and ``fmt_data`` and ``fmt_index`` known while ``fmt_valid`` is
       high
     - a flop without reset feeding ``cor_ready``
   * - ``scripts/scan_shift.sh``
     - traces every chain of a netlist, checks the clock domain of each chain
       and its last flop, and shifts a pattern through all eight chains
     - a broken chain link, a flop on the wrong clock, a chain that ends on a
       synchronizer
   * - ``scripts/clock_report.tcl``
     - clk_core insertion delay and skew over register and SRAM clock pins at
       each corner, clock fanout, the rounder's event leaf
     - tightened limits
   * - ``scripts/check_floorplan.py``
     - outline, starting utilization, macros, halos, orientation, pin sides
       and layers, scan flops
     - a rotated bank and a moved correlator pin
   * - ``scripts/views/compare_models.py`` with ``compare_models.tcl``
     - every setup, hold, clock-to-output and clock tree path arc of each
       timing model against flat timing of the routed block, at every corner
     - a copy of the slow model with one setup arc moved by 0.100 ns, on every
       run; made-up tables in ``tests/views``
   * - ``scripts/views/check_abstract.tcl``
     - the abstract's pins against the ports, and an antenna figure on every
       signal pin, on the pin's layer
     - a copy of the abstract without one input's gate area, on every run;
       made-up abstracts in ``tests/views``
   * - ``scripts/views/check_models.tcl``
     - a pin in each model for each signal port, supplies as supply pins,
       clock-to-output ordered by corner
     - the models of release 1.0, which give VDD and VSS as signal pins
   * - ``scripts/current_density.py``
     - supply segments and via stacks, and the clock nets' average current,
       against the kit's DC limits, read from the SG13G2 Process
       Specification and the technology LEF
     - a copy of VDD's currents with one rail segment at 100 times its
       current, and a copy of the clock table with one net's capacitance at
       100 times, on every run; made-up inputs in ``tests``

``make views`` runs the view checks, and ``make signoff`` runs the other
five on each revision's final layout beside the sign-off command. ``make
ci`` runs the checks' tests on made-up inputs and reads the kit's limits. On the layouts of run release-01 every one passed on all three
revisions: all eight chains shifted with no mismatch (ECO 2's chain 2 with
its two new flops, 736 long), the four-state checks of the RTL and of the
routed netlist passed, the floorplan and scan rules passed, and clk_core's
insertion delay and skew at the slow corner were 2.969 and 0.591 ns on the
base, 2.967 and 0.593 ns on ECO 1 and 2.967 and 0.594 ns on ECO 2.
