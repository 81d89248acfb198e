Sign-off from a clean checkout
==============================

In the runs below the slice's limits set each SRAM's added power
(``power.macro_mw``) to 0.0 mW, which the sign-off command refuses by its
rule that a macro power lies above zero: the limit was misstated. The slice's
power and IR drop stood in ``signoff/pending`` until the limits were
corrected (Release 1.0 run record).

Run clean-3
-----------

``make signoff`` on a fresh clone of commit ``32409e7`` beside the work
tree (the lock check had the locked limits to compare; copying them in again
changed no content), with an empty build folder, no ``SIGNOFF_RECORD`` (every
figure compared with its record) and 8 layout threads, on the same machine of
15 cores and 47 GB. It is the first run in the lane order of commit
``23700f3``: both slice runs first, then the top's two one after the other.
It started at 00:17:48 and ended after 5 h 48 min with ``29 passed, 0 failed``.
An earlier start of the same run at the same commit was stopped with the
machine while the frozen top's run went on; nothing of it is used here.

The layouts are the same bytes as those of runs clean-1 and clean-2 (same
figures in every report). Their SHA-256, for the next run to compare:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - slice ``7_final.def`` (also the slice ECO's)
     - ``13f3081591269c267123883e4c9795c96d01c4996c4040af6d71658ff0e78f0e``
   * - slice ``7_final.gds`` (also the slice ECO's)
     - ``aa4e522f1c76684eaa1d7d0f4470910164504d0a18e8ea9133c7f8e03091ace1``
   * - top ``7_final.def`` (also the top ECO's)
     - ``9996a95779c848019cf31ade31efad7b44d907870b2bac133c7b37811882370d``
   * - top ``7_final.gds`` (also the top ECO's)
     - ``04ae84bb04cff3f3c59c9fea22c5626cdf582000351b19097e387326a52bcac4``

Neither ECO changes an instance, so each ECO's own DEF and GDS equal its
frozen level's; only the merged GDS differs, since it takes the views of the
updated kit.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - slice to GDS, its views, the top to GDS
     - PASS
     - 2 min 19 s, 18 s, 4 min 50 s
   * - updated kit, slice ECO, top ECO
     - PASS
     - 1 min 18 s, 1 min 17 s, 2 min 53 s
   * - own lane: hand-off views of both levels and states, scan shift
       (8 and 72 chains), four-state reset (RTL and netlist, both levels),
       targets (20 of 20, 26 of 26), clocks (14 of 14, 20 of 20), slice
       power and IR (41.13 mW, VDD 0.438%, VSS 0.420%), flat timing
       (setup +43.1 ps at SS, hold +8.2 ps at FF), top drop at the slices'
       power (VDD 0.83%, VSS 0.84%), ECO targets (10 of 10, 8 of 8, changed
       share 0)
     - PASS
     - 32 min 3 s
   * - ``signoff/qhe_slice.toml``, 6 jobs
     - SIGNOFF OPEN, 27 passed; open: power, ir (stopped on the limits' SRAM power of 0.0 mW)
     - 44 min 9 s
   * - ``signoff/qhe_slice_eco.toml``, 6 jobs, beside it
     - SIGNOFF OPEN, 28 passed; open: power, ir (stopped on the limits' SRAM power of 0.0 mW)
     - 43 min 33 s
   * - ``signoff/qhe_engine.toml``, 14 jobs, after both slice runs
     - SIGNOFF OPEN, 29 passed; open: levels (the slice's run is open)
     - 2 h 21 min 42 s
   * - ``signoff/qhe_engine_eco.toml``, 14 jobs, after the frozen top
     - SIGNOFF OPEN, 30 passed; open: levels (the slice's run is open)
     - 2 h 29 min 25 s

The frozen top's run started when both slice runs had ended, and its level
check read the slice's report of this run. It passed 29 checks, the lock
check among them, and its level check is open because the slice's run is
open on its power and IR rows; no step failed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  bench        16 of 16 items passed, 1181 s
   PASS  gatesim      24 of 24 items passed, 1364 s
   PASS  mutants      2 of 2 items passed, 1838 s
   PASS  lvs          7 of 7 items passed, 2670 s
   PASS  power        4 of 4 items passed, 4737 s
   PASS  slack        36 of 36 items passed, 5677 s
   PASS  drc          3 of 3 items passed, 6149 s
           note: the deck ran on 601 of the die's 3003 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 7462 s
   PASS  clocks       16 of 16 items passed, 7966 s
   PASS  routing      6 of 6 items passed, 8477 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail qhe_slice: build/signoff/qhe_slice/report.json says OPEN [open: listed at the block's level]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN qhe_engine (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults

Its figures equal those of runs clean-2 and engine-9 and their records:
setup +104.8 ps at SS and hold +3.5 ps at FF (func), clock-pin slew 50.9 ps
at typical, port-register skew 19.8 ps, 27,666 cells, die 296,956 um2, DRC 0
on 601 windows and 0 router violations, LVS passed, IR drop 0.67% (4.72 mV,
the top's cells alone) and 8.03 mW (the top's cells alone), lines and
branches 99.4% and 96.8%, mutants 96.7% and 95%.

The top ECO's run on the updated kit followed, alone on 14 jobs
(2 h 29 min 25 s)::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 104 s
   PASS  frozen       4 of 4 items passed, 350 s
   PASS  bench        16 of 16 items passed, 757 s
   PASS  placement    4 of 4 items passed, 1203 s
   PASS  mutants      2 of 2 items passed, 2084 s
   PASS  lvs          7 of 7 items passed, 3542 s
   PASS  slack        36 of 36 items passed, 6004 s
   PASS  drc          3 of 3 items passed, 6328 s
   PASS  clocks       16 of 16 items passed, 7259 s
   PASS  exceptions   3 of 3 items passed, 7259 s
   PASS  ir           2 of 2 items passed, 7954 s
   PASS  routing      6 of 6 items passed, 8934 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail qhe_slice: build/signoff/qhe_slice/report.json says OPEN [open: listed at the block's level]
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_workload_start_ns=448 bench_workload_end_ns=4656 bench_events_per_cycle=8 bench_long_frame_words_clean=10000 synth_cells=19203 die_area_um2=2.9696e+05 core_area_um2=2.9263e+05 cell_area_um2=5190.1 wire_length_um=4.6477e+05 power_mw=8.2078 period_ns=1 setup_slack_ns=0.099726 hold_slack_ns=0.002352 timed_endpoints=38304 exceptions=14 excepted_endpoints=2352 max_delays_ns=1 eco_changed_share=0
   SIGNOFF OPEN qhe_engine_eco (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults

Its figures equal those of run clean-2 and their records (the record check
passes): setup +99.7 ps at SS and hold +2.4 ps at FF, 0 cells added,
resized, removed or moved, DRC 0 on 601 windows, LVS passed, IR drop 0.69%
and 8.21 mW (the top's cells alone). Its level check is open for the same
reason as the frozen top's.

Run clean-2
-----------

``make signoff`` on a fresh clone of commit ``626be79`` beside the work
tree, so that the lock check had the locked limits to compare, with an empty
build folder, ``SIGNOFF_RECORD="qhe_engine_eco"`` (the top ECO's bench and
size figures had no record yet) and 8 layout threads, on the same machine.
It started at 16:20 and ended after 4 h 41 min with ``28 passed, 1 failed``. Every build
step, every own check, both slice runs and the top ECO's run passed. The
frozen top's run passed 29 checks and failed its level check, because it
started beside the slice's run (below).

The layouts are the same bytes as those of run clean-1: the SHA-256 of both
levels' final DEF and GDS, of the slice ECO's DEF and of the top ECO's GDS
match.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - slice to GDS, its views, the top to GDS
     - PASS
     - 2 min 26 s, 19 s, 4 min 48 s
   * - updated kit, slice ECO, top ECO
     - PASS
     - 1 min 46 s, 1 min 28 s, 2 min 38 s
   * - own lane: hand-off views of both levels and states, scan shift
       (8 and 72 chains), four-state reset (RTL and netlist, both levels),
       targets (20 of 20, 26 of 26), clocks (14 of 14, 20 of 20), slice
       power and IR (41.13 mW, VDD 0.438%, VSS 0.420%), flat timing
       (setup +43.1 ps at SS, hold +8.2 ps at FF), top drop at the slices'
       power (VDD 0.83%, VSS 0.84%), ECO targets (10 of 10, 8 of 8, changed
       share 0)
     - PASS
     - 21 min 48 s
   * - ``signoff/qhe_slice.toml``, 2 jobs
     - SIGNOFF OPEN, 27 passed; open: power, ir (stopped on the limits' SRAM power of 0.0 mW)
     - 1 h 41 min
   * - ``signoff/qhe_slice_eco.toml``, 2 jobs
     - SIGNOFF OPEN, 28 passed; open: power, ir (stopped on the limits' SRAM power of 0.0 mW)
     - 1 h 40 min
   * - ``signoff/qhe_engine.toml``, 12 jobs
     - SIGNOFF FAIL, 29 passed; failed: levels
     - 2 h 14 min
   * - ``signoff/qhe_engine_eco.toml``, 14 jobs, after the other three
     - SIGNOFF OPEN, 29 passed; open: levels (the slice's run is open)
     - 2 h 14 min

The frozen top's level check::

   FAIL  levels       0 of 1 items passed, 0 s
           fail qhe_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL qhe_engine (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

The top's level check reads the slice's report as the top's run starts.
The slice's run had started in the same second and emptied its folder, so
there was no report to read. In run engine-9, on the same bytes with the
slice's report of run clean-1 in place, the same check read OPEN. Since
commit ``23700f3`` ``make signoff`` runs both slice runs first (6 jobs each)
and then the two top runs one after the other (14 jobs each). That order
has not been run to its end: from these times it takes about 5 hours.

Every figure of the four runs equals its record in ``runs/signoff.csv``
(the record checks pass) and the figures of runs clean-1 and engine-9: the
slice setup +47.0 ps at SS and hold +9.5 ps at FF, the slice ECO +40.3 and
+11.1 ps on the updated kit, the top +104.8 and +3.5 ps, DRC 0 on 61 and 601
windows, LVS passed. The lock check passed in every run (2 of 2 locked
files equal).

Memory peaked at 41.9 GB of 47 (at 16:52, the own lane's top drop check
beside the frozen top's run and both slice runs). During the frozen top's
DRC windows on 12 jobs the machine held 28 to 30 GB with both slice runs.

The top ECO's whole run
~~~~~~~~~~~~~~~~~~~~~~~

The first whole run of ``signoff/qhe_engine_eco.toml`` on the updated kit,
alone on 14 jobs after the other three::

   PASS  frozen       4 of 4 items passed, 339 s
   PASS  bench        16 of 16 items passed, 650 s
   PASS  mutants      2 of 2 items passed, 1985 s
   PASS  lvs          7 of 7 items passed, 2960 s
   PASS  slack        36 of 36 items passed, 4856 s
   PASS  corners      17 of 17 items passed, 4857 s
   PASS  clocks       16 of 16 items passed, 6319 s
   PASS  drc          3 of 3 items passed, 6655 s
   PASS  ir           2 of 2 items passed, 7492 s
   PASS  routing      6 of 6 items passed, 7996 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail qhe_slice: build/signoff/qhe_slice/report.json says OPEN [open: listed at the block's level]
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN qhe_engine_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (updated kit)
     - Limit
     - Result
   * - setup slack at SS, hold slack at FF (func)
     - 0
     - +99.7 ps, +2.4 ps
   * - clock-pin slew at typical, port-register skew
     - 60 ps, 30 ps
     - 52.7 ps, 20.8 ps
   * - cells added, resized, removed, moved; nets rerouted
     - changed share at most 10%
     - 0, 0, 0, 0; 0
   * - static IR drop (the top's cells alone), power
     - 2.0%
     - 0.69% (4.86 mV), 8.21 mW
   * - DRC markers judged (601 windows), LVS
     - 0
     - 0, passed
   * - lines, branches covered; mutants caught (all, control)
     - 90%, 90%; 85%, 70%
     - 99.4%, 96.8%; 96.7%, 95%

Its level check is open for the same reason as the frozen top's in run
engine-9: the slice's run is open on its power and IR rows. The hold margin at FF
(+2.4 ps) is the thinnest of the four runs (a listed weakness). The run
wrote its figures to ``runs/signoff.csv``, where the ECO's bench and size
figures had no rows.

Run clean-1
-----------

Run clean-1: ``make signoff`` on a fresh clone of commit ``6c73209`` with an
empty build folder, ``SIGNOFF_RECORD="qhe_engine qhe_engine_eco"`` (the top's
figures had moved since run engine-7), 8 layout threads, on a machine of 15
cores and 47 GB. It started at 10:38 and ended after 2 h 25 min with
``27 passed, 2 failed``: every build step, every own check and both slice
runs passed, and neither of the top's sign-off runs ended (below). The top's
run was then repeated alone on the same build (run engine-9).

The layouts it built are the same bytes as those of the earlier runs
slice-5, engine-8, slice-eco-2 and engine-eco-2: the SHA-256 of both levels'
final DEF and GDS and of the slice ECO's DEF match the work tree's build.

Before it, run slice-power-2 tried the slice's power and IR again
(``--only power,ir`` on the layout of run slice-5, sign-off command 1.6d):
both stopped with the same error, so both rows stay::

   OPEN  power        0 of 1 items passed, 669 s
           error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
   OPEN  ir           0 of 1 items passed, 669 s

Build steps
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - slice to GDS (synthesis to fill and stream)
     - PASS
     - 2 min 46 s
   * - slice views for the top, one session a corner
     - PASS
     - 25 s
   * - top to GDS
     - PASS
     - 5 min 58 s
   * - updated kit
     - PASS
     - 2 min 7 s
   * - slice ECO on the updated kit
     - PASS
     - 1 min 58 s
   * - top ECO on the updated kit
     - PASS
     - 3 min 55 s

Own checks
~~~~~~~~~~

Every one passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Slice
     - Top
   * - hand-off views, frozen and ECO
     - PASS, PASS
     - PASS, PASS
   * - scan shift through every chain (``make scan-flush``)
     - 8 chains
     - 72 chains
   * - four-state reset, RTL and netlist (``make xprop``)
     - PASS, PASS
     - PASS, PASS
   * - floorplan and layout targets (``make targets``)
     - 20 of 20
     - 26 of 26
   * - clock-pin slew and port-register skew (``make clock-checks``)
     - 14 of 14
     - 20 of 20
   * - power and IR drop (``make power-ir``)
     - 41.13 mW; VDD 0.438%, VSS 0.420% (limit 1.0%)
     -
   * - drop at the slices' own power (``make grid-ir-check``)
     -
     - VDD 0.83%, VSS 0.84% (limit 2.0%)
   * - flat timing with the slices' netlists and parasitics
       (``make flat-timing``)
     -
     - PASS: setup +43.1 ps at SS (inside a slice), hold +8.2 ps at FF
   * - ECO targets (``make kit-eco-check``)
     - 10 of 10, changed share 0
     - 8 of 8, changed share 0

Slice sign-off runs
~~~~~~~~~~~~~~~~~~~

Both on 2 jobs, beside the other runs. The slice, ``signoff/qhe_slice.toml``
(2 h 7 min)::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 61 of the die's 304 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  power        0 of 1 items passed
           error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
   OPEN  ir           0 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF OPEN qhe_slice (not signed off): 26 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The kit update ECO of the slice, ``signoff/qhe_slice_eco.toml`` (2 h 7 min)::

   PASS  frozen       4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN qhe_slice_eco (not signed off): 27 passed; open: power, ir; not applicable: lock, antenna, rebuilt, levels, faults

Setup +47.0 ps at SS and hold +9.5 ps at FF on the installed kit; +40.3 and
+11.1 ps on the updated kit. Both match their records within 2% (the record
check passes). Power and IR drop stood in ``signoff/pending``: the limits
then set each SRAM's added power to 0.0 mW, which the sign-off command
refuses by its rule that a macro power lies above zero. The lock check
reads N/A in a clone with no lock folder beside it; ``signoff lock`` in the
work tree passes (0 of 2 locked files missing or changed).

The top's runs
~~~~~~~~~~~~~~

Both ran on 6 jobs beside the slice runs. The top ECO's run was ended by the
kernel's out-of-memory handler 29 minutes in: its own process held 11.2 GB,
the frozen top's up to 14 GB and each slice run's about 5 GB, with sessions
of up to 6 GB beside them. Since then ``make signoff`` starts the top ECO's
run only once both slice runs have ended. A second start of the top ECO's
run beside the others was stopped by hand after 53 minutes. The frozen top's run reached its
DRC deck after 82 minutes, where each of the 601 windows took about
165 s on 6 jobs, about 4.6 hours in all, so it was stopped by hand and
repeated alone on 14 jobs (run engine-9, below).

Run engine-9: the top alone
---------------------------

``signoff run signoff/qhe_engine.toml -j 14 --record`` in the same clone
and build, with nothing else running but the top ECO's timing and layout
groups on 3 jobs (below); 2 h 34 min, 2 h 13 min of it before the DRC
deck's last window::

   PASS  equiv        6 of 6 items passed, 151 s
   PASS  bench        16 of 16 items passed, 800 s
   PASS  gatesim      24 of 24 items passed, 872 s
   PASS  mutants      2 of 2 items passed, 2412 s
   PASS  power        4 of 4 items passed, 3826 s
           note: the power of qhe_slice is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  lvs          7 of 7 items passed, 5245 s
   PASS  slack        36 of 36 items passed, 6710 s
   PASS  ir           2 of 2 items passed, 7462 s
   PASS  drc          3 of 3 items passed, 7996 s
           note: the deck ran on 601 of the die's 3003 windows; --seed draws others
           note: 552055 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  clocks       16 of 16 items passed, 8513 s
   PASS  routing      6 of 6 items passed, 9191 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail qhe_slice: build/signoff/qhe_slice/report.json says OPEN [open: listed at the block's level]
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN qhe_engine (not signed off): 27 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - setup slack at SS, hold slack at FF (func)
     - 0
     - +104.8 ps, +3.5 ps
   * - hold slack at SS, setup slack at FF (func)
     - 0
     - +17.0 ps, +291.6 ps
   * - clock-pin slew at typical, port-register skew
     - 60 ps, 30 ps
     - 50.9 ps, 19.8 ps
   * - clock skew and latency at SS (the top's own registers)
     -
     - 37.4 ps, 439.6 ps
   * - static IR drop (the top's cells alone)
     - 2.0%
     - 0.67% (4.72 mV)
   * - power (the top's cells alone, workload)
     -
     - 8.03 mW
   * - cells, cell area, wire length
     -
     - 27,666, 5,190 um2, 464,770 um
   * - DRC markers judged, router violations
     - 0
     - 0, 0
   * - lines, branches covered; mutants caught (all, control)
     - 90%, 90%; 85%, 70%
     - 99.4%, 96.8%; 96.7%, 95%

The DRC deck passed on the rebuilt grid (M8 about two thirds metal at the
kit's largest width). Its 601 windows took about 1.8 minutes each on 14 jobs.
The level check is open only because the slice's own run is open on its
power and IR rows. The power and IR drop figures leave the slices out: the
sign-off command takes a slice's power from the slice's run, whose power
check stopped on the limits' SRAM power of 0.0 mW, so the own check ``make grid-ir-check`` of run clean-1 stands in
(VDD 0.83%, VSS 0.84% with every slice at 41.13 mW). The hold margin at FF
is 3.5 ps here against 6.9 ps in the flow's final report; flat timing (run
clean-1) reads +8.2 ps at FF.

Run engine-eco-3: the top ECO's timing and layout groups
--------------------------------------------------------

``signoff run signoff/qhe_engine_eco.toml --only timing,layout -j 3
--record`` on the same build, on the updated kit, beside run engine-9::

   PASS  placement    4 of 4 items passed, 902 s
   PASS  grid         7 of 7 items passed, 4027 s
   PASS  macros       7 of 7 items passed, 5082 s
   PASS  power        4 of 4 items passed, 5092 s
   PASS  slack        36 of 36 items passed, 5479 s
   PASS  corners      17 of 17 items passed, 5480 s
   ERROR ir           1 of 2 items passed, 6249 s
           error drop/VDD: power.sources: ['M9', 16.056, 12.0] lies on no wire of VDD
   PASS  exceptions   3 of 3 items passed, 7336 s
   PASS  clocks       16 of 16 items passed, 7337 s
   PASS  constrained  19 of 19 items passed, 7337 s
   PASS  sdc          21 of 21 items passed, 7338 s
   PASS  routing      6 of 6 items passed, 8274 s
   N/A   record       12 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL qhe_engine_eco (not signed off): 13 passed; failed: ir; not applicable: antenna, record; not run: ...

On the updated kit, sign-off reads setup +99.7 ps at SS and hold +2.4 ps at
FF (+104.8 and +3.5 ps on the installed kit, run engine-9), and the top's
cells draw 8.21 mW. The ECO configuration still held the power sources of the grid before its
rebuild; it now takes the frozen configuration's, generated from the same
final DEF (the ECO layout is the frozen one, byte for byte). With those
sources the IR check passes on its own (run engine-eco-4, ``--only ir``,
commit ``9fa4dac``)::

   PASS  ir           2 of 2 items passed, 2299 s
           note: static, with ideal supplies: VDD at the 564 points of power.sources; VSS at the 480 points of power.sources

It reads 0.69% (4.86 mV) for the top's cells alone, as in run engine-9.

Run slice-power-3: the slice's power and IR again
-------------------------------------------------

``signoff run signoff/qhe_slice.toml --only power,ir -j 4`` on the slice's
layout of run clean-1, with the same sign-off command (1.6d) a session later.
Both checks stop as before on the limits' SRAM power of 0.0 mW, so the rows stay::

   OPEN  power        0 of 1 items passed, 401 s
           error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
   OPEN  ir           0 of 1 items passed, 401 s

Run release-slice-1: the release bars on the slice
--------------------------------------------------

``signoff run signoff/qhe_slice.toml --release -j 2`` in the work tree, whose
slice layout is the same bytes as that of run clean-2 (the release bars run
every check, so ``--only`` is refused).
The two rows, open in an ordinary run, fail under the release bars::

   ERROR power        0 of 1 items passed, 2940 s
           error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
   ERROR ir           0 of 1 items passed, 2940 s
   SIGNOFF FAIL qhe_slice (not signed off): 27 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars were not run on the other three configurations: the top's
runs follow the slice's level check, and the slice ECO carries the same rows.
