# Stoat-IMG

Stoat-IMG is the hexagonal-FFT imager of a synthetic-aperture microwave
radiometer processor. It folds the correlator's visibilities onto a 64 x 64
oblique lattice, weights them by a Kaiser-Bessel window, transforms the
lattice in place with six radix-4 stages in eight single-port SRAM banks, and
streams the real image to the formatter through an asynchronous FIFO. It is
one flat block on IHP SG13G2 at 133 MHz: 35,297 standard cells at synthesis
plus ten SRAMs, with full scan and hand-instantiated clock gating.

![Placed layout](doc/images/stoat_img_place.png)

The design is **not signed off**. It is placed, scan-stitched and clock-tree
synthesized, global routing has no overflow, and the first detailed route
ended with no router or antenna violations (run route-01). The GDS and the
full sign-off run are the next work, and every open item stands in
`signoff/pending`.

## Targets and results

Figures are from the runs named, recorded in `runs/runs.rst` with their commits (placement fcdf411, clock tree 8f28404).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV | slack >= 0 at 7.5 ns | -0.045 ns at placement, -0.059 ns at the clock tree stage, -0.617 ns at global route (estimated wires) | place-04, cts-01 |
| clk_fmt setup, slow corner | slack >= 0 at 10 ns | +2.544 ns (placement) | place-04 |
| Hold, slow and fast, 50 ps uncertainty | slack >= 0 | +0.054 ns slow, +0.021 ns fast (clock tree stage, estimated wires) | cts-01 |
| clk_core insertion delay | <= 3.0 ns | 3.496 ns slow (missed), 2.583 typ, 2.032 fast | cts-01 |
| clk_core skew | <= 0.6 ns | 0.526 ns slow, 0.418 typ, 0.344 fast | cts-01 |
| Outline | 1.5:1, long side east-west | die 2,244.96 x 1,496.88 um (1.4998:1) | place-04 |
| Starting utilization | 46% | 46.09% | place-04 |
| Static IR drop per rail | <= 3% | not measured yet | |
| Image interval at width 4 | <= 8,600 cycles | 7,145 cycles | bench `workload` |
| Size | about 31,000 instances plus 10 SRAMs | 35,297 cells plus 10 SRAMs | synth-01 |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 | place-04 |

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
`signoff run signoff/stoat_img.toml --only lock,design,bench,mutants`, the
flow through placement, the floorplan and scan rule check, and
`signoff run --early` on the placed database. It takes about 12 minutes.

Other targets: `make synth`, `make floorplan`, `make place`, `make images`,
`make check-floorplan`, `make xcheck`. Build results go to `build/`, which
you can make a link to a cache folder.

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
