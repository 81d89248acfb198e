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
slice gives SIGNOFF PASS (run slice-4, `runs/slice_signoff.rst`). The top's
whole sign-off run after its ECO (run engine-7, `runs/engine_signoff.rst`)
passes 28 checks and fails one: the static IR drop of the top's grid, 3.5%
(VDD) and 4.5% (VSS) against 2.0%, which stands in `signoff/pending`.

The RTL is frozen at commit `6b47c57`: every layout and sign-off run below
uses that RTL, and it may change only where a report, a review or a failing
test gives a reason. The late kit update by ECO has not started.

## Targets and results

Slice figures come from run slice-4 (commit `e1e1686`, whose slice layout
the later commits rebuild unchanged), top figures from run engine-7 (commit
`8964754`) unless the row says otherwise. Timing, power and IR drop rest on
the typical-only SRAM views derated by 10%, so they are estimates.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Setup slack at SS, 1.0 GHz, extracted | 0 (20 ps own rule) | +38.1 ps | +91.6 ps | slice-4, engine-7 |
| Hold slack at FF, extracted | 0 | +10.9 ps | +16.1 ps | slice-4, engine-7 |
| Flat timing across the hierarchy (own check) | no negative slack | | setup +36.2 ps, hold +11.7 ps (inside a slice); across the slice edge +119.0 and +30.4 ps | engine-7, `make flat-timing` |
| Cells | 27,000 a slice, 13,000 top (estimates) | 42,341 synthesized, 47,752 routed | 19,203 synthesized, 40,708 routed | slice-4, engine-7 |
| Scan lanes per slice | 2 to 4 | 2 | | scan_lanes |
| Start utilization | 52% | 50.9% at global placement (52.8% routed) | | slice-2, `make targets` |
| Outline | about 2:1 | outline 181.44 x 151.20 um, core 177.12 x 146.88 um | die 763.78 x 388.80 um (1.96:1) | engine-7, `make targets` |
| Channels between partitions | at most 12 um | | 10.37 um | engine-7, `make targets` |
| TSV keep-out, 40 x 40 um | free of cells and of M1 to M7 | | met: no cell, no M1 to M7 shape | engine-7, `make targets` |
| SLVT share | at most 35% | 4.2% | 0.5% | slice-4, engine-7 |
| Banned classes of the kit update | at most 5% (own rule) | 0% | 0% | `make targets` |
| Clock-pin slew at typical | 60 ps at register pins; 54 ps own rule at every clock pin | 27.8 ps; 43.2 ps | 28.7 ps; 51.7 ps | slice-4, engine-7, `make clock-checks` |
| Port registers from their clock's mean | 30 ps | 8.7 ps (sign-off); 7.1 ps (own) | 24.6 ps (sign-off); 31.9 ps (own, fe_clk at SS: open) | slice-4, engine-7, `make clock-checks` |
| Static IR drop | 1.0% slice, 2.0% top | 0.48% | 3.52% VDD, 4.50% VSS (open) | slice-4, engine-7 |
| Power, workload | | 52.9 mW | 431.3 mW | slice-4, engine-7 |
| Scan chains | slice 8, top 72, at most 1,400 flops | 8, at most 700 flops | 72, at most 1,300 flops | `make scan-flush`, engine-7 |
| Scan shift through every chain (own check) | every bit through | 8 of 8 chains | 72 of 72 chains | `make scan-flush` |
| Control outputs known after reset (own check) | never X | RTL and netlist pass | RTL and netlist pass | `make xprop` |
| Engine throughput | at least 7.95 events a core cycle | | 8.000 | engine bench, workload |
| Slice throughput | at least 0.99 events a cycle | 1.0000 | | slice bench, workload |
| Edge update | 540 cycles at 2 lanes | worst 526, slack 14 | | slice bench |
| Coverage (lines, branches) | 90%, 90% | 100%, 98.7% | 99.4%, 96.8% | slice-4, engine-7 |
| Mutants caught (all, control) | 85%, 70% | 86.7%, 90% | 96.7%, 95% | slice-4, engine-7 |
| DRC, router violations | none | 0, 0 | 0, 0 | slice-4, engine-7 |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS | SIGNOFF FAIL (ir) | slice-4, engine-7 |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table (`doc/design_review.rst`), the reference model and its self-test, the
full RTL of both levels (frozen), both benches, coverage and mutant draws
above their bars, constraints for both modes, and both levels routed to GDS.
The slice passes its whole sign-off. The top passes every sign-off check but
IR drop, after an ECO stage on its routed database that split one long
fe_clk branch (117 ps of slew at typical before) and repaired the lane
inputs' hold at the fast corner (-5.6 ps before, run engine-6). The
project's own checks run from `make signoff`: scan shift through every chain,
the four-state reset check on RTL and netlists, the floorplan and layout
targets, clock-pin slew and port-register skew, hand-off views of both
levels, and flat timing of the top; each was seen to fail on planted faults.

Open:

- The top's static IR drop (pending row `qhe_engine:ir`): the M8 and M9
  grid needs more straps (the kit allows at most 2.0 um on M8 and M9) that
  reach the north edge's bumps, then the top laid out and signed off
  again.
- The own clock check's port-register skew at the top: three lane-6 input
  registers 31.9 ps before the fe_clk port registers' mean at SS, against
  the plan's 30 ps (sign-off's own reading passes at 24.6 ps).
- `make signoff` has not been run in one call from a clean checkout (about
  three hours); each of its steps was run on its own on the layouts above.
- The late kit update by ECO.

`doc/design_review.rst` lists the weaknesses found while building, among
them the eight surviving mutants argued equivalent, the clock width rule the
kit cannot draw, the hold buffers, and the cell counts above the estimates.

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
equivalence of the placed slice netlist against the RTL, the floorplan and
scan target checks, the scan shift through every chain of the placed slice,
the four-state reset check on the RTL of both levels, and the planted faults
that the project's checks must catch. The checks run in three lanes side by
side (the engine's bench and mutants, the slice's bench with the simulations,
and the slice's layout with its checks), which share `CI_THREADS` threads, 15
by default. It ends with a line `N passed, N failed`.

The sign-off of both levels from a clean checkout is:

    make signoff

It builds each level to GDS (the slice first, since the top takes its views),
writes the hand-off views, runs the whole sign-off command on
`signoff/qhe_slice.toml` and `signoff/qhe_engine.toml`, then the project's own
checks on the final layouts: the scan shift through every chain
(`make scan-flush`), the four-state reset check on RTL and netlist
(`make xprop`), the floorplan and layout targets (`make targets`), clock-pin
slew and port-register skew at every corner and mode (`make clock-checks`),
and flat timing of the top with the slices' own netlists and parasitics
(`make flat-timing`). It takes about three hours, most of it in the top's DRC.

Other targets: `make synth|floorplan|gplace|place|cts|groute|route|eco|final|gds
LEVEL=qhe_slice|qhe_engine` (each stage saves a database in `build/` and reruns
only when its inputs' content changes; `eco` is the top's), `make views` (the
slice's abstract and timing views for the top), `make handoff LEVEL=...
STATE=frozen|eco` (GDS, LEF, Liberty and SPEF per corner, netlist and SDC of
a level, with a manifest, in `build/handoff/<level>/<state>/`; eco takes the
ECO's layout from `build/<level>_eco/`),
`make model-test` and `make picture LEVEL=... STAGE=... [DETAIL="x0 y0 x1 y1"]`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `slice/`, `engine/`, `macros/` behavioural SRAM models |
| `model/` | reference model, imported by both benches |
| `tb/` | slice and engine benches, the four-state reset benches (`xprop/`) and the scan shift checker (`scan/`) |
| `sdc/` | constraints per level and mode |
| `flow/` | layout flow: Tcl library, stage scripts (the ECO, hand-off and flat timing among them), per-block setup, floorplan, clock and routing files |
| `mk/` | make rules of the own checks and the hand-off views |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `designs/`, `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/`, `tests/` | own checks, CI and sign-off drivers, the model self-test and planted-fault tests |
| `doc/` | specification, plan, review table, integration notes, layout pictures |
| `runs/` | run table, run records and the sign-off figures (`signoff.csv`) |
