RTL mends after release 1.0
===========================

Four defects were found in the RTL of release 1.0 (commit ``8e429e4``) by
working legal inputs through the Interface specification. All four are
mended in one change (commit ``52da3e9``), both levels were laid out again
from the mended RTL, and every sign-off configuration was run again, frozen
and after the kit update.

Defects and mends
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - Unit
     - Defect
     - Cause
     - Mend
   * - Slice input stage
     - Configuration words presented back to back, as the lane parser
       does, transfer one per four cycles. 150 words take 599 cycles at
       the slice, and at the engine a lane drops configuration words at its
       full FIFO from 16 words on (control-dropped field ff).
     - In the cycle after a configuration transfer the sender's next word
       is not yet registered, and the slot decided in that cycle went to
       the event port.
     - The slot after a configuration transfer stays at the configuration
       port unless an event word waits. 150 words take 301 cycles.
   * - Lane parser
     - Top register writes take three core cycles each while the lane
       delivers one word per two, so a burst of more than 20 drops words.
     - After a top write every word waited two cycles for the new lane
       enable.
     - Only event pairs and markers wait, since only they depend on the
       enable. No drop at 64 writes.
   * - Collector root
     - A record applied between the record that completes the pending
       frame and the summary meets the old frame state, and its frame is
       lost. The summaries then name the wrong frame and mark the wrong
       slices missing whenever slices are a frame or more apart.
     - Completion was taken from a registered copy of the done flags, and
       the summary could wait for the output, while records kept passing.
     - A record's head beat waits while the record before it is applied
       and while the pending frame is complete and not yet closed;
       completion is decided from the done flags themselves.
   * - Lane report
     - A lane reset (``fe_rst_n``) clears the format-error and
       control-dropped flags recorded for the next summary.
     - The flags were on the FIFO's read-side reset, which follows
       ``fe_rst_n``.
     - The flags follow the parsers' core reset. Only the reported drop
       count stays on the read-side reset.

The slot mend has a cost that the Interface specification now states: the
slot after a transfer goes to the port of that transfer, so the first event
word after configuration words spends one more slot, as the first
configuration word after event words already did. A configuration word alone
among full-load events therefore takes three slots where it took two (design
review, weaknesses).

Tests
-----

Every new test fails on the RTL before the mends (``71b0d3a``) and passes on
the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Test
     - Input
     - Before the mends
   * - slice bench ``config_rate``
     - 150 configuration words after initialization, each in the cycle
       after the one before transferred, then configuration words among
       events in lane order
     - ``configuration run of 150 words took 599 cycles, limit 304``
   * - engine bench ``config_rate``
     - every lane sends 16, 150 and 40 slice words on consecutive
       ``fe_clk`` cycles, then a marker
     - ``summary frame 40 control-dropped lanes ff, expected 00``
   * - engine bench ``top_write_rate``
     - bursts of 24 and 64 top writes without effect
     - ``summary frame 0 control-dropped lanes 08, expected 00``
   * - engine bench ``summary_order``
     - slice 2's last record of frame 222 leaves right after the record
       that completes frame 220
     - ``summary of frame 222 missing 04, the rules give frame 222 missing
       00``
   * - engine bench ``fe_reset_flags``
     - a format error, and a marker dropped while ``dp_ready`` holds the
       exports, each followed by a lane reset
     - ``summary frame 1 format-error lanes 00, expected 04``
   * - ``make summary-order``, exact case
     - P = 220, N = 227, slices 1 to 7 done; slice 0 completes 220, then
       slice 3's last record of 225, slice 5's of 227, slice 2's of 221,
       223, 229, 228 and 226
     - summaries 220, 227, 221 (the rules give 220, 227, 225)

The engine bench's 12 runs are the sign-off command's limit, so three runs
carry the new tests after their own, each from a fresh reset. The collector
root's bench runs the root alone (``make summary-order``), because the
gate-level top has no root of its own to hold a unit harness. It also runs
28 cases where a summary waits for the output (22 fail before the mend) and
3,000 random records.

Edge-update figure
------------------

The slice bench now counts ``edge_update_cycles`` from the edge at which the
marker transfers at ``ev_`` to the edge at which ``ev_ready`` rises, any wait
for bank room included. A frame is left out only if its marker came less than
256 cycles after the previous update ended or while the previous frame's
records still waited on ``res_``, and in ``one_bank_tail`` and ``full_queue``
such a frame fails the test, so the frames that freeze a full queue always
count. The worst frames are those frames at both lane counts.

.. list-table::
   :header-rows: 1

   * - Scan lanes
     - Worst frame (cycles)
     - Bound
     - Before (from acceptance, held cycles apart)
   * - 2
     - 529
     - 540
     - 530
   * - 4
     - 273
     - 280
     - 274

Layout
------

The slice's flow ran unchanged on the mended RTL: 42,257 cells synthesized,
48,525 routed, setup +40.5 ps and hold +9.5 ps in the flow's final report,
DRC 0.

The top's placement moved with the new netlist, and its clock trees failed
their own rules after routing. Seven layout runs on the same netlist found
the causes:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Run
     - Change
     - Result
   * - top-1
     - flow of release 1.0
     - tree stage stopped: ``dp_valid_q`` 33.9 ps after the core_clk mean,
       lane registers up to 40.2 ps after the fe_clk mean (rule 30 ps)
   * - top-2
     - whole output stage in the north strip
     - worse, 63.7 ps: the skid flops' data paths crossed the die and the
       north leaves came late; withdrawn
   * - top-3, top-4
     - fe_clk leaf delay also when the latest lane register is over 25 ps
     - tree stage passes; after routing lane registers 42.1 ps from their
       mean (55 of 392 over), clock-pin slew 75.8 ps at
       ``clkbuf_9_0__f_fe_clk/A`` (own rule 54 ps)
   * - top-5, top-6
     - ECO step that delays early port-register leaves
     - port registers within 22.1 ps; the slew stays
   * - top-7
     - no tree wire over 70 um
     - port registers within 13.3 ps (core_clk) and 18.3 ps (fe_clk), slew
       50.4 ps, no clock ECO cell needed

The slew came from the tree builder hanging the subtree of the lane 0 and 4
input registers from a buffer in the band above slice 0. Its 155 um wire
runs over the slice, where no buffer can stand, and gave 65 ps at typical
whatever the driver (BUFx12f 65.6 ps, BUFx24 63.2 ps: the wire's own RC).
The clock ECO's split could only place its buffer in the next channel,
which lengthened the wire to 146 um and made those lanes 44 ps late. With
``-distance_between_buffers 70`` the builder takes the branch down a channel
with buffers on the way. The port-register balance step of the ECO stays in
the flow and adds no cell to this layout.

.. list-table::
   :header-rows: 1

   * - Top, flow's final report
     - Release 1.0 (run release-1)
     - Mended RTL (top-7)
   * - Cells routed
     - 27,666
     - 27,661
   * - Hold buffers
     - 1,668
     - 1,549
   * - Setup slack at SS
     - +101.4 ps
     - +95.1 ps
   * - Hold slack at FF
     - +6.9 ps
     - +8.2 ps
   * - Clock-pin slew at typical, worst
     - 53.5 ps
     - 50.4 ps

Sign-off
--------

Runs mend-1 and mend-2 ran ``make signoff`` from a clone of the repository
with an empty build folder, the slice first (``SIGNOFF_LEVELS=qhe_slice``,
mend-1) and then the top (``SIGNOFF_LEVELS=qhe_engine``, mend-2), with every
configuration's figures recorded anew (``SIGNOFF_RECORD``), since the new
layouts move them. The layouts are the same bytes as those built in the work
tree (SHA-256 of the slice's ``7_final.def`` ``ca6d2920...``, the top's
``e548eda3...``).

The first slice pass ran on the slice bench before its new test and its new
edge-update count (both SIGNOFF PASS). It was run again on the final bench.
In that pass the slice ECO's run was killed for memory (a CI run and two
slice runs at 7 jobs each held the machine's 47 GB) and ran once more on 4
jobs beside the top's run.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup SS
     - Hold FF
     - Power TT
     - IR drop VDD, VSS
     - Other
   * - ``qhe_slice`` (mend-1)
     - SIGNOFF PASS, 28 passed
     - +49.1 ps
     - +9.7 ps
     - 30.62 mW (SRAMs 25.56 mW, 2.823 to 2.966 mW each)
     - 0.442%, 0.458% (limit 1%)
     - DRC 0 (61 of 304 windows), lines 100%, branches 98.7%, mutants
       93.3% and 95%, edge update 529 cycles (slack 11)
   * - ``qhe_slice_eco`` (mend-1)
     - SIGNOFF PASS, 29 passed
     - +42.1 ps
     - +10.0 ps
     - 30.69 mW (SRAMs up to 2.977 mW)
     - 0.443%, 0.459%
     - frozen 4 of 4, 0 cells changed
   * - ``qhe_engine`` (mend-2)
     - SIGNOFF PASS, 29 passed
     - +106.5 ps
     - +4.8 ps
     - 253.24 mW (8.25 mW the top's cells, each slice at 30.62 mW)
     - 0.619% at ``u_slice_2``, 0.630% at ``u_slice_3`` (limit 2%)
     - DRC 0 (601 of 3,003 windows), lines 99.8%, branches 97.4%, mutants
       93.3% and 95%, level check reads the slice's report as PASS
   * - ``qhe_engine_eco`` (mend-2)
     - SIGNOFF FAIL, 29 passed, failed ``electrical``
     - +104.9 ps
     - +4.6 ps
     - 253.97 mW (each slice at 30.69 mW)
     - 0.621%, 0.631%
     - frozen 4 of 4, 0 cells changed, DRC 0, mutants 96.7% and 95%

The slice's pass took 27 minutes on 7 jobs, its ECO's rerun 39 minutes on 4
jobs beside the top's run, and the top's runs 1 h 29 min and 1 h 10 min on
14 jobs. The own checks all passed in both runs: hand-off views of both
levels and states, scan shift through 8 and 72 chains, the four-state reset
check on RTL and netlist at both levels, targets (20 of 20, 26 of 26),
clocks (14 of 14, 20 of 20), the slice's power and drop at a flat activity
(41.12 mW, VDD 0.444%, VSS 0.467%), flat timing (setup +40.5 ps at SS inside
a slice, hold +8.2 ps at FF), the top's drop at the own check's slice power
(VDD 0.83%, VSS 0.84%) and the ECO targets (10 of 10, 8 of 8; 0 cells
added, resized or moved).

Sign-off's port-register check takes the fe_clk mean over more registers
than the port registers: it reads 38.1 ps at SS for the lane registers
(limit 100 ps, 5% of the 2 ns period), where the own check, against the
port registers' mean from which the budgets count, reads 18.3 ps. The plan
keeps 30 ps under either reading, so the fe_clk figure under sign-off's
reading misses the plan's aim while passing its limit (release 1.0 read
19.8 ps). The top's mutant draw left mutant 21 alive, lane 0's drop-field
snapshot reset to 8'h40: the snapshot shows only when a lane reset falls
between the forming of a summary and its injection. A third case of the
engine bench's ``fe_reset_flags`` now forms a summary behind a stalled
output, pulses ``fe_rst_n`` and checks the field; it fails with the mutant
applied to a copy of the RTL and passes on the RTL. The top's ECO run took
the bench with that case (commit ``533ccc5``), and its draw, the same
mutants, caught 21 (``test=resets,fe_reset_flags``); survivors 18 and 94
remain, argued equivalent since release 1.0 (design review).

The top's ECO run failed the electrical check on the updated kit:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 2618 s
           fail slew/func/SS: 27 pins over; worst g_lane[4].u_fifo.g_word[2].word_q[9]$_DFF_P_/SE 0.3227 ns (at most 0.32)
           fail slew/shift/SS: 27 pins over; worst g_lane[4].u_fifo.g_word[2].word_q[9]$_DFF_P_/SE 0.3227 ns (at most 0.32)
   SIGNOFF FAIL qhe_engine_eco (not signed off): 29 passed; failed: electrical

The pins are scan-enable inputs of lane 4's FIFO word registers. The frozen
top passes the same check on the installed kit, and the kit update raises
the wire capacitance on M1 to M7, which brings the scan-enable branch 2.7 ps
over the limit. The kit ECO counts slew violations on its own timing at the
slow corner, without sign-off's derates, found none (``slew_violations 0``)
and changed no cell. The mend is a repair of electrical rules in the kit ECO
with a margin for those derates, followed by the top's ECO sign-off; it is
not done yet. A change of the kit ECO script also reaches the slice's ECO,
whose layout must then stay the same bytes or be signed off again.

Not run: the release bars on the new layouts. ``make stall-rate`` and
``make long-frame`` were repeated on the mended RTL later (section Stall rate
and long frames).

Kit ECO margin
--------------

The kit ECO now calls ``repair_design`` with a margin of 5% of each slew and
capacitance limit (commit ``55940e0``). On the top it adds one buffer and
reroutes two nets (cells added 1, resized 0, unchanged cells moved 0; ECO
targets 8 of 8); the slice's ECO layout stays the same bytes
(``ca6d2920...``), so run mend-1's ECO sign-off still stands. Flow figures on
the updated kit are unchanged: setup +92.9 ps at SS and hold +9.1 ps at FF
on the top. A first build of the new top ECO in the sign-off clone left the
GDS of the earlier layout beside the new DEF; the hand-off step stopped on
it, the sign-off run that had started on it was stopped, and the make rule
now names the database as a prerequisite of the GDS (commit ``248ec61``).

Run mend-3 ran ``signoff run signoff/qhe_engine_eco.toml -j 13 --record``
on the new top ECO layout (GDS SHA-256 ``df0a9494...``), from 06:08:46.
Its electrical check failed as before, since the buffer went to another
net and the ECO's own timing sees the scan-enable branch of lane 4's FIFO
more than 5% under the limit:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 2228 s
           fail slew/func/SS: 27 pins over; worst g_lane[4].u_fifo.g_word[2].word_q[9]$_DFF_P_/SE 0.3227 ns (at most 0.32)

The rest of the run had passed every check it had reached (slack, corners,
macros, mutants, placement and the function checks) when it was stopped.

Scan enable under case analysis
-------------------------------

The kit ECO's timing and sign-off read very different slews on the same
net. Net ``net131`` is driven by ``rebuffer131`` (BUFx2) and carries the
scan enable to 44 loads of lane 4's FIFO words (39.3 to 50.3 fF). Both
timers read the same layout, Liberty and functional constraints, which
hold ``scan_en`` at 0 by case analysis:

.. list-table::
   :header-rows: 1

   * - Session on the ECO layout, SS
     - Parasitics
     - Slew at ``word_q[9]/SE``
   * - Sign-off
     - sign-off's own extraction
     - 322.7 ps
   * - OpenROAD, sign-off's libraries and constraints
     - sign-off's own extraction
     - 322.7 ps
   * - OpenROAD, sign-off's libraries and constraints
     - the kit ECO's extraction
     - 329.2 ps
   * - The router, the kit ECO's session
     - the kit ECO's extraction
     - 49.0 ps
   * - The router, the same session after ``unset_case_analysis``
     - the kit ECO's extraction
     - 329.2 ps (45 pins over 320 ps)

The router's timer gives a net that case analysis holds constant no real
slew, so its repairs never see the scan enable's tree, while sign-off
judges slew and capacitance on those nets in every mode. Extraction is not
the cause (the ECO's own reads 2% more than sign-off's), nor are the
derates, so the 5% margin of commit ``55940e0`` could not reach the net.
The frozen top passes the same check with 0.3 ps to spare on the same pin
(319.7 ps on the installed kit), and the kit update's capacitance rise takes
it over.

The kit ECO now frees the scan enable for its electrical checks and for
``repair_design``, and holds it at 0 again before timing repair and every
slack figure (commit ``3f13ebd``). On the top it counts 45 slew violations
before the repair and none after. It adds 81 buffers on scan-enable nets
(0.29% of the frozen cells, limit 10%) and routes 160 nets again; setup
(+92.9 ps at SS) and hold (+9.1 ps at FF) in the ECO's own timing are
unchanged. The slice's ECO finds no violation with the enable free and
stays the same bytes. The same counts now fail the mend-3 layout: its time
step reports ``slew_violations 45`` where it reported 0.

The layout flow's own repairs run under the same case analysis, so the
frozen layouts' scan-enable trees are judged only by sign-off. They pass,
the top by 0.3 ps. The frozen layouts were left as they are, since the kit
update is taken by ECO on them (design review).

Stall rate and long frames
--------------------------

The bank-stall and long-frame runs of the Bank stalls run record were
repeated on the mended RTL (commit ``3f13ebd``, RTL of ``52da3e9``), with
the same commands:

.. list-table::
   :header-rows: 1

   * - Run
     - Before the mends (``a8ef1ce``)
     - Mended RTL
   * - ``make stall-rate``, 2 x 10^7 events (seeds 1, 2)
     - 5.2e-7 stall cycles an event (over 1.2 x 10^8 events)
     - 4.5e-7 (9 stall cycles, 5 words held back, worst frame 5)
   * - ``make long-frame``, 5 frames of 20,000 words (seeds 1, 2)
     - no drop
     - no drop in 80 lane-frames
   * - ``make long-frame``, 10,000 to 160,000 words (seeds 1, 2)
     - no drop
     - no drop in 80 lane-frames

With only 9 stall cycles counted, the mended figure has an uncertainty of
about a third and agrees with the earlier one. The 500,000-word check run
was not repeated.

Sign-off of every configuration in one run
------------------------------------------

Run mend-4 ran ``make signoff`` from a clone of commit ``3f13ebd`` with an
empty build folder, from 07:17 to 10:32, with the top ECO's figures
recorded anew (``SIGNOFF_RECORD=qhe_engine_eco``) and every other
configuration compared with its record. All layouts were the same bytes as
in the earlier runs (slice ``7_final.def`` ``ca6d2920...``, top ECO
``7_final.def`` ``d23b754b...``):

.. code-block:: text

   SIGNOFF PASS qhe_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS qhe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS qhe_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS qhe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   29 passed, 0 failed

The top ECO's electrical check now reads, at SS in both modes:

.. code-block:: text

   slew/func/SS : 0 pins over; worst rebuffer876/A 0.1707 ns (at most 0.32)
   capacitance/func/SS : 0 pins over; worst _29821_/Y 3.518 fF (at most 23.04)

.. list-table::
   :header-rows: 1

   * - ``qhe_engine_eco``
     - Run mend-2
     - Run mend-4
   * - Verdict
     - SIGNOFF FAIL, failed ``electrical``
     - SIGNOFF PASS, 30 passed
   * - Worst slew at SS
     - 322.7 ps (27 pins over 320 ps)
     - 170.7 ps
   * - Cells added by the kit ECO
     - 0
     - 81 (changed share 0.29%, limit 10%)
   * - Setup at SS, hold at FF
     - +104.9 ps, +4.6 ps
     - +105.0 ps, +4.6 ps
   * - Power at TT, IR drop VDD and VSS
     - 253.97 mW, 0.621%, 0.631%
     - 253.97 mW, 0.621%, 0.631%
   * - fe_clk port registers from sign-off's mean, SS
     - not kept (the frozen top reads 38.1 ps)
     - 38.9 ps (limit 100 ps)
   * - DRC
     - 0 (601 windows)
     - 0 (601 windows)

The other three configurations matched their records (slice 18 of 18,
slice ECO 19 of 19, top 19 of 19 figures) with the same figures as runs
mend-1 and mend-2. The top's mutant draw, now on the bench with the third
``fe_reset_flags`` case, caught 29 of 30 (96.7%) and 19 of 20 control
mutants (95%), in both top runs; survivors 18 and 94 remain. Every own check
passed: hand-off views of both levels and states, scan shift through 8 and
72 chains, the four-state reset check on RTL and netlist, targets, clocks
(14 of 14, 20 of 20), the slice's power and drop at a flat activity
(41.12 mW, VDD 0.444%, VSS 0.467%), flat timing, the top's drop at the own
check's slice power (VDD 0.83%, VSS 0.84%) and the ECO targets (8 of 8 on
the top: 81 added, 0 resized, 0 unchanged cells moved). The slice runs
took 30 minutes on 6 jobs each, the top's 1 h 21 min and 1 h 13 min on 14
jobs. The release bars were not run.

A first start of the top ECO's sign-off on this layout, in another clone
beside the slice runs and the own checks, was killed by the kernel for
memory after 24 minutes (its main process held 13.8 GB); no verdict came
from it.
