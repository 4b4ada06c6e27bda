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

The base revision is **signed off**: run signoff-04 gives SIGNOFF PASS on the
layout of run rebuild-03 (commit 0d09354), 29 checks passed. One figure that
only the project's own clock report measures stays open in
`signoff/pending`: the slow-corner clk_core insertion delay is 3.027 ns
against 3.0 ns. The netlist is frozen at commit 0d09354. ECO 1 has run on the
frozen base (run late-02): 50 cells added, and its sign-off run passes 30
checks, frozen, equivalence, slack, DRC and LVS among them, and fails only
the record check, since `runs/signoff.csv` has no row for it yet. ECO 2's
run on the frozen base, its sign-off, the views of the rebuilt revisions and
release 1.0 are not done yet.

## Targets and results

Figures are from the runs named, recorded in `runs/runs.rst` with their
commits. Timing is sign-off's, from extracted wires with 5% OCV derates.

Base revision, layout of run rebuild-03 at commit 0d09354. The figures of the
two late changes are in run late-01, which tried them on the layout of run
rebuild-01.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | signoff-04 |
| clk_core setup, slow corner | slack >= 0 at 7.5 ns | +0.044 ns (u_engine.pick_q[25] to y_re_q[14]); +2.303 ns typical, +2.790 ns fast | signoff-04 |
| Hold, every corner | slack >= 0 | +0.220 ns slow, +0.108 ns typical, +0.041 ns fast | signoff-04 |
| Slew, capacitance, fanout | Liberty's and the SDC's | no pin over its limit at any corner, clock nets included | signoff-04 |
| clk_core insertion delay | <= 3.0 ns | 3.027 ns slow (missed, open), 2.055 typical, 1.413 fast | rebuild-03 |
| clk_core skew | <= 0.6 ns | 0.599 ns slow, 0.453 typical, 0.322 fast | rebuild-03 |
| Clock net fanout | <= 8 | 8 at most, 2,587 clock nets | rebuild-03 |
| Static IR drop per rail | <= 3% | 0.12% worst (1.48 mV), fed at the chip straps of the integration notes | signoff-04 |
| DRC, LVS, antennas | clean | DRC (main rules), LVS and antennas pass; the kit's extra DRC rules and the density rules were not run (no metal fill) | signoff-04 |
| Outline | 1.5:1, long side east-west | die 2,244.96 x 1,496.88 um (1.4998:1), core 2,211.36 x 1,474.20 um | place-04, signoff-04 |
| Starting utilization | 46% | 46.09% (700,700 um2 of cells with scan flops and 801,699 um2 of SRAMs over 3,259,987 um2) | place-04 |
| Image interval at width 4 | <= 8,600 cycles | 7,145 cycles | bench `workload`, signoff-04 |
| Line and branch coverage | >= 90% | 100% and 100%, two written exclusions | signoff-04 |
| Mutants | caught | 30 of 30 over all modules, 20 of 20 in control logic | signoff-04 |
| Power, workload | reported | 86.3 mW | signoff-04 |
| Size | about 31,000 instances plus 10 SRAMs | 35,297 cells plus 10 SRAMs at synthesis, 50,554 placed cells at the end (902,296 um2, 52.3% with the SRAMs) | synth-01, signoff-04 |
| Room for round half to even | >= 0.75 ns on the rounder | 0.846 ns to the result registers | rebuild-03 |
| Room for the saturation flags | event leaf <= 6 sinks | 1 sink on each of the two event leaves | rebuild-03 |
| Scan shift, all eight chains | no mismatch | no mismatch (733 or 734 flops a clk_core chain, 116 on clk_fmt) | signoff-04 |
| Four-state check, RTL and routed netlist | no control output unknown after reset | pass on the routed netlist | signoff-04 |
| Floorplan and scan rules | pass | pass on the routed database | signoff-04 |

Compared with run signoff-03, setup went from -0.143 ns at 9 endpoints to
+0.044 ns, the slew misses (68, 18 and 3 pins at the three corners) and the
13-pin clock leaf are gone, and the insertion delay went from 3.052 to
3.027 ns. The repeater stage had passed lists of bracketed names to the
timer, which matched nothing, so the SRAM data inputs and bracketed
registers had got no repeater; a closing round after it pulls buffers to
weak drivers and gives back clock delay above failing launch registers (run
rebuild-03). Three attempts at the insertion delay are listed with the open
item.

## Freezes

The RTL of commit e33b7a9 is frozen, with the outline given in the table
above. The netlist of commit 0d09354 is frozen: the base layout of run
rebuild-03, signed off by run signoff-04. Its floorplan, macros, grid and
clock tree stay fixed, and the late changes are made on that routed
database. The specification states both freezes.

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
base did not have. Run late-02 ran ECO 1 on the frozen base: 50 cells added,
108 nets rerouted, the rounder's slack 0.846 to 0.816 ns, setup +0.045 ns and
hold +0.040 ns at sign-off, and the scan shift through the chains passes; the
project's clock report reads 3.029 ns of insertion delay, 2 ps over the
base's. `make views` builds the GDS, LEF abstract, netlist, Liberty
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
