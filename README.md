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

**Current design: release 1.0 with four RTL mends, laid out again and
signed off at every level.** The RTL of release 1.0 (commit `8e429e4`) had
four defects, mended at commit `52da3e9`: back-to-back configuration words
took one slot per two at the slice, top register writes held the lane for
three cycles each, a record right after the one that completed a frame met
the old frame state, and a lane reset cleared the flags recorded for the
next summary. Both levels were laid out again from the mended RTL. One
`make signoff` in a clone of commit `3f13ebd` with an empty build folder
(run mend-4) gave **SIGNOFF PASS** for all four configurations:
`qhe_slice` (29 checks passed), `qhe_slice_eco` (30), `qhe_engine` (30)
and `qhe_engine_eco` (30), and every own check passed (`29 passed, 0
failed`). The top ECO had failed sign-off's slew check in runs mend-2 and
mend-3 (27 scan-enable pins at 322.7 ps against 320 ps at SS on the
updated kit), because the kit ECO judged those nets with the scan enable
held at 0, where the timer gives them no real slew. The kit ECO now frees
the enable for its electrical repair (commit `3f13ebd`) and adds 81
buffers on the top; the slice's ECO layout stays the same bytes. The
release bars (`--release`) were not run on the new layouts. The pending
list is empty. The passes cover what they covered for release 1.0: DRC on
the command's sample of windows, LVS traced to the cells' pins since the
kit has no LVS deck, equivalence with scan off, and timing, power and IR
drop on typical-only SRAM views (estimates). The run record RTL mends gives
the defects, their tests, the layout runs and the sign-off.

Release 1.0 itself remains commit `8e429e4`, signed off under the release
bars in run release-1 (run record Release 1.0).

The RTL was frozen at commit `6b47c57` and changed twice since: at
`87231d4` for the bank queues' credit bound (a review finding: two of eight
queue entries could never be taken), and at `52da3e9` for the four mends.
Every figure below comes from the RTL of `52da3e9`.

## Targets and results

Figures come from run mend-4 (`make signoff` in a clean clone at commit
`3f13ebd`, figures compared with those of runs mend-1 and mend-2 and equal
to them, the top ECO's recorded anew), unless the row says otherwise.
Commits after `3f13ebd` change documents only. Timing, power and IR drop
rest on the typical-only SRAM views derated by 10%, so they are estimates.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Setup slack at SS, 1.0 GHz, extracted | 0 (20 ps own rule) | +49.1 ps | +106.5 ps (+95.1 ps in the flow's final report) | mend-4 |
| Hold slack at FF, extracted | 0 | +9.7 ps | +4.8 ps (+8.2 ps in the flow's final report) | mend-4 |
| Flat timing across the hierarchy (own check) | no negative slack | | pass: setup +40.5 ps at SS (inside a slice), hold +8.2 ps at FF | mend-4, `make flat-timing` |
| Cells | 27,000 a slice, 13,000 top (estimates) | 42,257 synthesized, 48,525 routed (468 spares) | 19,194 synthesized, 27,661 routed (247 spares) | mend-4 |
| Hold buffers at the top | about 6,000 or fewer (own aim) | | 1,549 (1,668 in release 1.0, 15,209 in run engine-7) | `scripts/hold_buffers.tcl` |
| Scan lanes per slice | 2 to 4 | 2 | | scan_lanes |
| Start utilization | 52% | 50.9% at global placement (53.0% routed) | | `make targets` |
| Outline | about 2:1 | outline 181.44 x 151.20 um, core 177.12 x 146.88 um (27,434 um2, goal 27,450) | die 763.78 x 388.80 um (1.96:1, 296,956 um2, goal 297,000) | `make targets` |
| Channels between partitions | at most 12 um | | 10.37 um | `make targets` |
| TSV keep-out, 40 x 40 um | free of cells and of M1 to M7 | | met: no cell, no M1 to M7 shape | `make targets` |
| SLVT share | at most 35% | 3.4% | 1.3% | `make targets` |
| Spare cells | about 1% | 1.00% | 1.03% at placement | `make targets` |
| Clock-pin slew at typical | 60 ps at register pins; 54 ps own rule at every clock pin | 27.5 ps; 40.3 ps | 48.1 ps; 50.4 ps | mend-4, `make clock-checks` |
| Port registers from their clock's mean | 30 ps | 7.6 ps (sign-off) | 19.1 ps core_clk, 38.1 ps fe_clk (sign-off, limits 50 and 100 ps, 5% of each period; fe_clk over the plan's 30 ps against the sign-off's mean); ECO 18.6 ps, 38.9 ps; 18.3 ps at SS (own, fe_clk) | mend-4, `make clock-checks` |
| Static IR drop | 1.0% slice, 2.0% top | 0.442% VDD, 0.458% VSS (sign-off, workload); ECO 0.443%, 0.459%; own check 0.444%, 0.467% | 0.619% VDD, 0.630% VSS with each slice at its run's power (sign-off); ECO 0.621%, 0.631%; own check 0.83%, 0.84% with each slice at 41.1 mW | mend-4 (own checks too) |
| Power at TT, workload | at least 2.5 mW an SRAM in the IR drop (plan: about 30 mW a slice, 250 mW in all) | 30.62 mW (SRAMs 25.56 mW, lowest 2.823 mW, highest 2.966 mW); ECO 30.69 mW; own check 41.1 mW at a flat activity | 253.24 mW (8.25 mW the top's cells, 8 x 30.62 mW the slices); ECO 253.97 mW | mend-4 |
| Scan chains | slice 8, top 72, at most 1,400 flops | 8, at most 700 flops | 72, at most 1,309 flops | `make scan-flush` |
| Scan shift through every chain (own check) | every bit through | 8 of 8 chains | 72 of 72 chains | `make scan-flush` |
| Control outputs known after reset (own check) | never X | RTL and netlist pass | RTL and netlist pass | `make xprop` |
| Engine throughput | at least 7.95 events a core cycle | | 8.000 | engine bench, workload |
| Slice throughput | at least 0.99 events a cycle | 1.0000 | | slice bench, workload |
| Bank stalls, full load | | 4.5e-7 stall cycles an event on the mended RTL (5.2e-7 before the mends, 6.9e-5 before the credit change); no lane drop in frames of 10,000 to 160,000 words | | `make stall-rate`, `make long-frame` |
| Edge update, from the marker's transfer | 540 cycles at 2 lanes, 280 at 4 | worst 529, slack 11; 273 at 4 lanes | | slice bench (mend-4), `make slice-4lanes` |
| Configuration words back to back | one slot each | 150 words in 301 cycles (599 before the mends) | no drop at 150 words a lane or 64 top writes | slice and engine benches, `config_rate`, `top_write_rate` |
| Coverage (lines, branches) | 90%, 90% | 100%, 98.7% | 99.8%, 97.4% | mend-4 |
| Mutants caught (all, control) | 85%, 70% | 93.3%, 95% | 96.7%, 95% (survivors 18 and 94, argued equivalent); 93.3% with survivor 21 before the third lane reset case (run mend-2) | mend-4 |
| DRC, router violations | none | 0, 0 | 0 (601 windows), 0 | mend-4 |
| Kit update: banned instances | none | 0 | 0 | `make kit-eco-check` |
| Kit update: instances changed | at most 10% | 0% | 0.29%: 81 buffers added on scan-enable nets, none resized, no unchanged cell moved | mend-4, `make kit-eco-check` |
| Kit update: setup at SS, hold at FF | 0 | +31.1 ps, +9.8 ps (flow); +42.1 ps, +10.0 ps (sign-off) | +92.9 ps, +9.1 ps (flow); +105.0 ps, +4.6 ps (sign-off) | `make kit-eco`, mend-4 |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | mend-4 |
| Sign-off after the kit update | SIGNOFF PASS at every level | SIGNOFF PASS, 30 passed, setup +42.1 ps, hold +10.0 ps | SIGNOFF PASS, 30 passed, setup +105.0 ps, hold +4.6 ps, worst slew 170.7 ps at SS (322.7 ps and SIGNOFF FAIL before the ECO's electrical repair with the enable free, runs mend-2 and mend-3) | mend-4 |
| Release bars (`--release`) | pass on every configuration | not run on the new layout (release 1.0: pass) | not run on the new layout (release 1.0: pass) | release-1 |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table (`doc/design_review.rst`) with the review of the credit change, the
reference model and its self-test, the RTL of both levels with the four
mends, both benches with a test for each mend, the collector root's own
bench (`make summary-order`), the four-lane slice bench
(`make slice-4lanes`), coverage and mutant draws above their bars,
constraints for both modes, and both levels routed to GDS. The top's clock
trees keep every wire under 70 um, so no branch crosses a slice without a
buffer, and the flow's closure ECO delays any clock leaf whose port
registers come early against their mean. The late kit update is derived by
script (`make kit-update`: 126 banned cells, capacitance raised on M1 to
M7) and taken by a scripted ECO on each level's frozen routed layout
(`make kit-eco`); neither level holds a banned cell, and the updated
capacitance leaves setup and hold met. The ECO repairs slew and
capacitance with the scan enable free, since sign-off judges the enable's
nets in every mode: it adds 81 buffers on the top's scan-enable nets and
changes nothing on the slice.
Hand-off views of both levels before and after the ECO build from
`make handoff STATE=frozen|eco`. The project's own checks run from
`make signoff`; each was seen to fail on planted faults, and all passed in
run mend-4. With the corrected limits (each SRAM counts with its Liberty
power) every sign-off configuration, slice and top, frozen and after the
kit update, gives SIGNOFF PASS in that one run; the own checks
`make power-ir` and `make grid-ir-check` are cross-checks of the sign-off
power and IR drop. `.ci/run` on a fresh clone of `3f13ebd` with an empty
HOME ran `make ci` in 986 s with `CI_THREADS=6` beside a top sign-off run
(`17 passed, 0 failed`).

Open:

- The release bars were not run on the new layouts (each whole run takes
  about 5 hours on this machine); release 1.0's run passed them on the
  layouts before the mends.
- The top's hold slack at FF is +4.8 ps at sign-off (+8.2 ps in the flow)
  with the 8 ps hold uncertainty, and +4.6 ps on the updated kit; the worst endpoints are
  a collector node's hold register into its output register, scan hops and
  lane 6's input registers from their ports (design review table).
- The layout flow's own repairs judge the scan enable's nets with the
  enable held at 0, so the frozen layouts' scan-enable trees are judged by
  sign-off alone. The frozen top passes with 0.3 ps to spare (319.7 ps
  against 320 ps at SS on a lane 4 FIFO register, run mend-4); the frozen
  layouts were left as they are, and only the kit ECO repairs with the
  enable free (design review).
- The fe_clk port registers lie 38.1 ps from the mean that sign-off takes
  (its limit is 100 ps, 5% of the period), over the plan's 30 ps under that
  reading; against the port registers' own mean, from which the budgets
  count, they lie within 18.3 ps (own check).
- A configuration word alone among full-load events takes three port slots
  (two before the mend); the specification states it, and configuration
  words belong in the frame gap (design review).
- The own power check's flat activity reads 41.1 mW a slice against the
  workload's 30.62 mW at sign-off; it is kept as a cross-check only.
- Timing, power and IR drop rest on the SRAMs' typical-only views derated
  by 10%: they are estimates until the memories have corner views.

`doc/design_review.rst` lists the weaknesses found while building, among
them the bank stall rate above the plan's model, the thin hold margin at the
top, the cost of a lone configuration word, the three surviving mutants of
the slice draw and two of the top's argued equivalent, and the cell counts
above the estimates.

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
four scan lanes (`make slice-4lanes`), synthesis of both levels, the slice
through global placement with the flow's checks, the early constraint checks,
equivalence of the placed slice netlist against the RTL, the floorplan and
scan target checks, the scan shift through every chain of the placed slice,
the four-state reset check on the RTL of both levels, and the planted faults
that the project's checks must catch. The checks run in three lanes side by
side (the engine's bench and mutants, the slice's bench with the simulations,
and the slice's layout with its checks), which share `CI_THREADS` threads, 15
by default: 6 for the engine's lane, 6 for the slice's bench and 3 for the
layout. It ends with a line `N passed, N failed`. `.ci/run` on a fresh
clone of commit `533ccc5` with an empty HOME ran it in 1,020 s (17 min;
`17 passed, 0 failed`) with `CI_THREADS=6` beside a top sign-off run, and
on `7e15bd1` in 886 s with 15 threads beside two slice sign-off runs; alone
on the machine, `9874d5c` took 750 s, against the aim of 20 minutes. The engine's lane is the longest: its mutant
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
runs. On the mended RTL, without the release bars, the whole run took
3 h 14 min (run mend-4): 10 minutes of builds, 30 minutes for the slice
runs on 6 jobs each, then 1 h 21 min and 1 h 13 min for the top's runs on
14 jobs.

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
