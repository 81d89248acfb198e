Release 1.0
===========

The corrected limits
--------------------

Until commit ``d10a213`` the slice's limits set each SRAM's ``power.macro_mw``
to 0.0 mW, meaning that each SRAM counts with its Liberty power alone. The
sign-off command adds ``macro_mw`` to an SRAM's Liberty power and, by its own
documented rule, takes only a power above zero, so the power and IR checks of
the slice (frozen and after the kit update) stopped on that limit in every
run from slice-5 to clean-3. The limit was misstated, not the command at
fault. The corrected limits set no ``macro_mw``: each SRAM counts with its
Liberty power, which must give at least the 2.5 mW an SRAM that the IR drop
is taken at (Design plan, Layers and power). With them copied in, the lock
check passes and the pending list is empty.

Runs slice-rec-1 and slice-eco-rec-1: the slice's power and IR drop
--------------------------------------------------------------------

The whole sign-off of ``signoff/qhe_slice.toml`` and
``signoff/qhe_slice_eco.toml`` side by side, 7 jobs each, with ``--record``,
at commit ``d10a213`` on the layouts that run clean-3 built (the same bytes:
every input's content stamp was unchanged, so no stage ran again), from
06:48:49 to 07:21 (about 33 minutes each)::

   PASS  power        3 of 3 items passed, 1617 s
   PASS  ir           2 of 2 items passed, 1909 s
   SIGNOFF PASS qhe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  power        3 of 3 items passed, 1413 s
   PASS  ir           2 of 2 items passed, 1722 s
   SIGNOFF PASS qhe_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that records. Every other figure
equals run clean-3's; the run added ``power_mw`` of both configurations to
``runs/signoff.csv``.

Power is taken at TT on the bench's workload (``test=workload``, 28.3 us,
100% of 187,010 pins annotated); IR drop is static with ideal supplies on the
slice's 28 VDD and 28 VSS pin shapes on M6, against the locked 1.0%.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice (slice-rec-1)
     - slice ECO (slice-eco-rec-1)
     - own check ``make power-ir`` (clean-3)
   * - total power
     - 30.47 mW
     - 30.54 mW
     - 41.13 mW
   * - SRAMs (nine)
     - 25.56 mW
     - 25.57 mW
     - 25.42 mW
   * - registers
     - 1.70 mW
     - 1.71 mW
     - 7.81 mW
   * - other logic
     - 1.39 mW
     - 1.42 mW
     - 4.23 mW
   * - clock network
     - 1.82 mW
     - 1.84 mW
     - 3.67 mW
   * - lowest SRAM
     - 2.823 mW (bank 3, set 1)
     - 2.823 mW (bank 3, set 1)
     -
   * - highest SRAM
     - 2.968 mW (edge table)
     - 2.978 mW (edge table)
     -
   * - IR drop VDD
     - 0.440% (3.08 mV at ``clkbuf_sram_3``)
     - 0.440% (3.08 mV)
     - 0.438% (3.07 mV)
   * - IR drop VSS
     - 0.421% (2.95 mV at ``clkbuf_sram_3``)
     - 0.421% (2.95 mV)
     - 0.420% (2.94 mV)

Every SRAM counts at least 2.5 mW: the lowest, a histogram SRAM, 2.823 mW
(2.695 mW internal, 0.129 mW leakage), and the highest, the edge table's,
2.968 mW. Each SRAM's internal power is its Liberty energy of 1.345 pJ on
every clock edge, and its clock runs in every cycle of the workload, so the
nine differ only in their pins' switching.

The own check applies a flat activity of 0.1 toggles a cycle to every net
and takes every clock gate as open. The SRAMs' share is the same in both
(25.4 and 25.6 mW), but the own check puts 7.81 mW into the registers,
4.23 mW into other logic and 3.67 mW into the clock network, where the
workload gives 1.70, 1.39 and 1.82 mW. In the workload most registers hold
their value in most cycles (an event moves one bank's read-modify-write
stage and its counters), and the gated clocks of the queue entries, totals
and export path stand still while they are idle; the flat activity counts
neither. The drop is nearly the same
in both, since its worst point lies beside the SRAM clock buffer at the
slice's north edge, where the SRAMs' current dominates.

Runs engine-power-1 and engine-eco-power-1: the top with the slices' power
--------------------------------------------------------------------------

With the slice's runs passing, the top's power, IR drop and level check are
the only checks whose inputs moved: the layouts are the same bytes as in run
clean-3, where every other check of both top configurations passed. Each top
configuration now names its slice's run (the frozen slice's for the frozen
top, the ECO slice's for the top's ECO): a first attempt without that entry
counted the ECO slice's 30.54 mW in the frozen top, since both slice runs
stand under the build folder with the same GDS and RTL.

``signoff run signoff/qhe_engine.toml --only power,ir,levels,record -j 7
--record`` and the same for ``signoff/qhe_engine_eco.toml``, side by side at
commit ``ba9d5a5`` on the layouts of run clean-3, from 09:18:10 to 10:16:44
and 10:17:34::

   PASS  power        4 of 4 items passed, 1250 s
           note: each qhe_slice counts with the 30.47 mW of its own run
   PASS  ir           2 of 2 items passed, 3500 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=251.81

   PASS  power        4 of 4 items passed, 1212 s
           note: each qhe_slice counts with the 30.54 mW of its own run
   PASS  ir           2 of 2 items passed, 3552 s
   PASS  levels       1 of 1 items passed, 0 s

The level check reads ``build/signoff/qhe_slice/report.json says PASS`` (and
the ECO slice's for the top's ECO). The runs renewed ``power_mw`` of both
top configurations in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - top (engine-power-1)
     - top ECO (engine-eco-power-1)
     - own check ``make grid-ir-check`` (clean-3)
   * - power, TT, workload
     - 251.81 mW: 8.03 mW the top's cells, 8 x 30.47 mW the slices
     - 252.53 mW: 8.21 mW the top's cells, 8 x 30.54 mW the slices
     - 8.08 mW the top's cells, 8 x 41.13 mW the slices (inputs)
   * - IR drop VDD (2.0%)
     - 0.616% (4.31 mV at ``u_slice_2``)
     - 0.618% (4.32 mV at ``u_slice_2``)
     - 0.83% (5.83 mV)
   * - IR drop VSS (2.0%)
     - 0.676% (4.73 mV at the clock buffer ``clkbuf_10_2__f_core_clk``)
     - 0.696% (4.87 mV, same place)
     - 0.84% (5.90 mV)

Before the corrected limits the top's sign-off drop left the slices' current
out (0.67% at the top's cells alone, run clean-3). With it, the worst VDD
point moves to slice 2's supply pins, while the worst VSS point stays at the
same clock buffer of the top, whose drop the slices barely move (0.676%
against 0.675%).
The own check reads more on both rails because it puts 41.13 mW into each
slice (the flat activity, 35% above the workload's 30.47 mW) and draws each
slice as one load on its M6 pins; it remains as a cross-check, no longer in
place of the sign-off drop.

Runs engine-rec-1, engine-eco-rec-1 and engine-eco-rec-2 (stopped)
------------------------------------------------------------------

Before those, both top configurations were started as whole runs with
``--record``, side by side at 7 jobs each. The top's ECO (engine-eco-rec-1)
was ended by a memory guard after 38 minutes, when a CI run beside them took
the free memory below 3 GB; it was started again (engine-eco-rec-2). Side by
side, both went slower than a run alone on 14 jobs (the frozen top's grid
check ended at 5,997 s, against 3,466 s in run clean-3), so both were
stopped after 1 h 50 min and 53 min in favour of the partial runs above,
which take about an hour. Until it was stopped, engine-rec-1 passed
lock, size, structure, design, equiv, rtl, bench, coverage, gatesim,
crossings, mutants, power, electrical, parasitics, corners, slack (36 of 36),
lvs and grid; its slice power then came from the ECO slice's run (see
above). No figure of these runs is used.

The engine bench split into processes
-------------------------------------

The engine bench ran all of its tests from one main process, which the
simulator built as one C++ function of about 157,000 lines in a unit of
11 MB: about 9 minutes on one core, alone, in every build of the bench (the
bench, the mutated design, each gate-level netlist). Since commit
``67530d1`` each test, and each of the six parts of the resets test, runs in
a process of its own that the main process starts after power-up and waits
for. The largest function is now about 17,000 lines and the largest unit
1.5 MB; the whole bench builds in 1 min 23 s on 4 jobs. Each of the 12 runs
of the sign-off bench printed the same lines with the old and the new build,
but for the line of the ``$finish`` and the simulator's own statistics.

Checks that use the bench, on the new one:

- ``.ci/run`` on a fresh clone of commit ``c17de8a`` (empty HOME): 15 passed,
  0 failed in 953 s; the engine's design, bench, coverage (99.36% lines,
  96.78% branches) and mutants (96.67%, control 95.0%, survivors 18 and 94
  as before) pass, and the slice's are unchanged (100%, 98.73%; 93.33%,
  95.0%).
- Run engine-gatesim-1: ``signoff run signoff/qhe_engine.toml --only
  bench,gatesim -j 10`` at commit ``db5dc2a``: bench 16 of 16, gatesim 24 of
  24 passed, in 464 s.

Runs release-slice-2 and release-slice-eco-1: the slice under the release bars
------------------------------------------------------------------------------

``signoff run signoff/qhe_slice.toml --release -j 3`` and the same for
``signoff/qhe_slice_eco.toml``, side by side in the work tree at commit
``657256d`` (the slice's inputs as in runs slice-rec-1 and slice-eco-rec-1),
each in an output folder of its own, from 10:26 to 11:52:32 and 11:49:34::

   PASS  power        3 of 3 items passed, 2049 s
   PASS  ir           2 of 2 items passed, 2760 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS qhe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS qhe_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both slice configurations pass the release bars, with every figure within 2%
of its record. These runs are not the release run: that is ``make signoff
RELEASE=1`` from a clean checkout at one commit, with the top's two
configurations (run release-1 below).

Run release-1: the release run
------------------------------

``make signoff RELEASE=1`` on a fresh clone of commit ``8e429e4`` beside the
work tree (the lock check had the locked limits to compare), with an empty
build folder, the default pinned counts (8 layout threads, the slice's two
sign-off runs side by side at 6 jobs each, then the top's two one after the
other at 14 jobs each) and nothing else running on the machine of 15 cores
and 47 GB. Every sign-off run took ``--release`` and none recorded: each
compared its figures with ``runs/signoff.csv``. It started at 12:14:07 and
ended at 17:10:16 after 4 h 56 min 9 s with ``29 passed, 0 failed`` (the
driver's steps: builds, own checks and the four sign-off runs). This run is
release 1.0.

Verdicts::

   SIGNOFF PASS qhe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qhe_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS qhe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS qhe_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed in each (18 of 18, 19 of 19, 19 of 19 and
20 of 20 items: no figure unlisted or unmeasured, and each recorded figure
within 2% of its record); the top's level checks read
``build/signoff/qhe_slice/report.json says PASS`` and the same of the ECO
slice's run, and each top counted its slices with the power of its own
slice's run (30.47 and 30.54 mW).

The top's checks in the release run, as the command printed them (frozen,
then after the kit update; notes left out)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 109 s
   PASS  structure    6 of 6 items passed, 113 s
   PASS  design       14 of 14 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 135 s
   PASS  rtl          6 of 6 items passed, 162 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 386 s
   PASS  coverage     3 of 3 items passed, 427 s
   PASS  gatesim      24 of 24 items passed, 461 s
   PASS  placement    4 of 4 items passed, 546 s
   PASS  mutants      2 of 2 items passed, 1154 s
   PASS  crossings    5 of 5 items passed, 1901 s
   PASS  lvs          7 of 7 items passed, 3425 s
   PASS  electrical   13 of 13 items passed, 4165 s
   PASS  parasitics   3 of 3 items passed, 4169 s
   PASS  corners      11 of 11 items passed, 4170 s
   PASS  slack        36 of 36 items passed, 4172 s
   PASS  power        4 of 4 items passed, 5145 s
   PASS  drc          3 of 3 items passed, 6166 s
   PASS  exceptions   3 of 3 items passed, 6541 s
   PASS  constrained  19 of 19 items passed, 6542 s
   PASS  clocks       16 of 16 items passed, 6542 s
   PASS  sdc          21 of 21 items passed, 6543 s
   PASS  grid         7 of 7 items passed, 6919 s
   PASS  macros       7 of 7 items passed, 7559 s
   PASS  ir           2 of 2 items passed, 7561 s
   PASS  routing      6 of 6 items passed, 8207 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS qhe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 91 s
   PASS  structure    6 of 6 items passed, 96 s
   PASS  design       14 of 14 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  rtl          6 of 6 items passed, 198 s
   PASS  bench        16 of 16 items passed, 208 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 310 s
   PASS  frozen       4 of 4 items passed, 344 s
   PASS  gatesim      24 of 24 items passed, 493 s
   PASS  mutants      2 of 2 items passed, 1243 s
   PASS  placement    4 of 4 items passed, 1266 s
   PASS  crossings    5 of 5 items passed, 1517 s
   PASS  power        4 of 4 items passed, 2076 s
   PASS  lvs          7 of 7 items passed, 2380 s
   PASS  electrical   13 of 13 items passed, 3021 s
   PASS  parasitics   3 of 3 items passed, 3024 s
   PASS  slack        36 of 36 items passed, 3026 s
   PASS  corners      17 of 17 items passed, 3026 s
   PASS  grid         7 of 7 items passed, 3944 s
   PASS  exceptions   3 of 3 items passed, 4304 s
   PASS  constrained  19 of 19 items passed, 4305 s
   PASS  clocks       16 of 16 items passed, 4305 s
   PASS  sdc          21 of 21 items passed, 4306 s
   PASS  drc          3 of 3 items passed, 4345 s
   PASS  ir           2 of 2 items passed, 5299 s
   PASS  macros       7 of 7 items passed, 5299 s
   PASS  routing      6 of 6 items passed, 5688 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS qhe_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults

The layouts are the same bytes as those of run clean-3:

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

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - slice to GDS, its views, the top to GDS
     - PASS
     - 2 min 38 s, 21 s, 5 min 52 s
   * - updated kit, slice ECO, top ECO
     - PASS
     - 1 min 36 s, 1 min 30 s, 3 min 11 s
   * - own lane: hand-off views of both levels and states, scan shift
       (8 and 72 chains), four-state reset (RTL and netlist, both levels),
       targets (20 of 20, 26 of 26), clocks (14 of 14, 20 of 20), slice
       power and IR at a flat activity (41.13 mW, VDD 0.438%, VSS 0.420%),
       flat timing (setup +43.1 ps at SS, hold +8.2 ps at FF), top drop at
       the own check's slice power (VDD 0.83%, VSS 0.84%), ECO targets
       (10 of 10, 8 of 8)
     - PASS, every step
     - 12:29:15 to 13:04:13, beside the slice runs
   * - ``qhe_slice`` and ``qhe_slice_eco`` sign-off, side by side, 6 jobs
     - SIGNOFF PASS, SIGNOFF PASS
     - 48 min 42 s, 48 min 14 s
   * - ``qhe_engine`` sign-off, 14 jobs
     - SIGNOFF PASS
     - 2 h 17 min 9 s
   * - ``qhe_engine_eco`` sign-off, 14 jobs
     - SIGNOFF PASS, 31 passed
     - 1 h 35 min 10 s

Figures of the release, per level and state (timing, power and IR drop rest
on the typical-only SRAM views: estimates):

.. list-table::
   :header-rows: 1

   * - Figure
     - slice
     - slice ECO
     - top
     - top ECO
   * - setup at SS
     - +47.0 ps
     - +40.3 ps
     - +104.8 ps
     - +99.7 ps
   * - hold at FF
     - +9.5 ps
     - +11.1 ps
     - +3.5 ps (``fe_lane_data[238]`` to ``g_lane[4].u_input.data_q[46]``)
     - +2.4 ps (same endpoint)
   * - IR drop VDD
     - 0.440% (limit 1.0%)
     - 0.440%
     - 0.616% (limit 2.0%, at ``u_slice_2``)
     - 0.618% (at ``u_slice_2``)
   * - IR drop VSS
     - 0.421%
     - 0.421%
     - 0.676% (at ``clkbuf_10_2__f_core_clk``)
     - 0.696% (same place)
   * - power, TT, workload
     - 30.47 mW
     - 30.54 mW
     - 251.81 mW (8.03 mW the top's cells)
     - 252.53 mW (8.21 mW the top's cells)
   * - SRAM power, lowest and highest
     - 2.823 mW (bank 3, set 1), 2.968 mW (edge table)
     - 2.823 mW, 2.978 mW
     - \-
     - \-
   * - cells (placed and routed)
     - 48,513
     - 48,513
     - 27,666
     - 27,666
   * - DRC, LVS
     - 0, pass
     - 0, pass
     - 0 (601 windows), pass
     - 0 (601 windows), pass
   * - coverage (lines, branches), mutants (all, control)
     - 100%, 98.7%; 93.3%, 95%
     - the same
     - 99.4%, 96.8%; 96.7%, 95%
     - the same

What the passes cover, as the runs' own notes state: DRC ran the deck on 61
of the slice's 304 windows and on 601 of the top's 3,003 (the sign-off
command's draw), and the markers in rules that stock blocks break too are
not judged (22,058 in 13 rules on the slice, 552,055 in 16 on the top); LVS traced the GDS's metal and vias to
the cells' pins, since the kit has no LVS deck, and took the SRAMs as
their LEF pins; equivalence and the RTL check compared with ``scan_en`` at
0 and left the scan outputs out; the slice's RTL check rests on 20,000
random cycles for 329 of its 17,787 compare points (the bank totals), so
it is not a full proof there; power leaves glitches out; the kit has no
antenna rules.

Every figure equals the one before it in runs clean-3, slice-rec-1,
slice-eco-rec-1, engine-power-1 and engine-eco-power-1: the release run
rebuilt the same layouts from committed files, and the release bars
failed nothing that the plain runs passed.
