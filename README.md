# Petunia-QHE

Petunia-QHE is the adaptive-quantile histogram engine of a stacked SPAD lidar
receiver, built on ASAP7 for 1.0 GHz at the slow corner. One engine
(`qhe_engine`) serves 128 macro-pixels: it takes eight 48-bit timestamp lanes
from the front-end die on `fe_clk`, feeds each lane to one of eight identical
slice partitions (`qhe_slice`, 16 pixels and nine SRAM macros each), and sends
every pixel's new bin edges and event total on one 128-bit valid/ready stream
to the depth processor. At each frame end a slice moves its pixels' 15 bin
edges to the equal-count points of the frame's 256-bin histogram.

![Routed top: eight slices in two rows around the band and the TSV keep-out](doc/images/qhe_engine_final.png)

The design is not signed off. Both levels are routed to GDS at full size. The
slice gives SIGNOFF PASS (run slice-4, commit `e1e1686`, in
`runs/slice_signoff.rst`); the top has only had its slack and electrical checks.
The late kit update by ECO has not started.

## Targets and results

Figures come from commit `080485c` (runs slice-3 and engine-5 in `runs/`)
unless the row says otherwise. Timing, power and IR drop rest on the
typical-only SRAM views derated by 10%, so they are estimates.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Setup slack at SS, 1.0 GHz, extracted | 0 (20 ps own rule) | +38.1 ps | +74.4 ps | slice-3, engine-5 |
| Hold slack at FF, extracted | 0 | +10.9 ps | +8.7 ps | slice-3, engine-5 |
| Placed setup before the clock tree | WNS no worse than -50 ps | 0 (+49.8 ps) | 0 (+11.0 ps) | slice-2, engine-4 |
| Cells | 27,000 a slice, 13,000 top (estimates) | 42,350 synthesized, 47,752 routed | 19,211 synthesized, 39,657 routed | slice-3, engine-5 |
| Scan lanes per slice | 2 to 4 | 2 | | scan_lanes |
| Start utilization | 52% | 50.9% at global placement | | slice-2 |
| Outline | about 2:1 | core 177.12 x 146.88 um | die 763.78 x 388.80 um (1.96:1) | engine-5 |
| Channels between partitions | at most 12 um | | 10.37 um | engine-4 |
| TSV keep-out, 40 x 40 um | free of cells, M1 to M7 blocked | | met | engine-4 |
| SLVT share | at most 35% | 4.2% | 1.2% | slice-3, engine-5 |
| Banned classes of the kit update | at most 5% (own rule) | 0% | 0% | slice-3, engine-5 |
| Clock-pin slew at typical | 60 ps (54 ps own rule) | 27.8 ps | not judged yet | slice-3 |
| Static IR drop | 1.0% slice, 2.0% top | 0.48% | not run | slice-3 |
| Scan chains | slice 8, top 72 | 8, at most 700 flops | 72, at most 1,300 flops | slice-2, engine-4 |
| Engine throughput | at least 7.95 events a core cycle | | 8.000 | engine bench, workload |
| Slice throughput | at least 0.99 events a cycle | 1.0000 | | slice bench, workload |
| Edge update | 540 cycles at 2 lanes | worst 525, slack 14 | | slice bench |
| Coverage (lines, branches) | 90%, 90% | 99.5%, 97.4% | 99.4%, 96.8% | sign-off coverage check |
| Mutants caught (all, control) | 85%, 70% | 86.7%, 90% | 93.3%, 95% | sign-off mutant check |
| DRC, router violations | none | 0, 0 | 0 router markers, deck not run | slice-3, engine-5 |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS | open | slice-4 |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table (`doc/design_review.rst`), the reference model and its self-test, the
full RTL of both levels, both benches (nine runs each, all passing), coverage
and mutant draws above their bars, constraints for both modes, and both levels
routed to GDS with timing met at every corner checked, and the slice's whole
sign-off run passing. The floorplan and scan target checks pass on both placed
levels.

Open, with their state in `signoff/pending`: the top's whole sign-off run (one
lane port lost its buffer at placement repair, and the IR feed points must be
made again from the routed top), the top's run record, the project's
own scan-shift, four-state, flat-timing and clock-slew scripts, the hand-off
views of the top, RTL freeze, and the late kit update by ECO.
`doc/design_review.rst` lists the weaknesses found while building, among them
the cell counts above the estimates.

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
KLayout, Verilator, and the sign-off command `signoff`, which is the project's
sign-off and is not part of the repository. The synthesis, layout, simulation
and equivalence tools, their versions and which one runs each step are listed
in `tools/README.rst`.

The test command, which CI runs, is:

    make ci

It runs the reference model's self-test, the design, bench, coverage and
mutant checks of both levels, synthesis of both levels, the slice through
global placement with the flow's checks, the early constraint checks,
equivalence of the placed slice netlist against the RTL, and the floorplan and
scan target checks. It ends with a line `N passed, N failed`.

Other targets: `make synth|floorplan|gplace|place|cts|groute|route|final|gds
LEVEL=qhe_slice|qhe_engine` (each stage saves a database in `build/` and reruns
only when its inputs' content changes), `make views` (the slice's abstract and
timing views for the top, from its final layout), `make model-test` and
`make picture LEVEL=... STAGE=...`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `slice/`, `engine/`, `macros/` behavioural SRAM models |
| `model/` | reference model, imported by both benches |
| `tb/` | slice and engine benches |
| `sdc/` | constraints per level and mode |
| `flow/` | layout flow: Tcl library, stage scripts, per-block setup, floorplan, clock and routing files |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `designs/`, `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/`, `tests/` | own checks, the model self-test and planted-fault tests |
| `doc/` | specification, plan, review table, integration notes, layout pictures |
| `runs/` | run table and records |
