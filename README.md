# Stoat-IMG

Stoat-IMG is the hexagonal-FFT imager of a synthetic-aperture microwave
radiometer processor. It folds the correlator's visibilities onto a 64 x 64
oblique lattice, weights them by a Kaiser-Bessel window, transforms the
lattice in place with six radix-4 stages in eight single-port SRAM banks, and
streams the real image to the formatter through an asynchronous FIFO. It is
one flat block on IHP SG13G2 at 133 MHz: 35,297 standard cells at synthesis
plus ten SRAMs, with full scan and hand-instantiated clock gating. It comes in
three revisions from one checkout: the base, ECO 1 (round half to even at
every stage) and ECO 2 (sticky row-pass and column-pass saturation flags in
status bits 30 and 31, on top of ECO 1).

<img src="doc/images/stoat_img_final.png" alt="Final layout of the base revision" width="480">

## Release 1.1

Release 1.1 takes the block's workload power from 86.3 mW to 74.1 mW,
under the specification's goal of 77.0 mW, on the floorplan, pins, macro
places and supply grid of release 1.0. It is the commit that records run
release-03, whose layouts the flow of commit 8ac6a53 built from a clean clone
(`make -j3 signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`, then the release
bars on each revision by hand). The saving is in the clock tree, now built
with buffers sized to their loads and fewer levels: its cells draw 7.4 mW
where they drew 19.3 mW. Run power-01 shows where release 1.0.1's power
went, run rebuild-04 how the new tree was brought to the release margins,
and run release-03 says which stages of the clean build ran again after two
fixes found by its first record.

| Figure | Specification | Release 1.1 base | ECO 1 | ECO 2 | Release 1.0.1 base |
|---|---|---|---|---|---|
| Sign-off verdict, release bars | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS (release-02) |
| Power, workload at the typical corner | <= 77.0 mW | 74.1 mW | 74.2 mW | 74.2 mW | 86.3 mW |
| clk_core setup, slow / typical / fast | >= +0.044 ns at the slow corner (release 1.0's margin) | +0.082 / +2.363 / +2.807 ns | +0.082 / +2.357 / +2.801 ns | +0.082 / +2.356 / +2.806 ns | +0.044 / +2.312 / +2.799 ns |
| Hold, slow / typical / fast | >= +0.060 ns at the fast corner | +0.193 / +0.130 / +0.077 ns | +0.193 / +0.130 / +0.080 ns | +0.192 / +0.130 / +0.079 ns | +0.217 / +0.127 / +0.060 ns |
| Hold, sign-off's worst | >= 0 | +0.076 ns | +0.075 ns | +0.076 ns | +0.060 ns |
| clk_core insertion delay, slow / typical / fast | <= 2.969 ns at the slow corner | 2.667 / 1.737 / 1.161 ns | 2.671 / 1.741 / 1.164 ns | 2.673 / 1.741 / 1.163 ns | 2.969 / 1.990 / 1.360 ns |
| clk_core skew, slow / typical / fast | <= 0.591 ns at the slow corner | 0.489 / 0.337 / 0.233 ns | 0.489 / 0.337 / 0.233 ns | 0.489 / 0.337 / 0.233 ns | 0.591 / 0.451 / 0.321 ns |
| Clock nets, largest fanout | <= 8 | 1,880 nets, 8 | 1,880 nets, 8 | 1,880 nets, 8 | 2,588 nets, 8 |
| Slew, capacitance, fanout | Liberty's and the SDC's | no pin over a limit | no pin over a limit | no pin over a limit | no pin over a limit |
| Static IR drop, worst rail | <= 3% | 0.080% (0.96 mV) | 0.083% (0.99 mV) | 0.083% (0.99 mV) | 0.123% (1.47 mV) |
| Supply current density, typical / fast | <= the kit's DC average limit | 0.206 / 0.207 of it (Metal1 rails) | 0.211 / 0.211 | 0.211 / 0.211 | 0.310 / 0.295 (Metal1 cell pins; fast from run power-01) |
| Clock net current density, average / RMS | <= the kit's limit | 0.217 / not judged, no kit limit | 0.217 / not judged | 0.217 / not judged | 0.255 / not judged |
| Clock trunk's wide-wire rule, read back | 0.40 um on Metal4 and Metal5 | 7 trunk nets, 193 segments, all at 0.40 um | same | same, 194 segments | default width (open item then) |
| Instances added or moved | <= 300 | -- | 50 added, 0 moved; 108 nets rerouted | 10 added, 0 moved; 26 nets rerouted | 50 and 11 added |
| Rounder's slack to its result registers | base: >= 0.75 ns | 0.937 ns | 0.917 ns | 0.860 ns | 0.847 ns |
| Standard-cell area | -- | 845,070 um2 | 845,630 um2 | 845,860 um2 | 902,341 um2 |
| Scan shift, four-state checks, floorplan and scan rules | pass | pass | pass | pass | pass |
| Hand-off views, timing models against flat timing | within 5 ps (clock-to-output 1%) | 604 arcs a corner, worst -2.3 ps | same | same | worst -2.3 ps |

The margins of release 1.0 are kept or bettered on every revision. No RTL
changed: the clock gates and the SRAM enables were read against the
workload (run power-01) and left as they are, since the tree alone met the
goal.

To rebuild release 1.0.1, check out commit 4e6ab76 in a clone of its own,
link its `build/` to an empty folder and run `make -j3 signoff
NUM_THREADS=8`; the layouts repeat exactly only at that thread count. Run
power-01 rebuilt its base with `make -j2 finish NUM_THREADS=8` in such a
checkout, ran `signoff run signoff/stoat_img.toml` on it, and measured the same
86.3 mW, +0.044 ns of setup and 902,341 um2 of cells as its record. Its
limits file predates the power goal, so its lock check fails against the
locked limits of this release.

## Release 1.0.1

Release 1.0.1 is commit 4e6ab76, with the figures of run release-02. It
keeps the three layouts of release 1.0 and checks what the chip receives
with them. In run release-02 a clean checkout of commit b6e8fc2, with the layouts of run
release-01 in its build folder and an empty home, ran `make -j3 signoff
SIGNOFF_ARGS=--release`. No stage of the flow ran again, since no input of a
stage had changed, so the layouts are those of release 1.0, bit for bit.
Make rebuilt the views and every check on them, judged each revision with
the release bars, and ran the project's own checks, current density among
them. Every revision is **signed off**:

| Revision | `--release` run | Own checks |
|---|---|---|
| base, `signoff/stoat_img.toml` | SIGNOFF PASS, 29 checks | all pass |
| ECO 1, `signoff/stoat_img_eco1.toml` | SIGNOFF PASS, 30 checks | all pass |
| ECO 2, `signoff/stoat_img_eco2.toml` | SIGNOFF PASS, 30 checks | all pass |

New in this release, on every revision (run release-02):

| Check | Result |
|---|---|
| Timing models against flat timing, every arc at every corner | 604 arcs a model, all within tolerance (5 ps; clock-to-output 5 ps or 1%); worst -2.3 ps on `cor_ready`; a copy with one arc moved fails |
| Antenna figures in the abstract | on all 199 signal pins (112 inputs, 87 outputs), read back; a copy without one figure fails |
| Supply current density, DC average limits of the SG13G2 Process Specification, section 2.15 | worst 0.333 of the limit (Metal1 cell supply pins), rails 0.272, vias 0.041, straps 0.009; a copy with one rail at 100 times its current fails |
| Clock net current density, average | worst 0.255 of the limit, 2,588 nets; a copy with one net at 100 times its capacitance fails |
| Clock net current density, RMS | not judged: the kit gives no RMS limit (open item, see below) |
| Supply pins of the timing models | `VDD` and `VSS` are `pg_pin`, no longer signal inputs |

The clock-to-output of `cor_ready` moved from 3.680 ns (views of run
rebuild-01) to 3.138 ns (release 1.0) because rebuild-01's layout had a hold
delay cell ahead of the output buffer that later layouts do not need. Both
models matched their own layouts (run release-02 traces it). ECO 2's three
`sg13g2_buf_1` on the saturation flags' nets stand: their slews are 0.49 to
0.62 ns against the 1.0 ns limit with about 5 ns of setup slack (run
release-02 gives each net).

Open, and listed in `signoff/pending`: the clock nets' RMS current is not
judged, because the kit gives only DC average limits; held to those as a
stand-in, the RMS estimate lies above them on 166 of 2,588 clock nets
(167 on the late changes), by up to 5.9 times on the SRAM clock tap net,
whose vias are single-cut. The clock trunk's wide-wire rule holds the
layers' default width, so the trunk is routed at minimum width; timing,
skew and insertion delay are met with it as routed. Also open, as in
release 1.0: the slow-corner skew stands 6 to 9 ps under its 0.6 ns limit
and the base's setup slack is 44 ps, both met; the kit's extra DRC decks and
its density rules were not run (the block carries no fill); the lock check
is not applicable in a clone that has no locked copy beside it, and CI
compares it on every commit. The chip should take ECO 2 (see the
integration notes).

## Release 1.0

Release 1.0 is commit 6cfc15c, with the figures of run release-01 (flow of
commit f5b094c; netlist frozen at commit 2ddcb0f). In that run `make
signoff` built all three revisions from the RTL in a fresh clone with an
empty build folder, and `signoff run` judged each revision with `--record`,
which wrote `runs/signoff.csv` (SIGNOFF PASS, 28, 29 and 29 checks), and with
`--release` (SIGNOFF PASS, 29, 30 and 30 checks). The sign-off runs were
made by hand in the same checkout, because the tool refuses `--record` and
`--release` in one run (run release-01 says how).

## Release 1.0 targets and results

Every figure is from run release-01 (`make -j3 signoff NUM_THREADS=8` from
an empty build folder; the clone moved from commit 7203937 through 46fa342 to
f5b094c during the run, each time without a change to the inputs of a stage
already built, and the base's flow is that of commit 2ddcb0f), unless the
row names another run. The rounder's slack is the late-change stages' own
figure on extracted wires. Timing is sign-off's, from extracted wires with 5% OCV derates; the clock
figures are the project's clock report on the same layouts.

| Target | Specification | Base | ECO 1 | ECO 2 |
|---|---|---|---|---|
| Sign-off verdict, release bars | SIGNOFF PASS | SIGNOFF PASS (release-01 and release-02) | SIGNOFF PASS (release-01 and release-02) | SIGNOFF PASS (release-01 and release-02) |
| clk_core setup, slow / typical / fast | slack >= 0 at 7.5 ns | +0.044 / +2.312 / +2.799 ns (u_engine.pick_q[25] to y_re_q[14]) | +0.045 / +2.315 / +2.798 ns | +0.045 / +2.315 / +2.798 ns |
| Hold, slow / typical / fast | slack >= 0 | +0.217 / +0.127 / +0.060 ns | +0.212 / +0.127 / +0.059 ns | +0.212 / +0.127 / +0.059 ns |
| Slew, capacitance, fanout | Liberty's and the SDC's | no pin over a limit at any corner | no pin over a limit | no pin over a limit |
| clk_core insertion delay, slow / typical / fast | <= 3.0 ns | 2.969 / 1.990 / 1.360 ns | 2.967 / 1.988 / 1.359 ns | 2.967 / 1.989 / 1.359 ns |
| clk_core skew, slow / typical / fast | <= 0.6 ns | 0.591 / 0.451 / 0.321 ns | 0.593 / 0.452 / 0.321 ns | 0.594 / 0.452 / 0.321 ns |
| Clock net fanout | <= 8 | 8, 2,588 clock nets | 8 | 8 |
| Static IR drop per rail | <= 3% | 0.123% (1.47 mV) | 0.128% (1.54 mV) | 0.128% (1.54 mV) |
| DRC (main rules), LVS, antennas | clean | pass | pass | pass |
| Equivalence with the RTL | proved | RTL to netlist, proved | patched RTL to routed netlist, proved | patched RTL to routed netlist, proved |
| Frozen floorplan, pins, grid, clock tree | kept | -- | kept (start: the base) | kept (start: ECO 1) |
| Instances added or moved | <= 300 | -- | 50 added, 0 moved; 151 nets rerouted | 11 added, 0 moved; 45 nets rerouted |
| Rounder's slack to its result registers | >= 0 (base: >= 0.75 ns of room) | 0.847 ns | 0.815 ns | 0.813 ns |
| Placed cells, area, utilization with the SRAMs | about 31,000 instances at synthesis | 50,555 cells, 902,341 um2, 52.3% | 50,606 cells, 902,898 um2, 52.3% | 50,617 cells, 903,134 um2, 52.3% |
| Power, workload | reported | 86.3 mW | 86.4 mW | 86.4 mW |
| Scan shift through all eight chains | no mismatch | pass, 0 mismatches | pass | pass; chain 2 now 736 flops with the two flags |
| Four-state check, RTL and routed netlist | no control output unknown after reset | pass, pass | pass, pass | pass, pass |
| Floorplan and scan rules | pass | pass | pass | pass |
| Hand-off views | built by make | built, all checks pass (release-02) | built, pins equal the base's (release-02) | built, pins equal the base's (release-02) |
| Timing models against flat timing | within the stated tolerance | 604 arcs a corner, worst -2.3 ps (release-02) | same | same |
| Antenna figures on the abstract's pins | every signal pin | 199 of 199 (release-02) | 199 of 199 | 199 of 199 |
| Current density, supply, DC average | <= the kit's limit | 0.310 of it at worst (release-02) | 0.332 | 0.333 |
| Current density, clock nets, average / RMS | <= the kit's limit | 0.255 / not judged, no kit limit (release-02) | 0.255 / not judged | 0.255 / not judged |

Figures that the release run shares with the base's earlier runs, and that
no late change alters:

| Target | Specification | Measured | Run |
|---|---|---|---|
| Outline | 1.5:1, long side east-west | die 2,244.96 x 1,496.88 um (1.4998:1), core 2,211.36 x 1,474.20 um | place-04, release-01 |
| Starting utilization | 46% | 46.09% (700,700 um2 of cells with scan flops and 801,699 um2 of SRAMs over 3,259,987 um2) | place-04 |
| Image interval at width 4 | <= 8,600 cycles | 7,145 cycles (base and both ECO benches) | release-01 |
| Line and branch coverage | >= 90% | 100% and 100%, two written exclusions | release-01 |
| Mutants | caught | 30 of 30 over all modules and 20 of 20 in control logic, on each revision's bench | release-01 |
| Size at synthesis | about 31,000 instances plus 10 SRAMs | 35,297 cells plus 10 SRAMs | synth-01, release-01 |

## Freezes

The RTL of commit e33b7a9 is frozen, with the outline given in the table
above. The netlist of commit 2ddcb0f is frozen: the base layout that `make
signoff` builds there, signed off by run release-01. Its floorplan, macros,
grid and clock tree stay fixed, and the late changes are made on that routed
database. The freeze first stood at commit 0d09354 (run rebuild-03, signed
off by run signoff-04), whose clock insertion delay was 3.027 ns at the slow
corner; commit 2ddcb0f added one stage, a repeater half way along the clock
trunk, which took every clk_core sink 0.058 ns earlier (run trunk-01). The
specification states both freezes.

Release 1.1 rebuilt the base from the clock tree on (commit 8ac6a53, run
release-03), on the same floorplan, macros, pins and grid. That base layout
is the late changes' frozen start from release 1.1 on, and ECO 1 and ECO 2
were made again on it by the same scripts.

## Late changes

Each late change is a patch set in `eco/` (RTL, specification, model, cases
and testbench), which make applies to a copy of the sources in
`build/stoat_img_eco1/src` and `build/stoat_img_eco2/src`, and a stage on the
routed database (`flow/stoat_img/eco1.tcl`, `eco2.tcl`) that adds and sizes
cells, places them legally, reroutes only the changed nets, extracts and
repairs. Each has its own sign-off configuration with the base's locked limits,
an equivalence proof against the patched RTL's synthesis, a `[frozen]` table
whose start is the layout it changes, and a goal of at most 300 added or
moved instances. `make eco1-contrast` and `make eco2-contrast`, which CI runs,
show that the RTL before each change fails the patched tests and the patched
RTL passes them. `make views` builds the GDS, LEF abstract, netlist, Liberty
models at three corners (one session a corner), SPEF and a standalone SDC a
mode for each revision; the integration notes say what the chip needs from
them and which revision to take.

## Using it

You need the installed tools of this machine: Yosys (with `read_slang`),
OpenROAD, Icarus Verilog, Verilator, KLayout, GNU patch, `pdftotext` (Debian's
poppler-utils, which reads the kit's current limits), the IHP SG13G2 PDK in
`$PDK_ROOT`, OpenROAD-flow-scripts' platform files in `$FLOW_HOME`, Python 3
with numpy and pytest, and the sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-tests, the tests of the view and current density
checks on made-up inputs, reads the kit's current limits, checks the
committed test cases against their generator, runs the four-state X check and the scan tracer's own test,
`signoff run signoff/stoat_img.toml --only lock,design,bench,coverage,mutants`,
the contrast runs of both late changes, the flow through placement, the
floorplan and scan rule check, and `signoff run --early` on the placed
database. It took 19 minutes on a loaded machine.

`make signoff` builds the base layout from the RTL to the GDS (synthesis,
floorplan, placement, scan stitching, clock tree, global and detailed
routing, the routed-database ECO stages and the final views), then the two
late changes on it and the hand-off views of all three revisions
(`make views`), and runs `signoff run` on `signoff/stoat_img.toml`,
`signoff/stoat_img_eco1.toml` and `signoff/stoat_img_eco2.toml` with the
project's own checks on each revision: the scan shift simulation through
every chain, the clock insertion delay and skew report on extracted wires at
every corner, the four-state X check of the RTL and of the netlist, the
floorplan and scan rules, and current density on the supply grid (from the
sign-off's drop analysis) and the clock nets. `make views` also compares
every arc of the timing models with flat timing of the routed block, reports
what the 5% derate adds to each arc class, and reads the abstract's antenna
figures back; each of these checks is shown failing on a bad copy every time
it runs. With `make -j3 signoff` each revision is signed off
as soon as its layout and views are built, beside the next change's stage.
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_ARGS=--release` runs the release bars, which compare the figures
with that record; the tool refuses the two in one run. `make feed-points`
regenerates the supply feed points of the drop analysis from the floorplan.
Other targets: `make synth`, `make floorplan`, `make place`, `make route`,
`make finish`, `make eco1-layout`, `make eco2-layout`, `make views`,
`make images`, `make check-floorplan`, `make xcheck`. Build results go to
`build/`, which you can make a link to a cache folder. From an empty build
folder the whole target took 269 minutes of stage time (189 for the base,
80 for the two late changes), plus 30 to 40 minutes a sign-off run beside
the next stage, on 15 cores (run release-01). The views with their checks
took 18 minutes for the three revisions side by side, and the current
density checks about 3 minutes a revision (run release-02). In run
release-03 the base took 66 minutes of stage time, the two late changes 35,
and each sign-off run about 14 minutes beside the next stage.

The sign-off command leaves the kit's extra DRC rules out, as it does for a
release of over 10,000 cells (`[decks] extra_rules = false`). Two of those
decks had run for almost two hours without ending (run signoff-01).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, integration notes, verification, design review |
| `rtl/` | SystemVerilog, one module per file; top `stoat_img` |
| `tb/` | self-checking top-level testbench and a clock-gate cell model |
| `model/` | bit-accurate reference model, schedule model, case generator |
| `tests/cases/` | generated test cases (committed with their generator) |
| `tests/` | benches of the scan shift and the X check, the scan tracer's own netlist, and tests of the view checks (`tests/views/`) and the current density check on made-up inputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `eco/` | the two late changes as patch sets, and the make rules that apply them |
| `flow/` | synthesis script, the Tcl flow stages, the late-change stages and the view rules |
| `scripts/` | floorplan check, X check, scan shift simulation, clock report, layout picture, view scripts |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | run table and records |
