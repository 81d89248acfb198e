Bank stalls and lane margin at full load
========================================

A slice admits an event pair only when each bank it targets has credit for
its events. Each cycle that an event word waits for credit is a slot lost at
the slice port. At exactly matched lane and slice rates the slice never
makes up a lost slot before the frame gap, so every stall cycle leaves half
a word more in the lane FIFO, and a frame that collects more stall cycles
than the FIFO has spare words drops event pairs.

The credits of the RTL freeze (commit ``6b47c57``) admitted a pair only
while each of its banks counted at most 8 events with it, counting the
events still in the binner, so a bank queue never held more than six. The
credit bound of 9 events before the pair (commit ``87231d4``, specified in
``8b6fe3d``) lets all 8 entries fill. This record measures both.

Runs
----

Two runs measure the stall rate and the lane margin outside CI. You run them
from the repository root:

.. code-block:: sh

   make stall-rate STALL_EVENTS=10000000 STALL_SEEDS="1 2"
   make long-frame LONG_WORDS=20000 LONG_FRAMES=5 LONG_GROWTH=1 LONG_SEEDS="1 2"
   make long-frame LONG_WORDS=10000 LONG_FRAMES=5 LONG_GROWTH=2 LONG_SEEDS="1 2"

``make stall-rate`` drives the slice alone with a pair at every offered
slot, pixels and timestamps drawn uniformly, so the four banks share the
load as the sustained rate of the Interface specification assumes. Frames
of 10^6 events are closed by markers. A stall cycle is counted at the port
as every cycle beyond two between a slot that took an event pair and the
next slot, which is exactly the time the pair waits for credit (a probe of
the input stage's credit check counted the same 16 cycles in a run of
200,000 events). The run checks every record's event total against the
events sent.

``make long-frame`` runs the engine bench's ``long_frame`` test: a
2,000-word frame that moves the edges onto the returns, then full-load
frames on all eight lanes with ``fe_clk`` exactly half ``core_clk``.
``LONG_MODE=measure`` (the default) reports the pairs each lane dropped in
each frame from the frame summaries. ``LONG_MODE=check`` requires no drop
and checks every record against the reference model. The adapting frame
matters, because the reset set puts most events of a narrow return into a
few count words, where they merge and stall far less. A frame of 80,000
words run straight after reset dropped nothing on the frozen RTL, against 6
of 8 lanes in a frame of the same length after adaptation.

Stall rate
----------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Slice run, uniform pixels
     - Freeze
     - Bound of 9
   * - Events
     - 2 x 10^7 (seeds 1, 2)
     - 1.2 x 10^8 (seeds 1 to 6)
   * - Stall cycles
     - 1,373
     - 62
   * - Words held back
     - 1,031
     - 44
   * - Stall cycles per event
     - 6.9e-5
     - 5.2e-7
   * - Worst frame of 10^6 events
     - 88 stall cycles
     - 5 stall cycles

The freeze's figures were run at commit ``a462f61`` and the bound's at
``a8ef1ce``, the second with ``make stall-rate`` at
``STALL_EVENTS=10000000 STALL_SEEDS="1 2"`` and at
``STALL_EVENTS=25000000 STALL_SEEDS="3 4 5 6"``. Every held word waited one
or two cycles in both. The freeze's rate is about ten times the single-bank
cycle model of the review (6.5e-6). The bound of 9 lowers it about 130
times, but it stays about ten times the plan's 4.5e-8 for a queue of 8, and
with 62 stall cycles counted its own uncertainty is about 13%.

Longest frame without a drop
----------------------------

Lane-frames with a drop after the adapting frame, from ``make long-frame``
at commit ``025c598`` (freeze) and ``a8ef1ce`` (bound of 9):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Words a lane
     - Lane-frames
     - Freeze, lane-frames with a drop
     - Bound of 9, lane-frames with a drop
   * - 5,000 to 15,000
     - 240 (freeze)
     - 0
     -
   * - 20,000
     - 96 (freeze), 16
     - 4 (1 or 2 pairs)
     - 0
   * - 30,000
     - 80
     - 3 (1 pair)
     -
   * - 40,000
     - 16
     - 0
     - 0
   * - 50,000
     - 80
     - 16 (1 to 5 pairs)
     -
   * - 80,000
     - 16
     - 9 (1 to 5 pairs)
     - 0
   * - 160,000
     - 16
     - 16 (2 to 11 pairs)
     - 0

At 160,000 words a lane of the freeze collects about 22 stall cycles, 11
words, and the lanes dropped 6.3 pairs on average, so a lane holds about 4
to 5 spare words (8 to 10 stall cycles) beyond its steady fill. With the
freeze's rate that is used up, on average, after about 130,000 events, or
65,000 words (130 us). Because stalls arrive at random, the longest frame
that ran without a drop in every lane-frame measured is 15,000 words a lane
(30,000 events, 30 us), and 20,000 words dropped in 4 of 96 lane-frames.

With the bound of 9 no lane dropped in frames up to 160,000 words (seeds 1
and 2), and ``make long-frame LONG_MODE=check LONG_WORDS=500000 LONG_FRAMES=1
LONG_SEEDS=3`` ran a frame of 500,000 words a lane (10^6 events, 1 ms)
without a drop, with every record equal to the model's. That is the longest
frame that was run. The same check failed on the freeze at 160,000 words,
with 4 to 8 pairs dropped on every lane and the records of the lost events
differing from the model. At 5.2e-7 stall cycles per event the
same spare words last about 1.8 x 10^7 events, or 9 x 10^6 words a lane
(18 ms) on average, and the frozen figures suggest that frames of about a
quarter of that, 2 x 10^6 words, run without a drop in nearly every lane.
That estimate rests on the measured rate and spare words, not on engine
runs of that length.

Bench runs
----------

Three runs of the sign-off benches follow from this.

* Engine ``+test=long_frame +frame_words=10000 +frames=2`` runs two frames
  of 10,000 words a lane after the adapting frame and requires no drop,
  with every record checked against the model. The length is what the
  bench's time budget allows, not the longest that the bound of 9 allows,
  so the run cannot tell the two apart: the freeze dropped in none of 176
  lane-frames of 10,000 words or shorter. ``make long-frame LONG_MODE=check``
  runs the same test at any length.
* Slice ``+test=full_queue +seed=10`` sends 32 fresh words to one bank right
  before each of eight markers, which freezes all 8 entries of that bank's
  queue, over stored totals small enough that every frozen increment moves
  an edge. It then freezes one count of bank 0 with 8 increments in each of
  entries 1 to 7 in turn, and pixel 0's saturated word in entry 6 of bank 0,
  next to pixel 4's word in the address bit 6 that the probe must keep.
* Engine ``+test=merge_release`` sends two frames of 100 runs of five words
  on every lane, at full rate, each lane to one bank (bank 2 on lanes 2 and
  6). The first four words of a run pair a fresh count word of one pixel
  with that pixel's hot word. The fresh word takes the lowest queue entry
  again before every read, so the hot entry collects 4 events, and the
  fifth word, for two other banks, lets it issue and release 4 credits in
  one cycle. The bank counts at most 8 events when a pair is admitted, so
  the slice never holds a word. The run requires no drop and checks every
  record against the model.

Applied by hand to copies of the RTL with the bound of 9, with the change
in bank 0 alone, ``full_queue`` fails with entry 6's load inverted, with bit
6 of entry 6's address stuck at 1 where the probe reads it, and with bit 15
of the fold stuck at 0 for any of entries 1 to 7. It passes with the fold's
bit 15 stuck at 0 for entry 0: an entry 0 whose count has 8 increments is
read before it can freeze, so that change shows at no output.

The slice's sign-off checks of the function, ``signoff run
signoff/qhe_slice.toml --only lock,design,bench,coverage,mutants`` at commit
``4578bf9`` (the bound of 9 with both runs above), pass:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Freeze (run slice-4)
     - Bound of 9
   * - Mutants caught, all
     - 86.7% (26 of 30)
     - 93.3% (28 of 30)
   * - Mutants caught, control
     - 90% (18 of 20)
     - 95% (19 of 20)
   * - Lines, branches
     - 100%, 98.7%
     - 100%, 98.7%
   * - Worst edge update of the bench
     - 526 of 540 cycles
     - 530 of 540 cycles

Slice mutants 26 and 32 are now caught by ``full_queue`` and 92 by
``one_bank_tail``, whose frozen tails now reach entry 6. Survivors 0, 20
and 93 remain, as before the change. The worst edge update grew by 4
cycles. The figure counts from the marker's transfer, so it takes in the
marker's wait for bank credits as well as the probes of up to 8 frozen
entries.

The engine's checks of the function, ``signoff run signoff/qhe_engine.toml
--only lock,design,bench,coverage,mutants`` at commit ``619cdfc``, passed
with lines at 99.4%, branches at 96.8%, and 93.3% (28 of 30) and 95% (19 of
20) of the mutants caught, against 96.7% and 95% in run engine-7. Engine
mutant 28, bit 2 of bank 2's release count stuck at 0 in slice 2, was caught
by ``pressure`` at the freeze and survived the bound of 9. A probe of bank 2
in slice 2 counted 8 issues of 6 or 7 events in ``pressure`` (seed 1), 4 in
each of the two frames that load that bank, and none of 4, 5 or 8. With the
mutant it counted 2, one a frame, after which no hot entry issued with more
than 3 events. The leaked credits lengthened the slice's holds from 174 to
210 cycles, and the lane dropped nothing, so ``pressure`` still passed.

``merge_release`` catches the mutant. It was applied by hand to a copy of
the RTL, in bank 2 of slice 2 alone, and both were run in the simulator with
seeds 1 to 16. On the RTL, bank 2 of slice 2 issued 198 entries of 4
events and the slice held no word in any seed. With the mutant, the first
entry of 4 events in a frame released none of its credits (2 or 3 such
entries in the two frames), so the bank then took a pair only while it held
at most 5 events, and its hot entries then held 2 or 3. The slice held words
for 388 to 806 cycles, lane 2 dropped at least 90 words in every frame (255,
the summary's limit, once), and every seed failed on the drops and on 24 of
slice 2's 32 records.

The engine's checks of the function with ``merge_release``, ``signoff run
signoff/qhe_engine.toml --only lock,design,bench,coverage,mutants`` at
commit ``4538e65``, pass with lines at 99.4%, branches at 96.8%, and 96.7%
(29 of 30) and 95% (19 of 20) of the mutants caught. Mutant 28 is caught by
``merge_release``, and survivors 18 and 94 remain. The 12 runs of the bench
take 32.0 s together, against 29.7 s before, and the bench now has as many
runs as the sign-off allows.
