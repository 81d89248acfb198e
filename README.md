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

**Release 1.0 is commit `8e429e4`.** `make signoff RELEASE=1` on a fresh
clone of that commit with an empty build folder (run release-1, 12:14:07 to
17:10:16, 4 h 56 min, `29 passed, 0 failed`) built both levels to GDS
before and after the late kit update, ran every own check, and gave
**SIGNOFF PASS** under the release bars for all four configurations:
`qhe_slice` (29 checks passed), `qhe_slice_eco` (30), `qhe_engine` (30) and
`qhe_engine_eco` (31), each with every recorded figure within 2% of its
record. The pending list is empty. The run record (Release 1.0) also says
what the passes cover: DRC on the command's sample of windows, LVS traced
to the cells' pins since the kit has no LVS deck, equivalence with scan
off, and timing, power and IR drop on typical-only SRAM views (estimates).

The RTL was frozen at commit `6b47c57` and changed once since, at `87231d4`,
for the bank queues' credit bound (a review finding: two of eight queue
entries could never be taken). Every layout and sign-off run below uses
that RTL.

## Targets and results

Figures come from run release-1 (`make signoff RELEASE=1` from a clean
checkout of commit `8e429e4`), unless the row says otherwise. Its layouts
are the same bytes as those of runs clean-1, clean-2 and clean-3, and later
commits change only records and documents. Timing, power and IR drop rest on
the typical-only SRAM views derated by 10%, so they are estimates.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Setup slack at SS, 1.0 GHz, extracted | 0 (20 ps own rule) | +47.0 ps | +104.8 ps (+101.4 ps in the flow's final report) | release-1 |
| Hold slack at FF, extracted | 0 | +9.5 ps | +3.5 ps (+6.9 ps in the flow's final report) | release-1 |
| Flat timing across the hierarchy (own check) | no negative slack | | pass: setup +43.1 ps at SS, hold +8.2 ps at FF (worst paths inside a slice) | release-1, `make flat-timing` |
| Cells | 27,000 a slice, 13,000 top (estimates) | 42,258 synthesized, 48,513 routed (468 spares) | 19,203 synthesized, 27,666 routed (247 spares) | release-1 |
| Hold buffers at the top | about 6,000 or fewer (own aim) | | 1,668 (15,209 in run engine-7) | `scripts/hold_buffers.tcl` |
| Scan lanes per slice | 2 to 4 | 2 | | scan_lanes |
| Start utilization | 52% | 50.9% at global placement (53.0% routed) | | slice-2, slice-5 |
| Outline | about 2:1 | outline 181.44 x 151.20 um, core 177.12 x 146.88 um (27,434 um2, goal 27,450) | die 763.78 x 388.80 um (1.96:1, 296,956 um2, goal 297,000) | `make targets` |
| Channels between partitions | at most 12 um | | 10.37 um | `make targets` |
| TSV keep-out, 40 x 40 um | free of cells and of M1 to M7 | | met: no cell, no M1 to M7 shape | `make targets` |
| SLVT share | at most 35% | 10.5% | 1.2% | `make targets` |
| Spare cells | about 1% | 1.00% | 1.03% at placement | `make targets` |
| Clock-pin slew at typical | 60 ps at register pins; 54 ps own rule at every clock pin | 25.3 ps; 40.2 ps | 50.9 ps; 53.5 ps | release-1, `make clock-checks` |
| Port registers from their clock's mean | 30 ps | 6.7 ps (sign-off) | 19.8 ps (sign-off); 18.8 ps at SS (own, fe_clk) | release-1, `make clock-checks` |
| Static IR drop | 1.0% slice, 2.0% top | 0.440% VDD, 0.421% VSS (sign-off, workload); ECO the same; own check 0.438%, 0.420% | 0.616% VDD, 0.676% VSS with each slice at its run's power (sign-off); ECO 0.618%, 0.696%; own check 0.83%, 0.84% with each slice at 41.1 mW | release-1 (own checks too) |
| Power at TT, workload | at least 2.5 mW an SRAM in the IR drop (plan: about 30 mW a slice, 250 mW in all) | 30.47 mW (SRAMs 25.56 mW, lowest 2.823 mW, highest 2.968 mW); ECO 30.54 mW; own check 41.1 mW at a flat activity | 251.81 mW (8.03 mW the top's cells, 8 x 30.47 mW the slices); ECO 252.53 mW | release-1 |
| Scan chains | slice 8, top 72, at most 1,400 flops | 8, at most 700 flops | 72, at most 1,313 flops | `make scan-flush` |
| Scan shift through every chain (own check) | every bit through | 8 of 8 chains | 72 of 72 chains | `make scan-flush` |
| Control outputs known after reset (own check) | never X | RTL and netlist pass | RTL and netlist pass | `make xprop` |
| Engine throughput | at least 7.95 events a core cycle | | 8.000 | engine bench, workload |
| Slice throughput | at least 0.99 events a cycle | 1.0000 | | slice bench, workload |
| Bank stalls, full load | | 5.2e-7 stall cycles an event (6.9e-5 before the credit change) | | `make stall-rate` |
| Edge update | 540 cycles at 2 lanes | worst 530, slack 10 | | slice bench |
| Coverage (lines, branches) | 90%, 90% | 100%, 98.7% | 99.4%, 96.8% | release-1 |
| Mutants caught (all, control) | 85%, 70% | 93.3%, 95% | 96.7%, 95% (survivors 18 and 94) | release-1 |
| DRC, router violations | none | 0, 0 | 0 (601 windows), 0 | release-1 |
| Kit update: banned instances | none | 0 | 0 | `make kit-eco-check` |
| Kit update: instances changed | at most 10% | 0% | 0% | `make kit-eco-check` |
| Kit update: setup at SS, hold at FF | 0 | +35.2 ps, +13.1 ps (flow); +40.3 ps, +11.1 ps (sign-off) | +95.9 ps, +8.3 ps (flow); +99.7 ps, +2.4 ps (sign-off) | `make kit-eco`, release-1 |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | release-1 |
| Sign-off after the kit update | SIGNOFF PASS at every level | SIGNOFF PASS, 30 passed, setup +40.3 ps, hold +11.1 ps | SIGNOFF PASS, 31 passed, setup +99.7 ps, hold +2.4 ps, DRC 0 | release-1 |
| Release bars (`--release`) | pass on every configuration | SIGNOFF PASS, 29 passed; ECO SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed; ECO SIGNOFF PASS, 31 passed | release-1 |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table (`doc/design_review.rst`) with the review of the credit change, the
reference model and its self-test, the RTL of both levels, both benches,
coverage and mutant draws above their bars, constraints for both modes, and
both levels routed to GDS. Since run engine-7 the top's grid was rebuilt
(M7 straps matched to the slices' M6 pins, M8 and M9 at 2.0 um, the north
row of bumps reached), its hold buffers fell from 15,209 to 1,668 (a hold
margin of 10 ps, the top's chains stitched again by clock branch, and
repair of missed ends only), the fe_clk leaves that ran ahead of the lane
registers were delayed, spare cells were added at both levels, and GDS is
streamed without time stamps. The late kit update is derived by script
(`make kit-update`: 126 banned cells, capacitance raised on M1 to M7) and
taken by a scripted ECO on each level's frozen routed layout
(`make kit-eco`); neither level holds a banned cell, and the updated
capacitance leaves setup and hold met, so the ECO changes no instance.
Hand-off views of both levels before and after the ECO build from
`make handoff STATE=frozen|eco`. The project's own checks run from
`make signoff`; each was seen to fail on planted faults, and all passed in
runs clean-1, clean-2, clean-3 and release-1. With the corrected limits
(each SRAM counts with its Liberty power) every sign-off configuration,
slice and top, frozen and after the kit update, gives SIGNOFF PASS under
the release bars in the release run; the own checks `make power-ir` and
`make grid-ir-check` are cross-checks of the sign-off power and IR drop.
The engine bench's tests each run in a process of their own, which cut its
build from about 9 minutes to under 2; `make ci` ran in 750 s on a fresh
clone of `9874d5c`, and the landing check of commit `8e429e4` in 887 s.

Open (none of them stops the release):

- The top's hold slack at FF is +3.5 ps at sign-off (+6.9 ps in the flow),
  and +2.4 ps on the updated kit (run release-1), with the 8 ps hold
  uncertainty; the worst endpoints are lane 4's input registers from their
  ports (design review table).
- The own power check's flat activity reads 41.1 mW a slice against the
  workload's 30.47 mW at sign-off; it is kept as a cross-check only.
- Timing, power and IR drop rest on the SRAMs' typical-only views derated
  by 10%: they are estimates until the memories have corner views.

`doc/design_review.rst` lists the weaknesses found while building, among
them the bank stall rate above the plan's model, the thin hold margin at the
top, the clock-pin slew close to its own rule, the five surviving mutants
argued equivalent and the cell counts above the estimates.

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
KLayout, Verilator, and the sign-off command `signoff`, which is the project's
sign-off and is not part of the repository. The synthesis, layout, simulation
and equivalence tools, their versions and which one runs each step are listed
in `tools/README.rst`.

The test command, which CI runs, is:

    make ci

It runs the reference model's self-test, the collector root's bench of the
frame summary order (`make summary-order`), the design, bench, coverage and
mutant checks of both levels, the slice's bench tests on a slice built with
four scan lanes (`make slice-4lanes`), synthesis of both levels, the slice through
global placement with the flow's checks, the early constraint checks,
equivalence of the placed slice netlist against the RTL, the floorplan and
scan target checks, the scan shift through every chain of the placed slice,
the four-state reset check on the RTL of both levels, and the planted faults
that the project's checks must catch. The checks run in three lanes side by
side (the engine's bench and mutants, the slice's bench with the simulations,
and the slice's layout with its checks), which share `CI_THREADS` threads, 15
by default: 6 for the engine's lane, 6 for the slice's bench and 3 for the
layout. It ends with a line `N passed, N failed`. `.ci/run` on a fresh clone
of commit `9874d5c` with an empty HOME, alone on the machine, ran it in
750 s (12 min 30 s; `15 passed, 0 failed`, the engine's bench lane 746 s),
against the aim of 20 minutes; on `c17de8a`, beside two sign-off runs, it
took 953 s, and the last two landing checks before the engine bench's change
took 1,281 s and 1,809 s. The engine's lane is the longest: its mutant
runs, and the mutated design's build before them.

The sign-off of both levels from a clean checkout is:

    make signoff

It first builds each level to GDS (the slice first, since the top takes its
views), derives the updated kit (`make kit-update`) and takes it by ECO on
each level (`make kit-eco`). The four whole runs of the sign-off command
(`signoff/qhe_slice.toml`, `signoff/qhe_engine.toml` and their `_eco`
configurations on the updated kit) then follow with pinned job counts: the
two slice runs side by side (`SIGNOFF_SLICE_JOBS`, 6 each by default), then
the two top runs one after the other (`SIGNOFF_TOP_JOBS`, 14). A top's level
check reads the slice's report when the top's run starts, so the slices come
first. Two top runs side by side at 7 jobs each fit in the machine's 47 GB,
but each went about 1.7 times slower than a run alone on 14 jobs, which
gains little over one after the other (runs engine-rec-1 and
engine-eco-rec-2, Release 1.0 run record), and with a CI run beside them
they overran the memory. Beside them runs a lane with the hand-off views of both
states and the project's own checks on the final layouts: the scan shift
through every chain (`make scan-flush`), the four-state reset check on RTL
and netlist (`make xprop`), the floorplan and layout targets (`make
targets`), clock-pin slew and port-register skew at every corner and mode
(`make clock-checks`), the slice's power and IR drop at a flat activity
(`make power-ir`, a cross-check of the sign-off command's figures on the
bench's workload), flat timing of the top with the slices' own netlists and
parasitics (`make flat-timing`), the top's IR drop with each slice at the own
check's power (`make grid-ir-check`, a cross-check of the sign-off drop,
which counts each slice with the power of its own sign-off run, named in the
top's configuration) and the ECO's targets (`make kit-eco-check`). The logs
are in `build/signoff_logs`. `SIGNOFF_RECORD` names the configurations whose
figures the run writes to `runs/signoff.csv` in place of comparing them,
after a change that moves them. The run ends with each configuration's
verdict and a line `N passed, N failed`. The top's DRC takes most of its
time.

The release run is the same with the release bars on all four sign-off runs,
under which nothing may be open; it records no figures:

    make signoff RELEASE=1

On this machine (15 cores, 47 GB) it took 4 h 56 min from a fresh clone
(run release-1): 13 minutes of builds, 48 minutes for the slice runs with
the own checks beside them, then 2 h 17 min and 1 h 35 min for the two top
runs.

Other targets: `make synth|floorplan|gplace|place|cts|groute|route|eco|final|gds
LEVEL=qhe_slice|qhe_engine` (each stage saves a database in `build/` and reruns
only when its inputs' content or the thread count changes; `eco` is the
top's closure ECO), `make views` (the slice's abstract and timing views for
the top), `make handoff LEVEL=... STATE=frozen|eco` (GDS, LEF, Liberty and
SPEF per corner, netlist and SDC of a level, with a manifest, in
`build/handoff/<level>/<state>/`; eco takes the ECO's layout from
`build/<level>_eco/` and the updated kit), `make kit-test` and
`make kit-eco-test` (planted faults of the derived kit and of the ECO
check), `make stall-rate` and `make long-frame` (bank stalls and lane drops
at full load, outside CI), `make grid-drop` and `make grid-ir` (the top's
grid drop by layer and by OpenROAD's solver), `make grid-ir-faults`
(planted faults of the top's drop judge), `make kit-paths LEVEL=...` (named
worst paths of an ECO layout on the updated kit), `make model-test` and
`make picture LEVEL=... STAGE=... [DETAIL="x0 y0 x1 y1"]`.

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
