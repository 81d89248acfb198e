Runs
====

Each row is one run of the flow from a clean build folder at the commit
named, with 8 layout threads and 4 synthesis threads. Timing is at the slow
corner (SS, 0.63 V, 100 C) with the functional constraints: scan flops, clock
gates, 5% OCV, 10% on the SRAMs and the specified uncertainty, ideal clocks
before the clock tree. Setup and hold figures rest on the typical-only SRAM
views and are estimates. Overflow is the global placer's final density
overflow, or the global router's where a run reaches routing; DRC counts the
router's and the sign-off deck's judged markers.

.. list-table::
   :header-rows: 1
   :widths: 11 7 9 9 8 9 8 9 10 10 12

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - slice-4lanes
     - slice
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 68,103
     - \-
     - `Scan lanes <scan_lanes.rst>`_
   * - slice-1
     - slice
     - placement
     - 0 (+76.8)
     - 0
     - +7.7
     - \-
     - \-
     - 43,913
     - 26,015 core
     - `Slice placement <slice_placement.rst>`_
   * - engine-1
     - top
     - placement
     - -7.5
     - -10.0
     - +6.6
     - \-
     - \-
     - 22,632
     - 294,638 core
     - `Top placement <engine_placement.rst>`_
   * - engine-2
     - top
     - placement
     - 0 (+9.1)
     - 0
     - +8.8
     - \-
     - \-
     - 22,645
     - 294,638 core
     - `Top placement <engine_placement.rst>`_
   * - engine-3
     - top
     - placement
     - 0 (+20.3)
     - 0
     - +4.9
     - 0.093
     - \-
     - 22,664
     - 292,634 core
     - `Top placement <engine_placement.rst>`_

   * - slice-2
     - slice
     - placement
     - 0 (+49.8)
     - 0
     - +10.1
     - 0.100
     - \-
     - 43,402
     - 26,015 core
     - `Slice placement <slice_placement.rst>`_
   * - engine-4
     - top
     - placement
     - 0 (+11.0)
     - 0
     - +12.5
     - 0.099
     - \-
     - 22,667
     - 292,634 core
     - `Top placement <engine_placement.rst>`_

   * - slice-3
     - slice
     - GDS, sign-off
     - 0 (+38.1)
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 47,752
     - 27,434 die
     - `Slice sign-off <slice_signoff.rst>`_

   * - slice-4
     - slice
     - sign-off
     - 0 (+38.1)
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 47,752
     - 27,434 die
     - `Slice sign-off <slice_signoff.rst>`_
   * - engine-5
     - top
     - GDS
     - 0 (+74.4)
     - 0
     - +8.7 (FF)
     - 0
     - 0 (router)
     - 39,657
     - 296,956 die
     - `Top routing <engine_route.rst>`_

   * - engine-6
     - top
     - GDS, sign-off (stopped in DRC)
     - 0 (+82.6)
     - 0
     - -5.6 (FF)
     - 0
     - 0 (router; deck stopped)
     - 39,936
     - 296,956 die
     - `Top sign-off <engine_signoff.rst>`_
   * - engine-7
     - top
     - ECO, GDS, sign-off
     - 0 (+91.6)
     - 0
     - +16.1 (FF)
     - 0
     - 0
     - 40,708
     - 296,956 die
     - `Top sign-off <engine_signoff.rst>`_
   * - engine-hold
     - top
     - ECO, GDS, slack
     - 0 (+117.0)
     - 0
     - +4.9 (FF)
     - 0
     - 0 (router; deck not run)
     - 27,880
     - 296,956 die
     - `Top hold buffers <engine_hold.rst>`_
   * - slice-eco-1
     - slice
     - kit update ECO, GDS, sign-off (logic, timing)
     - 0 (+31.6)
     - 0
     - +11.4 (FF)
     - 0
     - 0 (router)
     - 47,752
     - 27,434 die
     - `Kit update <kit_update.rst>`_
   * - engine-eco-1
     - top
     - kit update ECO, GDS, sign-off (logic, timing)
     - 0 (+86.4)
     - 0
     - +16.3 (FF)
     - 0
     - 0 (router)
     - 40,708
     - 296,956 die
     - `Kit update <kit_update.rst>`_
   * - slice-5
     - slice
     - GDS, sign-off
     - 0 (+47.0)
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 48,513
     - 27,434 die
     - `Slice sign-off <slice_signoff.rst>`_
   * - engine-grid
     - top
     - GDS, sign-off (ir, grid, routing)
     - \-
     - \-
     - \-
     - 0
     - 0 (router; deck not run)
     - \-
     - 296,956 die
     - `Top grid <engine_grid.rst>`_
   * - slice-eco-2
     - slice
     - kit update ECO, GDS, sign-off
     - 0 (+40.3)
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 48,513
     - 27,434 die
     - `Kit update <kit_update.rst>`_
   * - engine-8
     - top
     - ECO, GDS, sign-off (stopped in DRC)
     - 0 (+101.4 flow)
     - 0
     - +6.9 (FF, flow)
     - 0
     - 0 (router; deck not ended)
     - 27,666
     - 296,956 die
     - `Top sign-off <engine_signoff.rst>`_
   * - slice-power-2
     - slice
     - sign-off (power, ir), tried again
     - \-
     - \-
     - \-
     - \-
     - \-
     - 48,513
     - 27,434 die
     - `Clean sign-off <clean_signoff.rst>`_
   * - clean-1
     - both
     - ``make signoff`` from a clean checkout
     - 0 (+47.0 slice)
     - 0
     - +9.5 (FF, slice)
     - 0
     - 0 (slice deck)
     - 48,513 / 27,666
     - 27,434 / 296,956 die
     - `Clean sign-off <clean_signoff.rst>`_
   * - engine-9
     - top
     - sign-off, alone on the build of clean-1
     - 0 (+104.8)
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - 27,666
     - 296,956 die
     - `Clean sign-off <clean_signoff.rst>`_
   * - engine-eco-3
     - top
     - kit update ECO, sign-off (timing, layout)
     - 0
     - 0
     - \-
     - \-
     - \-
     - 27,666
     - 296,956 die
     - `Clean sign-off <clean_signoff.rst>`_
   * - engine-eco-4
     - top
     - kit update ECO, sign-off (ir)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 27,666
     - 296,956 die
     - `Clean sign-off <clean_signoff.rst>`_
   * - slice-power-3
     - slice
     - sign-off (power, ir), tried again
     - \-
     - \-
     - \-
     - \-
     - \-
     - 48,513
     - 27,434 die
     - `Clean sign-off <clean_signoff.rst>`_
   * - clean-2
     - both
     - ``make signoff`` from a clean checkout (frozen top failed its level check on the lane order)
     - 0 (+47.0 slice, +104.8 top)
     - 0
     - +9.5 slice, +3.5 top (FF)
     - 0
     - 0 (61 and 601 windows)
     - 48,513 / 27,666
     - 27,434 / 296,956 die
     - `Clean sign-off <clean_signoff.rst>`_
   * - clean-2 (top ECO)
     - top
     - kit update ECO, whole sign-off run, updated kit
     - 0 (+99.7)
     - 0
     - +2.4 (FF)
     - 0
     - 0 (601 windows)
     - 27,666
     - 296,956 die
     - `Clean sign-off <clean_signoff.rst>`_
   * - release-slice-1
     - slice
     - sign-off with the release bars
     - 0 (+47.0)
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 48,513
     - 27,434 die
     - `Clean sign-off <clean_signoff.rst>`_
   * - clean-3
     - both
     - ``make signoff`` from a clean checkout, slices first (no failed step; every level open on the slice's power and IR, stopped on the limits' SRAM power of 0.0 mW)
     - 0 (+47.0 slice, +104.8 top)
     - 0
     - +9.5 slice, +3.5 top (FF)
     - 0
     - 0 (61 and 601 windows)
     - 48,513 / 27,666
     - 27,434 / 296,956 die
     - `Clean sign-off <clean_signoff.rst>`_
   * - clean-3 (ECOs)
     - both
     - kit update ECOs, whole sign-off runs, updated kit
     - 0 (+40.3 slice, +99.7 top)
     - 0
     - +11.1 slice, +2.4 top (FF)
     - 0
     - 0 (61 and 601 windows)
     - 48,513 / 27,666
     - 27,434 / 296,956 die
     - `Clean sign-off <clean_signoff.rst>`_
   * - slice-rec-1, slice-eco-rec-1
     - slice
     - whole sign-off on the corrected limits, frozen and after the kit update: SIGNOFF PASS (28 and 29 passed); power 30.47 and 30.54 mW, IR drop VDD 0.440%, VSS 0.421%
     - 0 (+47.0, +40.3)
     - 0
     - +9.5, +11.1 (FF)
     - 0
     - 0 (61 windows)
     - 48,513
     - 27,434 die
     - `Release 1.0 <release.rst>`_
   * - engine-power-1, engine-eco-power-1
     - top
     - power, IR drop and level check with each slice at its own run's power (``--only``): all pass; 251.81 and 252.53 mW, IR drop VDD 0.616% and 0.618%, VSS 0.676% and 0.696%
     - (not run)
     - (not run)
     - (not run)
     -
     - (not run)
     - 27,666
     - 296,956 die
     - `Release 1.0 <release.rst>`_
   * - release-slice-2, release-slice-eco-1
     - slice
     - whole sign-off under the release bars, frozen and after the kit update: SIGNOFF PASS (29 and 30 passed, record within 2%)
     - 0 (+47.0, +40.3)
     - 0
     - +9.5, +11.1 (FF)
     - 0
     - 0 (61 windows)
     - 48,513
     - 27,434 die
     - `Release 1.0 <release.rst>`_
   * - release-1
     - both
     - ``make signoff RELEASE=1`` from a clean checkout of ``8e429e4``, the release run: SIGNOFF PASS under the release bars (slice 29, top 30 passed), every own check passes
     - 0 (+47.0 slice, +104.8 top)
     - 0
     - +9.5 slice, +3.5 top (FF)
     - 0
     - 0 (61 and 601 windows)
     - 48,513 / 27,666
     - 27,434 / 296,956 die
     - `Release 1.0 <release.rst>`_
   * - release-1 (ECOs)
     - both
     - kit update ECOs in the release run, updated kit: SIGNOFF PASS under the release bars (slice 30, top 31 passed)
     - 0 (+40.3 slice, +99.7 top)
     - 0
     - +11.1 slice, +2.4 top (FF)
     - 0
     - 0 (61 and 601 windows)
     - 48,513 / 27,666
     - 27,434 / 296,956 die
     - `Release 1.0 <release.rst>`_

   * - top-1 to top-7
     - top
     - layout of the mended RTL: the clock trees' own rules after routing, from the tree stage failing (top-1) to every clock check passing with no tree wire over 70 um (top-7)
     - 0 (+95.1)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 27,661
     - 296,956 die
     - `RTL mends <rtl_mends.rst>`_
   * - mend-1
     - slice
     - mended RTL, new layout: ``make signoff`` with ``SIGNOFF_LEVELS=qhe_slice``, figures recorded: SIGNOFF PASS (28 passed), every own check passes; its ECO run was killed for memory beside a CI run and ran again (next row)
     - 0 (+49.1)
     - 0
     - +9.7 (FF)
     - 0
     - 0 (61 windows)
     - 48,525
     - 27,434 die
     - `RTL mends <rtl_mends.rst>`_
   * - mend-1 (ECO)
     - slice
     - kit update ECO of the mended layout, updated kit, figures recorded: SIGNOFF PASS (29 passed); 0 cells changed
     - 0 (+42.1)
     - 0
     - +10.0 (FF)
     - 0
     - 0 (61 windows)
     - 48,525
     - 27,434 die
     - `RTL mends <rtl_mends.rst>`_

   * - mend-2
     - top
     - mended RTL, new layout: ``make signoff`` with ``SIGNOFF_LEVELS=qhe_engine``, figures recorded: SIGNOFF PASS (29 passed), every own check passes
     - 0 (+106.5)
     - 0
     - +4.8 (FF)
     - 0
     - 0 (601 windows)
     - 27,661
     - 296,956 die
     - `RTL mends <rtl_mends.rst>`_
   * - mend-2 (ECO)
     - top
     - kit update ECO of the mended layout, updated kit, figures recorded: SIGNOFF FAIL (29 passed, failed electrical: 27 scan-enable pins at 322.7 ps against 320 ps at SS); 0 cells changed
     - 0 (+104.9)
     - 0
     - +4.6 (FF)
     - 0
     - 0 (601 windows)
     - 27,661
     - 296,956 die
     - `RTL mends <rtl_mends.rst>`_

   * - mend-3
     - top
     - top ECO again after the kit ECO's 5% margin (one buffer added): the same electrical failure, 27 scan-enable pins at 322.7 ps against 320 ps at SS
     - 0
     - 0
     - \-
     - 0
     - \-
     - 27,662
     - 296,956 die
     - `RTL mends <rtl_mends.rst>`_

   * - mend-4
     - slice
     - ``make signoff`` of every level at commit ``3f13ebd`` from an empty build folder, compared with the records: SIGNOFF PASS (29 passed)
     - 0 (+49.1)
     - 0
     - +9.7 (FF)
     - 0
     - 0 (61 windows)
     - 48,525
     - 27,434 die
     - `RTL mends <rtl_mends.rst>`_
   * - mend-4 (ECO)
     - slice
     - the same run, slice ECO: SIGNOFF PASS (30 passed); 0 cells changed
     - 0 (+42.1)
     - 0
     - +10.0 (FF)
     - 0
     - 0 (61 windows)
     - 48,525
     - 27,434 die
     - `RTL mends <rtl_mends.rst>`_
   * - mend-4
     - top
     - the same run, top: SIGNOFF PASS (30 passed), every own check passes
     - 0 (+106.5)
     - 0
     - +4.8 (FF)
     - 0
     - 0 (601 windows)
     - 27,661
     - 296,956 die
     - `RTL mends <rtl_mends.rst>`_
   * - mend-4 (ECO)
     - top
     - the same run, top ECO with the scan enable free in its electrical repair (81 buffers added), figures recorded: SIGNOFF PASS (30 passed), worst slew 170.7 ps at SS
     - 0 (+105.0)
     - 0
     - +4.6 (FF)
     - 0
     - 0 (601 windows)
     - 27,742
     - 296,956 die
     - `RTL mends <rtl_mends.rst>`_

   * - slot-1
     - slice
     - slot-offer mend (``af7f796``) and flow repairs with the scan enable free (``8703592``), new layout: ``make signoff`` of every level at commit ``b8a5abd`` from an empty build folder, figures recorded: SIGNOFF PASS (28 passed), every own check passes
     - 0 (+32.9)
     - 0
     - +11.3 (FF)
     - 0
     - 0 (61 windows)
     - 48,698
     - 27,434 die
     - `Slot offer <slot_offer.rst>`_
   * - slot-1 (ECO)
     - slice
     - the same run, slice ECO, figures recorded: SIGNOFF PASS (29 passed); 0 cells changed
     - 0 (+25.7)
     - 0
     - +11.5 (FF)
     - 0
     - 0 (61 windows)
     - 48,698
     - 27,434 die
     - `Slot offer <slot_offer.rst>`_
   * - slot-1
     - top
     - the same run, top, figures recorded: SIGNOFF PASS (29 passed), worst slew 162.8 ps at SS
     - 0 (+50.4)
     - 0
     - +2.6 (FF)
     - 0
     - 0 (601 windows)
     - 28,090
     - 296,956 die
     - `Slot offer <slot_offer.rst>`_
   * - slot-1 (ECO)
     - top
     - the same run, top ECO, figures recorded: SIGNOFF PASS (30 passed); 1 buffer added
     - 0 (+49.2)
     - 0
     - +3.1 (FF)
     - 0
     - 0 (601 windows)
     - 28,091
     - 296,956 die
     - `Slot offer <slot_offer.rst>`_

A WNS of 0 means no endpoint fails; the worst endpoint's positive slack
follows in brackets.
