// Slice stall measurement

module qhe_slice_stall_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PIXELS = 16;
  localparam int RESET_CYCLES = 32;
  localparam int STALL_LIMIT = 5000;
  localparam int LONGEST_GAP = 16;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ev_valid = 1'b0;
  logic         ev_ready;
  logic [31:0]  ev_data = '0;
  logic [1:0]   ev_mask = '0;
  logic         ev_frame_end = 1'b0;
  logic         cfg_valid = 1'b0;
  logic         cfg_ready;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [127:0] res_data;
  logic [7:0]   scan_out;

  qhe_slice dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ev_valid     (ev_valid),
    .ev_ready     (ev_ready),
    .ev_data      (ev_data),
    .ev_mask      (ev_mask),
    .ev_frame_end (ev_frame_end),
    .cfg_valid    (cfg_valid),
    .cfg_ready    (cfg_ready),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // Run settings
  longint run_events = 1000000;
  longint frame_events = 1000000;
  int     seed = 1;
  longint progress_every = 1000000;
  bit     trace_stalls = 1'b0;

  // Own random generator, as in the slice bench
  longint unsigned random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  // Port and frame state
  longint cycle = 0;
  bit     ports_open = 1'b0;
  longint events_sent = 0;
  longint frame_sent = 0;
  int     frame_number = 0;
  int     frames_sent = 0;
  bit     all_sent = 1'b0;
  longint last_transfer = 0;
  int     failures = 0;

  // Stall counts: a gap of more than two cycles between slots that follow an event pair is a word held back
  longint last_slot = -1;
  bit     last_slot_pair = 1'b0;
  longint stall_cycles = 0;
  longint held_words = 0;
  longint gap_counts [LONGEST_GAP + 1];
  longint frame_stall_cycles = 0;
  longint worst_frame_stalls = 0;
  longint window_cycles = 0;

  // Expected event totals per frame, checked against the records
  int     sent_totals [PIXELS];
  int     expected_totals [$];
  int     expected_frames [$];
  int     records_seen = 0;
  int     frames_checked = 0;
  bit [PIXELS-1:0] record_mask = '0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Next word: a pair of uniform events, or the marker that closes a frame
  function automatic void next_word();
    int pixel0;
    int time0;
    int pixel1;
    int time1;
    if (frame_sent >= frame_events) begin
      ev_valid <= 1'b1;
      ev_frame_end <= 1'b1;
      ev_mask <= 2'b00;
      ev_data <= {20'h0, 12'(frame_number)};
      return;
    end
    if (events_sent >= run_events) begin
      ev_valid <= 1'b0;
      all_sent = 1'b1;
      return;
    end
    pixel0 = int'(random_word() % PIXELS);
    time0 = int'(random_word() % 4096);
    pixel1 = int'(random_word() % PIXELS);
    time1 = int'(random_word() % 4096);
    ev_valid <= 1'b1;
    ev_frame_end <= 1'b0;
    ev_mask <= 2'b11;
    ev_data <= {4'(pixel1), 12'(time1), 4'(pixel0), 12'(time0)};
  endfunction

  // Count the events of a transferred pair and close a frame at its marker
  function automatic void take_transfer();
    if (ev_frame_end) begin
      for (int p = 0; p < PIXELS; p++) begin
        expected_totals.push_back(sent_totals[p]);
        sent_totals[p] = 0;
      end
      expected_frames.push_back(frame_number);
      frame_number = (frame_number + 1) % 4096;
      frames_sent++;
      frame_sent = 0;
      if (frame_stall_cycles > worst_frame_stalls) worst_frame_stalls = frame_stall_cycles;
      $display("frame %0d: marker at cycle %0d, %0d stall cycles in the frame, %0d in all after %0d events",
               frames_sent, cycle, frame_stall_cycles, stall_cycles, events_sent);
      frame_stall_cycles = 0;
      return;
    end
    sent_totals[ev_data[15:12]]++;
    sent_totals[ev_data[31:28]]++;
    events_sent += 2;
    frame_sent += 2;
    if (events_sent % progress_every == 0) begin
      $display("progress: %0d events, %0d stall cycles, %0d words held, cycle %0d", events_sent, stall_cycles,
               held_words, cycle);
    end
  endfunction

  // Measure the gap since the previous slot
  function automatic void take_slot();
    longint gap;
    if (last_slot >= 0 && last_slot_pair) begin
      gap = cycle - last_slot;
      window_cycles += gap;
      if (gap > 2) begin
        stall_cycles += gap - 2;
        frame_stall_cycles += gap - 2;
        held_words++;
        if (trace_stalls) $display("stall: word held %0d cycles at cycle %0d, event %0d of the frame", gap - 2, cycle,
                                   frame_sent);
        gap_counts[(gap - 2 > LONGEST_GAP) ? LONGEST_GAP : gap - 2]++;
      end
    end
    last_slot = cycle;
    last_slot_pair = !ev_frame_end;
  endfunction

  // Check a record head against the totals of its frame
  function automatic void take_beat();
    int pixel;
    int frame;
    int total;
    if (res_data[127:126] != 2'b01) return;
    pixel = int'(res_data[122:119]);
    frame = int'(res_data[118:107]);
    total = int'(res_data[106:87]);
    records_seen++;
    if (expected_frames.size() == 0) begin
      fail($sformatf("record of frame %0d pixel %0d with no frame closed", frame, pixel));
      return;
    end
    if (frame != expected_frames[0]) fail($sformatf("record of frame %0d, expected frame %0d", frame, expected_frames[0]));
    if (record_mask[pixel]) fail($sformatf("frame %0d pixel %0d reported twice", frame, pixel));
    record_mask[pixel] = 1'b1;
    if (total != expected_totals[pixel]) begin
      fail($sformatf("frame %0d pixel %0d event total %0d, %0d events were sent", frame, pixel, total,
                     expected_totals[pixel]));
    end
    if (record_mask == '1) begin
      for (int p = 0; p < PIXELS; p++) void'(expected_totals.pop_front());
      void'(expected_frames.pop_front());
      record_mask = '0;
      frames_checked++;
    end
  endfunction

  // Print the figures and the verdict
  function automatic void finish_run();
    real per_event;
    real held_per_event;
    per_event = (events_sent > 0) ? real'(stall_cycles) / real'(events_sent) : 0.0;
    held_per_event = (events_sent > 0) ? real'(held_words) / real'(events_sent) : 0.0;
    $display("stall: %0d events in %0d frames of %0d, seed %0d, %0d cycles of traffic", events_sent, frames_sent,
             frame_events, seed, window_cycles);
    $display("stall: %0d stall cycles, %0d words held back, worst frame %0d stall cycles", stall_cycles,
             held_words, worst_frame_stalls);
    for (int g = 1; g < LONGEST_GAP; g++) begin
      if (gap_counts[g] != 0) $display("stall: %0d words held %0d cycles", gap_counts[g], g);
    end
    if (gap_counts[LONGEST_GAP] != 0) $display("stall: %0d words held %0d cycles or more", gap_counts[LONGEST_GAP],
                                               LONGEST_GAP);
    $display("FIGURE stall_events %0d", events_sent);
    $display("FIGURE stall_cycles %0d", stall_cycles);
    $display("FIGURE stall_cycles_per_event %.3e", per_event);
    $display("FIGURE held_words_per_event %.3e", held_per_event);
    if (frames_checked != frames_sent) fail($sformatf("%0d of %0d frames reported", frames_checked, frames_sent));
    if (failures == 0 && frames_checked > 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d failed checks)", failures);
    $finish;
  endfunction

  // Clock
  initial forever #0.5 core_clk = ~core_clk;

  // Ports, once a cycle
  always @(posedge core_clk) begin
    cycle++;
    if (cycle == RESET_CYCLES) core_rst_n <= 1'b1;
    if (res_valid === 1'b1 && res_ready === 1'b1) take_beat();
    if (ev_ready === 1'b1 && ports_open) take_slot();
    if (ev_valid === 1'b1 && ev_ready === 1'b1) begin
      take_transfer();
      last_transfer = cycle;
      next_word();
    end
    if (!ports_open && core_rst_n === 1'b1 && ev_ready === 1'b1) begin
      $display("ports open at cycle %0d", cycle);
      ports_open = 1'b1;
      last_slot = cycle;
      last_slot_pair = 1'b0;
    end
    if (ev_valid !== 1'b1 && !all_sent && cycle == RESET_CYCLES + 2) next_word();
    if (all_sent && expected_frames.size() == 0) finish_run();
    if (cycle - last_transfer > STALL_LIMIT && cycle > 1000) begin
      fail($sformatf("watchdog: no transfer for %0d cycles", STALL_LIMIT));
      finish_run();
    end
  end

  initial begin
    if ($value$plusargs("events=%d", run_events)) ;
    if ($value$plusargs("frame_events=%d", frame_events)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    trace_stalls = $test$plusargs("trace_stalls");
    run_events = run_events - run_events % 2;
    frame_events = frame_events - frame_events % 2;
    if (run_events % frame_events != 0) run_events = run_events + frame_events - run_events % frame_events;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    repeat (4) void'(random_word());
    frame_number = int'(random_word() % 4096);
    foreach (sent_totals[p]) sent_totals[p] = 0;
    foreach (gap_counts[g]) gap_counts[g] = 0;
    $display("stall: %0d uniform events in frames of %0d, seed %0d", run_events, frame_events, seed);
  end

endmodule
