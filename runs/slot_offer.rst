Slot offer on the arriving configuration valid
==============================================

The mend of configuration runs (commit ``52da3e9``, run record RTL mends)
let a run of configuration words take one port slot a word, but it did so
by a guess. The slot two cycles after a configuration transfer stayed at the
configuration port unless an event word already waited, because the port
registers show the sender's next word one cycle after the slot is decided.
The guess was right inside a run and wrong after its last word, and the
slot before the first configuration word after events was lost the same
way. A configuration word alone among event words then took three slots
(six cycles), one more than before that mend.

Defect
------

At the slice, with event words presented in lane order, each in the cycle
after the one before has transferred:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Before the mend
     - After the mend
   * - k
     - event word E transfers
     - event word E transfers
   * - k+1
     - configuration word C presented
     - C presented, seen at the port
   * - k+2
     - slot at ``ev_``, nothing there
     - slot at ``cfg_``, C transfers
   * - k+4
     - slot at ``cfg_``, C transfers
     - slot at ``ev_``, E' transfers
   * - k+6
     - slot kept at ``cfg_``, nothing there
     -
   * - k+8
     - E' transfers
     -

At the engine, full-load frames of 675 words a lane with a slice write
after every 75 pairs, each with one idle ``fe_clk`` cycle before it, dropped
5 words on every lane in every frame.

Mend
----

The slot is decided in a cycle with both ports closed, so a configuration
valid seen at the port in that cycle is a word that waits there. The offer
now reads ``cfg_valid`` as it arrives (commit ``af7f796``): the slot goes to
the configuration port when ``cfg_valid`` is high, except the first slot
after an edge update, and to the event port otherwise. The registered
valids and the port of the last transfer no longer take part. Every
configuration word now takes exactly one slot, alone or in a run.

``cfg_valid`` now reaches the ready registers through the offer's logic
besides its port register, where the Design plan has every slice input go
to a flop alone. In the flow's timing at SS the path keeps +114.5 ps inside
the slice against the 600 ps input budget, and +528.7 ps across the edge at
the top (``g_lane[4].u_parser.cfg_valid_q`` to ``u_slice_4``). The design
review lists it.

Tests
-----

Both new tests fail on the RTL before the mend (``68ab2c7``) and pass after
it, under the simulator and in the sign-off command's bench:

.. list-table::
   :header-rows: 1

   * - Test
     - Limit
     - Before the mend
     - After the mend
   * - Slice ``lone_config`` (seed 12), 820 event words, then the same with
       a write to 0x40 after every 20, two and four scan lanes
     - events alone 1,640 cycles, at most 4 cycles a lone word over them
     - 1,884 cycles, 5.95 a word, fail
     - 1,722 cycles, 2.00 a word, pass
   * - Engine ``lone_config_frames`` (in the configuration run), three
       frames of 8 groups of 75 pairs, one idle cycle and a write to 0x40,
       then 75 pairs, the markers and the gap
     - no dropped pair
     - 5 words dropped on every lane in every frame (seeds 1 to 10), fail
     - none dropped, pass

The slice's ``config_rate`` still takes a run of 150 words in 301 cycles
and now reports a lone word between events at 2 cycles from the event
before and 2 to the event after (one slot). The engine's ``config_rate``
and ``top_write_rate`` pass. Two probes of the engine bench, not kept as
tests, sent the same frames without the idle cycle, and with a set of nine
words in place of each lone word: neither dropped a pair.

The engine bench holds the sign-off command's limit of 12 runs, so the new
engine test joined the configuration run.

Layout
------

Both levels were laid out again from the mended RTL. The slice synthesized
to 42,203 cells (5,599 registers).

The new top placement moved the scan-enable tree: the flow's extraction
read 331.6 ps at SS on ``g_first[1].u_node.b_hold_q[98]/SE`` with the
enable free (28 pins over 320 ps), against 325.5 ps on the layout of run
mend-4, where sign-off read 319.7 ps. The flow's own repairs had judged the
enable's nets under the functional case analysis, which gives them no real
slew. Placement and global routing now run ``repair_design`` with the
enable free, as the kit ECO already did, and the electrical reports of
global routing, detailed routing and the final stage do too (commit
``8703592``). The worst scan-enable pin then reads 99.3 ps at the top and
169.9 ps in the slice.

.. list-table::
   :header-rows: 1

   * - Flow figure at the final stage
     - Run mend-4
     - New layout
   * - Slice setup at SS, hold at FF
     - +40.5 ps, +9.5 ps
     - +24.0 ps, +11.6 ps
   * - Slice cells (spares)
     - 48,525 (468)
     - 48,698 (468)
   * - Top setup at SS, hold at FF
     - +95.1 ps, +8.2 ps
     - +45.0 ps, +8.1 ps
   * - Top cells (spares)
     - 27,661 (247)
     - 28,090 (247)
   * - Top worst scan-enable slew at SS, enable free
     - 325.5 ps (flow extraction)
     - 99.3 ps

The top's worst setup path is now lane 3's drop count
(``g_lane[3].u_fifo.drop_seen_q[0]`` to ``g_lane[3].u_report.drops_q[0]``),
a ripple adder whose capture clock arrives 81 ps before its launch clock.
No ECO script or metal patch belongs to a single layout: the routed ECO
and the kit ECO are stages of the flow that run on every layout.

Sign-off
--------

Run slot-1 ran ``make signoff`` from a clone of commit ``b8a5abd`` with an
empty build folder, from 15:27 to 18:13 (2 h 46 min), with the figures of
all four configurations recorded anew
(``SIGNOFF_RECORD="qhe_slice qhe_slice_eco qhe_engine qhe_engine_eco"``).
The builds took 6 minutes, the slice runs 23 minutes on 6 jobs each, and
the top's runs 1 h 16 min and 1 h 01 min on 14 jobs:

.. code-block:: text

   SIGNOFF PASS qhe_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS qhe_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS qhe_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qhe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   29 passed, 0 failed

A run that records a configuration's figures does not compare them, so
each configuration has one check fewer than in run mend-4. Every own check
passed. The layouts are the same bytes as those of the flow runs above
(slice ``7_final.def`` ``1a58963a...``, top ``fbcacc58...``).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run mend-4
     - Run slot-1
   * - Slice setup at SS, hold at FF
     - +49.1 ps, +9.7 ps
     - +32.9 ps, +11.3 ps
   * - Slice on the updated kit
     - +42.1 ps, +10.0 ps
     - +25.7 ps, +11.5 ps
   * - Slice power at TT, IR drop VDD and VSS
     - 30.62 mW, 0.442%, 0.458%
     - 30.27 mW, 0.442%, 0.423%
   * - Top setup at SS, hold at FF
     - +106.5 ps, +4.8 ps
     - +50.4 ps, +2.6 ps
   * - Top on the updated kit
     - +105.0 ps, +4.6 ps
     - +49.2 ps, +3.1 ps
   * - Top worst slew at SS, frozen and updated kit
     - 319.7 ps, 170.7 ps
     - 162.8 ps, 175.7 ps
   * - Kit ECO on the top
     - 81 buffers on scan-enable nets
     - 1 buffer (changed share 0.004%)
   * - Top power at TT, IR drop VDD and VSS
     - 253.24 mW, 0.619%, 0.630%
     - 250.81 mW, 0.612%, 0.622%
   * - Port registers from sign-off's mean at SS, core_clk and fe_clk
     - 19.1 ps, 38.1 ps
     - 33.3 ps, 26.2 ps
   * - Mutants caught, slice and top (all)
     - 93.3%, 96.7%
     - 93.3%, 96.7% (the same survivors)

The top's worst hold endpoint at FF is now lane 4's input register from
``fe_lane_data[195]`` (+2.6 ps, +3.1 ps on the updated kit), within the
8 ps hold uncertainty. Its worst setup path is lane 3's drop count
(+50.4 ps). The core_clk port registers lie 33.3 ps from sign-off's mean
(limit 50 ps), over the plan's 30 ps at ``u_output.dp_valid_q``, and
within 24.9 ps of the port registers' own mean (own check). The design
review lists both.

``.ci/run`` on a fresh clone of ``b8a5abd`` with an empty HOME and
``CI_THREADS=6``, beside the top's sign-off run: ``17 passed, 0 failed``
in 1,011 s. The four-lane slice bench passed its 12 tests, worst edge
update 273 cycles of 280.

Not run: the release bars (``--release``) on the new layouts, and the
bank-stall and long-frame runs (``make stall-rate``, ``make long-frame``),
since event words alone are offered the same slots as before the mend.
