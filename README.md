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

![Final layout](doc/images/stoat_img_final.png)

The design is routed to GDS and **not signed off**. The whole sign-off run
of the rebuilt base layout ends OPEN on setup slack and slew, with every miss
in `signoff/pending` (run signoff-03), and the project's clock report misses
the insertion delay by 0.052 ns. The late changes have been tried on the
previous base layout only (run late-01), and the netlist is not frozen.

## Targets and results

Figures are from the runs named, recorded in `runs/runs.rst` with their
commits. Timing is sign-off's, from extracted wires with 5% OCV derates.

Base revision. The figures of the two late changes are in run late-01, which
tried them on the layout of run rebuild-01.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup, slow corner | slack >= 0 at 7.5 ns | -0.143 ns (9 of 11,722 endpoints, TNS -0.341 ns; engine butterfly and multiplier paths; the SRAM reads meet it) | signoff-03 |
| Hold, every corner | slack >= 0 | +0.212 ns slow, +0.124 ns typical, +0.062 ns fast | signoff-03 |
| Slew, capacitance, fanout | Liberty's and the SDC's | 68 pins over 1.0 ns slew at the slow corner (worst 1.579 ns), 18 at the typical and 3 at the fast corner, among them SRAM data inputs over their own limits; no capacitance or fanout miss on signal nets (listed); one clock leaf carries 6 registers and 7 antenna diodes, 13 pins (own clock report) | signoff-03 |
| clk_core insertion delay | <= 3.0 ns | 3.052 ns slow (missed), 2.055 typical, 1.400 fast | rebuild-02 |
| clk_core skew | <= 0.6 ns | 0.532 ns slow, 0.443 typical, 0.332 fast | rebuild-02 |
| Static IR drop per rail | <= 3% | 0.14% worst (1.64 mV), fed at the chip straps of the integration notes | signoff-03 |
| DRC, LVS, antennas | clean | DRC (main rules), LVS and antennas pass; the kit's extra DRC rules and the density rules were not run (no metal fill) | signoff-03 |
| Outline | 1.5:1, long side east-west | die 2,244.96 x 1,496.88 um (1.4998:1), core 2,211.36 x 1,474.20 um | place-04 |
| Starting utilization | 46% | 46.09% (700,700 um2 of cells with scan flops and 801,699 um2 of SRAMs over 3,259,987 um2) | place-04 |
| Image interval at width 4 | <= 8,600 cycles | 7,145 cycles | bench `workload`, signoff-03 |
| Line and branch coverage | >= 90% | 100% and 100%, two written exclusions | signoff-03 |
| Mutants | caught | 30 of 30 over all modules, 20 of 20 in control logic | signoff-03 |
| Size | about 31,000 instances plus 10 SRAMs | 35,297 cells plus 10 SRAMs at synthesis, 50,340 placed cells at the end (899,162 um2, 52.2% with the SRAMs) | synth-01, rebuild-02 |
| Room for round half to even | >= 0.75 ns on the rounder | 0.846 ns to the result registers, 26,456 free sites within 30 um | rebuild-02 |
| Room for the saturation flags | event leaf <= 6 sinks | 1 sink on each of the two event leaves | rebuild-02 |
| Scan shift, all eight chains | no mismatch | no mismatch (733 or 734 flops a clk_core chain, 116 on clk_fmt) | rebuild-02 |

Compared with run signoff-02, the SRAM reads into the capture registers now
meet setup, since each SRAM is clocked just before its capture registers
(run cts-02) and each capture register stands at its SRAM pin (run place-05).
The engine's butterfly and multiplier paths, which the routed repair had
closed in run rebuild-01, now miss by up to 0.143 ns, and the slew misses
rose from 37 to 68 at the slow corner (run rebuild-02).

## Freezes

The RTL of commit e33b7a9 is frozen, with the outline given in the table
above. The netlist is not frozen yet: the base misses setup and slew, and the
project's clock report misses the insertion delay. The late changes wait for
that freeze.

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
RTL passes them.

Run late-01 tried both stages on the layout of run rebuild-01: ECO 1 added
50 cells and ECO 2 another 10, each proved equal to its patched RTL and
passing the frozen, routing, DRC and LVS checks, with no timing miss that the
base did not have. `make views` builds the GDS, LEF abstract, netlist, Liberty
models at three corners, SPEF and a standalone SDC a mode for each revision;
the integration notes say what the chip needs from them.

## Using it

You need the installed tools of this machine: Yosys (with `read_slang`),
OpenROAD, Icarus Verilog, Verilator, KLayout, GNU patch, the IHP SG13G2 PDK in
`$PDK_ROOT`, OpenROAD-flow-scripts' platform files in `$FLOW_HOME`, Python 3
with numpy and pytest, and the sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-tests, checks the committed test cases against their
generator, runs the four-state X check and the scan tracer's own test,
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
every corner, the four-state X check of the RTL and of the netlist, and the
floorplan and scan rules. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`,
and `SIGNOFF_ARGS=--release` runs the release bars. `make feed-points`
regenerates the supply feed points of the drop analysis from the floorplan.
Other targets: `make synth`, `make floorplan`, `make place`, `make route`,
`make finish`, `make eco1-layout`, `make eco2-layout`, `make views`,
`make images`, `make check-floorplan`, `make xcheck`. Build results go to
`build/`, which you can make a link to a cache folder.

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
| `constraints/` | SDC for the `func` and `shift` modes |
| `eco/` | the two late changes as patch sets, and the make rules that apply them |
| `flow/` | synthesis script, the Tcl flow stages, the late-change stages and the view rules |
| `scripts/` | floorplan check, X check, scan shift simulation, clock report, layout picture, view scripts |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | run table and records |
