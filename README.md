# Petunia-QHE

Petunia-QHE is the adaptive-quantile histogram engine of a stacked SPAD lidar
receiver, built on ASAP7 for 1.0 GHz at the slow corner. One engine
(`qhe_engine`) serves 128 macro-pixels: it takes eight 48-bit timestamp lanes
from the front-end die on `fe_clk`, feeds each lane to one of eight identical
slice partitions (`qhe_slice`, 16 pixels and nine SRAM macros each), and sends
every pixel's new bin edges and event total on one 128-bit valid/ready stream
to the depth processor. At each frame end a slice moves its pixels' 15 bin
edges to the equal-count points of the frame's 256-bin histogram.

![Placed top: eight slices in two rows around the band and the TSV keep-out](doc/images/qhe_engine_place.png)

The design is not signed off. Both levels are synthesized and placed at full
size; clock trees, routing, GDS and the sign-off run are still open.

## Targets and results

Figures come from commit `501a5d0` (runs slice-2 and engine-4) unless the row
says otherwise. Timing rests on the typical-only SRAM views derated by 10%, so every
slack is an estimate. `runs/` has the record of each run.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Placed setup slack at SS, 1.0 GHz (5% OCV, scan, clock gates) | WNS no worse than -50 ps | 0 (worst +49.8 ps) | 0 (worst +11.0 ps) | slice-2, engine-4 |
| Placed hold slack, ideal clocks | | +10.1 ps | +12.5 ps | slice-2, engine-4 |
| Cells | 27,000 a slice, 13,000 top (estimates) | 43,402 placed, 42,350 synthesized | 22,667 placed, 19,211 synthesized | slice-2, engine-4 |
| Scan lanes per slice | 2 to 4 | 2 | | scan_lanes |
| Start utilization | 52% | 50.9% at global placement | | slice-2 |
| Outline | about 2:1 | core 177.12 x 146.88 um | die 763.78 x 388.80 um (1.96:1) | engine-4 |
| Channels between partitions | at most 12 um | | 10.37 um | engine-4 |
| TSV keep-out, 40 x 40 um | free of cells, M1 to M7 blocked | | met | engine-4 |
| SLVT share | at most 35% | 8.3% | 1.4% | slice-2, engine-4 |
| Banned classes of the kit update | at most 5% (own rule) | 0% | 0% | slice-2, engine-4 |
| Scan chains | slice 8, top 72 | 8, at most 700 flops | 72, at most 1,300 flops | slice-2, engine-4 |
| Engine throughput | at least 7.95 events a core cycle | | 8.000 | engine bench, workload |
| Slice throughput | at least 0.99 events a cycle | 1.0000 | | slice bench, workload |
| Edge update | 540 cycles at 2 lanes | worst 526, slack 14 | | slice bench, one_bank_tail |
| Static IR drop | 1.0% slice, 2.0% top | not run | not run | |
| Mutants caught (all, control) | 85%, 70% | 66.7%, passes | 83.3%, 85% | sign-off mutant check |
| Sign-off | SIGNOFF PASS at every level | open | open | |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table (`doc/design_review.rst`), the reference model, the full RTL of both
levels, both benches (all eight runs of each pass under sign-off's bench
check), constraints for both modes, and both levels placed with timing met.
The early constraint check (`signoff run ... --early`) passes on both placed
levels, and the floorplan and scan target checks pass on both.

Open, with their figures in `signoff/pending`: coverage, the mutant draws
(both short of 85%), and every check that needs a routed layout (clock trees, routing,
parasitics, power and IR drop, DRC and LVS, hand-off views), then the late kit
update by ECO. The slice is about 57% above its cell estimate
(`runs/scan_lanes.rst`).

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
Verilator, and the sign-off command `signoff`, which is the project's sign-off
and is not part of the repository. The synthesis, layout, simulation and
equivalence tools, their versions and which one runs each step are listed in
`tools/README.rst`.

The test command, which CI runs, is:

    make ci

It runs the design and bench checks of both levels, synthesis of both levels,
the slice through global placement with the flow's checks, the early
constraint checks, equivalence of the placed slice netlist against the RTL,
and the floorplan and scan target checks. It ends with a line
`N passed, N failed`.

Other targets: `make synth|floorplan|gplace|place LEVEL=qhe_slice|qhe_engine`,
`make views` (the slice's abstract and timing views for the top) and
`make picture LEVEL=... STAGE=...`. `build/` holds every stage's database and
is not part of the repository.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `slice/`, `engine/`, `macros/` behavioural SRAM models |
| `model/` | reference model, imported by both benches |
| `tb/` | slice and engine benches |
| `sdc/` | constraints per level and mode |
| `flow/` | layout flow: Tcl library, stage scripts, per-block setup, floorplan and clock files |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `designs/`, `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/`, `tests/` | own checks and their planted-fault tests |
| `doc/` | specification, plan, review table, integration notes |
| `runs/` | run table and records |
