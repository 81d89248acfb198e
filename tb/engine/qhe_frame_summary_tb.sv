// Collector root summary order

`timescale 1ns / 1ps

module qhe_frame_summary_tb;

  typedef struct {
    int           id;
    int           half;
    logic [127:0] head;
    logic [127:0] body;
    longint       not_before;
    int           after;
    int           idle;
  } record_t;

  typedef struct {
    logic [11:0] frame;
    logic [7:0]  missing;
    int          number;
    int          records_before;
  } summary_t;

  typedef struct {
    logic [11:0] frame;
    logic [7:0]  missing;
  } outcome_t;

  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         a_valid = 1'b0;
  logic         a_ready;
  logic [127:0] a_data = '0;
  logic         b_valid = 1'b0;
  logic         b_ready;
  logic [127:0] b_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [127:0] out_data;
  logic [7:0]   lane_enable = 8'hff;
  logic         capture;
  logic [63:0]  drops = 64'h0807_0605_0403_0201;
  logic [7:0]   control_dropped = 8'h00;
  logic [7:0]   format_errored = 8'h00;

  always #5 core_clk = ~core_clk;

  qhe_frame_summary dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .a_valid         (a_valid),
    .a_ready         (a_ready),
    .a_data          (a_data),
    .b_valid         (b_valid),
    .b_ready         (b_ready),
    .b_data          (b_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .lane_enable     (lane_enable),
    .capture         (capture),
    .drops           (drops),
    .control_dropped (control_dropped),
    .format_errored  (format_errored)
  );

  // Bench state shared by the clocked block and the tests
  longint   cycle;
  string    test_name = "reset";
  int       errors;
  int       test_errors;
  int       wrong_summary;
  bit       verbose;
  int       ready_mode;
  int       ready_percent = 100;

  record_t  waiting[2][$];
  record_t  sent[8][$];
  logic     valid_now[2];
  logic [127:0] data_now[2];
  bit       body_now[2];
  int       idle_count[2];
  int       record_count;
  bit       head_taken[int];
  longint   presented[int];
  longint   left_at[int];

  // Checker state
  bit       pending;
  logic [11:0] pending_frame;
  logic [7:0] done;
  logic [7:0] missing;
  bit       have_next;
  logic [11:0] next_frame;
  logic [7:0] next_done;
  logic [7:0] beyond;
  summary_t expected[$];
  int       summary_count;
  int       most_records_before;
  int       most_queued;
  bit       follows_completion;
  int       followers_noting;
  int       waiting_cases;
  outcome_t observed[$];
  bit       in_record;
  logic [127:0] record_head;
  longint   head_cycle;
  bit       held_valid;
  logic [127:0] held_data;
  int       records_out;
  int       summaries_out;

  function automatic void fail(string message);
    errors++;
    test_errors++;
    if (test_errors <= 10) $display("summary_order: ERROR %s: %s", test_name, message);
  endfunction

  function automatic void clear_checker();
    pending = 0;
    pending_frame = '0;
    done = '0;
    missing = '0;
    have_next = 0;
    next_frame = '0;
    next_done = '0;
    beyond = '0;
    expected.delete();
    in_record = 0;
    follows_completion = 0;
  endfunction

  // Form the summary of the pending frame and move to the next one
  function automatic void form_summary();
    summary_t summary;
    summary_count++;
    summary.frame = pending_frame;
    if (summary_count == wrong_summary) summary.frame = pending_frame + 12'd1;
    summary.missing = missing & lane_enable;
    summary.number = summary_count;
    summary.records_before = 0;
    expected.push_back(summary);
    if (have_next) begin
      pending_frame = next_frame;
      done = next_done | beyond;
      missing = beyond & ~next_done;
    end else begin
      pending = 0;
      done = '0;
      missing = '0;
    end
    have_next = 0;
    next_done = '0;
    beyond = '0;
  endfunction

  // Apply the frame rules to a record head as it leaves
  function automatic void follow_record(int slice, logic [11:0] frame, logic last);
    bit noted = !pending || (frame != pending_frame && !have_next);
    int formed = summary_count;
    foreach (expected[k]) expected[k].records_before++;

    // Count records that note a frame right after a completing record
    if (follows_completion && noted) followers_noting++;

    if (!pending) begin
      pending = 1;
      pending_frame = frame;
      done = '0;
      missing = '0;
    end
    if (frame == pending_frame) begin
      if (last) done[slice] = 1'b1;
    end else begin
      if (!done[slice]) begin
        done[slice] = 1'b1;
        missing[slice] = 1'b1;
      end
      if (!have_next) begin
        have_next = 1;
        next_frame = frame;
      end
      if (frame == next_frame) begin
        if (last) next_done[slice] = 1'b1;
      end else begin
        beyond[slice] = 1'b1;
      end
    end
    while (pending && (done & lane_enable) == lane_enable) form_summary();
    follows_completion = summary_count != formed;
    if (expected.size() > most_queued) most_queued = expected.size();
  endfunction

  function automatic void check_summary(logic [127:0] beat);
    summary_t summary;
    outcome_t outcome;
    outcome.frame = beat[125:114];
    outcome.missing = beat[113:106];
    observed.push_back(outcome);
    summaries_out++;
    if (in_record) fail($sformatf("summary of frame %0d between the beats of a record", outcome.frame));
    if (beat[89:64] != '0) fail($sformatf("summary of frame %0d has bits 89:64 = %h", outcome.frame, beat[89:64]));
    if (expected.size() == 0) begin
      fail($sformatf("summary of frame %0d missing %b that no record completed", outcome.frame, outcome.missing));
      return;
    end
    summary = expected.pop_front();
    if (summary.records_before > most_records_before) most_records_before = summary.records_before;
    if (outcome.frame != summary.frame || outcome.missing != summary.missing)
      fail($sformatf("summary %0d is of frame %0d missing %b, expected frame %0d missing %b",
                     summary.number, outcome.frame, outcome.missing, summary.frame, summary.missing));
    else if (verbose)
      $display("summary_order: %s: cycle %0d summary %0d of frame %0d missing %b, as expected",
               test_name, cycle, summary.number, outcome.frame, outcome.missing);
  endfunction

  // Match a record against the one sent by its slice
  function automatic void check_record(logic [127:0] head, logic [127:0] body);
    int slice = int'(head[125:123]);
    records_out++;
    if (sent[slice].size() == 0) begin
      fail($sformatf("record of slice %0d frame %0d that was never sent", slice, head[118:107]));
      return;
    end
    if (sent[slice][0].head != head || sent[slice][0].body != body)
      fail($sformatf("record of slice %0d frame %0d differs from the one sent (frame %0d)",
                     slice, head[118:107], sent[slice][0].head[118:107]));
    left_at[sent[slice][0].id] = head_cycle;
    void'(sent[slice].pop_front());
  endfunction

  function automatic void observe(logic [127:0] beat);
    case (beat[127:126])
      2'b01: begin
        if (in_record) fail("record head inside a record");
        in_record = 1;
        record_head = beat;
        head_cycle = cycle;
        if (verbose)
          $display("summary_order: %s: cycle %0d record of slice %0d frame %0d last %0d",
                   test_name, cycle, beat[125:123], beat[118:107], beat[86]);
        follow_record(int'(beat[125:123]), beat[118:107], beat[86]);
      end
      2'b10: begin
        if (!in_record) fail("record body without a head");
        in_record = 0;
        check_record(record_head, beat);
      end
      2'b11: check_summary(beat);
      default: fail("beat of type 00 on the output");
    endcase
  endfunction

  // Monitor the output, drive both halves, then set out_ready
  always @(posedge core_clk) begin
    if (!rst_n) begin
      held_valid = 0;
      for (int h = 0; h < 2; h++) begin
        valid_now[h] = 1'b0;
        body_now[h] = 0;
        idle_count[h] = 0;
      end
    end else begin
      if (held_valid && (!out_valid || out_data != held_data))
        fail($sformatf("output beat dropped or changed at cycle %0d before its transfer", cycle));
      held_valid = out_valid && !out_ready;
      held_data = out_data;
      if (out_valid && out_ready) observe(out_data);

      for (int h = 0; h < 2; h++) begin
        if (valid_now[h] && (h == 0 ? a_ready : b_ready)) begin
          if (!body_now[h]) begin
            head_taken[waiting[h][0].id] = 1;
            body_now[h] = 1;
            data_now[h] = waiting[h][0].body;
          end else begin
            void'(waiting[h].pop_front());
            body_now[h] = 0;
            valid_now[h] = 1'b0;
          end
        end
      end

      for (int h = 0; h < 2; h++) begin
        if (!valid_now[h] && waiting[h].size() > 0) begin
          if (cycle + 1 >= waiting[h][0].not_before &&
              (waiting[h][0].after < 0 || head_taken.exists(waiting[h][0].after))) begin
            if (idle_count[h] < waiting[h][0].idle) begin
              idle_count[h]++;
            end else begin
              idle_count[h] = 0;
              valid_now[h] = 1'b1;
              data_now[h] = waiting[h][0].head;
              presented[waiting[h][0].id] = cycle + 1;
            end
          end
        end
      end
    end

    a_valid <= valid_now[0];
    a_data <= data_now[0];
    b_valid <= valid_now[1];
    b_data <= data_now[1];
    case (ready_mode)
      0: out_ready <= 1'b1;
      1: out_ready <= 1'b0;
      default: out_ready <= ($urandom_range(99) < ready_percent);
    endcase
    cycle++;
  end

  // Queue a record on the half that carries its slice in the engine (a_ for 0, 1, 4 and 5)
  function automatic int send(int slice, int frame, bit last, int after = -1, longint not_before = 0,
                              int idle = 0);
    record_t record;
    record.id = record_count++;
    record.half = (slice % 4 < 2) ? 0 : 1;
    record.head = '0;
    record.head[127:126] = 2'b01;
    record.head[125:123] = 3'(slice);
    record.head[122:119] = last ? 4'd15 : 4'($urandom_range(14));
    record.head[118:107] = 12'(frame);
    record.head[106:87] = 20'($urandom);
    record.head[86] = last;
    record.head[83:0] = {$urandom, $urandom, $urandom};
    record.body = '0;
    record.body[127:126] = 2'b10;
    record.body[95:0] = {$urandom, $urandom, $urandom};
    record.after = after;
    record.not_before = not_before;
    record.idle = idle;
    waiting[record.half].push_back(record);
    sent[slice].push_back(record);
    return record.id;
  endfunction

  function automatic int send_after(int previous, int slice, int frame, bit last);
    return send(slice, frame, last, previous);
  endfunction

  task automatic reset_bench();
    @(negedge core_clk);
    rst_n = 1'b0;
    ready_mode = 0;
    for (int h = 0; h < 2; h++) waiting[h].delete();
    for (int s = 0; s < 8; s++) sent[s].delete();
    clear_checker();
    observed.delete();
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (2) @(negedge core_clk);
  endtask

  // Wait until every record and summary has left
  task automatic drain(int limit = 5000);
    int quiet = 0;
    int waited = 0;
    ready_mode = 0;
    while (quiet < 16) begin
      @(negedge core_clk);
      waited++;
      if (waiting[0].size() == 0 && waiting[1].size() == 0 && !out_valid && expected.size() == 0) quiet++;
      else quiet = 0;
      if (waited > limit) begin
        fail($sformatf("output still busy after %0d cycles: %0d and %0d records waiting, %0d summaries expected",
                       limit, waiting[0].size(), waiting[1].size(), expected.size()));
        return;
      end
    end
    for (int s = 0; s < 8; s++)
      if (sent[s].size() != 0) fail($sformatf("%0d records of slice %0d never left", sent[s].size(), s));
  endtask

  function automatic void check_state(int frame, int next, logic [7:0] done_slices, logic [7:0] next_slices);
    if (!pending || pending_frame != 12'(frame) || !have_next || next_frame != 12'(next) ||
        done != done_slices || next_done != next_slices || beyond != '0 || missing != '0)
      fail($sformatf("set-up left P %0d (pending %0d), N %0d (noted %0d), done %b, next-done %b, beyond %b",
                     pending_frame, pending, next_frame, have_next, done, next_done, beyond));
    else
      $display("summary_order: %s: set-up gives P %0d, N %0d, done %b, next-done %b",
               test_name, frame, next, done, next_done);
  endfunction

  function automatic void compare_outcomes(outcome_t want[$]);
    string seen = "";
    foreach (observed[k]) seen = {seen, $sformatf(" %0d/%b", observed[k].frame, observed[k].missing)};
    $display("summary_order: %s: summaries (frame/missing):%s", test_name, seen);
    if (observed.size() != want.size()) fail($sformatf("%0d summaries, expected %0d", observed.size(), want.size()));
    foreach (want[k])
      if (k < observed.size() && (observed[k].frame != want[k].frame || observed[k].missing != want[k].missing))
        fail($sformatf("summary %0d of the test is of frame %0d missing %b, expected frame %0d missing %b",
                       k + 1, observed[k].frame, observed[k].missing, want[k].frame, want[k].missing));
  endfunction

  function automatic bit left_in_order(int chain[$], bit show = 0);
    string order = "";
    bit in_order = 1;
    foreach (chain[k]) begin
      if (!left_at.exists(chain[k])) return 0;
      if (k > 0 && left_at[chain[k]] <= left_at[chain[k - 1]]) in_order = 0;
      if (show) order = {order, $sformatf(" %0d@%0d", k, left_at[chain[k]])};
    end
    if (show) $display("summary_order: %s: records sent as 0, 1, 2 ... left at cycles:%s", test_name, order);
    return in_order;
  endfunction

  task automatic begin_test(string name);
    test_name = name;
    test_errors = 0;
    followers_noting = 0;
    most_queued = 0;
    $display("summary_order: %s: start", name);
    reset_bench();
  endtask

  task automatic end_test();
    $display("summary_order: %s: %0d records noted a frame right after a completing record, at most %0d summaries waited at once",
             test_name, followers_noting, most_queued);
    if (test_errors == 0) $display("summary_order: %s: pass", test_name);
    else $display("summary_order: %s: fail, %0d errors", test_name, test_errors);
  endtask

  // Test 1: the record after the completing one notes the next frame
  task automatic test_exact();
    int id;
    int complete;
    int follower;
    int chain[$];
    int scattered[5] = '{221, 223, 229, 228, 226};
    int others[5] = '{0, 1, 4, 6, 7};
    int ahead[6] = '{0, 1, 4, 5, 6, 7};
    outcome_t want[$];
    begin_test("exact");
    verbose = 1;

    // Bring the checker to P 220, N 227, slices 1 to 7 done
    for (int s = 1; s < 8; s++) id = send(s, 220, 1);
    id = send(6, 227, 0);
    drain();
    check_state(220, 227, 8'hfe, 8'h00);

    // Send the completing record, then the record two cycles later, back to back
    complete = send(0, 220, 1, -1, cycle + 1);
    follower = send(3, 225, 1, complete, cycle + 3);
    id = send_after(follower, 5, 227, 1);
    chain = {complete, follower, id};
    foreach (scattered[k]) begin
      id = send_after(id, 2, scattered[k], 1);
      chain.push_back(id);
    end

    // Complete 227, then 225 and 228
    foreach (others[k]) begin
      id = send_after(id, others[k], 227, 1);
      chain.push_back(id);
    end
    foreach (ahead[k]) begin
      id = send_after(id, ahead[k], 228, 1);
      chain.push_back(id);
    end
    id = send_after(id, 2, 228, 1);
    chain.push_back(id);
    id = send_after(id, 3, 228, 1);
    chain.push_back(id);
    observed.delete();
    drain();

    // Check the order and spacing of the records on the output
    if (!left_in_order(chain, 1)) fail("the records of the exact input did not leave in the order sent");
    if (left_at.exists(complete) && left_at.exists(follower)) begin
      $display("summary_order: %s: completing record left at cycle %0d, the next record at %0d",
               test_name, left_at[complete], left_at[follower]);
      if (left_at[follower] - left_at[complete] > 3)
        fail($sformatf("the record after the completing one left %0d cycles after its second beat, not within 2",
                       left_at[follower] - left_at[complete] - 1));
    end

    // Compare with the summaries worked out by hand
    want = '{'{12'd220, 8'h00}, '{12'd227, 8'h0c}, '{12'd225, 8'hf7}, '{12'd228, 8'h00}};
    compare_outcomes(want);
    if (followers_noting == 0) fail("no record noted a frame right after a completing record");
    end_test();
  endtask

  // Test 2: a completing record and later records while a summary waits
  task automatic test_waiting(string kind, int delay, int hold);
    int id;
    int complete;
    int second;
    int chain[$];
    int closing[6] = '{0, 1, 2, 4, 6, 7};
    int ahead[6] = '{0, 1, 4, 5, 6, 7};
    int rest[5] = '{0, 1, 4, 6, 7};
    int late[6] = '{0, 1, 3, 4, 6, 7};
    outcome_t want[$];
    begin_test($sformatf("waiting %s delay %0d hold %0d", kind, delay, hold));
    verbose = 1;

    // Bring the checker to P 300, N 301, slices 1 to 7 done with both
    for (int s = 1; s < 8; s++) id = send(s, 300, 1);
    for (int s = 1; s < 8; s++) id = send(s, 301, 1);
    drain();
    check_state(300, 301, 8'hfe, 8'hfe);
    observed.delete();
    complete = send(0, 300, 1, -1, cycle + 1);
    chain = {complete};

    // Either note 304 between the two completing records, or send them back to back
    if (kind == "between") begin
      id = send_after(complete, 4, 304, 0);
      chain.push_back(id);
      second = send_after(id, 0, 301, 1);
      chain.push_back(second);
      chain.push_back(send_after(chain[$], 3, 302, 1));
      chain.push_back(send_after(chain[$], 5, 304, 1));
      chain.push_back(send_after(chain[$], 2, 303, 1));
      foreach (closing[k]) chain.push_back(send_after(chain[$], closing[k], 304, 1));
      foreach (ahead[k]) chain.push_back(send_after(chain[$], ahead[k], 305, 1));
      chain.push_back(send_after(chain[$], 2, 305, 1));
      chain.push_back(send_after(chain[$], 3, 305, 1));
      want = '{'{12'd300, 8'h00}, '{12'd301, 8'h00}, '{12'd304, 8'h0c}, '{12'd302, 8'hf7}, '{12'd305, 8'h00}};
    end else begin
      second = send_after(complete, 0, 301, 1);
      chain.push_back(second);
      chain.push_back(send_after(chain[$], 3, 302, 1));
      chain.push_back(send_after(chain[$], 5, 304, 1));
      chain.push_back(send_after(chain[$], 2, 303, 1));
      foreach (rest[k]) chain.push_back(send_after(chain[$], rest[k], 302, 1));
      foreach (late[k]) chain.push_back(send_after(chain[$], late[k], 304, 1));
      want = '{'{12'd300, 8'h00}, '{12'd301, 8'h00}, '{12'd302, 8'h24}, '{12'd304, 8'h04}};
    end

    // Hold out_ready low for a while after the completing record is presented
    while (!presented.exists(complete)) @(negedge core_clk);
    repeat (delay) @(negedge core_clk);
    ready_mode = 1;
    $display("summary_order: %s: out_ready low at cycle %0d", test_name, cycle);
    repeat (hold) @(negedge core_clk);
    $display("summary_order: %s: out_ready high at cycle %0d, %0d summaries formed and waiting, second completing record %s",
             test_name, cycle, expected.size(), presented.exists(second) ? "presented" : "not yet presented");
    if (expected.size() > 0 && presented.exists(second)) waiting_cases++;
    drain();

    // The summaries worked out by hand hold only for records that left in the order sent
    if (left_in_order(chain)) begin
      compare_outcomes(want);
    end else begin
      $display("summary_order: %s: records left in another order than sent, so only the checker judges the summaries",
               test_name);
      void'(left_in_order(chain, 1));
    end
    end_test();
  endtask

  // Test 3: random slices and frames near each other, random out_ready
  task automatic test_random(int records);
    int frame[8];
    int left[8];
    int slice;
    int lowest;
    int id;
    int base;
    int phase;
    int percents[5] = '{100, 30, 70, 90, 50};
    begin_test("random");
    verbose = 0;
    base = $urandom_range(3000);
    for (int s = 0; s < 8; s++) begin
      frame[s] = base + $urandom_range(2);
      left[s] = $urandom_range(3);
    end

    // Draw the records, slices lagging by more than three frames first
    for (int k = 0; k < records; k++) begin
      lowest = frame[0];
      for (int s = 1; s < 8; s++) if (frame[s] < lowest) lowest = frame[s];
      do slice = $urandom_range(7); while (frame[slice] > lowest + 3);
      if ($urandom_range(99) < 4) begin
        id = send(slice, frame[slice] + $urandom_range(4) - 2, $urandom_range(1), -1, 0, $urandom_range(2));
      end else if (left[slice] > 0) begin
        id = send(slice, frame[slice], 0, -1, 0, $urandom_range(99) < 70 ? 0 : $urandom_range(3));
        left[slice]--;
      end else begin
        id = send(slice, frame[slice], 1, -1, 0, $urandom_range(99) < 70 ? 0 : $urandom_range(3));
        frame[slice] += ($urandom_range(99) < 90) ? 1 : 1 + $urandom_range(2);
        left[slice] = $urandom_range(3);
      end
    end
    $display("summary_order: %s: %0d records from frame %0d on", test_name, records, base);

    // Vary out_ready in phases until the inputs are empty
    most_records_before = 0;
    phase = 0;
    while (waiting[0].size() > 0 || waiting[1].size() > 0) begin
      ready_percent = percents[phase % 5];
      ready_mode = 2;
      repeat (400) @(negedge core_clk);
      phase++;
      $display("summary_order: %s: cycle %0d, %0d records and %0d summaries out", test_name, cycle,
               records_out, summaries_out);
      if (phase > 200) break;
    end
    drain();
    $display("summary_order: %s: %0d summaries checked, at most %0d records left between a completing record and its summary",
             test_name, observed.size(), most_records_before);
    if (observed.size() < records / 40)
      fail($sformatf("only %0d summaries for %0d records", observed.size(), records));
    end_test();
  endtask

  initial begin
    string tests;
    int records;
    static int holds[2] = '{4, 12};
    static string kinds[2] = '{"between", "back to back"};
    if (!$value$plusargs("test=%s", tests)) tests = "all";
    if (!$value$plusargs("records=%d", records)) records = 3000;
    if (!$value$plusargs("wrong_summary=%d", wrong_summary)) wrong_summary = 0;
    if (wrong_summary > 0)
      $display("summary_order: the checker expects a wrong frame for summary %0d", wrong_summary);

    if (tests == "all" || tests == "exact") test_exact();
    if (tests == "all" || tests == "waiting")
      foreach (kinds[k])
        foreach (holds[h])
          for (int delay = 0; delay < 7; delay++) test_waiting(kinds[k], delay, holds[h]);
    if ((tests == "all" || tests == "waiting") && waiting_cases == 0) begin
      test_name = "waiting";
      fail("no case had a summary waiting and the next completing record presented when out_ready rose");
    end
    if (tests == "all" || tests == "random") test_random(records);

    if (errors == 0 && summaries_out > 0) begin
      $display("summary_order: PASS, %0d summaries and %0d records checked", summaries_out, records_out);
      $finish;
    end else begin
      $display("summary_order: FAIL, %0d errors", errors);
      $fatal(1);
    end
  end

  // Stop a bench that hangs
  initial begin
    #50ms;
    $display("summary_order: FAIL, time-out at cycle %0d in %s", cycle, test_name);
    $fatal(1);
  end

endmodule
