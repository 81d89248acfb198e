Petunia-QHE design review
=========================

The plan was reviewed before any design work by readers who saw only the
requirements and the plan. They worked concrete cases through it and reported
the faults they could show. Every fix below is part of the Design plan and the
Interface specification. The last column names the bench run (``+test=NAME``
of the slice or engine bench) or the layout check that checks each row, with
its result where it has run. Bench results are from the sign-off bench check
at two scan lanes; layout results from the placed databases of runs slice-2
and engine-4.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The last 32 events of a frame go to distinct words of bank 0, so its
       queue is full at the marker. Draining it costs 32 cycles, and the
       update takes about 304 cycles against 280 (558 against 540 at two
       lanes).
     - high
     - No drain. The queues freeze at the marker, each scan lane adds the
       frozen increments of a word as it reads it, and the entries are then
       discarded.
     - slice ``+test=one_bank_tail``: passes, worst update 526 cycles
       against 540, so the locked edge-update slack goal has 14 cycles
   * - R2
     - With two scan lanes and ``dp_ready`` high, export after the update runs
       to about 800 cycles while events return at 600. About 12 edge-table
       reads per slice then land in full-rate traffic, and the lane FIFOs drop
       words every frame.
     - high
     - Export reads each new set as soon as it is written, while the binner is
       stopped. After the update the binner has priority, and a marker waits
       for the previous export.
     - engine ``+test=workload``: passes with no drops at 8.000 events a
       cycle, with the slice built at ``SCAN_LANES`` = 2; engine
       ``+test=dp_stall``: passes
   * - R3
     - A return about 4 ticks wide at t = 1000 puts every event of the
       reset set into bin 62, and all 15 edges land on one timestamp. The
       edges then no longer follow the target when it moves to 1100.
     - high
     - Crossings in one bin are spread over the bin's timestamp range, and
       every set is strictly increasing.
     - slice ``+test=narrow_peak``: passes, with the worked examples of the
       Interface specification checked as literal edges
   * - R4
     - T = 200,000 with 150,000 events in one bin. The bin saturates, the
       running sum ends at 115,352, thresholds up to 187,500 never cross, and
       six edges go to the last bin.
     - high
     - Thresholds come from the stored total S, which leaves out the
       increments lost to saturation. The record keeps T.
     - slice ``+test=saturate``: passes
   * - R5
     - ``fe_clk`` 50 ppm above half of ``core_clk``. A full lane gains a word
       every 40 us and its spare FIFO words are gone after about 100 us.
       Configuration words in full-rate traffic do the same.
     - medium
     - ``fe_clk`` must be frequency-locked to half of ``core_clk``, and
       configuration words go in the frame gap. Drops are counted and
       reported.
     - engine ``+test=workload`` at the exact ratio with no drops, engine
       ``+test=fe_fast`` (100 ppm fast, drop count against the words lost):
       both pass
   * - R6
     - A path between SLVT scan flops at 20 ps slack loses 20.1 ps when the
       update forces both flops to LVT, before the capacitance rise. 45
       combinational families have one drive, so every SLVT instance of them
       is banned. A clock pin at 57 ps slew passes 60 ps with the added load.
     - medium
     - Flops, clock gates and clock-tree cells are LVT only. Every layout is
       held to at most 5% of instances in the banned classes, at least 20 ps
       of setup slack at SS, and at most 54 ps of clock-pin slew at the typical
       corner.
     - the layout target check on every layout: 0% banned classes at both
       levels, worst setup +49.8 ps (slice) and +11.0 ps (top, under the 20 ps
       rule, so open); the dry run of the ban list is not run yet
   * - R7
     - A drop flag on the next stored FIFO word tells that words were lost,
       not how many.
     - low
     - A 16-bit drop counter per lane in ``fe_clk``, passed to ``core_clk`` as
       a Gray code.
     - engine ``+test=overflow``: passes with the reported count exact
   * - R8
     - About 350 to 400 nets pass the TSV field through about 410 M4 and M6
       tracks in two 6 um gaps.
     - low
     - The band leaves 9 um above and below the field's halo, and the
       collector merges slices 0 and 4 west of the field.
     - the top's global-route congestion report, with no overflow beside the
       field: not run yet (the top reaches placement; 8.24 um of band remain
       above and below the halo)
   * - R9
     - The port-register skew rule reads "5% or 30 ps", and a 50 ps target
       fails the stricter reading.
     - low
     - Port registers are kept within 30 ps of their clock's mean arrival.
     - the sign-off clock check at every corner (run slot-1): core_clk
       33.3 ps, fe_clk 26.2 ps at SS against the limits of 50 and 100 ps
       (33.5 ps and 24.8 ps on the updated kit). The core_clk figure is over
       30 ps against the mean that sign-off takes, at ``u_output.dp_valid_q``;
       against the port registers' own mean, from which the budgets count,
       core_clk is 24.9 ps and fe_clk 28.6 ps (own check)

Further cases
-------------

These cases were found later by reading the plan against the requirements.
Each is settled in the Interface specification and the Design plan and built
in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - ID
     - Failing case
     - Severity
     - How the design settles it
     - Test or run
   * - C1
     - Configuration words sent in the frame gap meet the edge update. A
       commit for pixel 15 lands about 30 cycles into the update, the lane
       converts that pixel's crossings through the new set, and the slot swap
       then discards the commit. Holding the port instead lets about 140 lane
       words arrive against a FIFO of 8.
     - high
     - ``cfg_ready`` is low from marker acceptance until the update is
       complete. The front end sends configuration words no earlier than
       300 ns after the lane's marker, at most 7 in a row while the update can
       still run. Slots are named as they are when the commit takes effect,
       after the swap. A dropped configuration word is flagged in the summary.
       A commit waits until export has read every new set written so far.
     - slice ``+test=config`` (commits in traffic and in the gap, a word
       queued behind a marker) and engine ``+test=config`` (slice
       configuration 300 ns after the markers): both pass
   * - C2
     - One lost frame-end marker blocks the summary for good. ``fe_rst_n``
       alone empties lane 7's FIFO with its marker, so slice 7 never closes
       frame F. A disabled lane, or a marker dropped behind a long ``dp_ready``
       stall, does the same.
     - high
     - Disabled slices are not waited for. A slice that sends a record of
       another frame is done with F and flagged missing. Dropped markers are
       flagged, and records that arrive ahead of a summary are noted for the
       next frame.
     - engine ``+test=missing_marker`` (a marker lost to ``fe_rst_n``, slice
       flagged missing), engine ``+test=config`` (a disabled lane not waited
       for), engine ``+test=dp_stall``: all pass. A slice two or more frames
       ahead is flagged missing for the frame between, which stays open
   * - C3
     - Bins 0 and 200 are saturated and two more events for bin 200 are
       queued at the marker. Whether edge 8 crosses in bin 0 or bin 200
       depends on whether S counts them, which depends on queue timing.
     - medium
     - Each bank reads the word of every frozen entry once before the
       thresholds are set and takes the headroom of each count. S is the
       stored total plus the net increments of the frozen entries, which
       depends only on the frame's events. The probe is in the update budget.
     - slice ``+test=saturate`` (two saturated bins with events queued at the
       marker): passes
   * - C4
     - All events at t = 4095. In the second frame the 15 crossings share a
       bin one timestamp wide, so spreading gives 15 equal edges, and adding
       one to each passes 4095 and wraps to 0.
     - high
     - Edge k = min(max(candidate k, edge k-1 + 1), 4080 + k) with edge 0 =
       0, and each candidate is clipped to its bin's range within the
       segment. The set settles at 4081 to 4095.
     - slice ``+test=narrow_peak`` (the 4095 and 0 clamps): passes
   * - C5
     - A frame ends with events to distinct words of one bank. About seven
       events inside the slice wait for queue room and take about 14 cycles to
       enter, so the update takes about 286 cycles.
     - medium
     - Pairs are admitted at the input only with credits for their banks, so
       every event inside the slice enters its queue without waiting. The
       marker needs no credits, the bound counts from its acceptance, and the
       bench reports any wait ahead of acceptance separately.
     - slice ``+test=one_bank_tail``: passes, update 526 of 540 cycles from
       the marker's arrival

Credit bound of 9 per bank
--------------------------

The bank credits were changed to admit a pair while each bank that it targets
counts at most 9 events, and to hold a marker until every bank does (Design
plan, section Bank units). The change was reviewed by working cases through
the RTL cycle by cycle and by directed simulation of the slice RTL with probes
on the queues and counts. A cycle model of the admission, the binner delay and
the queues was checked against the RTL on a saturated load of two banks (0.0586
stall cycles per event in the RTL, 0.0583 in the model) and on a uniform load of
four banks with the accounting before the change (5.9e-5 and 6.4e-5). The
directed runs and the model are not part of the repository.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - K1
     - Outside the freeze a queue never holds 8 entries at a clock edge,
       although the Design plan, section Bank queue depth, says that all 8 are
       used. A pair admitted in cycle A with 9 counted meets reads at A, A+2
       and A+4, so at most 6 entries are valid when its first event arrives at
       A+5. The second event arrives at A+6 and takes the last free entry while
       the read of A+6 frees another, so at most 7 are valid at A+7, where the
       next pair's first event again finds at most 6. For uniform pixels at
       full load the model gives 2.3e-7 held pairs per event (3.1e-7 stall
       cycles), 5 times the plan's 4.5e-8. The one-bank model of the
       Weaknesses table below gave 6.5e-6 for the accounting before the
       change, where the RTL shows 5.9e-5 stall cycles per event (the model
       4.8e-5 held pairs), so figures from that model are low.
     - low
     - The change cuts stalls by about 200 times, and a frame of 10^6 events
       then loses about 0.3 slots against the lane FIFO's 4 to 6. The plan's
       table should take the model figures as estimates until the workload run
       measures them, and should say that all 8 entries are held only in the
       freeze. No RTL change is proposed. An arriving event that takes the
       entry whose read starts in the same cycle, with pairs admitted at 10,
       gives only 1.6e-7 in the model.
     - probe on the RTL: 2 x 10^6 events to two banks at full load, no cycle
       with 8 entries valid, and 4 x 10^6 uniform events, no stall. Model:
       10^9 uniform events. No bench test measures the figure
   * - K2
     - The Interface specification, sections Slice ports and Frame end at the
       slice, admits a pair or a marker when each bank holds at most 9 events
       that it has not yet released. The RTL takes a release into the count two
       cycles after the read starts, through a register in the bank unit and
       one in the input stage. A bank that holds 10 events and starts the read
       of a one-event entry in cycle t holds 9 from t, but a pair that waits
       for it is admitted at t+2, not at t.
     - low
     - State the rule with the count, which takes a release two cycles after
       the read starts, as the Design plan does.
     - worked through the RTL. No bench test checks the cycle of admission
   * - K3
     - The slice bench's ``edge_update_cycles`` counts from the marker's
       transfer, so it now includes the marker's wait for bank credits after
       it has transferred. The Interface specification, section Frame end at
       the slice, counts the figure from acceptance and reports holds
       separately.
     - low
     - Count the bound and the figure from the marker's transfer, as the
       requirement counts from the marker reaching the slice. The Interface
       specification now does, and excludes only a hold that comes from the
       previous frame.
     - slice ``+test=one_bank_tail`` and ``+test=full_queue``: 529 cycles
       from transfer at two scan lanes, 273 at four (``make slice-4lanes``)
   * - K4
     - The Weaknesses table below takes three surviving mutants (slice 26,
       32, 92) as equivalent because at most six events are ever held in a
       queue, entries 6 and 7 are never allocated and no entry count reaches
       8. With the change all 8 entries and 8 events freeze, events are
       allocated with 7 entries already valid, and entries hold up to 7
       events, with up to 6 in one count.
     - low
     - Withdraw the argument, run the mutant check on the change and give
       every survivor a test. The weakness on credits that count the events
       in the binner pipeline is answered by this change, with the figure of
       K1.
     - probe in slice ``+test=one_bank_tail`` and in the directed tails. The
       mutant check has not been run on the change

These cases were worked through the RTL and showed no fault:

* A bank at 9 that takes a pair to itself, in two words, in one word, or in
  the word of its read or write. While its queue stays busy it starts three
  reads in cycles A-1 to A+4, so at most 6 events are queued when the first
  event arrives. An event that merges into the read started in its cycle, or
  into the write, is released at once and takes no entry. No event found all
  entries taken in any run, with the bank unit's assertion enabled.
* The marker. At acceptance a bank counts at most 9, and it starts a read at
  A-1 or A unless its queue is empty, when at most 5 events are on their way,
  so at most 8 events freeze. The probes saw 8 entries and 8 events frozen,
  never more.
* Counter widths. The count reaches 11 (measured 11), a release at most 8 and
  one count of an entry at most 8, so no 4-bit field wraps.
* The bank port. Outside an update only the bank's own reads and writes use
  it. Scan and probe reads run under the hold, the clear writes the other set
  and export reads the edge table, so a busy queue starts a read every two
  cycles.
* Reset. The counts, the release registers, the queues and the binner stages
  reset together, and slice ``+test=resets`` passes.
* The edge-update bound, from the marker's arrival at the port to
  ``ev_ready``, with up to 6 cycles of hold: at most 533 of 540 cycles at two
  scan lanes and 277 of 280 at four, over 6,000 and 2,400 directed frame tails
  to one bank, which freeze up to 8 entries. Slice ``+test=one_bank_tail``
  gives 533 and 277 from arrival.
* Timing. The read-modify-write path is unchanged, since the bank unit gains
  only an assertion, which synthesis reads without a warning. Pair admission
  is shorter (a subtract and a compare in place of a subtract, an add and a
  compare), and the marker's admission gains the compare of the four
  counts.
* The nine runs of the slice bench pass at two scan lanes in a Verilator
  build with assertions enabled, and ``+test=workload`` and
  ``+test=one_bank_tail`` pass at four.

Weaknesses found while building
-------------------------------

These are open and not yet answered by a change.

.. list-table::
   :header-rows: 1
   :widths: 35 10 55

   * - Case
     - Severity
     - Figure and state
   * - The bank queues still stall more often than the plan's cycle model
       of an 8-entry queue gave, because a busy queue runs with at most 7
       entries (finding K1).
     - low
     - Measured on the slice RTL: 5.2e-7 stall cycles per event with the
       bound of 9, against 6.9e-5 before it and the plan's 4.5e-8. A lane
       ran 500,000 full-load words in one frame with no drop; the mean frame
       to a first drop is about 9e6 words, an estimate from the stall rate
       and the lane FIFO's 4 to 5 spare words (Bank stalls run record).
   * - The credit bound rests on the exact pipeline timing: 5 and 6 cycles
       from admission to the queue, 2 cycles of release lag, and no bank
       read after a marker's acceptance.
     - low
     - Argued by hand and by an exhaustive search of a one-bank model; an
       unbounded proof on the RTL did not finish, and the bank unit's
       overflow assertion catches a miss only in simulation.
   * - The edge update leaves little slack: 529 of 540 cycles at two scan
       lanes and 273 of 280 at four, counted from the marker's transfer with
       its wait for bank room (finding K3).
     - low
     - Slice ``+test=one_bank_tail``; the locked goal on the edge-update
       slack passes.
   * - A configuration word alone among full-load events took three port
       slots, since the slot two cycles after a transfer went to the port of
       that transfer, a guess at the sender's next word.
     - low
     - Closed by the slot-offer mend (commit ``af7f796``): the slot is
       decided on ``cfg_valid`` as it arrives, and every configuration word
       takes one slot, alone or in a run. Slice ``+test=lone_config``: 2.00
       cycles a lone word over the events alone (5.95 before); engine
       ``+test=lone_config_frames``: no drop (5 words a lane a frame
       before). Run record Slot offer.
   * - ``cfg_valid`` reaches the slice's ready registers through the slot
       offer's logic besides its port register, where the Design plan has
       every slice input go to a flop alone.
     - low
     - The path keeps +114.5 ps at SS inside the slice against the 600 ps
       input budget, and +528.7 ps across the edge at the top, in the
       flow's timing of the new layouts. Sign-off's worst
       setup path at SS lies elsewhere, at +50.4 ps (run slot-1).
   * - The four-lane slice is benched only in the simulator, outside
       sign-off, so it has no coverage or mutant figure, and the two
       simulators differ by a few cycles on it.
     - low
     - ``make slice-4lanes``: 11 tests pass, worst edge update 273 of 280
       cycles. On ``+test=corners`` Verilator counts 270 cycles and the
       simulator 272 for its worst frame, both within the bound; the cause
       is not found.
   * - ``qhe_scan_lane`` uses its parameter ``BANKS`` in its port list
       ahead of its declaration, which strict SystemVerilog does not allow.
     - low
     - Every tool of the flow accepts it and the simulator warns; not
       changed, since the netlists do not depend on it.
   * - A slice two or more frames ahead of the pending frame is flagged
       missing for the frame between.
     - low
     - Needs a lane at least a whole frame ahead of another; stated in the
       Interface specification, not tested.
   * - The slice is about 42,300 cells against the 27,000 estimate, the top
       about 19,200 against 13,000.
     - low
     - Recorded in the run records; sharing the edge clamp between the scan
       lanes would save about 2,900 cells a lane and is not built.
   * - Clock wires keep the rule of double spacing at minimum width except
       where the router tapers them at pins.
     - low
     - In a slice layout, 65 of 1,822 clock segments on M4, 68 of 580 on M5
       and 13 of 187 on M6 run beside another net at minimum spacing for
       more than 200 nm. Slew and skew meet their limits.
   * - Hold buffers remain at the top's lane inputs and between gated
       clock branches.
     - low
     - 1,549 hold buffers at the top in the layout of the mended RTL (run
       top-7), 680 of them at the lane inputs and 638 between gated
       branches; 1,668 in release 1.0, 2,338 in run engine-hold and 15,209
       before the margin of 10 ps, the second stitching of the top's chains
       by clock branch and repair of missed ends only.
   * - The top's clock-pin slew at the typical corner lies close to the own
       rule.
     - low
     - 50.4 ps against 54 ps at a lane 6 FIFO register in the layout of the
       mended RTL (run top-7; 53.5 ps in release 1.0). A tree wire over a
       slice, where no buffer can stand, gave 65 ps by its own RC, which the
       tree's limit of 70 um a wire now prevents (RTL mends run record).
   * - The top's grid is sized to the way the drop analysis loads a slice,
       all at the centre lines of its M6 pin straps, and M8 and M9 are drawn
       at the kit's largest width of 2.0 um.
     - low
     - M8 is about two thirds metal. The VDD and VSS bumps number 188 and
       160, since each 40 um column lands on its rail's nearest M9 strap.
   * - Spare flops are off the scan chains.
     - low
     - 36 spare flops in each slice and 19 at the top, each clocked by the
       nearest register's leaf; they cannot be tested by scan until an ECO
       uses them.
   * - Some mutant-catching tests observe the design through its record
       timing rather than a specified output alone.
     - low
     - Found when the tests for the first draw's survivors were written; a
       later change of internal latency may need those tests adjusted.
   * - Five mutants of the sign-off draws survive and are taken as
       equivalent by argument from the RTL, not by a formal proof: a lane's
       read request never meets an issue, the table's init or a lane write
       (slice 0); a total's extra load writes back its value (slice 20);
       reads on an idle port and a read request left by a reset change no
       output (slice 93, engine 18 and 94).
     - low
     - Each mutant was applied to a copy of the RTL and passed every run of
       its level's bench. The earlier argument for slice 26, 32 and 92,
       that entries 6 and 7 of a queue were never allocated, no longer
       holds: those three are now caught (slice ``+test=full_queue`` and
       ``+test=one_bank_tail``).
   * - The kit update counts the ``f`` buffers in the buffer family, so
       BUFx2 is its smallest drive and is banned while BUFx4f is not.
     - low
     - If the foundry takes BUFx*f as a family of its own, BUFx4f in SLVT
       would be banned too; the frozen layouts hold at most one such
       instance.
   * - The slice's power and IR drop were judged only by an own check with
       a flat activity while the slice's limits set each SRAM's added
       power to 0.0 mW, a limit the sign-off command refuses by its rule
       that a macro power lies above zero.
     - low
     - Closed by the corrected limits, which add nothing to the SRAMs'
       Liberty power: sign-off judges both on the bench's workload (runs
       slice-rec-1 and slice-eco-rec-1, Release 1.0 run record): 30.47 mW
       at TT, each SRAM 2.82 to 2.97 mW, VDD 0.440% and VSS 0.421% against
       1.0%. The own check ``make power-ir`` stays as a cross-check: 41.1 mW
       with 0.1 toggles a cycle on every net and gated clocks counted as
       running, the same drop within 0.01%.
   * - The kit ECO judged slew and capacitance with the scan enable held at
       0 by the functional constraints, and the timer gives a net that case
       analysis holds constant no real slew, while sign-off judges those
       nets in every mode.
     - medium
     - On the mended top (run mend-2) the ECO found no violation, while
       sign-off read 322.7 ps against 320 ps at SS on 27 scan-enable pins of
       lane 4's FIFO registers on the updated kit, so ``qhe_engine_eco``
       failed its electrical check; a 5% margin (run mend-3) did not reach
       the net, whose slew the ECO read as 49 ps. The ECO now frees the
       enable for its electrical counts and ``repair_design`` (commit
       ``3f13ebd``): 45 violations found, 81 buffers added on the top, none
       on the slice. Run mend-4 on that layout: SIGNOFF PASS, worst slew
       170.7 ps at SS (RTL mends run record).
   * - The layout flow's repairs ran under the same case analysis, so the
       frozen layouts' scan-enable trees were judged by sign-off alone.
     - low
     - Closed by commit ``8703592``: placement and global routing repair
       with the enable free, and the flow's electrical reports read it
       free. On the top laid out again for the slot-offer mend the flow's
       extraction read 331.6 ps at SS before that change (28 pins over
       320 ps) and 99.3 ps after it. In run slot-1
       sign-off reads no pin over the slew limit at either level, worst
       162.8 ps at the top (175.7 ps on the updated kit).
   * - The simulator wrapper exits with status 0 when a bench ends in
       ``BENCH FAIL``.
     - low
     - Every make rule that calls it (the four-lane bench, the frame-summary
       bench, the scan shift and the four-state check) requires its own
       pass line, and sign-off runs the benches itself, so no check passes
       on a failed bench. A new script that calls the wrapper must read the
       verdict line too.
   * - The top's hold margin at the fast corner is thin.
     - low
     - In the layout of the slot-offer mend (run slot-1) sign-off reads
       +2.6 ps on the installed kit and +3.1 ps on the updated kit,
       with the 8 ps hold uncertainty, against +8.1 ps in the flow's own
       timing: the flow's hold margin of 8 ps on its own timing does not
       cover the difference to sign-off's. The worst hold endpoints at FF on
       the installed kit are lane 4's input registers from their ports,
       ``fe_lane_data[195]`` to ``g_lane[4].u_input.data_q[3]`` +2.6 ps and
       bits 29, 33, 21 and 44 +4.3 to +4.6 ps, then lane 5's FIFO head into
       its parser's register address, ``head_data_q[40]`` to
       ``reg_addr_q[8]`` +6.5 ps, and a collector node into the summary's
       hold register, ``g_second[1].u_node.out_data_q[106]`` to
       ``u_summary.b_hold_q[106]`` +7.1 ps. Run mend-4 read +4.8 ps and
       +4.6 ps, release 1.0 +3.5 ps and +2.4 ps (run release-1).
   * - The top's sign-off power and IR drop left the slices' current out
       while the slice's own run could not judge power (the limits' SRAM
       power of 0.0 mW, which the sign-off command refuses), since the
       command takes a slice's power from the slice's own run.
     - medium
     - Closed by the corrected limits: each top configuration names its
       slice's run, and sign-off counts each slice at that run's power
       (30.47 mW frozen, 30.54 mW after the kit update): 251.81 mW, VDD
       0.616% and VSS 0.676% against 2.0% (run engine-power-1; 252.53 mW,
       0.618% and 0.696% after the kit update, engine-eco-power-1). The own
       check ``make grid-ir-check`` (every slice at the own check's
       41.13 mW, drawn as one load point on its M6 pins, and the top's cells
       at 8.08 mW from an earlier sign-off run) stays as a cross-check: VDD
       0.83%, VSS 0.84% (Top grid run record).
