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

**Current design: release 1.0 with five RTL mends, laid out again and
signed off at every level.** The RTL of release 1.0 (commit `8e429e4`) had
four defects, mended at commit `52da3e9`: back-to-back configuration words
took one slot per two at the slice, top register writes held the lane for
three cycles each, a record right after the one that completed a frame met
the old frame state, and a lane reset cleared the flags recorded for the
next summary (run record RTL mends). The first of those mends decided the
slot after a configuration word on a guess at the sender's next word, so a
configuration word alone among event words took three slots and full-load
frames with such words dropped pairs. The slot offer now reads `cfg_valid`
as it arrives, and every configuration word takes exactly one slot
(commit `af7f796`, run record Slot offer). Both levels were laid out again
from that RTL, and the flow's own repairs now judge the scan enable's nets
with the enable free (commit `8703592`), as sign-off does. One `make
signoff` in a clone of commit `b8a5abd` with an empty build folder (run
slot-1) gave **SIGNOFF PASS** for all four configurations: `qhe_slice`
(28 checks passed), `qhe_slice_eco` (29), `qhe_engine` (29) and
`qhe_engine_eco` (30), each with its figures recorded anew, and every own
check passed (`29 passed, 0 failed`). The release bars (`--release`) were
not run on the new layouts. The pending list is empty. The passes cover
what they covered for release 1.0: DRC on the command's sample of windows,
LVS traced to the cells' pins since the kit has no LVS deck, equivalence
with scan off, and timing, power and IR drop on typical-only SRAM views
(estimates).

Release 1.0 itself remains commit `8e429e4`, signed off under the release
bars in run release-1 (run record Release 1.0).

The RTL was frozen at commit `6b47c57` and changed three times since: at
`87231d4` for the bank queues' credit bound (a review finding: two of eight
queue entries could never be taken), at `52da3e9` for the four mends, and
at `af7f796` for the slot offer. Every figure below comes from the RTL of
`af7f796`.

## Targets and results

Figures come from run slot-1 (`make signoff` in a clean clone at commit
`b8a5abd`, every configuration's figures recorded anew), unless the row
says otherwise. Commits after `b8a5abd` change documents and records only.
Timing, power and IR drop rest on the typical-only SRAM views derated by
10%, so they are estimates.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Setup slack at SS, 1.0 GHz, extracted | 0 (20 ps own rule) | +32.9 ps | +50.4 ps (+45.0 ps in the flow's final report) | slot-1 |
| Hold slack at FF, extracted | 0 | +11.3 ps | +2.6 ps (+8.1 ps in the flow's final report) | slot-1 |
| Flat timing across the hierarchy (own check) | no negative slack | | pass: setup +24.0 ps at SS (inside a slice), hold +8.1 ps at FF | slot-1, `make flat-timing` |
| Cells | 27,000 a slice, 13,000 top (estimates) | 42,194 synthesized, 48,698 routed (468 spares) | 19,186 synthesized, 28,090 routed (247 spares) | slot-1 |
| Hold buffers at the top | about 6,000 or fewer (own aim) | | 1,568 (1,549 in run mend-4, 15,209 in run engine-7) | `scripts/hold_buffers.tcl` |
| Scan lanes per slice | 2 to 4 | 2 | | scan_lanes |
| Start utilization | 52% | 50.75% at global placement (53.1% routed) | | `make targets` |
| Outline | about 2:1 | outline 181.44 x 151.20 um, core 177.12 x 146.88 um (27,434 um2, goal 27,450) | die 763.78 x 388.80 um (1.96:1, 296,956 um2, goal 297,000) | `make targets` |
| Channels between partitions | at most 12 um | | 10.37 um | `make targets` |
| TSV keep-out, 40 x 40 um | free of cells and of M1 to M7 | | met: no cell, no M1 to M7 shape | `make targets` |
| SLVT share | at most 35% | 2.1% | 1.3% | `make targets` |
| Spare cells | about 1% | 1.00% | 1.02% at placement | `make targets` |
| Clock-pin slew at typical | 60 ps at register pins; 54 ps own rule at every clock pin | 31.0 ps; 44.1 ps | 48.0 ps; 50.2 ps | slot-1, `make clock-checks` |
| Port registers from their clock's mean | 30 ps | 8.2 ps (sign-off) | 33.3 ps core_clk, 26.2 ps fe_clk (sign-off, limits 50 and 100 ps, 5% of each period; core_clk over the plan's 30 ps against the sign-off's mean); ECO 33.5 ps, 24.8 ps; 24.9 ps core_clk, 28.6 ps fe_clk at SS (own) | slot-1, `make clock-checks` |
| Static IR drop | 1.0% slice, 2.0% top | 0.442% VDD, 0.423% VSS (sign-off, workload); ECO 0.443%, 0.424%; own check 0.437%, 0.418% | 0.612% VDD, 0.622% VSS with each slice at its run's power (sign-off); ECO 0.613%, 0.624%; own check 0.82%, 0.83% with each slice at 40.7 mW | slot-1 (own checks too) |
| Power at TT, workload | at least 2.5 mW an SRAM in the IR drop (plan: about 30 mW a slice, 250 mW in all) | 30.27 mW (SRAMs 25.56 mW, lowest 2.823 mW, highest 2.966 mW); ECO 30.33 mW; own check 40.7 mW at a flat activity | 250.81 mW (8.68 mW the top's cells, 8 x 30.27 mW the slices); ECO 251.55 mW | slot-1 |
| Scan chains | slice 8, top 72, at most 1,400 flops | 8, at most 700 flops | 72, at most 1,308 flops | `make scan-flush`, `make targets` |
| Scan shift through every chain (own check) | every bit through | 8 of 8 chains | 72 of 72 chains | `make scan-flush` |
| Control outputs known after reset (own check) | never X | RTL and netlist pass | RTL and netlist pass | `make xprop` |
| Engine throughput | at least 7.95 events a core cycle | | 8.000 | engine bench, workload |
| Slice throughput | at least 0.99 events a cycle | 1.0000 | | slice bench, workload |
| Bank stalls, full load | | 4.5e-7 stall cycles an event on the mended RTL (5.2e-7 before the mends, 6.9e-5 before the credit change); no lane drop in frames of 10,000 to 160,000 words | | `make stall-rate`, `make long-frame` at `52da3e9` (not rerun after the slot-offer mend, which offers event words alone the same slots) |
| Edge update, from the marker's transfer | 540 cycles at 2 lanes, 280 at 4 | worst 529, slack 11; 273 at 4 lanes | | slice bench (slot-1), `make slice-4lanes` (CI at `b8a5abd`) |
| Configuration words | one slot each, alone or in a run | 150 words back to back in 301 cycles (599 before the mends); a lone word among events 2.00 cycles over the events alone (5.95 before the slot-offer mend) | no drop at 150 words a lane, 64 top writes, or a write after every 75 pairs of full-load frames | slice and engine benches, `config_rate`, `lone_config`, `lone_config_frames`, `top_write_rate` |
| Coverage (lines, branches) | 90%, 90% | 100%, 98.7% | 99.8%, 97.4% | slot-1 |
| Mutants caught (all, control) | 85%, 70% | 93.3%, 95% | 96.7%, 95% (survivors 18 and 94, argued equivalent) | slot-1 |
| DRC, router violations | none | 0 (61 windows), 0 | 0 (601 windows), 0 | slot-1 |
| Kit update: banned instances | none | 0 | 0 | `make kit-eco-check` |
| Kit update: instances changed | at most 10% | 0% | 0.004%: 1 buffer added, none resized, no unchanged cell moved (81 buffers on scan-enable nets in run mend-4, before the flow repaired them itself) | slot-1, `make kit-eco-check` |
| Kit update: setup at SS, hold at FF | 0 | +15.9 ps, +11.8 ps (flow); +25.7 ps, +11.5 ps (sign-off) | +43.3 ps, +9.0 ps (flow); +49.2 ps, +3.1 ps (sign-off) | `make kit-eco`, slot-1 |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS, 28 passed (figures recorded) | SIGNOFF PASS, 29 passed (figures recorded), worst slew 162.8 ps at SS | slot-1 |
| Sign-off after the kit update | SIGNOFF PASS at every level | SIGNOFF PASS, 29 passed, setup +25.7 ps, hold +11.5 ps | SIGNOFF PASS, 30 passed, setup +49.2 ps, hold +3.1 ps, worst slew 175.7 ps at SS | slot-1 |
| Release bars (`--release`) | pass on every configuration | not run on the new layout (release 1.0: pass) | not run on the new layout (release 1.0: pass) | release-1 |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table (`doc/design_review.rst`) with the review of the credit change, the
reference model and its self-test, the RTL of both levels with the five
mends, both benches with tests for each mend, the collector root's own
bench (`make summary-order`), the four-lane slice bench
(`make slice-4lanes`), coverage and mutant draws above their bars,
constraints for both modes, and both levels routed to GDS. The top's clock
trees keep every wire under 70 um, so no branch crosses a slice without a
buffer, and the flow's closure ECO delays any clock leaf whose port
registers come early against their mean. The late kit update is derived by
script (`make kit-update`: 126 banned cells, capacitance raised on M1 to
M7) and taken by a scripted ECO on each level's frozen routed layout
(`make kit-eco`); neither level holds a banned cell, and the updated
capacitance leaves setup and hold met. The layout flow and the ECO repair
slew and capacitance with the scan enable free, since sign-off judges the
enable's nets in every mode; on the new layouts the ECO adds one buffer on
the top and changes nothing on the slice.
Hand-off views of both levels before and after the ECO build from
`make handoff STATE=frozen|eco`. The project's own checks run from
`make signoff`; each was seen to fail on planted faults, and all passed in
run slot-1. With the corrected limits (each SRAM counts with its Liberty
power) every sign-off configuration, slice and top, frozen and after the
kit update, gives SIGNOFF PASS in that one run; the own checks
`make power-ir` and `make grid-ir-check` are cross-checks of the sign-off
power and IR drop. `.ci/run` on a fresh clone of `b8a5abd` with an empty
HOME ran `make ci` in 1,011 s with `CI_THREADS=6` beside a top sign-off
run (`17 passed, 0 failed`).

Open:

- The release bars were not run on the new layouts (each whole run takes
  about 5 hours on this machine); release 1.0's run passed them on the
  layouts before the mends.
- The top's hold slack at FF is +2.6 ps at sign-off (+8.1 ps in the flow)
  with the 8 ps hold uncertainty, and +3.1 ps on the updated kit; the worst
  endpoints are lane 4's input registers from their ports, then a lane 5
  FIFO head into its parser and a collector node into the summary's hold
  register (design review table).
- The core_clk port registers lie 33.3 ps from the mean that sign-off takes
  (its limit is 50 ps, 5% of the period), over the plan's 30 ps under that
  reading at `u_output.dp_valid_q`; against the port registers' own mean,
  from which the budgets count, they lie within 24.9 ps, and the fe_clk
  ones within 28.6 ps (own check; sign-off 26.2 ps).
- `cfg_valid` reaches the slice's ready registers through the slot offer's
  logic besides its port register, a departure from the plan's rule that
  every slice input goes to a flop alone; the path keeps +114.5 ps inside
  the slice and +528.7 ps across the edge in the flow's timing (design
  review).
- The own power check's flat activity reads 40.7 mW a slice against the
  workload's 30.27 mW at sign-off; it is kept as a cross-check only.
- Timing, power and IR drop rest on the SRAMs' typical-only views derated
  by 10%: they are estimates until the memories have corner views.

`doc/design_review.rst` lists the weaknesses found while building, among
them the bank stall rate above the plan's model, the thin hold margin at the
top, the three surviving mutants of the slice draw and two of the top's
argued equivalent, and the cell counts above the estimates.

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
clone of commit `b8a5abd` with an empty HOME ran it in 1,011 s (17 min;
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
14 jobs; after the slot-offer mend it took 2 h 46 min (run slot-1).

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
