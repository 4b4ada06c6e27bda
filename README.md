# Stoat-IMG

Stoat-IMG is the hexagonal-FFT imager of a synthetic-aperture microwave
radiometer processor. It folds the correlator's visibilities onto a 64 x 64
oblique lattice, weights them by a Kaiser-Bessel window, transforms the
lattice in place with six radix-4 stages in eight single-port SRAM banks, and
streams the real image to the formatter through an asynchronous FIFO. It is
one flat block on IHP SG13G2 at 133 MHz: 35,297 standard cells at synthesis
plus ten SRAMs, with full scan and hand-instantiated clock gating.

![Final layout](doc/images/stoat_img_final.png)

The design is routed to GDS and **not signed off**: the whole sign-off run
of the final layout ends OPEN, with every miss in `signoff/pending` (run
signoff-02). The RTL is frozen at commit e33b7a9.

## Targets and results

Figures are from the runs named, recorded in `runs/runs.rst` with their
commits. Timing is sign-off's, from extracted wires with 5% OCV derates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup, slow corner | slack >= 0 at 7.5 ns | -0.064 ns (6 of 11,722 endpoints, TNS -0.191 ns; SRAM reads into the capture registers) | signoff-02 |
| clk_fmt setup, slow corner | slack >= 0 at 10 ns | +1.552 ns | signoff-02 |
| Hold, every corner | slack >= 0 | +0.121 ns slow, +0.054 ns typical, +0.020 ns fast | signoff-02 |
| Slew, capacitance, fanout | Liberty's and the SDC's | 37 pins over 1.0 ns slew and 3 over capacitance at the slow corner, 4 over slew at the typical, one net with fanout 9 (listed) | signoff-02 |
| clk_core insertion delay | <= 3.0 ns | 2.943 ns slow, 1.980 typical, 1.361 fast | signoff-02 |
| clk_core skew | <= 0.6 ns | 0.507 ns slow, 0.396 typical, 0.308 fast | signoff-02 |
| Static IR drop per rail | <= 3% | 0.10% on VDD (1.21 mV), 0.10% on VSS (1.23 mV), fed at the chip straps of the integration notes | signoff-02 |
| DRC, LVS, antennas | clean | DRC and LVS pass, no antenna violation; the kit's extra DRC rules and the density rules were not run (no metal fill) | signoff-02 |
| Outline | 1.5:1, long side east-west | die 2,244.96 x 1,496.88 um (1.4998:1), core 2,211.36 x 1,474.20 um | place-04 |
| Starting utilization | 46% | 46.09% (700,700 um2 of cells with scan flops and 801,699 um2 of SRAMs over 3,259,987 um2) | place-04 |
| Image interval at width 4 | <= 8,600 cycles | 7,145 cycles | bench `workload` |
| Line and branch coverage | >= 90% | 100% and 100%, two written exclusions | CI of 6e7d3ea |
| Size | about 31,000 instances plus 10 SRAMs | 35,297 cells plus 10 SRAMs at synthesis, 50,143 placed cells at the end | synth-01, signoff-02 |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 | place-04 |

## RTL freeze

The RTL of commit e33b7a9 is frozen, with the outline above. The routed
runs called for no change to it: every miss that they showed is a matter of
the layout and is worked on there. A later RTL change needs a reason from a
report, a review or a failing test, and is made on the routed database as a
late change.

## Using it

You need the installed tools of this machine: Yosys (with `read_slang`),
OpenROAD, Icarus Verilog, Verilator, KLayout, the IHP SG13G2 PDK in
`$PDK_ROOT`, OpenROAD-flow-scripts' platform files in `$FLOW_HOME`, Python 3
with numpy and pytest, and the sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-tests, checks the committed test cases against their
generator, runs the four-state X check and the scan tracer's own test,
`signoff run signoff/stoat_img.toml --only lock,design,bench,coverage,mutants`,
the flow through placement, the floorplan and scan rule check, and
`signoff run --early` on the placed database. It takes about 15 minutes.

`make signoff` builds the layout from the RTL to the GDS (synthesis,
floorplan, placement, scan stitching, clock tree, global and detailed
routing, the routed-database ECO stages and the final views), then runs
`signoff run signoff/stoat_img.toml` whole and the project's own checks: the
scan shift simulation of the final netlist, the clock insertion delay and
skew report on extracted wires, the four-state X check and the floorplan and
scan rule check. From a clean checkout it takes about two and a half hours
to the GDS and another 35 minutes for the sign-off run and the own checks,
on 8 threads (run rebuild-01). `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`. `make feed-points` regenerates the supply feed points of the drop
analysis from the floorplan. Other targets: `make synth`, `make floorplan`,
`make place`, `make route`, `make finish`, `make images`,
`make check-floorplan`, `make xcheck`. Build results go to `build/`, which you
can make a link to a cache folder.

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
| `flow/` | synthesis script and the Tcl flow stages |
| `scripts/` | floorplan check, X check, scan shift simulation, clock report, layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and records |
