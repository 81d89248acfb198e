// Engine testbench

module qhe_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import qhe_model_pkg::*;

  localparam int LANES  = 8;
  localparam int PIXELS = 16;

  // Lane item kinds
  localparam int ITEM_EVENTS = 0;
  localparam int ITEM_CONFIG = 1;
  localparam int ITEM_MARKER = 2;
  localparam int ITEM_GROUP  = 3;

  // Frame length and laser gap in fe_clk cycles
  localparam int FRAME_WORDS = 300;
  localparam int GAP_CYCLES  = 300;

  // Scan lanes of the slice as built, and its edge update in fe_clk cycles (256 or 512 words, bound 280 or 540)
  localparam int SCAN_LANES      = 2;
  localparam int UPDATE_MIN_FE   = (SCAN_LANES == 2) ? 256 : 128;
  localparam int UPDATE_BOUND_FE = (SCAN_LANES == 2) ? 270 : 140;

  // One lane word (or a run of identical words) as the slice should see it
  class lane_item;
    int          kind;
    int          lane;
    logic [47:0] word;
    int          count;
    int          min_count;
    int          pixel;
    bit          counts_as_drop;
    bit          may_lose;
    int          frame;
    int          accepted;
    bit          resolved;

    function new();
      kind = ITEM_EVENTS;
      lane = 0;
      word = '0;
      count = 1;
      min_count = 0;
      pixel = 0;
      counts_as_drop = 1'b0;
      may_lose = 1'b0;
      frame = 0;
      accepted = 0;
      resolved = 1'b0;
    endfunction
  endclass

  // Expected frame summary
  class summary_expect;
    int           frame;
    logic [7:0]   wait_mask;
    logic [7:0]   missing;
    logic [7:0]   control_dropped;
    logic [7:0]   format_error;
    bit           check_drops;
    lane_item     drop_groups[$];
    logic [127:0] received;
    bit           arrived;

    function new();
      frame = 0;
      wait_mask = 8'hFF;
      missing = 8'h00;
      control_dropped = 8'h00;
      format_error = 8'h00;
      check_drops = 1'b1;
      received = '0;
      arrived = 1'b0;
    endfunction
  endclass

  // Ports
  logic         core_clk = 1'b0;
  logic         fe_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fe_rst_n = 1'b0;
  logic [7:0]   fe_lane_valid = '0;
  logic [383:0] fe_lane_data = '0;
  logic         dp_ready = 1'b1;
  logic         dp_valid;
  logic [127:0] dp_data;
  logic         scan_en = 1'b0;
  logic [71:0]  scan_in = '0;
  logic [71:0]  scan_out;

  qhe_engine dut (
    .fe_clk        (fe_clk),
    .core_clk      (core_clk),
    .fe_rst_n      (fe_rst_n),
    .core_rst_n    (core_rst_n),
    .fe_lane_valid (fe_lane_valid),
    .fe_lane_data  (fe_lane_data),
    .dp_valid      (dp_valid),
    .dp_ready      (dp_ready),
    .dp_data       (dp_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string test_name = "workload";
  int    seed = 1;
  real   core_period_ns = 1.0;
  real   fe_period_ns = 2.0;
  int    fe_phase_ps = 0;
  bit    fe_fast = 1'b0;
  real   watchdog_ns = 150000.0;

  // Long frames: words a lane in the first frame, frames, and the growth of each frame over the last
  int    long_words = 10000;
  int    long_frames = 2;
  int    long_growth = 1;
  localparam int LONG_FIRST = 4095;
  localparam int LONG_FIRST_WORDS = 2000;
  bit    measure_drops = 1'b0;

  // Bench state
  int       error_count = 0;
  bit       checks_on = 1'b0;
  bit       monitor_on = 1'b0;
  int       ready_pct = 100;

  logic [48:0]    lane_queue [LANES][$];
  longint         lane_popped [LANES];
  lane_item       slice_items [LANES][$];
  qhe_slice_model slice_model [LANES];
  bit             lane_enabled [LANES];
  summary_expect  summary_queue [$];
  summary_expect  summary_log [$];
  int             drops_reported [LANES];
  int             drops_expected [LANES];
  lane_item       all_groups [$];

  // Record collection per slice
  bit           collecting [LANES];
  int           collect_frame [LANES];
  logic [15:0]  collect_mask [LANES];
  int           collect_count [LANES];
  logic [127:0] collect_head [LANES][PIXELS];
  logic [127:0] collect_tail [LANES][PIXELS];
  int           completed_frames [LANES][$];
  int           touched_frames [LANES][$];
  bit           head_pending = 1'b0;
  logic [127:0] head_beat = '0;
  logic         tail_due = 1'b0;
  longint       records_seen = 0;
  longint       summaries_seen = 0;
  longint       beats_seen = 0;

  // Frame summaries checked by the rules of the specification, applied to every record in the order it leaves
  bit           rule_check = 1'b0;
  bit           rule_pending;
  int           rule_frame;
  logic [7:0]   rule_done;
  logic [7:0]   rule_missing;
  bit           rule_next;
  int           rule_next_frame;
  logic [7:0]   rule_next_done;
  logic [7:0]   rule_beyond;
  int           rule_summary_frame [$];
  logic [7:0]   rule_summary_missing [$];
  logic [127:0] rule_last_head = '0;
  int           order_frame = -1;
  int           order_hits = 0;

  // Traffic statistics
  int     peak_time [LANES][PIXELS];
  int     peak_width [LANES][PIXELS];
  bit     window_frames [int];
  longint window_events = 0;
  longint window_fe_cycles = 0;

  // Report an error
  function automatic void fail(string message);
    error_count++;
    $display("%0t ERROR %s", $time, message);
  endfunction

  // Clocks
  task automatic run_core_clock();
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  // Run fe_clk at twice the core period, or 100 ppm fast by shortening every tenth cycle by 2 ps
  task automatic run_fe_clock();
    int count;
    count = 0;
    #(fe_phase_ps / 1000.0);
    forever begin
      fe_clk = 1'b1;
      #(fe_period_ns / 2.0);
      fe_clk = 1'b0;
      if (fe_fast && (count % 10 == 9)) #(fe_period_ns / 2.0 - 0.002);
      else #(fe_period_ns / 2.0);
      count++;
    end
  endtask

  // Drive the lanes from their queues
  always @(posedge fe_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [48:0] entry;
      entry = {1'b0, 48'h0};
      if (lane_queue[lane].size() != 0) begin
        entry = lane_queue[lane].pop_front();
        lane_popped[lane] = lane_popped[lane] + 1;
      end
      fe_lane_valid[lane] <= entry[48];
      if (entry[48]) fe_lane_data[48*lane +: 48] <= entry[47:0];
      else fe_lane_data[48*lane +: 48] <= {16'($urandom()), $urandom()};
    end
  end

  // Drive dp_ready
  always @(negedge core_clk) begin
    if (ready_pct >= 100) dp_ready = 1'b1;
    else if (ready_pct <= 0) dp_ready = 1'b0;
    else dp_ready = ($urandom_range(99) < ready_pct);
  end

  // Output stream assertions
  property hold_while_stalled;
    @(posedge core_clk) disable iff (!checks_on)
      (dp_valid && !dp_ready) |=> (dp_valid && $stable(dp_data));
  endproperty

  property tail_follows_head;
    @(posedge core_clk) disable iff (!checks_on)
      (dp_valid && tail_due) |-> (dp_data[127:126] == 2'b10);
  endproperty

  property tail_needs_head;
    @(posedge core_clk) disable iff (!checks_on)
      (dp_valid && dp_data[127:126] == 2'b10) |-> tail_due;
  endproperty

  assert property (hold_while_stalled)
    else begin
      error_count++;
      $error("dp_valid or dp_data changed while dp_ready was low");
    end

  assert property (tail_follows_head)
    else begin
      error_count++;
      $error("beat after a record head is not its tail (%h)", dp_data);
    end

  assert property (tail_needs_head)
    else begin
      error_count++;
      $error("record tail without a head (%h)", dp_data);
    end

  always @(posedge core_clk) begin
    if (checks_on) begin
      assert (!$isunknown(dp_valid))
        else begin
          error_count++;
          $error("dp_valid unknown after reset");
        end
      if (dp_valid === 1'b1) begin
        assert (!$isunknown(dp_data))
          else begin
            error_count++;
            $error("dp_data unknown while dp_valid");
          end
      end
    end
  end

  // Monitor the output stream
  always @(posedge core_clk) begin
    if (monitor_on && dp_valid === 1'b1 && dp_ready === 1'b1) begin
      take_beat(dp_data);
      if (dp_data[127:126] == 2'b01) tail_due <= 1'b1;
      else if (dp_data[127:126] == 2'b10) tail_due <= 1'b0;
    end
    if (!monitor_on || !checks_on) tail_due <= 1'b0;
  end

  function automatic void take_beat(logic [127:0] beat);
    beats_seen++;
    case (beat[127:126])
      2'b01: begin
        if (head_pending) fail($sformatf("record head %h follows a head without its tail", beat));
        head_pending = 1'b1;
        head_beat = beat;
      end
      2'b10: begin
        if (!head_pending) fail($sformatf("record tail %h without a head", beat));
        else take_record(head_beat, beat);
        head_pending = 1'b0;
      end
      2'b11: begin
        if (head_pending) begin
          fail($sformatf("summary %h between the beats of a record", beat));
          head_pending = 1'b0;
        end
        take_summary(beat);
      end
      default: fail($sformatf("beat of type 00 on dp_data: %h", beat));
    endcase
  endfunction

  // Count the valid events of a word that fall on a pixel
  function automatic int word_events_at(logic [47:0] word, int pixel);
    int count;
    count = 0;
    if (word[44] && int'(word[15:12]) == pixel) count++;
    if (word[45] && int'(word[31:28]) == pixel) count++;
    return count;
  endfunction

  function automatic bit queue_has(ref int values[$], input int value);
    foreach (values[i]) if (values[i] == value) return 1'b1;
    return 1'b0;
  endfunction

  // Collect the two beats of one record
  function automatic void take_record(logic [127:0] head, logic [127:0] tail);
    int slice;
    int pixel;
    int frame;
    slice = int'(head[125:123]);
    pixel = int'(head[122:119]);
    frame = int'(head[118:107]);
    records_seen++;
    if (rule_check) rule_record(head);
    if (head[85:84] != 2'b00) fail($sformatf("slice %0d record head bits 85:84 not zero: %h", slice, head));
    if (tail[125:96] != '0) fail($sformatf("slice %0d record tail bits 125:96 not zero: %h", slice, tail));
    if (collecting[slice] && frame != collect_frame[slice]) begin
      fail($sformatf("slice %0d sent a record of frame %0d after %0d of 16 records of frame %0d",
                     slice, frame, collect_count[slice], collect_frame[slice]));
      collecting[slice] = 1'b0;
    end
    if (!collecting[slice]) begin
      collecting[slice] = 1'b1;
      collect_frame[slice] = frame;
      collect_mask[slice] = '0;
      collect_count[slice] = 0;
    end
    if (!queue_has(touched_frames[slice], frame)) touched_frames[slice].push_back(frame);
    if (collect_mask[slice][pixel]) fail($sformatf("slice %0d frame %0d pixel %0d sent twice", slice, frame, pixel));
    if (pixel >= 4 && !collect_mask[slice][pixel-4])
      fail($sformatf("slice %0d frame %0d pixel %0d came before pixel %0d of its bank", slice, frame, pixel,
                     pixel - 4));
    collect_mask[slice][pixel] = 1'b1;
    collect_head[slice][pixel] = head;
    collect_tail[slice][pixel] = tail;
    collect_count[slice]++;
    if (head[86] != (collect_count[slice] == 16))
      fail($sformatf("slice %0d frame %0d pixel %0d last flag %0d on record %0d of the frame",
                     slice, frame, pixel, head[86], collect_count[slice]));
    if (window_frames.exists(frame)) window_events += longint'(head[106:87]);
    if (collect_count[slice] == 16) begin
      collecting[slice] = 1'b0;
      completed_frames[slice].push_back(frame);
      if (!measure_drops) check_frame(slice, frame);
    end
  endfunction

  // Check the 16 records of a frame against the model
  function automatic void check_frame(int slice, int frame);
    lane_item     items[$];
    lane_item     item;
    int           totals[PIXELS];
    int           known[PIXELS];
    logic [127:0] beats[$];
    bit           found;
    found = 1'b0;
    foreach (totals[p]) totals[p] = int'(collect_head[slice][p][106:87]);

    // Take the items up to the frame's marker
    while (slice_items[slice].size() != 0) begin
      item = slice_items[slice].pop_front();
      if (item.kind == ITEM_MARKER) begin
        if (item.frame == frame) begin
          found = 1'b1;
          break;
        end
        if (item.may_lose) begin
          $display("%0t slice %0d: marker of frame %0d was lost, its events join frame %0d",
                   $time, slice, item.frame, frame);
        end else begin
          fail($sformatf("slice %0d sent frame %0d while the marker of frame %0d was due", slice, frame, item.frame));
        end
      end else begin
        items.push_back(item);
      end
    end
    if (!found) begin
      fail($sformatf("slice %0d sent frame %0d, which it was never sent", slice, frame));
      return;
    end

    // Resolve the runs of identical words from the event totals
    foreach (known[p]) known[p] = 0;
    foreach (items[i]) begin
      if (items[i].kind == ITEM_EVENTS) begin
        for (int p = 0; p < PIXELS; p++) known[p] += word_events_at(items[i].word, p);
      end
    end
    foreach (items[i]) begin
      if (items[i].kind == ITEM_GROUP) begin
        int per_word;
        int remainder;
        per_word = word_events_at(items[i].word, items[i].pixel);
        remainder = totals[items[i].pixel] - known[items[i].pixel];
        foreach (items[j]) begin
          if (j != i && items[j].kind == ITEM_GROUP && word_events_at(items[j].word, items[i].pixel) != 0)
            fail($sformatf("bench: slice %0d pixel %0d is shared by two word runs", slice, items[i].pixel));
        end
        if (per_word == 0 || remainder < 0 || remainder % per_word != 0) begin
          fail($sformatf("slice %0d frame %0d pixel %0d: event total %0d leaves %0d events for %0d words of %0d events",
                         slice, frame, items[i].pixel, totals[items[i].pixel], remainder, items[i].count, per_word));
          items[i].accepted = 0;
        end else begin
          items[i].accepted = remainder / per_word;
        end
        if (items[i].accepted < items[i].min_count || items[i].accepted > items[i].count) begin
          fail($sformatf("slice %0d frame %0d: %0d of a run of %0d words arrived, expected %0d to %0d",
                         slice, frame, items[i].accepted, items[i].count, items[i].min_count, items[i].count));
          if (items[i].accepted > items[i].count) items[i].accepted = items[i].count;
        end
        items[i].resolved = 1'b1;
        if (items[i].counts_as_drop) drops_expected[items[i].lane] += items[i].count - items[i].accepted;
        $display("%0t slice %0d frame %0d: %0d of a run of %0d words arrived, %0d lost",
                 $time, slice, frame, items[i].accepted, items[i].count, items[i].count - items[i].accepted);
      end
    end

    // Run the model
    foreach (items[i]) begin
      case (items[i].kind)
        ITEM_EVENTS: feed_word(slice, items[i].word, 1);
        ITEM_GROUP: feed_word(slice, items[i].word, items[i].accepted);
        ITEM_CONFIG: slice_model[slice].config_write(int'(items[i].word[39:32]), items[i].word[31:0]);
        default: ;
      endcase
    end
    slice_model[slice].marker(frame, beats);
    if (beats.size() != 32) begin
      fail($sformatf("model gave %0d beats for slice %0d frame %0d", beats.size(), slice, frame));
      return;
    end

    // Compare each pixel's record
    for (int i = 0; i < 32; i += 2) begin
      logic [127:0] expect_head;
      logic [127:0] expect_tail;
      logic [127:0] mask;
      int           pixel;
      expect_head = beats[i];
      expect_tail = beats[i+1];
      pixel = int'(expect_head[122:119]);
      mask = '1;
      mask[125:123] = 3'b000;
      mask[86] = 1'b0;
      if (((collect_head[slice][pixel] ^ expect_head) & mask) != '0 || collect_tail[slice][pixel] != expect_tail) begin
        fail($sformatf("slice %0d frame %0d pixel %0d record differs from the model", slice, frame, pixel));
        $display("    got    total %0d edges %s", collect_head[slice][pixel][106:87],
                 edges_text(collect_head[slice][pixel], collect_tail[slice][pixel]));
        $display("    model  total %0d edges %s", expect_head[106:87], edges_text(expect_head, expect_tail));
        $display("    got    %h %h", collect_head[slice][pixel], collect_tail[slice][pixel]);
        $display("    model  %h %h", expect_head, expect_tail);
      end
    end
  endfunction

  function automatic string edges_text(logic [127:0] head, logic [127:0] tail);
    string text;
    text = "";
    for (int k = 1; k <= 7; k++) text = {text, $sformatf(" %0d", head[12*(k-1) +: 12])};
    for (int k = 8; k <= 15; k++) text = {text, $sformatf(" %0d", tail[12*(k-8) +: 12])};
    return text;
  endfunction

  function automatic void feed_word(int slice, logic [47:0] word, int repeats);
    for (int r = 0; r < repeats; r++) begin
      if (word[44]) slice_model[slice].event_in(int'(word[15:12]), int'(word[11:0]));
      if (word[45]) slice_model[slice].event_in(int'(word[31:28]), int'(word[27:16]));
    end
  endfunction

  // Check one frame summary
  function automatic void take_summary(logic [127:0] beat);
    summary_expect expect_entry;
    int            frame;
    summaries_seen++;
    frame = int'(beat[125:114]);
    for (int lane = 0; lane < LANES; lane++) drops_reported[lane] += int'(beat[8*lane +: 8]);
    $display("%0t summary frame %0d missing %02h control %02h format %02h drops %h",
             $time, frame, beat[113:106], beat[105:98], beat[97:90], beat[63:0]);
    if (rule_check) begin
      rule_summary(beat);
      return;
    end
    if (summary_queue.size() == 0) begin
      fail($sformatf("summary %h was not expected", beat));
      return;
    end
    expect_entry = summary_queue.pop_front();
    expect_entry.received = beat;
    expect_entry.arrived = 1'b1;
    summary_log.push_back(expect_entry);
    if (beat[89:64] != '0) fail($sformatf("summary bits 89:64 not zero: %h", beat));
    if (frame != expect_entry.frame)
      fail($sformatf("summary of frame %0d, expected frame %0d", frame, expect_entry.frame));
    if (beat[113:106] != expect_entry.missing)
      fail($sformatf("summary frame %0d missing %02h, expected %02h", frame, beat[113:106], expect_entry.missing));
    if (beat[105:98] != expect_entry.control_dropped)
      fail($sformatf("summary frame %0d control-dropped lanes %02h, expected %02h", frame, beat[105:98],
                     expect_entry.control_dropped));
    if (beat[97:90] != expect_entry.format_error)
      fail($sformatf("summary frame %0d format-error lanes %02h, expected %02h", frame, beat[97:90],
                     expect_entry.format_error));

    // The summary may only follow the last record of every waited slice
    for (int slice = 0; slice < LANES; slice++) begin
      if (expect_entry.wait_mask[slice]) begin
        if (expect_entry.missing[slice]) begin
          bit other;
          other = 1'b0;
          for (int i = 0; i < touched_frames[slice].size(); i++)
            if (touched_frames[slice][i] > expect_entry.frame) other = 1'b1;
          if (!other) fail($sformatf("summary frame %0d flags slice %0d missing before it sent a later frame",
                                     frame, slice));
        end else if (!queue_has(completed_frames[slice], expect_entry.frame)) begin
          fail($sformatf("summary frame %0d came before slice %0d sent its last record of the frame", frame, slice));
        end
      end
    end
  endfunction

  // Lane words
  function automatic logic [47:0] event_word(logic [1:0] mask, int pixel0, int time0, int pixel1, int time1);
    logic [47:0] word;
    word[47:46] = 2'b01;
    word[45:44] = mask;
    word[43:32] = 12'($urandom());
    word[31:28] = 4'(pixel1);
    word[27:16] = 12'(time1);
    word[15:12] = 4'(pixel0);
    word[11:0] = 12'(time0);
    return word;
  endfunction

  function automatic logic [47:0] marker_word(int frame);
    return {2'b10, 2'b00, 12'(frame), 32'h0};
  endfunction

  function automatic logic [47:0] slice_config_word(int address, logic [31:0] data);
    return {2'b11, 2'b00, 4'h0, 8'(address), data};
  endfunction

  function automatic logic [47:0] top_config_word(int address, logic [31:0] data);
    return {2'b11, 2'b01, 12'(address), data};
  endfunction

  function automatic int random_time(int lane, int pixel);
    int choice;
    int value;
    choice = $urandom_range(99);
    if (choice < 35) return $urandom_range(4095);
    if (choice == 35) return 0;
    if (choice == 36) return 4095;
    value = peak_time[lane][pixel] + $urandom_range(2 * peak_width[lane][pixel]) - peak_width[lane][pixel];
    if (value < 0) value = 0;
    if (value > 4095) value = 4095;
    return value;
  endfunction

  function automatic logic [47:0] random_event_word(int lane, bit both);
    logic [1:0] mask;
    int         pixel0;
    int         pixel1;
    mask = both ? 2'b11 : 2'($urandom_range(1, 3));
    pixel0 = $urandom_range(15);
    pixel1 = $urandom_range(15);
    return event_word(mask, pixel0, random_time(lane, pixel0), pixel1, random_time(lane, pixel1));
  endfunction

  // Lane queue access
  function automatic void push_idle(int lane, int cycles);
    for (int i = 0; i < cycles; i++) lane_queue[lane].push_back({1'b0, 48'h0});
  endfunction

  function automatic void push_idle_all(int cycles);
    for (int lane = 0; lane < LANES; lane++) push_idle(lane, cycles);
  endfunction

  function automatic void push_raw(int lane, logic [47:0] word);
    lane_queue[lane].push_back({1'b1, word});
  endfunction

  function automatic void push_event(int lane, logic [47:0] word);
    lane_item item;
    lane_queue[lane].push_back({1'b1, word});
    if (lane_enabled[lane]) begin
      item = new();
      item.kind = ITEM_EVENTS;
      item.lane = lane;
      item.word = word;
      slice_items[lane].push_back(item);
    end
  endfunction

  function automatic void push_events(int lane, int cycles, int load_pct, bit both);
    for (int i = 0; i < cycles; i++) begin
      if ($urandom_range(99) < load_pct) push_event(lane, random_event_word(lane, both));
      else push_idle(lane, 1);
    end
  endfunction

  // Move each return a little from frame to frame
  function automatic void push_frame_all(int cycles, int load_pct, bit both);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        peak_time[lane][pixel] = peak_time[lane][pixel] + $urandom_range(128) - 64;
        if (peak_time[lane][pixel] < 0) peak_time[lane][pixel] = 0;
        if (peak_time[lane][pixel] > 4095) peak_time[lane][pixel] = 4095;
      end
      push_events(lane, cycles, load_pct, both);
    end
  endfunction

  function automatic void push_marker(int lane, int frame, bit may_lose);
    lane_item item;
    lane_queue[lane].push_back({1'b1, marker_word(frame)});
    if (lane_enabled[lane]) begin
      item = new();
      item.kind = ITEM_MARKER;
      item.lane = lane;
      item.word = marker_word(frame);
      item.frame = frame;
      item.may_lose = may_lose;
      slice_items[lane].push_back(item);
    end
  endfunction

  function automatic void push_slice_config(int lane, int address, logic [31:0] data);
    lane_item item;
    lane_queue[lane].push_back({1'b1, slice_config_word(address, data)});
    item = new();
    item.kind = ITEM_CONFIG;
    item.lane = lane;
    item.word = slice_config_word(address, data);
    slice_items[lane].push_back(item);
  endfunction

  function automatic lane_item push_group(int lane, logic [47:0] word, int count, int pixel, int min_count,
                                          bit counts_as_drop);
    lane_item item;
    item = new();
    item.kind = ITEM_GROUP;
    item.lane = lane;
    item.word = word;
    item.count = count;
    item.pixel = pixel;
    item.min_count = min_count;
    item.counts_as_drop = counts_as_drop;
    for (int i = 0; i < count; i++) lane_queue[lane].push_back({1'b1, word});
    if (lane_enabled[lane]) begin
      slice_items[lane].push_back(item);
      all_groups.push_back(item);
    end
    return item;
  endfunction

  function automatic summary_expect expect_summary(int frame, logic [7:0] wait_mask, logic [7:0] missing,
                                                   logic [7:0] control_dropped, logic [7:0] format_error,
                                                   bit check_drops);
    summary_expect entry;
    entry = new();
    entry.frame = frame;
    entry.wait_mask = wait_mask;
    entry.missing = missing;
    entry.control_dropped = control_dropped;
    entry.format_error = format_error;
    entry.check_drops = check_drops;
    summary_queue.push_back(entry);
    return entry;
  endfunction

  function automatic void push_markers_all(int frame);
    for (int lane = 0; lane < LANES; lane++) push_marker(lane, frame, 1'b0);
  endfunction

  // Waits
  task automatic wait_fe(int cycles);
    repeat (cycles) @(negedge fe_clk);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  function automatic bit lanes_busy();
    for (int lane = 0; lane < LANES; lane++) if (lane_queue[lane].size() != 0) return 1'b1;
    return 1'b0;
  endfunction

  task automatic drain_lanes();
    while (lanes_busy()) @(negedge fe_clk);
  endtask

  function automatic bit records_due();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < slice_items[lane].size(); i++) begin
        if (slice_items[lane][i].kind == ITEM_MARKER && !slice_items[lane][i].may_lose) return 1'b1;
      end
    end
    return summary_queue.size() != 0;
  endfunction

  // Wait until every expected record and summary has arrived
  task automatic wait_quiet(int limit_cycles, string what);
    int waited;
    waited = 0;
    drain_lanes();
    while (records_due() && waited < limit_cycles) begin
      @(negedge core_clk);
      waited++;
    end
    if (records_due()) begin
      fail($sformatf("%s: records or summaries still due after %0d cycles (%0d summaries pending)",
                     what, limit_cycles, summary_queue.size()));
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 0; i < slice_items[lane].size(); i++) begin
          if (slice_items[lane][i].kind == ITEM_MARKER && !slice_items[lane][i].may_lose) begin
            $display("    slice %0d still owes frame %0d", lane, slice_items[lane][i].frame);
            break;
          end
        end
      end
      foreach (summary_queue[i]) $display("    summary of frame %0d still due", summary_queue[i].frame);
    end
  endtask

  task automatic wait_summaries(int limit_cycles, string what);
    int waited;
    waited = 0;
    while (summary_queue.size() != 0 && waited < limit_cycles) begin
      @(negedge core_clk);
      waited++;
    end
    if (summary_queue.size() != 0) fail($sformatf("%s: summary of frame %0d not seen after %0d cycles", what,
                                                  summary_queue[0].frame, limit_cycles));
  endtask

  // Bench bookkeeping after a core reset: slices start again from their defaults
  function automatic void restart_models();
    for (int lane = 0; lane < LANES; lane++) begin
      slice_items[lane].delete();
      slice_model[lane] = new();
      collecting[lane] = 1'b0;
      completed_frames[lane].delete();
      touched_frames[lane].delete();
      lane_enabled[lane] = 1'b1;
    end
    if (summary_queue.size() != 0) fail("bench: summaries outstanding at a core reset");
    summary_queue.delete();
    head_pending = 1'b0;
  endfunction

  // Reset both domains at power-up and wait for the slices to initialize
  // The design's own assertions are held off until the resets have reached
  // every register, since from a random start state a bank queue can look
  // full before its reset arrives
  task automatic power_up(bit random_start);
    checks_on = 1'b0;
    monitor_on = 1'b0;
    $assertoff(0, dut);
    if (random_start) begin
      core_rst_n = 1'b1;
      fe_rst_n = 1'b1;
      wait_core(20);
      $display("%0t random start: design ran 20 cycles unreset, asserting both resets", $time);
    end
    core_rst_n = 1'b0;
    fe_rst_n = 1'b0;
    wait_core(40);
    core_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    wait_core(8);
    $asserton(0, dut);
    checks_on = 1'b1;
    monitor_on = 1'b1;
    wait_core(400);
    $display("%0t resets released, slices initialized", $time);
  endtask

  // Timed resets
  task automatic wait_popped(int lane, longint count);
    while (lane_popped[lane] < count) @(posedge fe_clk);
  endtask

  // Hold fe_rst_n low for its minimum length (16 fe_clk cycles, 32 core_clk cycles) and 100 ps
  task automatic pulse_fe_reset(real offset_ns);
    #(offset_ns);
    fe_rst_n = 1'b0;
    #(16.0 * fe_period_ns + 0.1);
    fe_rst_n = 1'b1;
  endtask

  // Sustained load on every lane at the exact clock ratio
  task automatic test_workload(int frames);
    int frame;
    summary_expect entry;
    $display("%0t workload: %0d frames of %0d words on every lane", $time, frames, FRAME_WORDS);
    for (frame = 0; frame < frames; frame++) begin
      window_frames[frame] = 1'b1;
      window_fe_cycles += longint'(FRAME_WORDS);
      push_frame_all(FRAME_WORDS, 100, 1'b1);
      push_markers_all(frame);
      entry = expect_summary(frame, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
      push_idle_all(GAP_CYCLES);
    end
    $display("FIGURE workload_start_ns %0d", int'($realtime));
    $display("FIGURE workload_end_ns %0d",
             int'($realtime + (frames * (FRAME_WORDS + 1 + GAP_CYCLES) - GAP_CYCLES) * fe_period_ns));
    wait_quiet(4000, "workload");
    begin
      real events_per_cycle;
      real window_core_cycles;
      window_core_cycles = window_fe_cycles * fe_period_ns / core_period_ns;
      events_per_cycle = window_events / window_core_cycles;
      $display("workload: %0d events binned in %0d core cycles of traffic", window_events,
               longint'(window_core_cycles));
      $display("FIGURE events_per_cycle %.3f", events_per_cycle);
    end
  endtask

  // Output held off through a frame gap
  task automatic test_dp_stall();
    summary_expect first;
    summary_expect entry;
    lane_item      held[LANES];
    longint        records_before;
    longint        summaries_before;

    // Hold dp_ready low from the marker of frame 0 until well after the marker of frame 1
    $display("%0t dp_stall: frame 0 at full load", $time);
    push_frame_all(FRAME_WORDS, 100, 1'b1);
    drain_lanes();
    ready_pct = 0;
    push_markers_all(0);
    entry = expect_summary(0, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
    push_idle_all(GAP_CYCLES);
    $display("%0t dp_stall: dp_ready low, frame 1 at full load", $time);
    push_frame_all(FRAME_WORDS, 100, 1'b1);
    push_markers_all(1);
    entry = expect_summary(1, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
    drain_lanes();
    wait_core(600);
    if (dp_valid !== 1'b1) fail("dp_stall: no record waiting at the output while dp_ready is low");
    if (records_seen != 0 || summaries_seen != 0) fail("dp_stall: beats moved while dp_ready was low");
    $display("%0t dp_stall: releasing dp_ready", $time);
    ready_pct = 100;
    wait_quiet(4000, "dp_stall release");

    $display("%0t dp_stall: frame 2 with dp_ready toggling", $time);
    ready_pct = 40;
    push_idle_all(GAP_CYCLES);
    push_frame_all(FRAME_WORDS, 100, 1'b1);
    push_markers_all(2);
    entry = expect_summary(2, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
    push_idle_all(GAP_CYCLES);
    push_frame_all(FRAME_WORDS, 100, 1'b1);
    wait_quiet(8000, "dp_stall toggling");
    ready_pct = 100;

    // Stall again; the marker of frame 4 must wait for the export of frame 3, so 400 more words overflow
    $display("%0t dp_stall: second stall with 400 words behind the marker of frame 4", $time);
    ready_pct = 0;
    push_markers_all(3);
    first = expect_summary(3, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
    push_idle_all(GAP_CYCLES);
    push_frame_all(FRAME_WORDS, 100, 1'b1);
    push_markers_all(4);
    entry = expect_summary(4, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
    for (int lane = 0; lane < LANES; lane++) begin
      held[lane] = push_group(lane, event_word(2'b11, lane, 1500 + 7 * lane, lane, 1501 + 7 * lane), 400, lane, 7,
                              1'b1);
      first.drop_groups.push_back(held[lane]);
    end
    push_markers_all(5);
    entry = expect_summary(5, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
    drain_lanes();
    records_before = records_seen;
    summaries_before = summaries_seen;
    wait_core(300);
    if (records_seen != records_before || summaries_seen != summaries_before)
      fail("dp_stall: beats moved while dp_ready was low");
    ready_pct = 100;
    wait_quiet(4000, "dp_stall second release");
    for (int lane = 0; lane < LANES; lane++) begin
      if (held[lane].resolved && (held[lane].accepted < 7 || held[lane].accepted > 11))
        fail($sformatf("dp_stall: lane %0d kept %0d words behind the waiting marker, FIFO model expects 7 to 11",
                       lane, held[lane].accepted));
    end
    $display("dp_stall: lane 0 kept %0d of 400 words behind its waiting marker", held[0].accepted);
  endtask

  // fe_clk 100 ppm fast; frames of identical words so that a drop anywhere is resolved exactly
  task automatic test_fe_fast();
    int frame;
    int gaps[5];
    int low_bound[4];
    int high_bound[4];
    lane_item groups[4][LANES];
    summary_expect entry;
    gaps[0] = GAP_CYCLES;
    gaps[1] = GAP_CYCLES;
    gaps[2] = 60;
    gaps[3] = 90;
    gaps[4] = GAP_CYCLES;
    $display("%0t fe_fast: fe_clk period %.4f ns", $time, fe_period_ns * 0.9999);
    push_frame_all(FRAME_WORDS, 100, 1'b1);
    push_markers_all(100);
    entry = expect_summary(100, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);

    // Drops behind a short gap fall on either side of the summary of the frame before
    for (frame = 0; frame < 4; frame++) begin
      push_idle_all(gaps[frame]);
      for (int lane = 0; lane < LANES; lane++) begin
        int pixel0;
        int pixel1;
        // Keep the two events in different banks, since one bank alone takes less than one event a cycle
        pixel0 = $urandom_range(15);
        pixel1 = (pixel0 + 1 + $urandom_range(2) + 4 * $urandom_range(3)) % 16;
        groups[frame][lane] = push_group(lane, event_word(2'b11, pixel0, random_time(lane, pixel0), pixel1,
                                                          random_time(lane, pixel1)),
                                         400, pixel0, 0, 1'b1);
      end
      push_markers_all(101 + frame);
      entry = expect_summary(101 + frame, 8'hFF, 8'h00, 8'h00, 8'h00,
                             gaps[frame] >= GAP_CYCLES && gaps[frame+1] >= GAP_CYCLES);

      // Bound the drops from the update length: at least the scan's words, at most the bound and the marker's path
      if (gaps[frame] >= GAP_CYCLES) begin
        low_bound[frame] = 0;
        high_bound[frame] = 0;
      end else begin
        low_bound[frame] = UPDATE_MIN_FE - gaps[frame] - 12;
        high_bound[frame] = UPDATE_BOUND_FE + 10 - gaps[frame] + 4;
      end
    end
    push_idle_all(GAP_CYCLES);
    push_frame_all(FRAME_WORDS / 2, 100, 1'b1);
    push_markers_all(105);
    entry = expect_summary(105, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
    wait_quiet(8000, "fe_fast");

    for (frame = 0; frame < 4; frame++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int lost;
        lost = groups[frame][lane].count - groups[frame][lane].accepted;
        if (groups[frame][lane].resolved && (lost < low_bound[frame] || lost > high_bound[frame]))
          fail($sformatf("fe_fast: frame %0d lane %0d lost %0d words, FIFO model expects %0d to %0d",
                         101 + frame, lane, lost, low_bound[frame], high_bound[frame]));
        else if (lane == 0)
          $display("fe_fast: frame %0d lane 0 lost %0d words (FIFO model %0d to %0d)", 101 + frame, lost,
                   low_bound[frame], high_bound[frame]);
      end
    end
  endtask

  // Bursts that overflow one FIFO during an update
  task automatic test_overflow();
    lane_item burst;
    lane_item half_burst;
    lane_item lane_bursts[LANES];
    summary_expect entry;
    $display("%0t overflow: frame 0", $time);
    push_frame_all(FRAME_WORDS, 100, 1'b1);
    push_markers_all(0);
    entry = expect_summary(0, 8'hFF, 8'h00, 8'h04, 8'h00, 1'b1);
    // Lane 2: 40 words right behind its marker, then two control words for an unused top register
    burst = push_group(2, event_word(2'b11, 9, 1234, 9, 1240), 40, 9, 7, 1'b1);
    entry.drop_groups.push_back(burst);
    push_raw(2, top_config_word('h0F0, 32'h0));
    push_raw(2, top_config_word('h0F1, 32'h0));
    for (int lane = 0; lane < LANES; lane++) push_idle(lane, GAP_CYCLES - ((lane == 2) ? 42 : 0));
    push_frame_all(FRAME_WORDS, 100, 1'b1);
    push_markers_all(1);
    entry = expect_summary(1, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
    // Lane 5: 30 words of one event each
    half_burst = push_group(5, event_word(2'b01, 6, 77, 6, 0), 30, 6, 7, 1'b1);
    entry.drop_groups.push_back(half_burst);
    for (int lane = 0; lane < LANES; lane++) push_idle(lane, GAP_CYCLES - ((lane == 5) ? 30 : 0));
    push_frame_all(FRAME_WORDS, 100, 1'b1);
    push_markers_all(2);
    entry = expect_summary(2, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
    wait_quiet(8000, "overflow");

    // The FIFO keeps 7 event words and the lane ahead of it holds at most a few more
    if (burst.resolved)
      $display("overflow: lane 2 kept %0d of 40 words, %0d beyond the 7 event entries of its FIFO",
               burst.accepted, burst.accepted - 7);
    if (half_burst.resolved)
      $display("overflow: lane 5 kept %0d of 30 words, %0d beyond the 7 event entries of its FIFO",
               half_burst.accepted, half_burst.accepted - 7);
    if (burst.resolved && (burst.accepted < 7 || burst.accepted > 11))
      fail($sformatf("overflow: lane 2 kept %0d words, FIFO model expects 7 to 11", burst.accepted));
    if (half_burst.resolved && (half_burst.accepted < 7 || half_burst.accepted > 11))
      fail($sformatf("overflow: lane 5 kept %0d words, FIFO model expects 7 to 11", half_burst.accepted));

    // Fill every FIFO behind its marker, so that two control words are dropped on each lane
    $display("%0t overflow: bursts and dropped control words on every lane", $time);
    push_idle_all(GAP_CYCLES);
    push_frame_all(FRAME_WORDS, 100, 1'b1);
    push_markers_all(3);
    entry = expect_summary(3, 8'hFF, 8'h00, 8'hFF, 8'h00, 1'b1);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_bursts[lane] = push_group(lane, event_word(2'b11, lane + 8, 2000 + 5 * lane, lane + 8, 2100), 40,
                                     lane + 8, 7, 1'b1);
      entry.drop_groups.push_back(lane_bursts[lane]);
      push_raw(lane, top_config_word('h0F0 + lane, 32'h0));
      push_raw(lane, top_config_word('h0F8, 32'h0));
    end
    push_idle_all(GAP_CYCLES - 42);
    push_frame_all(FRAME_WORDS, 100, 1'b1);
    push_markers_all(4);
    entry = expect_summary(4, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
    wait_quiet(8000, "overflow on every lane");
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_bursts[lane].resolved && (lane_bursts[lane].accepted < 7 || lane_bursts[lane].accepted > 11))
        fail($sformatf("overflow: lane %0d kept %0d words of its burst, FIFO model expects 7 to 11", lane,
                       lane_bursts[lane].accepted));
    end
  endtask

  // Random strictly increasing edge set with shifts by the rule, or with random shifts
  function automatic logic [255:0] random_set(bit rule_shifts);
    logic [255:0] word;
    int           edges[17];
    edges[0] = 0;
    edges[16] = 4096;
    for (int k = 1; k <= 15; k++) begin
      int room;
      room = 4096 - (16 - k) - edges[k-1] - 1;
      edges[k] = edges[k-1] + 1 + $urandom_range(room < 500 ? room : 500);
    end
    word = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    for (int k = 1; k <= 15; k++) word[12*(k-1) +: 12] = 12'(edges[k]);
    for (int s = 0; s < 16; s++) begin
      int n;
      n = 0;
      while ((16 << n) < edges[s+1] - edges[s]) n++;
      word[180 + 4*s +: 4] = rule_shifts ? 4'(n) : 4'($urandom_range(0, 11));
    end
    return word;
  endfunction

  task automatic push_commit(int lane, logic [255:0] set, int pixel, int slot);
    for (int i = 0; i < 7; i++) push_slice_config(lane, 'h08 + i, set[32*i +: 32]);
    push_idle(lane, 60);
    push_slice_config(lane, 'h0F, set[255:224]);
    push_slice_config(lane, 'h10, {27'h0, 1'(slot), 4'(pixel)});
  endtask

  // Lane enable and slice configuration
  task automatic test_config();
    summary_expect entry;
    $display("%0t config: frame 0", $time);
    push_frame_all(FRAME_WORDS, 70, 1'b0);
    push_markers_all(0);
    entry = expect_summary(0, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
    push_idle_all(150);
    $display("%0t config: slice registers queued for 300 ns after the marker", $time);
    push_slice_config(1, 'h00, 32'h0000_0000);
    push_slice_config(2, 'h01, 32'h0000_0064);
    push_slice_config(0, 'h05, 32'hDEAD_BEEF);
    push_slice_config(0, 'h7F, 32'h1234_5678);
    push_slice_config(3, 'h01, 32'h0000_0014);
    push_commit(4, random_set(1'b1), 5, 0);
    push_commit(5, random_set(1'b0), 12, 0);
    push_commit(6, random_set(1'b1), 9, 1);
    push_slice_config(7, 'h00, 32'hFFFF_FFFE);
    push_slice_config(7, 'h00, 32'h0000_0003);
    drain_lanes();
    wait_summaries(3000, "config frame 0");
    $display("%0t config: lane 3 disabled", $time);
    push_raw(0, top_config_word('h000, 32'h0000_00F7));
    drain_lanes();
    wait_fe(40);
    lane_enabled[3] = 1'b0;
    $display("%0t config: frame 1 with format errors on lanes 0, 5, 6 and 7", $time);
    for (int lane = 0; lane < LANES; lane++) begin
      push_events(lane, FRAME_WORDS / 2, 70, 1'b0);
      case (lane)
        0: push_raw(lane, {2'b11, 2'b00, 4'h3, 8'h00, 32'h0});
        5: push_raw(lane, {2'b00, 46'(64'h1234_5678_9ABC)});
        6: push_raw(lane, {2'b11, 2'b10, 12'h000, 32'h0000_00FF});
        7: push_raw(lane, {2'b11, 2'b11, 12'h000, 32'h0000_00FF});
        default: push_idle(lane, 1);
      endcase
      push_events(lane, FRAME_WORDS / 2, 70, 1'b0);
    end
    push_markers_all(1);
    entry = expect_summary(1, 8'hF7, 8'h00, 8'h00, 8'hE1, 1'b1);
    drain_lanes();
    wait_summaries(3000, "config frame 1");
    $display("%0t config: lane 3 enabled again, lane 1 adapts again", $time);
    push_raw(7, top_config_word('h000, 32'h0000_00FF));
    push_slice_config(1, 'h00, 32'h0000_0001);
    drain_lanes();
    wait_fe(40);
    lane_enabled[3] = 1'b1;
    push_frame_all(FRAME_WORDS, 70, 1'b0);
    push_markers_all(2);
    entry = expect_summary(2, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
    push_idle_all(GAP_CYCLES);
    push_frame_all(FRAME_WORDS, 70, 1'b0);
    push_markers_all(3);
    entry = expect_summary(3, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
    wait_quiet(8000, "config");
  endtask

  // Lane 7 loses a marker to an fe reset
  task automatic test_missing_marker();
    summary_expect entry;
    longint target;
    $display("%0t missing_marker: frame 0", $time);
    push_frame_all(FRAME_WORDS, 100, 1'b1);
    push_markers_all(0);
    entry = expect_summary(0, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
    push_idle_all(GAP_CYCLES);
    push_frame_all(FRAME_WORDS, 100, 1'b1);
    for (int lane = 0; lane < 7; lane++) push_marker(lane, 1, 1'b0);
    // Lane 7 closes frame 1 late, so its marker of frame 2 waits in the FIFO behind the update
    push_events(7, 40, 100, 1'b1);
    push_marker(7, 1, 1'b0);
    void'(push_group(7, event_word(2'b11, 15, 3000, 15, 3001), 6, 15, 0, 1'b0));
    push_marker(7, 2, 1'b1);
    entry = expect_summary(1, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
    target = lane_popped[7] + longint'(lane_queue[7].size());
    wait_popped(7, target);
    wait_fe(6);
    $display("%0t missing_marker: fe reset with lane 7's marker of frame 2 in its FIFO", $time);
    pulse_fe_reset(0.3);
    wait_fe(GAP_CYCLES - 70);
    for (int lane = 0; lane < 7; lane++) begin
      push_events(lane, FRAME_WORDS, 100, 1'b1);
      push_marker(lane, 2, 1'b0);
    end
    push_events(7, FRAME_WORDS, 100, 1'b1);
    push_idle(7, 100);
    push_marker(7, 3, 1'b0);
    entry = expect_summary(2, 8'hFF, 8'h80, 8'h00, 8'h00, 1'b1);
    push_idle_all(GAP_CYCLES);
    for (int lane = 0; lane < 7; lane++) begin
      push_idle(lane, 100);
      push_events(lane, FRAME_WORDS - 100, 100, 1'b1);
      push_marker(lane, 3, 1'b0);
    end
    entry = expect_summary(3, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
    push_idle(7, FRAME_WORDS);
    push_idle_all(GAP_CYCLES);
    push_frame_all(FRAME_WORDS, 100, 1'b1);
    push_markers_all(4);
    entry = expect_summary(4, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
    wait_quiet(8000, "missing_marker");
  endtask

  // fe reset in mid-traffic at its minimum length
  task automatic reset_fe_in_traffic(int frame);
    longint start;
    summary_expect entry;
    $display("%0t resets: fe reset alone in mid-traffic", $time);
    start = lane_popped[0] + longint'(lane_queue[0].size());
    push_frame_all(150, 100, 1'b1);
    // 16 words around the assertion may or may not arrive, the 9 after them must not
    for (int lane = 0; lane < LANES; lane++) begin
      void'(push_group(lane, event_word(2'b11, 15, 2000 + lane, 12, 2100), 16, 15, 0, 1'b0));
      for (int i = 0; i < 9; i++) push_raw(lane, random_event_word(lane, 1'b1));
      void'(push_group(lane, event_word(2'b11, 14, 500 + lane, 13, 600), 8, 14, 0, 1'b0));
    end
    push_frame_all(150, 100, 1'b1);
    push_markers_all(frame);
    entry = expect_summary(frame, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
    push_idle_all(GAP_CYCLES);
    wait_popped(0, start + 160);
    pulse_fe_reset(0.3);
    wait_quiet(4000, "fe reset in traffic");
  endtask

  // Core reset (with or without the fe reset) in mid-traffic, then an access in the first cycle after it
  task automatic reset_core_in_traffic(int frame, bit both);
    longint start;
    summary_expect entry;
    $display("%0t resets: core reset%s in mid-traffic", $time, both ? " and fe reset together" : " alone");
    start = lane_popped[0] + longint'(lane_queue[0].size());
    push_frame_all(150, 100, 1'b1);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 40; i++) push_raw(lane, random_event_word(lane, 1'b1));
    end
    wait_popped(0, start + 150);
    #0.3;
    checks_on = 1'b0;
    core_rst_n = 1'b0;
    if (both) fe_rst_n = 1'b0;
    restart_models();
    repeat (16) @(negedge fe_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_queue[lane].delete();
      void'(push_group(lane, event_word(2'b11, 14, 700 + lane, 14, 701), 4, 14, 0, 1'b0));
      push_idle(lane, 200);
    end
    @(posedge fe_clk);
    #0.4;
    core_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    wait_core(8);
    checks_on = 1'b1;
    push_frame_all(FRAME_WORDS, 100, 1'b1);
    push_markers_all(frame);
    entry = expect_summary(frame, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
    push_idle_all(GAP_CYCLES);
    wait_quiet(6000, "core reset in traffic");
  endtask

  // Sweep the fe reset over the crossing of one word per lane, from 8 ns before the word is driven to 7 ns after
  task automatic sweep_fe_reset(int first_frame);
    summary_expect entry;
    lane_item      swept[16];
    string         outcome;
    int frame;
    frame = first_frame;
    $display("%0t resets: fe reset swept over a lane word crossing", $time);
    for (int step = 0; step < 16; step++) begin
      int pair;
      longint target;
      pair = step % 8;
      push_idle_all(4);
      target = lane_popped[0] + longint'(lane_queue[0].size());
      for (int lane = 0; lane < LANES; lane++) begin
        lane_item item;
        item = push_group(lane, event_word(2'b11, 2 * pair, 100 * step + lane, 2 * pair + 1, 4000 - 50 * step), 1,
                          2 * pair, 0, 1'b0);
        if (lane == 0) swept[step] = item;
      end
      push_idle_all(40);
      wait_popped(0, target - 3);
      pulse_fe_reset(0.3 + step * 1.0);
      drain_lanes();
      if (pair == 7) begin
        push_markers_all(frame);
        entry = expect_summary(frame, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
        push_idle_all(GAP_CYCLES);
        wait_quiet(4000, "fe reset sweep");
        frame++;
      end
    end

    // Report which assertion times kept the word of lane 0
    outcome = "";
    for (int step = 0; step < 16; step++)
      outcome = {outcome, swept[step].resolved ? $sformatf("%0d", swept[step].accepted) : "?"};
    $display("resets: lane 0 word kept (1) or lost (0) for fe reset asserted -7.7 ns to +7.3 ns from its drive: %s",
             outcome);
  endtask

  // Sweep the core reset over the crossing of one word per lane; the word must never appear afterwards
  task automatic sweep_core_reset(int first_frame);
    summary_expect entry;
    $display("%0t resets: core reset swept over a lane word crossing", $time);
    for (int step = 0; step < 16; step++) begin
      longint target;
      push_idle_all(4);
      target = lane_popped[0] + longint'(lane_queue[0].size());
      for (int lane = 0; lane < LANES; lane++)
        push_raw(lane, event_word(2'b11, step % 16, 37 * step, (step + 5) % 16, 4095 - step));
      push_idle_all(20);
      wait_popped(0, target - 3);
      #(0.3 + step * 1.0);
      checks_on = 1'b0;
      core_rst_n = 1'b0;
      restart_models();
      #(32.0 * core_period_ns + 0.1);
      core_rst_n = 1'b1;
      wait_core(8);
      checks_on = 1'b1;
      wait_core(300);
      push_markers_all(first_frame + step);
      entry = expect_summary(first_frame + step, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
      wait_quiet(3000, "core reset sweep");
    end
  endtask

  // Core reset while every slice holds record beats behind a stalled output; no old beat may follow it
  task automatic reset_core_in_export(int frame);
    summary_expect entry;
    longint beats_before;
    $display("%0t resets: core reset with records waiting behind dp_ready low", $time);
    push_frame_all(FRAME_WORDS, 100, 1'b1);
    drain_lanes();
    ready_pct = 0;
    push_markers_all(frame);
    entry = expect_summary(frame, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
    drain_lanes();
    wait_core(1200);
    if (dp_valid !== 1'b1) fail("resets: no record waiting at the output before the core reset");
    beats_before = beats_seen;
    checks_on = 1'b0;
    core_rst_n = 1'b0;
    summary_queue.delete();
    restart_models();
    #(32.0 * core_period_ns + 0.1);
    core_rst_n = 1'b1;
    wait_core(8);
    checks_on = 1'b1;

    // Release dp_ready once the slices have initialized; nothing may come out before the next marker
    wait_core(400);
    ready_pct = 100;
    wait_core(200);
    if (beats_seen != beats_before)
      fail($sformatf("resets: %0d beats came out after the core reset and before any marker",
                     beats_seen - beats_before));
    push_frame_all(FRAME_WORDS, 100, 1'b1);
    push_markers_all(frame + 1);
    entry = expect_summary(frame + 1, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
    push_idle_all(GAP_CYCLES);
    wait_quiet(6000, "core reset with records waiting");
  endtask

  // The parts of the resets test run one after another, each in a process of
  // its own, so that the simulator compiles each into a function of its own
  int resets_part = -1;

  task automatic test_resets();
    resets_part = 0;
    wait (resets_part == 6);
  endtask

  initial begin
    summary_expect entry;
    wait (resets_part == 0);
    push_frame_all(FRAME_WORDS, 100, 1'b1);
    push_markers_all(0);
    entry = expect_summary(0, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
    push_idle_all(GAP_CYCLES);
    reset_fe_in_traffic(1);
    resets_part = 1;
  end
  initial begin
    wait (resets_part == 1);
    reset_core_in_traffic(2, 1'b0);
    resets_part = 2;
  end
  initial begin
    wait (resets_part == 2);
    reset_core_in_traffic(3, 1'b1);
    resets_part = 3;
  end
  initial begin
    wait (resets_part == 3);
    sweep_fe_reset(10);
    resets_part = 4;
  end
  initial begin
    wait (resets_part == 4);
    sweep_core_reset(30);
    resets_part = 5;
  end
  initial begin
    wait (resets_part == 5);
    reset_core_in_export(60);
    resets_part = 6;
  end

  // Two events of one pixel in one word
  function automatic logic [47:0] pixel_pair(int pixel, int time0, int time1);
    return event_word(2'b11, pixel, time0, pixel, time1);
  endfunction

  // A time whose count word differs from that of the hot time in the pixel's current set
  function automatic int cold_time(int lane, int pixel, int hot_time);
    edge_word_t set;
    int         value;
    set = slice_model[lane].pixels[pixel].current;
    do value = $urandom_range(4095); while ((fine_bin(set, value) >> 2) == (fine_bin(set, hot_time) >> 2));
    return value;
  endfunction

  // Words of a cold event and a hot one. The bank serves its lowest queue slot first, and the cold
  // entry takes that slot again before every issue, so the hot entry merges events until the credits run out.
  function automatic void push_merge_run(int lane, int pixel, int hot_time, int words);
    for (int i = 0; i < words; i++)
      push_event(lane, pixel_pair(pixel, cold_time(lane, pixel, hot_time), hot_time));
  endfunction

  // Two cold events in one word
  function automatic void push_cold_pair(int lane, int pixel, int hot_time);
    push_event(lane, pixel_pair(pixel, cold_time(lane, pixel, hot_time), cold_time(lane, pixel, hot_time)));
  endfunction

  // Bank queue pressure, one bank per frame on every lane
  task automatic test_pressure();
    summary_expect entry;
    for (int frame = 0; frame < 8; frame++) begin
      $display("%0t pressure: frame %0d on bank %0d", $time, frame, frame % 4);

      // Let the clear of the last update finish, so that the marker is taken as soon as it arrives
      push_idle_all(150);
      for (int lane = 0; lane < LANES; lane++) begin
        int pixel;
        int other;
        int hot_time;
        pixel = frame % 4 + 4 * ((lane + frame + frame / 4) % 4);
        other = (pixel + 4) % 16;
        hot_time = $urandom_range(4095);

        // Fill the bank queue with single events, so that the next word is held, with a configuration word behind it
        for (int i = 0; i < 12; i++) push_event(lane, pixel_pair(other, 341 * i + 7, 341 * i + 170));
        push_slice_config(lane, 'h7F, $urandom());
        push_idle(lane, 12);

        // Runs of 16 words arrive without a drop only while the bank keeps all eight of its credits
        for (int run = 0; run < 2; run++) begin
          push_merge_run(lane, pixel, hot_time, 16);
          push_idle(lane, 8);
        end

        // Close the frame right behind a merging entry
        push_cold_pair(lane, pixel, hot_time);
        push_merge_run(lane, pixel, hot_time, 4);
        push_cold_pair(lane, pixel, hot_time);
        push_marker(lane, frame, 1'b0);
      end
      entry = expect_summary(frame, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
      push_idle_all(GAP_CYCLES);
      wait_quiet(6000, "pressure");
    end
  endtask

  // Runs of five words at full rate on one bank of every lane (bank 2 on lanes 2 and 6). The first four words
  // of a run pair a fresh cold word with the run's hot word, both of one pixel. The cold entry takes the
  // lowest queue slot again before every issue, so the hot entry gathers 4 events, and the fifth word, with
  // no event for the bank, lets it issue and release 4 credits at once. The bank counts at most 8 events
  // when a pair is admitted, so the lane never stalls. A bank that loses part of such a release stalls in
  // every later run, and its lane drops pairs within a few runs.
  localparam int RELEASE_RUNS = 100;
  localparam int RELEASE_HOT  = 4;

  task automatic test_merge_release();
    summary_expect entry;
    for (int frame = 0; frame < 2; frame++) begin
      $display("%0t merge_release: frame %0d, %0d runs of %0d merged events a lane", $time, frame, RELEASE_RUNS,
               RELEASE_HOT);
      push_idle_all(150);
      for (int lane = 0; lane < LANES; lane++) begin
        int bank;
        bank = lane % 4;
        for (int run = 0; run < RELEASE_RUNS; run++) begin
          edge_word_t set;
          int         pixel;
          int         hot_time;
          int         cold;
          int         last_word;
          pixel = bank + 4 * (run % 4);
          set = slice_model[lane].pixels[pixel].current;
          hot_time = $urandom_range(4095);
          last_word = -1;

          // Keep each cold word apart from the one before, which would merge into its write
          for (int i = 0; i < RELEASE_HOT; i++) begin
            do cold = cold_time(lane, pixel, hot_time); while ((fine_bin(set, cold) >> 2) == last_word);
            last_word = fine_bin(set, cold) >> 2;
            push_event(lane, pixel_pair(pixel, cold, hot_time));
          end

          // Release the hot entry with a word for two other banks
          push_event(lane, event_word(2'b11, (pixel + 1) % 16, $urandom_range(4095), (pixel + 3) % 16,
                                      $urandom_range(4095)));
        end
        push_marker(lane, frame, 1'b0);
      end
      entry = expect_summary(frame, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
      push_idle_all(GAP_CYCLES);
      wait_quiet(6000, "merge_release");
    end
  endtask

  // Words that leave a target count word frozen in queue entry i (0 to 4) of an idle bank with four increments
  // of one count, one word per slot (F a fresh word of the bank, T the target). The bank serves its lowest
  // entry first and a new word takes the lowest free entry, so the fresh words keep the entries below the
  // target busy until the marker stops the bank.
  string frozen_patterns[5] = '{"TT,TT", "FT,FT,TT", "FF,FT,FT,TT", "FF,FF,FT,FT,TT", "FF,FF,FF,FT,FT,TT"};

  // Time of a pixel's current set in a count word not used yet, with a given count position unless it is -1
  function automatic int fresh_time(int lane, int pixel, int count, ref bit used[int]);
    edge_word_t set;
    int         value;
    int         bin;
    set = slice_model[lane].pixels[pixel].current;
    for (int attempt = 0; attempt < 100000; attempt++) begin
      value = $urandom_range(4095);
      bin = fine_bin(set, value);
      if ((count < 0 || bin % 4 == count) && !used.exists(pixel * 64 + bin / 4)) begin
        used[pixel * 64 + bin / 4] = 1'b1;
        return value;
      end
    end
    fail($sformatf("bench: slice %0d pixel %0d has no free count word with count %0d", lane, pixel, count));
    return 0;
  endfunction

  // Frozen entries with four increments of one count, so that the stored total of the pixel counts them. The
  // pixel's stored total is 17, just above MIN_TOTAL, and four increments fewer would copy its set.
  task automatic test_frozen();
    summary_expect entry;
    for (int frame = 0; frame < 16; frame++) begin
      $display("%0t frozen: frame %0d", $time, frame);
      push_idle_all(150);
      for (int lane = 0; lane < LANES; lane++) begin
        bit    used[int];
        string pattern;
        int    bank;
        int    count;
        int    pixel;
        int    target_time;
        int    times[2];
        int    pixels[2];
        used.delete();
        bank = (frame + lane) % 4;
        count = (frame < 4) ? 1 : (frame / 4 + 1) % 4;
        pattern = frozen_patterns[(frame < 4) ? 3 : (lane + frame) % 5];
        pixel = bank + 4 * ((lane + frame / 4) % 4);
        target_time = fresh_time(lane, pixel, count, used);

        // Events of the pixel in other words at the bank's own rate, which drain before the target's words arrive
        for (int i = 0; i < 13; i += 2) begin
          times[0] = fresh_time(lane, pixel, -1, used);
          times[1] = fresh_time(lane, pixel, -1, used);
          push_event(lane, event_word((i < 12) ? 2'b11 : 2'b01, pixel, times[0], pixel, times[1]));
          push_idle(lane, 1);
        end
        push_idle(lane, 24);

        // Target and fresh words back to back, then the marker
        for (int i = 0; i + 1 < pattern.len(); i += 3) begin
          for (int half = 0; half < 2; half++) begin
            if (pattern[i + half] == "T") begin
              pixels[half] = pixel;
              times[half] = target_time;
            end else begin
              pixels[half] = bank + 4 * ((pixel / 4 + 1 + $urandom_range(2)) % 4);
              times[half] = fresh_time(lane, pixels[half], -1, used);
            end
          end
          push_event(lane, event_word(2'b11, pixels[0], times[0], pixels[1], times[1]));
        end
        push_marker(lane, frame, 1'b0);
      end
      entry = expect_summary(frame, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
      push_idle_all(GAP_CYCLES);
      wait_quiet(6000, "frozen");
    end
  endtask

  // Full-load frames on every lane at the exact ratio, each a number of words longer than the last. Every
  // bank stall costs its lane half a word, which the slice does not make up before the gap, so a frame must
  // stay within the FIFO's spare words. With +measure the drops of each lane are only reported.
  // A short first frame moves the edges onto the returns, because the reset set puts most events of a peak
  // into a few count words, where they merge and stall far less often than in equal-count bins.
  task automatic test_long_frame();
    summary_expect entry;
    int            words;
    int            frame_words[int];
    words = long_words;
    for (int frame = -1; frame < long_frames; frame++) begin
      int number;
      int length;
      number = (frame < 0) ? LONG_FIRST : frame;
      length = (frame < 0) ? LONG_FIRST_WORDS : words;
      frame_words[number] = length;
      for (int lane = 0; lane < LANES; lane++) begin
        if (measure_drops) begin
          for (int i = 0; i < length; i++) push_raw(lane, random_event_word(lane, 1'b1));
          push_raw(lane, marker_word(number));
        end else begin
          push_events(lane, length, 100, 1'b1);
          push_marker(lane, number, 1'b0);
        end
      end
      entry = expect_summary(number, 8'hFF, 8'h00, 8'h00, 8'h00, !measure_drops);
      push_idle_all(GAP_CYCLES);
      if (frame >= 0) words = words * long_growth;
    end
    $display("%0t long_frame: %0d frames from %0d words a lane, growing %0dx", $time, long_frames, long_words,
             long_growth);
    wait_quiet(8000, "long_frame");
    foreach (summary_log[i]) begin
      string text;
      int    dropped;
      text = "";
      dropped = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        text = {text, $sformatf(" %0d", summary_log[i].received[8*lane +: 8])};
        dropped += int'(summary_log[i].received[8*lane +: 8]);
      end
      $display("long_frame: frame %0d of %0d words a lane, pairs dropped per lane:%s", summary_log[i].frame,
               frame_words[summary_log[i].frame], text);
      if (dropped == 0) $display("FIGURE long_frame_words_clean %0d", frame_words[summary_log[i].frame]);
      else $display("FIGURE long_frame_words_dropped %0d", frame_words[summary_log[i].frame]);
    end
  endtask

  // Start from a random state and run two frames at full load
  task automatic test_random_start();
    summary_expect entry;
    for (int frame = 0; frame < 2; frame++) begin
      push_frame_all(FRAME_WORDS, 100, 1'b1);
      push_markers_all(frame);
      entry = expect_summary(frame, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
      push_idle_all(GAP_CYCLES);
    end
    wait_quiet(6000, "random_start");
  endtask

  // Final accounting of dropped words
  task automatic check_drops();
    bit saturated[LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      saturated[lane] = 1'b0;
      foreach (summary_log[i]) if (summary_log[i].received[8*lane +: 8] == 8'hFF) saturated[lane] = 1'b1;
    end

    // Compare the totals where no summary saturated
    for (int lane = 0; lane < LANES; lane++) begin
      if (!saturated[lane] && drops_reported[lane] != drops_expected[lane])
        fail($sformatf("lane %0d: summaries report %0d dropped words, %0d words were lost", lane,
                       drops_reported[lane], drops_expected[lane]));
    end
    foreach (all_groups[i]) begin
      if (all_groups[i].counts_as_drop && !all_groups[i].resolved)
        fail($sformatf("bench: a run of words on lane %0d was never resolved", all_groups[i].lane));
    end
    foreach (summary_log[i]) begin
      if (summary_log[i].check_drops) begin
        for (int lane = 0; lane < LANES; lane++) begin
          int expected;
          expected = 0;
          for (int j = 0; j < summary_log[i].drop_groups.size(); j++) begin
            if (summary_log[i].drop_groups[j].lane == lane)
              expected += summary_log[i].drop_groups[j].count - summary_log[i].drop_groups[j].accepted;
          end
          if (expected > 255) expected = 255;
          if (int'(summary_log[i].received[8*lane +: 8]) != expected)
            fail($sformatf("summary frame %0d lane %0d reports %0d dropped words, expected %0d",
                           summary_log[i].frame, lane, summary_log[i].received[8*lane +: 8], expected));
        end
      end
    end
  endtask

  // Slice configuration at the full lane rate. Whole sets go to distinct pixels of the current slot and any
  // remainder is a partial set with its commit, so that every word shows in the records. Words beyond 16
  // sets go to an unused address first.
  function automatic logic [255:0] clean_set();
    logic [255:0] set;
    set = random_set(1'b1);
    set[255:244] = '0;
    return set;
  endfunction

  function automatic void push_config_burst(int lane, int words);
    logic [255:0] set;
    int           whole;
    int           rest;
    int           pixel;
    whole = (words / 9 < PIXELS) ? words / 9 : PIXELS;
    rest = words - 9 * whole;
    pixel = $urandom_range(PIXELS - 1);

    // Fill words without effect
    if (whole == PIXELS || rest < 2) begin
      for (int i = 0; i < rest; i++) push_slice_config(lane, 'h7F, $urandom());
      rest = 0;
    end

    // Commit whole sets, then the partial one
    for (int i = 0; i < whole; i++) begin
      set = clean_set();
      for (int stage = 0; stage < 8; stage++) push_slice_config(lane, 'h08 + stage, set[32*stage +: 32]);
      push_slice_config(lane, 'h10, {27'h0, 1'b0, 4'(pixel)});
      pixel = (pixel + 1) % PIXELS;
    end
    if (rest != 0) begin
      set = clean_set();
      for (int stage = 0; stage < rest - 1; stage++) push_slice_config(lane, 'h08 + stage, set[32*stage +: 32]);
      push_slice_config(lane, 'h10, {27'h0, 1'b0, 4'(pixel)});
    end
  endfunction

  task automatic test_config_rate();
    summary_expect entry;
    int            lengths[3] = '{16, 150, 40};
    foreach (lengths[i]) begin
      int words;
      words = lengths[i];
      $display("%0t config_rate: %0d slice configuration words on every lane at one a cycle", $time, words);
      for (int lane = 0; lane < LANES; lane++) begin
        push_config_burst(lane, words);
        push_idle(lane, 2 * words + 50);
        push_marker(lane, 40 + i, 1'b0);
      end
      entry = expect_summary(40 + i, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
      wait_quiet(6000, "config_rate");

      // Let the clear and export of the update end before the next burst
      push_idle_all(GAP_CYCLES);
      drain_lanes();
    end
  endtask

  // Frames of the short tests, in words a lane
  localparam int SHORT_WORDS = 100;

  // Top register writes without effect at the full lane rate
  function automatic void push_top_burst(int lane, int words);
    for (int i = 0; i < words; i++) push_raw(lane, top_config_word($urandom_range(1, 'hFFF), $urandom()));
  endfunction

  task automatic test_top_write_rate();
    summary_expect entry;
    $display("%0t top_write_rate: 24 top register writes on lane 3", $time);
    push_top_burst(3, 24);
    for (int lane = 0; lane < LANES; lane++) begin
      push_idle(lane, (lane == 3) ? 8 : 32);
      push_marker(lane, 0, 1'b0);
    end
    entry = expect_summary(0, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
    wait_quiet(4000, "top_write_rate 24");
    push_idle_all(GAP_CYCLES);

    $display("%0t top_write_rate: 64 top register writes on every lane", $time);
    for (int lane = 0; lane < LANES; lane++) begin
      push_top_burst(lane, 64);
      push_idle(lane, 8);
      push_marker(lane, 1, 1'b0);
    end
    entry = expect_summary(1, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
    push_idle_all(GAP_CYCLES);

    // Traffic after the bursts must still reach the slices
    push_frame_all(SHORT_WORDS, 100, 1'b1);
    push_markers_all(2);
    entry = expect_summary(2, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
    wait_quiet(6000, "top_write_rate 64");
  endtask

  // Frames with a lone slice configuration word after every group of event pairs
  localparam int LONE_GROUPS = 8;
  localparam int LONE_PAIRS = 75;
  localparam int LONE_ADDRESS = 'h40;
  localparam int LONE_FRAMES = 3;
  localparam int LONE_FIRST_FRAME = 60;

  // Spread the pairs over the four banks, so that no pair waits for bank room
  function automatic void push_spread_group(int lane, int pairs);
    for (int i = 0; i < pairs; i++) begin
      int pixel0;
      int pixel1;
      pixel0 = (2 * i) % PIXELS;
      pixel1 = (2 * i + 1) % PIXELS;
      push_event(lane, event_word(2'b11, pixel0, random_time(lane, pixel0), pixel1, random_time(lane, pixel1)));
    end
  endfunction

  task automatic test_lone_config_frames();
    summary_expect entries[LONE_FRAMES];
    int            dropped;
    $display("%0t lone_config_frames: %0d frames of %0d pairs a lane, a write to 0x%02h after every %0d", $time,
             LONE_FRAMES, (LONE_GROUPS + 1) * LONE_PAIRS, LONE_ADDRESS, LONE_PAIRS);
    for (int frame = 0; frame < LONE_FRAMES; frame++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int group = 0; group < LONE_GROUPS; group++) begin
          push_spread_group(lane, LONE_PAIRS);
          push_idle(lane, 1);
          push_slice_config(lane, LONE_ADDRESS, $urandom());
        end
        push_spread_group(lane, LONE_PAIRS);
      end
      push_markers_all(LONE_FIRST_FRAME + frame);
      entries[frame] = expect_summary(LONE_FIRST_FRAME + frame, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
      push_idle_all(GAP_CYCLES);
    end
    wait_quiet(6000, "lone_config_frames");

    // Report the drops of every frame
    foreach (entries[i]) begin
      if (!entries[i].arrived) continue;
      dropped = 0;
      for (int lane = 0; lane < LANES; lane++) dropped += int'(entries[i].received[8*lane +: 8]);
      $display("%0t lone_config_frames: frame %0d summary reports %0d dropped pairs", $time, entries[i].frame,
               dropped);
      if (dropped != 0) fail($sformatf("lone_config_frames: frame %0d dropped %0d pairs", entries[i].frame, dropped));
    end
  endtask

  function automatic bit frame_sent(int frame, logic [7:0] slices);
    for (int slice = 0; slice < LANES; slice++)
      if (slices[slice] && !queue_has(completed_frames[slice], frame)) return 1'b0;
    return 1'b1;
  endfunction

  // Recorded lane flags across a lane reset
  task automatic test_fe_reset_flags();
    summary_expect entry;
    summary_expect flagged;
    summary_expect held;
    summary_expect after;
    longint        beats_before;
    int            drop_lanes[2] = '{0, 4};
    lane_item      cleared[2];
    lane_item      counted[2];
    int            waited;

    // Format error on idle lane 2, then a lane reset before the next summary
    $display("%0t fe_reset_flags: frame 0", $time);
    push_frame_all(SHORT_WORDS, 100, 1'b1);
    push_markers_all(0);
    entry = expect_summary(0, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
    push_idle_all(GAP_CYCLES);
    wait_quiet(6000, "fe_reset_flags frame 0");
    $display("%0t fe_reset_flags: format error on lane 2, lane reset 500 cycles later", $time);
    push_raw(2, {2'b11, 2'b10, 12'h000, 32'h0});
    push_idle_all(500);
    drain_lanes();
    pulse_fe_reset(0.3);
    push_idle_all(50);
    push_frame_all(SHORT_WORDS, 100, 1'b1);
    push_markers_all(1);
    entry = expect_summary(1, 8'hFF, 8'h00, 8'h00, 8'h04, 1'b1);
    push_idle_all(GAP_CYCLES);
    wait_quiet(6000, "fe_reset_flags frame 1");

    // Marker 3 is held in every slice behind the export of frame 2, so lane 3's FIFO fills with slice words
    // to an unused address and drops its marker of frame 4
    $display("%0t fe_reset_flags: dp_ready low, lane 3 drops a marker", $time);
    push_frame_all(SHORT_WORDS, 100, 1'b1);
    drain_lanes();
    ready_pct = 0;
    push_markers_all(2);
    flagged = expect_summary(2, 8'hFF, 8'h00, 8'h08, 8'h00, 1'b1);
    push_idle_all(GAP_CYCLES);
    push_markers_all(3);
    entry = expect_summary(3, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
    push_idle_all(20);
    for (int i = 0; i < 16; i++) push_raw(3, slice_config_word('h7F, $urandom()));
    push_marker(3, 4, 1'b1);
    drain_lanes();
    beats_before = beats_seen;

    // Reset the lanes 400 cycles later, then release the output
    wait_core(400);
    if (dp_valid !== 1'b1) fail("fe_reset_flags: no beat waiting at the output while dp_ready is low");
    $display("%0t fe_reset_flags: lane reset with every lane idle", $time);
    pulse_fe_reset(0.3);
    wait_core(100);
    if (beats_seen != beats_before) fail("fe_reset_flags: beats moved while dp_ready was low");
    ready_pct = 100;
    wait_summaries(4000, "fe_reset_flags release");

    // Lane 3 closes frame 4 with its marker of frame 5
    push_idle_all(GAP_CYCLES);
    for (int lane = 0; lane < LANES; lane++) begin
      push_events(lane, SHORT_WORDS, 100, 1'b1);
      if (lane != 3) push_marker(lane, 4, 1'b0);
      else push_idle(lane, 1);
    end
    entry = expect_summary(4, 8'hFF, 8'h08, 8'h00, 8'h00, 1'b1);
    push_idle_all(GAP_CYCLES);
    push_frame_all(SHORT_WORDS, 100, 1'b1);
    push_markers_all(5);
    entry = expect_summary(5, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
    push_idle_all(GAP_CYCLES);
    wait_quiet(8000, "fe_reset_flags");
    if (!flagged.arrived || flagged.received[98 + 3] !== 1'b1)
      fail("fe_reset_flags: no summary after the lane reset flags lane 3 in control-dropped");

    // Lanes 0 and 4 overfill behind their markers of frame 6, and lane 7 keeps frame 6 open
    $display("%0t fe_reset_flags: drops on lanes 0 and 4 in frame 6, lane 7 without its marker", $time);
    for (int lane = 0; lane < LANES; lane++) begin
      push_events(lane, SHORT_WORDS, 100, 1'b1);
      if (lane != 7) push_marker(lane, 6, 1'b0);
      else push_idle(lane, 1);
    end
    held = expect_summary(6, 8'h7F, 8'h00, 8'h00, 8'h00, 1'b1);
    foreach (drop_lanes[i])
      cleared[i] = push_group(drop_lanes[i], event_word(2'b11, 9 + i, 1500 + 300 * i, 9 + i, 1510 + 300 * i), 40,
                              9 + i, 7, 1'b0);
    drain_lanes();
    waited = 0;
    while (!frame_sent(6, 8'h7F) && waited < 4000) begin
      @(negedge core_clk);
      waited++;
    end
    if (!frame_sent(6, 8'h7F)) fail("fe_reset_flags: slices 0 to 6 did not send frame 6");

    // Stall the output behind frame 7 of lanes 0 to 6, so that the summary of frame 6 will wait in the collector
    $display("%0t fe_reset_flags: dp_ready low, frame 7 on lanes 0 to 6", $time);
    ready_pct = 0;
    for (int lane = 0; lane < 7; lane++) begin
      push_events(lane, SHORT_WORDS, 100, 1'b1);
      push_marker(lane, 7, 1'b0);
    end
    after = expect_summary(7, 8'h7F, 8'h00, 8'h00, 8'h00, 1'b1);
    drain_lanes();
    wait_core(1200);
    if (dp_valid !== 1'b1) fail("fe_reset_flags: no beat waiting at the output before lane 7 is disabled");
    beats_before = beats_seen;

    // Disabling lane 7 completes frame 6, whose summary then waits behind the records of frame 7. The bench
    // does not look inside the engine, so the summary is taken as formed 280 cycles on, well after the
    // enable write has reached the collector.
    $display("%0t fe_reset_flags: lane 7 disabled, summary of frame 6 formed behind the stall", $time);
    push_raw(7, top_config_word('h000, 32'h0000_007F));
    drain_lanes();
    wait_fe(40);
    lane_enabled[7] = 1'b0;
    wait_core(200);
    $display("%0t fe_reset_flags: lane reset with every lane idle", $time);
    pulse_fe_reset(0.3);
    wait_core(100);

    // Overfill lanes 0 and 4 again behind markers of frame 8, which wait for the export of frame 7
    foreach (drop_lanes[i]) begin
      push_marker(drop_lanes[i], 8, 1'b0);
      counted[i] = push_group(drop_lanes[i], event_word(2'b11, 11 + i, 600 + 200 * i, 11 + i, 640 + 200 * i), 60,
                              11 + i, 7, 1'b1);
      after.drop_groups.push_back(counted[i]);
    end
    drain_lanes();
    wait_core(100);
    if (beats_seen != beats_before) fail("fe_reset_flags: beats moved while dp_ready was low");
    ready_pct = 100;
    wait_summaries(4000, "fe_reset_flags release after the drops");
    foreach (drop_lanes[i]) begin
      if (held.arrived && held.received[8 * drop_lanes[i] +: 8] !== 8'd0)
        fail($sformatf("fe_reset_flags: summary of frame 6 reports %0d dropped pairs on lane %0d after the %s",
                       held.received[8 * drop_lanes[i] +: 8], drop_lanes[i], "lane reset, expected 0"));
    end

    // Enable lane 7 again and close frames 8 and 9
    push_raw(7, top_config_word('h000, 32'h0000_00FF));
    drain_lanes();
    wait_fe(40);
    lane_enabled[7] = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == drop_lanes[0] || lane == drop_lanes[1]) begin
        push_idle(lane, SHORT_WORDS + 1);
      end else begin
        push_events(lane, SHORT_WORDS, 100, 1'b1);
        push_marker(lane, 8, 1'b0);
      end
    end
    entry = expect_summary(8, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
    push_idle_all(GAP_CYCLES);
    push_frame_all(SHORT_WORDS, 100, 1'b1);
    push_markers_all(9);
    entry = expect_summary(9, 8'hFF, 8'h00, 8'h00, 8'h00, 1'b1);
    push_idle_all(GAP_CYCLES);
    wait_quiet(8000, "fe_reset_flags drops");

    // Check that the pairs were really dropped, and counted from 0 after the reset
    foreach (drop_lanes[i]) begin
      int lost;
      if (!cleared[i].resolved || cleared[i].accepted > 11)
        fail($sformatf("fe_reset_flags: lane %0d kept %0d of 40 words before the reset, FIFO model expects 7 to 11",
                       drop_lanes[i], cleared[i].accepted));
      lost = counted[i].count - counted[i].accepted;
      if (!counted[i].resolved || counted[i].accepted > 11)
        fail($sformatf("fe_reset_flags: lane %0d kept %0d of 60 words after the reset, FIFO model expects 7 to 11",
                       drop_lanes[i], counted[i].accepted));
      else if (!after.arrived || int'(after.received[8 * drop_lanes[i] +: 8]) != lost)
        fail($sformatf("fe_reset_flags: summary of frame 7 reports %0d dropped pairs on lane %0d, %0d were lost %s",
                       after.received[8 * drop_lanes[i] +: 8], drop_lanes[i], lost, "after the reset"));
      $display("fe_reset_flags: lane %0d lost %0d pairs before the reset (reported %0d), %0d after it (reported %0d)",
               drop_lanes[i], cleared[i].count - cleared[i].accepted, held.received[8 * drop_lanes[i] +: 8], lost,
               after.received[8 * drop_lanes[i] +: 8]);
    end
  endtask

  function automatic void rule_clear();
    rule_pending = 1'b0;
    rule_frame = 0;
    rule_done = '0;
    rule_missing = '0;
    rule_next = 1'b0;
    rule_next_frame = 0;
    rule_next_done = '0;
    rule_beyond = '0;
    rule_summary_frame.delete();
    rule_summary_missing.delete();
  endfunction

  function automatic void rule_close();
    logic [7:0] enable;
    foreach (lane_enabled[lane]) enable[lane] = lane_enabled[lane];
    while (rule_pending && ((rule_done | ~enable) == 8'hFF)) begin
      rule_summary_frame.push_back(rule_frame);
      rule_summary_missing.push_back(rule_missing & enable);
      if (rule_next) begin
        rule_frame = rule_next_frame;
        rule_done = rule_next_done | rule_beyond;
        rule_missing = rule_beyond & ~rule_next_done;
      end else begin
        rule_pending = 1'b0;
        rule_done = '0;
        rule_missing = '0;
      end
      rule_next = 1'b0;
      rule_next_done = '0;
      rule_beyond = '0;
    end
  endfunction

  function automatic void rule_record(logic [127:0] head);
    int slice;
    int frame;
    slice = int'(head[125:123]);
    frame = int'(head[118:107]);

    // Note the order that the summary_order test aims at
    if (order_frame >= 0 && rule_last_head[86] && int'(rule_last_head[125:123]) == 0 &&
        int'(rule_last_head[118:107]) == order_frame && slice == 2 && frame == order_frame + 2 && head[86]) begin
      order_hits++;
      $display("%0t summary_order: slice 2's last record of frame %0d right after slice 0's last of frame %0d",
               $time, frame, order_frame);
    end
    rule_last_head = head;

    if (!rule_pending) begin
      rule_pending = 1'b1;
      rule_frame = frame;
    end
    if (frame == rule_frame) begin
      if (head[86]) rule_done[slice] = 1'b1;
    end else begin
      if (!rule_done[slice]) begin
        rule_done[slice] = 1'b1;
        rule_missing[slice] = 1'b1;
      end
      if (!rule_next) begin
        rule_next = 1'b1;
        rule_next_frame = frame;
      end
      if (frame == rule_next_frame) begin
        if (head[86]) rule_next_done[slice] = 1'b1;
      end else begin
        rule_beyond[slice] = 1'b1;
      end
    end
    rule_close();
  endfunction

  function automatic void rule_summary(logic [127:0] beat);
    summary_expect entry;
    int            frame;
    frame = int'(beat[125:114]);
    entry = new();
    entry.check_drops = 1'b0;
    entry.received = beat;
    entry.arrived = 1'b1;
    if (rule_summary_frame.size() == 0) begin
      fail($sformatf("summary of frame %0d while the rules have no complete frame", frame));
    end else begin
      entry.frame = rule_summary_frame.pop_front();
      entry.missing = rule_summary_missing.pop_front();
      if (frame != entry.frame || beat[113:106] != entry.missing)
        fail($sformatf("summary of frame %0d missing %02h, the rules give frame %0d missing %02h", frame,
                       beat[113:106], entry.frame, entry.missing));
    end
    summary_log.push_back(entry);
    if (beat[105:90] != '0 || beat[89:64] != '0)
      fail($sformatf("summary %h flags lanes or sets bits 89:64", beat));
  endfunction

  // Wait for every record and every summary that the rules give
  task automatic wait_rule_quiet(int limit_cycles, string what);
    int waited;
    waited = 0;
    drain_lanes();
    while ((records_due() || rule_summary_frame.size() != 0) && waited < limit_cycles) begin
      @(negedge core_clk);
      waited++;
    end
    if (records_due() || rule_summary_frame.size() != 0)
      fail($sformatf("%s: records or summaries still due after %0d cycles", what, limit_cycles));
  endtask

  function automatic void push_markers_except(int frame, int skip);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != skip) push_marker(lane, frame, 1'b0);
      else push_idle(lane, 1);
    end
  endfunction

  // Slice 0 is held a frame behind while slice 2, in the other half of the collector, runs two frames ahead.
  // Both export behind dp_ready low, so that on release the root alternates between them and slice 2's last
  // record of its frame can leave right after slice 0's record that completes the pending frame.
  task automatic test_summary_order();
    int ready_after[2] = '{100, 40};
    rule_check = 1'b1;
    rule_clear();
    for (int round = 0; round < 2; round++) begin
      int base;
      base = 220 + 10 * round;
      $display("%0t summary_order: round %0d, frames %0d to %0d, dp_ready %0d%% after the stall", $time, round,
               base, base + 3, ready_after[round]);

      // Slices 1 to 7 finish the pending frame and all but slice 2 the next one
      for (int lane = 1; lane < LANES; lane++) push_marker(lane, base, 1'b0);
      push_idle_all(GAP_CYCLES);
      for (int lane = 1; lane < LANES; lane++) begin
        if (lane != 2) push_marker(lane, base + 1, 1'b0);
      end
      wait_rule_quiet(4000, "summary_order setup");
      push_idle_all(GAP_CYCLES);
      drain_lanes();

      // Slice 0 closes the pending frame while slice 2 closes the frame after next, both behind a stall
      ready_pct = 0;
      order_frame = base;
      push_marker(0, base, 1'b0);
      push_idle(2, 2);
      push_marker(2, base + 2, 1'b0);
      drain_lanes();
      wait_core(1600);
      ready_pct = ready_after[round];
      wait_rule_quiet(4000, "summary_order release");
      ready_pct = 100;
      order_frame = -1;

      // Every slice catches up
      push_idle_all(GAP_CYCLES);
      push_marker(0, base + 1, 1'b0);
      push_idle_all(GAP_CYCLES);
      push_markers_except(base + 2, 2);
      push_idle_all(GAP_CYCLES);
      push_markers_all(base + 3);
      push_idle_all(GAP_CYCLES);
      wait_rule_quiet(6000, "summary_order catch-up");
    end
    if (order_hits == 0)
      fail("summary_order: no round gave slice 2's last record right after the record that completed the frame");
    $display("summary_order: %0d of 2 rounds gave the aimed order", order_hits);
    rule_check = 1'b0;
  endtask

  // Watchdog
  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // One process for each test, started by the main sequence after power-up. A run can name several tests,
  // separated by commas, which start one after another, each from a core and lane reset.
  string current_test = "";
  bit    test_ended = 1'b0;
  initial begin
    string name;
    name = "workload";
    wait (current_test == name);
    test_workload(4);
    test_ended = 1'b1;
  end
  initial begin
    string name;
    name = "dp_stall";
    wait (current_test == name);
    test_dp_stall();
    test_ended = 1'b1;
  end
  initial begin
    string name;
    name = "fe_fast";
    wait (current_test == name);
    test_fe_fast();
    test_ended = 1'b1;
  end
  initial begin
    string name;
    name = "overflow";
    wait (current_test == name);
    test_overflow();
    test_ended = 1'b1;
  end
  initial begin
    string name;
    name = "config";
    wait (current_test == name);
    test_config();
    test_ended = 1'b1;
  end
  initial begin
    string name;
    name = "missing_marker";
    wait (current_test == name);
    test_missing_marker();
    test_ended = 1'b1;
  end
  initial begin
    string name;
    name = "resets";
    wait (current_test == name);
    test_resets();
    test_ended = 1'b1;
  end
  initial begin
    string name;
    name = "random_start";
    wait (current_test == name);
    test_random_start();
    test_ended = 1'b1;
  end
  initial begin
    string name;
    name = "pressure";
    wait (current_test == name);
    test_pressure();
    test_ended = 1'b1;
  end
  initial begin
    string name;
    name = "frozen";
    wait (current_test == name);
    test_frozen();
    test_ended = 1'b1;
  end
  initial begin
    string name;
    name = "merge_release";
    wait (current_test == name);
    test_merge_release();
    test_ended = 1'b1;
  end
  initial begin
    string name;
    name = "long_frame";
    wait (current_test == name);
    test_long_frame();
    test_ended = 1'b1;
  end

  initial begin
    string name;
    name = "config_rate";
    wait (current_test == name);
    test_config_rate();
    test_ended = 1'b1;
  end
  initial begin
    string name;
    name = "top_write_rate";
    wait (current_test == name);
    test_top_write_rate();
    test_ended = 1'b1;
  end
  initial begin
    string name;
    name = "lone_config_frames";
    wait (current_test == name);
    test_lone_config_frames();
    test_ended = 1'b1;
  end
  initial begin
    string name;
    name = "summary_order";
    wait (current_test == name);
    test_summary_order();
    test_ended = 1'b1;
  end
  initial begin
    string name;
    name = "fe_reset_flags";
    wait (current_test == name);
    test_fe_reset_flags();
    test_ended = 1'b1;
  end
  function automatic void split_tests(string names, ref string tests[$]);
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        tests.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // Main sequence
  initial begin
    real   period;
    string tests[$];
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("period_ns=%f", period)) core_period_ns = period;
    fe_period_ns = 2.0 * core_period_ns;
    fe_fast = (test_name == "fe_fast");
    if ($value$plusargs("frame_words=%d", long_words)) ;
    if ($value$plusargs("frames=%d", long_frames)) ;
    if ($value$plusargs("growth=%d", long_growth)) ;
    measure_drops = $test$plusargs("measure");
    if (test_name == "long_frame") begin
      real words;
      words = real'(LONG_FIRST_WORDS);
      for (int frame = 0; frame < long_frames; frame++) words += real'(long_words) * (real'(long_growth) ** frame);
      watchdog_ns = 4.0 * fe_period_ns * (words + real'(long_frames * GAP_CYCLES)) + 100000.0;
    end
    void'($urandom(seed));
    fe_phase_ps = $urandom_range(int'(fe_period_ns * 1000.0) - 1);

    // Unstitched scan inputs must not matter in functional mode
    scan_in = {8'($urandom()), $urandom(), $urandom()};
    for (int lane = 0; lane < LANES; lane++) begin
      lane_popped[lane] = 0;
      lane_enabled[lane] = 1'b1;
      slice_model[lane] = new();
      collecting[lane] = 1'b0;
      collect_frame[lane] = 0;
      collect_mask[lane] = '0;
      collect_count[lane] = 0;
      drops_reported[lane] = 0;
      drops_expected[lane] = 0;
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        peak_time[lane][pixel] = $urandom_range(4095);
        peak_width[lane][pixel] = $urandom_range(2, 60);
      end
    end
    $display("%0t test %s seed %0d: core_clk %.3f ns, fe_clk %.3f ns at phase %0d ps", $time, test_name, seed,
             core_period_ns, fe_period_ns, fe_phase_ps);
    fork
      run_core_clock();
      run_fe_clock();
    join_none

    power_up(test_name == "random_start");

    // Run each test in a process of its own (above), so that the simulator
    // compiles each into a function of its own rather than one for all tests
    split_tests(test_name, tests);
    foreach (tests[i]) begin
      if (!(tests[i] inside {"workload", "dp_stall", "fe_fast", "overflow", "config", "missing_marker", "resets",
                             "random_start", "pressure", "frozen", "merge_release", "long_frame", "config_rate",
                             "top_write_rate", "summary_order", "fe_reset_flags", "lone_config_frames"})) begin
        fail($sformatf("unknown test %s", tests[i]));
        break;
      end
      if (i > 0) begin
        $display("%0t test %s done, resetting the engine for test %s", $time, tests[i-1], tests[i]);
        drain_lanes();
        ready_pct = 100;
        restart_models();
        power_up(1'b0);
      end
      test_ended = 1'b0;
      current_test = tests[i];
      wait (test_ended);
      current_test = "";
    end
    if (!measure_drops) check_drops();
    $display("%0t test %s: %0d records, %0d summaries, %0d errors", $time, test_name, records_seen, summaries_seen,
             error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
