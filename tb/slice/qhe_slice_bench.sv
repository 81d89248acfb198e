// Slice testbench body

module qhe_slice_bench #(
  parameter int SCAN_LANES = 2
) (
  output logic         core_clk,
  output logic         core_rst_n,
  output logic         ev_valid,
  input  logic         ev_ready,
  output logic [31:0]  ev_data,
  output logic [1:0]   ev_mask,
  output logic         ev_frame_end,
  output logic         cfg_valid,
  input  logic         cfg_ready,
  output logic [7:0]   cfg_addr,
  output logic [31:0]  cfg_data,
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [127:0] res_data,
  output logic         scan_en,
  output logic [7:0]   scan_in,
  input  logic [7:0]   scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  import qhe_model_pkg::*;

  localparam int UPDATE_LIMIT = (SCAN_LANES == 2) ? 540 : 280;
  localparam int SCAN_WORDS = (SCAN_LANES == 2) ? 512 : 256;

  // The last bank's clear starts after its scan and writes 256 words, so it ends this long after a marker at the earliest
  localparam int CLEAR_FLOOR = SCAN_WORDS + 256;
  localparam int RESET_CYCLES = 32;
  localparam int INIT_CYCLES = 256;
  localparam int RESET_LATENCY = 2;
  localparam int CLEAR_ALLOWANCE = 300;
  localparam int HOLD_WINDOW = 256;
  localparam int PRIORITY_LATENCY = 2;
  localparam int RECORD_BUFFER_BEATS = 0;
  localparam int STALL_LIMIT = 4000;
  localparam int ERROR_PRINTS = 60;
  localparam int KIND_PRINTS = 5;

  // Response ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_HALF = 2;
  localparam int READY_ALTERNATE = 3;
  localparam int READY_MOSTLY = 4;

  typedef struct {
    bit          marker;
    logic [31:0] data;
    logic [1:0]  mask;
    int          not_before;
    bit          frame_start;
    int          order;
  } event_item_t;

  typedef struct {
    logic [7:0]  addr;
    logic [31:0] data;
    int          not_before;
    int          order;
  } config_item_t;

  // Run options
  string test_name;
  int seed;
  real period_ns;
  int cycle_limit;
  bit trace;
  bit avoid_alternate;
  int trace_from = -1;
  int trace_to = -1;

  // Own random generator, so that every simulator sees the same stimulus
  longint unsigned random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    int unsigned word = random_word();
    return int'(word % int'(limit));
  endfunction

  // Sources and model
  event_item_t event_queue[$];
  config_item_t config_queue[$];
  qhe_slice_model model;

  int cycle = 0;
  int failures = 0;
  int notes = 0;
  int error_prints = 0;
  int failure_counts[string];
  int last_progress = 0;

  // Reset tracking
  int reset_remaining = RESET_CYCLES;
  int reset_fall = 0;
  int reset_release = 1 << 30;
  int reset_count = 0;
  bit init_pending = 1;
  bit first_reset_done = 0;

  // Port state
  bit event_presenting = 0;
  bit config_presenting = 0;
  int config_pending_since = 0;
  int event_gap_percent = 0;
  int config_gap_percent = 0;
  bit scramble_idle = 0;
  int ready_mode = READY_HIGH;
  bit previous_res_stalled = 0;
  logic [127:0] previous_res_data;

  // Update tracking
  int frame_number = 0;
  int markers_pending = 0;
  bit update_active = 0;
  int update_frame;
  int marker_arrival = 0;
  int marker_transfer = 0;
  bit marker_export_pending = 0;
  int offered_marker_arrival = 0;
  bit count_every_frame = 0;
  bit update_saw_low = 0;
  int last_update_end = -100000;
  bit first_slot_after_update = 0;
  int updates_done = 0;
  int worst_update = 0;
  int worst_waited_update = 0;
  int waited_frames = 0;
  int early_transfers = 0;
  int export_settled = 0;
  int previous_accept = -1;

  // Record checking
  int expected_frames[$];
  logic [127:0] expected_beats[$];
  bit [15:0] received_pixels = '0;
  int received_records = 0;
  bit beat1_due = 0;
  int beat1_pixel = 0;
  int lane_position[4];
  int records_checked = 0;
  logic [179:0] explicit_edges[int];
  int saturate_property[int];
  logic [127:0] received_head;
  int explicit_checked = 0;

  // Words in lane order: a word with a nonzero order waits for every lower one on the other port
  bit ordered_stream = 0;
  int stream_order = 0;

  // Port transfers logged for the slot measurements
  bit log_transfers = 0;
  int logged_cycles[$];
  bit logged_config[$];

  // Throughput over the traffic windows
  bit window_open = 0;
  int window_start = 0;
  int window_pairs = 0;
  int window_events = 0;
  int window_last_accept = 0;
  longint total_window_events = 0;
  longint total_window_cycles = 0;
  longint accepted_events = 0;

  // Report a failed check; printed rather than raised, because Verilator stops at the first $error.
  // Each kind of failure (its text without numbers) prints a few times and is counted at the end.
  function automatic string failure_kind(string text);
    string kind = "";
    for (int i = 0; i < text.len() && kind.len() < 48; i++) begin
      if ((text[i] < "0" || text[i] > "9") && !(text[i] == " " && kind.len() > 0 && kind[kind.len() - 1] == " ")) begin
        kind = {kind, string'(text[i])};
      end
    end
    return kind;
  endfunction

  function automatic void fail(string text);
    string kind = failure_kind(text);
    failures++;
    if (!failure_counts.exists(kind)) failure_counts[kind] = 0;
    failure_counts[kind]++;
    if (failure_counts[kind] <= KIND_PRINTS && error_prints < ERROR_PRINTS) begin
      $display("ERROR cycle %0d: %s", cycle, text);
      error_prints++;
    end
  endfunction

  function automatic void note(string text);
    notes++;
    if (notes <= 20) $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  // Decode beats for messages
  function automatic string edges_text(logic [179:0] edges, int first, int last);
    string text = "";
    for (int k = first; k <= last; k++) text = {text, $sformatf(" %0d", edges[12*(k-1) +: 12])};
    return text;
  endfunction

  function automatic string beat_text(logic [127:0] beat);
    logic [179:0] edges = '0;
    if (beat[127:126] == 2'b01) begin
      edges[83:0] = beat[83:0];
      return $sformatf("head pixel %0d frame %0d total %0d last %0d edges 1-7:%s", beat[122:119],
                       beat[118:107], beat[106:87], beat[86], edges_text(edges, 1, 7));
    end
    edges[179:84] = beat[95:0];
    return $sformatf("tail type %b edges 8-15:%s", beat[127:126], edges_text(edges, 8, 15));
  endfunction

  function automatic int outstanding_beats();
    return expected_beats.size() - 2 * received_records - int'(beat1_due);
  endfunction

  // Beats of frames before the one whose marker is being processed
  function automatic int older_beats();
    if (!update_active) return outstanding_beats();
    if (expected_frames.size() <= 1) return 0;
    return outstanding_beats() - 32;
  endfunction

  // Position of a pixel in its scan lane's order
  function automatic int lane_of(int pixel);
    return (SCAN_LANES == 2) ? pixel % 2 : pixel % 4;
  endfunction

  function automatic int position_of(int pixel);
    return (SCAN_LANES == 2) ? ((pixel >> 1) & 1) * 4 + (pixel >> 2) : pixel >> 2;
  endfunction

  // Flush bench state when the reset is asserted
  function automatic void flush_for_reset();
    event_queue.delete();
    config_queue.delete();
    model.reset();
    expected_frames.delete();
    expected_beats.delete();
    received_pixels = '0;
    received_records = 0;
    beat1_due = 0;
    update_active = 0;
    markers_pending = 0;
    event_presenting = 0;
    config_presenting = 0;
    window_open = 0;
    last_update_end = -100000;
    previous_accept = -1;
    previous_res_stalled = 0;
  endfunction

  // Close the throughput window of a frame at its marker
  function automatic void close_window();
    int length;
    if (!window_open || window_pairs == 0) begin
      window_open = 0;
      return;
    end
    length = window_last_accept + 1 - window_start;
    if (length < 2 * window_pairs) length = 2 * window_pairs;
    total_window_events += longint'(window_events);
    total_window_cycles += longint'(length);
    window_open = 0;
  endfunction

  // Marker transferred at the port
  function automatic void accept_marker(int frame);
    if (update_active) fail($sformatf("marker of frame %0d accepted during the update of frame %0d", frame,
                                      update_frame));
    marker_export_pending = outstanding_beats() > RECORD_BUFFER_BEATS;
    if (marker_export_pending) begin
      note($sformatf("marker of frame %0d taken at the port with %0d beats of the previous export unsent",
                     frame, outstanding_beats()));
    end
    close_window();
    model.marker(frame, expected_beats);
    expected_frames.push_back(frame);
    update_active = 1;
    update_frame = frame;
    marker_transfer = cycle;
    marker_arrival = offered_marker_arrival;
    update_saw_low = 0;
  endfunction

  // Update finished: the ports have reopened
  // The update counts from the marker's transfer edge to the edge that raised the ready, the one before this
  // sample, so a wait for bank room inside the slice is included. A marker that transfers within HOLD_WINDOW
  // cycles of the previous update's end, or before the previous frame's last record has left, can be held by
  // that frame's clear or export, so its frame is reported apart from the figure.
  function automatic void finish_update();
    int ready_edge = cycle - 1;
    int cycles = ready_edge - marker_transfer;
    int start = marker_transfer;
    int effective;
    bit held = marker_export_pending || marker_transfer < last_update_end + HOLD_WINDOW;
    if (SCAN_LANES == 4 && cycles >= 512) begin
      note($sformatf("update of frame %0d took %0d cycles, as a slice built with two scan lanes would", update_frame,
                     cycles));
    end
    if (previous_accept >= 0 && cycle - previous_accept < CLEAR_FLOOR + SCAN_WORDS) begin
      fail($sformatf("update of frame %0d done %0d cycles after the previous marker, before its clear and a scan could finish (%0d)",
                     update_frame, cycle - previous_accept, CLEAR_FLOOR + SCAN_WORDS));
    end
    previous_accept = marker_transfer;
    if (cycles < SCAN_WORDS) begin
      fail($sformatf("ev_ready back %0d cycles after the marker of frame %0d, before a scan of %0d words", cycles,
                     update_frame, SCAN_WORDS));
    end
    if (expected_frames.size() > 1 && outstanding_beats() - 32 > RECORD_BUFFER_BEATS) begin
      fail($sformatf("update of frame %0d done with %0d beats of the previous frame unsent", update_frame,
                     outstanding_beats() - 32));
    end
    if (held) begin
      if (marker_export_pending && export_settled > start) start = export_settled;
      if (last_update_end + HOLD_WINDOW > start) start = last_update_end + HOLD_WINDOW;
    end
    effective = ready_edge - start;
    if (effective > UPDATE_LIMIT) begin
      fail($sformatf("update of frame %0d took %0d cycles from %0d (marker offered %0d, transferred %0d, ready %0d), limit %0d",
                     update_frame, effective, start, marker_arrival, marker_transfer, ready_edge, UPDATE_LIMIT));
    end
    if (held && count_every_frame) begin
      fail($sformatf("frame %0d was sent within the previous frame's hold and is left out of the figure", update_frame));
    end
    if (held) begin
      waited_frames++;
      if (effective > worst_waited_update) worst_waited_update = effective;
      $display("frame %0d: update %0d cycles after the marker's transfer, %0d after the previous export and clear (marker offered %0d before its transfer)",
               update_frame, cycles, effective, marker_transfer - marker_arrival);
    end else begin
      if (cycles > worst_update) worst_update = cycles;
      $display("frame %0d: update %0d cycles after the marker's transfer (offered %0d before it)", update_frame,
               cycles, marker_transfer - marker_arrival);
    end
    update_active = 0;
    last_update_end = ready_edge;
    first_slot_after_update = 1;
    updates_done++;
    markers_pending--;
  endfunction

  // Properties of the saturation case that hold whatever the model says
  function automatic void check_property(logic [179:0] edges, int pixel);
    int key = expected_frames[0] * 16 + pixel;
    bit holds = 1;
    if (!saturate_property.exists(key)) return;
    explicit_checked++;
    for (int k = 2; k <= 15; k++) if (edges[12*(k-1) +: 12] <= edges[12*(k-2) +: 12]) holds = 0;
    if (saturate_property[key] == 1) begin
      // Upper edges stay among the ambient returns above the saturated bin at 2000..2015
      if (edges[12*13 +: 12] <= 2015 || edges[12*14 +: 12] >= 4080) holds = 0;
    end else begin
      // Threshold 8 meets 16 R = 8 S exactly in bin 0, threshold 9 in bin 200 at 3200..3215
      if (edges[12*7 +: 12] > 15 || edges[12*8 +: 12] < 3200 || edges[12*8 +: 12] > 3215) holds = 0;
    end
    if (!holds) fail($sformatf("frame %0d pixel %0d: saturation case fails with edges%s", expected_frames[0], pixel,
                               edges_text(edges, 1, 15)));
  endfunction

  // Check one response beat
  function automatic void check_beat(logic [127:0] beat);
    logic [127:0] expected;
    int pixel;
    int lane;
    int older_before = older_beats();
    if (expected_frames.size() == 0) begin
      fail($sformatf("beat with no record expected: %s", beat_text(beat)));
      return;
    end

    // Second beat of a record
    if (beat1_due) begin
      expected = expected_beats[2 * beat1_pixel + 1];
      if (beat !== expected) begin
        fail($sformatf("frame %0d pixel %0d beat 1 got %s, expected %s", expected_frames[0], beat1_pixel,
                       beat_text(beat), beat_text(expected)));
      end
      check_property({beat[95:0], received_head[83:0]}, beat1_pixel);
      beat1_due = 0;
      received_records++;
      records_checked++;
      if (received_records == 16) begin
        for (int i = 0; i < 32; i++) void'(expected_beats.pop_front());
        void'(expected_frames.pop_front());
        received_records = 0;
        received_pixels = '0;
      end
      if (older_before > RECORD_BUFFER_BEATS && older_beats() <= RECORD_BUFFER_BEATS) export_settled = cycle;
      return;
    end

    // First beat of a record
    if (beat[127:126] !== 2'b01) begin
      fail($sformatf("frame %0d: record head expected, got %s (raw %h)", expected_frames[0], beat_text(beat), beat));
      return;
    end
    pixel = int'(beat[122:119]);
    if (received_pixels[pixel]) fail($sformatf("frame %0d: second record of pixel %0d", expected_frames[0], pixel));
    if (received_pixels == '0) foreach (lane_position[i]) lane_position[i] = -1;
    expected = expected_beats[2 * pixel];
    expected[86] = (received_records == 15);
    if (beat !== expected) begin
      fail($sformatf("frame %0d pixel %0d beat 0 got %s, expected %s", expected_frames[0], pixel, beat_text(beat),
                     beat_text(expected)));
    end
    lane = lane_of(pixel);
    if (position_of(pixel) <= lane_position[lane]) begin
      fail($sformatf("frame %0d: record of pixel %0d after a later pixel of scan lane %0d", expected_frames[0], pixel,
                     lane));
    end
    lane_position[lane] = position_of(pixel);
    if (explicit_edges.exists(expected_frames[0] * 16 + pixel)) begin
      logic [179:0] edges = explicit_edges[expected_frames[0] * 16 + pixel];
      explicit_checked++;
      if (beat[83:0] !== edges[83:0] || expected_beats[2 * pixel + 1][95:0] !== edges[179:84]) begin
        fail($sformatf("frame %0d pixel %0d: worked example expects edges%s", expected_frames[0], pixel,
                       edges_text(edges, 1, 15)));
      end
    end
    received_pixels[pixel] = 1;
    received_head = beat;
    beat1_due = 1;
    beat1_pixel = pixel;
  endfunction

  // Feed an accepted event pair into the model
  function automatic void accept_pair(event_item_t item);
    if (item.mask[0]) model.event_in(int'(item.data[15:12]), int'(item.data[11:0]));
    if (item.mask[1]) model.event_in(int'(item.data[31:28]), int'(item.data[27:16]));
    accepted_events += longint'(item.mask[0]) + longint'(item.mask[1]);
    if (window_open) begin
      window_pairs++;
      window_events += int'(item.mask[0]) + int'(item.mask[1]);
      window_last_accept = cycle;
    end
  endfunction

  // Checks and transfers of the cycle that ends at this edge
  function automatic void check_cycle();
    bit event_fire;
    bit config_fire;
    bit res_fire;
    bit settling;
    bit quiet;
    string phase;
    event_item_t event_item;
    config_item_t config_item;

    settling = cycle >= reset_fall && cycle < reset_fall + RESET_LATENCY;
    quiet = cycle >= reset_fall + RESET_LATENCY && (core_rst_n !== 1'b1 || cycle < reset_release + INIT_CYCLES);

    // Control outputs known once reset has acted
    if (first_reset_done || cycle >= RESET_LATENCY) begin
      if ($isunknown(ev_ready)) fail("ev_ready is unknown");
      if ($isunknown(cfg_ready)) fail("cfg_ready is unknown");
      if ($isunknown(res_valid)) fail("res_valid is unknown");
      if (res_valid === 1'b1 && $isunknown(res_data)) fail("res_data is unknown while res_valid is high");
    end

    // No port accepts in reset or initialization
    if (quiet) begin
      phase = (core_rst_n !== 1'b1) ? "reset" : $sformatf("initialization (reset released at cycle %0d)", reset_release);
      assert (ev_ready === 1'b0)
      else fail($sformatf("ev_ready not low in %s", phase));
      assert (cfg_ready === 1'b0)
      else fail($sformatf("cfg_ready not low in %s", phase));
      assert (res_valid === 1'b0)
      else fail($sformatf("res_valid not low in %s", phase));
    end
    if (init_pending && core_rst_n === 1'b1 && cycle >= reset_release && ev_ready === 1'b1) begin
      $display("reset %0d: ports open %0d cycles after release", reset_count, cycle - reset_release);
      init_pending = 0;
      first_reset_done = 1;
    end

    event_fire = ev_valid === 1'b1 && ev_ready === 1'b1;
    config_fire = cfg_valid === 1'b1 && cfg_ready === 1'b1;
    res_fire = res_valid === 1'b1 && res_ready === 1'b1;
    if (event_fire || config_fire || res_fire) last_progress = cycle;
    if (trace_from >= 0 && cycle >= trace_from && cycle <= trace_to) begin
      $display("ports %0d: ev %b/%b end %b cfg %b/%b res %b/%b %h", cycle, ev_valid, ev_ready, ev_frame_end, cfg_valid,
               cfg_ready, res_valid, res_ready, res_data[127:96]);
    end
    if (trace && (event_fire || config_fire || res_fire)) begin
      $display("trace %0d: ev %b %b %h %b cfg %b %h %h res %b %h", cycle, event_fire, ev_frame_end, ev_data, ev_mask,
               config_fire, cfg_addr, cfg_data, res_fire, res_fire ? res_data : 128'h0);
    end

    // Transfers before reset has acted are lost with the state
    if (settling || core_rst_n !== 1'b1) begin
      if (event_fire && event_presenting) begin
        void'(event_queue.pop_front());
        event_presenting = 0;
      end
      if (config_fire && config_presenting) begin
        void'(config_queue.pop_front());
        config_presenting = 0;
      end
      previous_res_stalled = 0;
      return;
    end

    // Valid and ready on the response port
    if (previous_res_stalled && !quiet) begin
      if (res_valid !== 1'b1) fail("res_valid dropped before the beat was taken");
      else if (res_data !== previous_res_data) fail("res_data changed while res_ready was low");
    end
    previous_res_stalled = res_valid === 1'b1 && res_ready !== 1'b1;
    previous_res_data = res_data;

    // Update window; a waiting configuration word may reopen cfg_ready ahead of ev_ready
    if (update_active && cycle > marker_transfer) begin
      if (ev_ready !== 1'b1 && cfg_ready !== 1'b1) update_saw_low = 1;
      if ((ev_ready === 1'b1 || cfg_ready === 1'b1) && (update_saw_low || cycle >= marker_transfer + 2)) begin
        finish_update();
      end else if (cycle == marker_transfer + 1) begin
        if (event_fire || config_fire) begin
          early_transfers++;
          note("transfer in the cycle after the marker's acceptance");
        end
      end else begin
        if (cfg_ready !== 1'b0) fail($sformatf("cfg_ready high during the update of frame %0d", update_frame));
        if (event_fire) fail($sformatf("event port transfer during the update of frame %0d", update_frame));
      end
    end

    // Configuration and events never in one cycle, configuration first but for the first slot after an update
    if (event_fire && config_fire) fail("configuration and event words accepted in the same cycle");
    if (event_fire && config_presenting && cfg_valid === 1'b1 && !config_fire && !first_slot_after_update
        && cycle - config_pending_since >= PRIORITY_LATENCY) begin
      fail($sformatf("event accepted while a configuration word waits since cycle %0d", config_pending_since));
    end
    if (event_fire || config_fire) first_slot_after_update = 0;
    if (log_transfers && (event_fire || config_fire)) begin
      logged_cycles.push_back(cycle);
      logged_config.push_back(config_fire);
    end
    if (config_fire) begin
      if (!config_presenting) begin
        fail("configuration transfer without a word offered");
      end else begin
        config_item = config_queue.pop_front();
        config_presenting = 0;
        if (quiet) fail("configuration word accepted in reset or initialization");
        else model.config_write(int'(config_item.addr), config_item.data);
      end
    end
    if (event_fire) begin
      if (!event_presenting) begin
        fail("event transfer without a word offered");
      end else begin
        event_item = event_queue.pop_front();
        event_presenting = 0;
        if (quiet) fail("event word accepted in reset or initialization");
        else if (event_item.marker) accept_marker(int'(event_item.data[11:0]));
        else accept_pair(event_item);
      end
    end

    // Records
    if (res_fire && !quiet) check_beat(res_data);

    // Watchdogs
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      finish_run();
    end
    if ((event_queue.size() > 0 || config_queue.size() > 0 || update_active || expected_beats.size() > 0)
        && ready_mode != READY_LOW && cycle - last_progress > STALL_LIMIT && !quiet) begin
      fail($sformatf("watchdog: no transfer for %0d cycles (%0d event words, %0d configuration words, %0d beats waiting)",
                     STALL_LIMIT, event_queue.size(), config_queue.size(), outstanding_beats()));
      finish_run();
    end
  endfunction

  function automatic int next_order();
    if (!ordered_stream) return 0;
    stream_order++;
    return stream_order;
  endfunction

  // Lower-ordered word still waiting at the other port
  function automatic bit config_before(int order);
    return order > 0 && config_queue.size() > 0 && config_queue[0].order > 0 && config_queue[0].order < order;
  endfunction

  function automatic bit event_before(int order);
    return order > 0 && event_queue.size() > 0 && event_queue[0].order > 0 && event_queue[0].order < order;
  endfunction

  // Drive the ports for the next cycle
  function automatic void drive_cycle();
    int next = cycle + 1;
    event_item_t item;

    // Reset pulses
    if (reset_remaining > 0) begin
      if (core_rst_n === 1'b1) begin
        reset_fall = next;
        reset_release = 1 << 30;
        reset_count++;
        init_pending = 1;
        flush_for_reset();
        $display("reset %0d: core_rst_n low at cycle %0d for %0d cycles", reset_count, next, reset_remaining);
      end
      core_rst_n <= 1'b0;
      reset_remaining--;
    end else begin
      if (core_rst_n !== 1'b1) reset_release = next;
      core_rst_n <= 1'b1;
    end

    // Event port
    if (!event_presenting && event_queue.size() > 0 && event_queue[0].not_before <= next
        && !config_before(event_queue[0].order) && random_below(100) >= event_gap_percent) begin
      item = event_queue[0];
      event_presenting = 1;
      if (item.marker) offered_marker_arrival = next;
      if (item.frame_start) begin
        window_open = 1;
        window_start = next;
        window_pairs = 0;
        window_events = 0;
      end
    end
    if (event_presenting) begin
      item = event_queue[0];
      ev_valid <= 1'b1;
      ev_data <= item.data;
      ev_mask <= item.mask;
      ev_frame_end <= item.marker;
    end else begin
      ev_valid <= 1'b0;
      ev_data <= scramble_idle ? random_word() : 32'h0;
      ev_mask <= scramble_idle ? 2'(random_below(4)) : 2'b00;
      ev_frame_end <= scramble_idle ? random_below(2) == 1 : 1'b0;
    end

    // Configuration port
    if (!config_presenting && config_queue.size() > 0 && config_queue[0].not_before <= next
        && !event_before(config_queue[0].order) && random_below(100) >= config_gap_percent) begin
      config_presenting = 1;
      config_pending_since = next;
    end
    if (config_presenting) begin
      cfg_valid <= 1'b1;
      cfg_addr <= config_queue[0].addr;
      cfg_data <= config_queue[0].data;
    end else begin
      cfg_valid <= 1'b0;
      cfg_addr <= scramble_idle ? 8'(random_word()) : 8'h00;
      cfg_data <= scramble_idle ? random_word() : 32'h0;
    end

    // Response port
    case (ready_mode)
      READY_LOW: res_ready <= 1'b0;
      READY_HALF: res_ready <= random_below(2) == 1;
      READY_ALTERNATE: res_ready <= !res_ready;
      READY_MOSTLY: res_ready <= random_below(10) != 0;
      default: res_ready <= 1'b1;
    endcase
  endfunction

  // Clock
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk) begin
    check_cycle();
    drive_cycle();
    cycle++;
  end

  // Stimulus tasks, run on the falling edge so that the port process sees them in a fixed order
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_ports_open();
    @(negedge core_clk);
    while (init_pending || reset_remaining > 0) @(negedge core_clk);
  endtask

  task automatic wait_update_done();
    @(negedge core_clk);
    while (markers_pending > 0) @(negedge core_clk);
  endtask

  task automatic wait_events_taken();
    @(negedge core_clk);
    while (event_queue.size() > 0) @(negedge core_clk);
  endtask

  task automatic wait_config_taken();
    @(negedge core_clk);
    while (config_queue.size() > 0) @(negedge core_clk);
  endtask

  task automatic wait_idle();
    @(negedge core_clk);
    while (event_queue.size() > 0 || config_queue.size() > 0 || markers_pending > 0 || expected_beats.size() > 0
           || reset_remaining > 0 || init_pending) begin
      @(negedge core_clk);
    end
  endtask

  function automatic void push_pair(int pixel0, int time0, int pixel1, int time1, logic [1:0] mask,
                                    bit frame_start = 0, int not_before = 0);
    event_item_t item;
    item.marker = 0;
    item.data = {4'(pixel1), 12'(time1), 4'(pixel0), 12'(time0)};
    item.mask = mask;
    item.not_before = not_before;
    item.frame_start = frame_start;
    item.order = next_order();
    event_queue.push_back(item);
  endfunction

  function automatic void push_marker(logic [1:0] mask = 2'b00);
    event_item_t item;
    item.marker = 1;
    item.data = {20'h0, 12'(frame_number)};
    item.mask = mask;
    item.not_before = 0;
    item.frame_start = 0;
    item.order = next_order();
    event_queue.push_back(item);
    frame_number = (frame_number + 1) % 4096;
    markers_pending++;
  endfunction

  function automatic void push_config(int addr, logic [31:0] data, int not_before = 0);
    config_item_t item;
    item.addr = 8'(addr);
    item.data = data;
    item.not_before = not_before;
    item.order = next_order();
    config_queue.push_back(item);
  endfunction

  function automatic void push_set(edge_word_t w, int pixel, int slot);
    for (int i = 0; i < 8; i++) push_config('h08 + i, w[32*i +: 32]);
    push_config('h10, 32'(16 * slot + pixel));
  endfunction

  // Random strictly increasing set with derived or random shifts
  function automatic edge_word_t random_set(bit random_shifts);
    edge_word_t w = '0;
    int value = 0;
    int span;
    for (int k = 1; k <= 15; k++) begin
      span = (4095 - value - (15 - k)) / (16 - k);
      if (span < 1) span = 1;
      value = value + 1 + random_below(2 * span);
      if (value > 4080 + k) value = 4080 + k;
      w = with_edge(w, k, value);
    end
    w = with_derived_shifts(w);
    if (random_shifts) for (int s = 0; s < 16; s++) if (random_below(3) == 0) w = with_shift(w, s, random_below(16));
    return w;
  endfunction

  // Event sources: list of (pixel, timestamp) paired in order
  int list_pixels[$];
  int list_times[$];

  function automatic void list_event(int pixel, int t);
    list_pixels.push_back(pixel);
    list_times.push_back(t);
  endfunction

  // Send the listed events, one pair every two cycles when paced, else all at once
  task automatic send_list(bit paced, bit frame_start = 1);
    int pixel0;
    int time0;
    bit first = frame_start;
    while (list_pixels.size() > 0) begin
      pixel0 = list_pixels.pop_front();
      time0 = list_times.pop_front();
      if (list_pixels.size() > 0) push_pair(pixel0, time0, list_pixels.pop_front(), list_times.pop_front(), 2'b11, first);
      else push_random_partner(pixel0, time0, first);
      first = 0;
      if (paced) wait_cycles(2);
    end
  endtask

  // Random draws go one to a statement, because the language leaves the order of arguments open
  function automatic void push_random_pair(bit frame_start, int not_before);
    int pixel0 = random_below(16);
    int time0 = random_below(4096);
    int pixel1 = random_below(16);
    int time1 = random_below(4096);
    push_pair(pixel0, time0, pixel1, time1, 2'b11, frame_start, not_before);
  endfunction

  function automatic void push_random_partner(int pixel0, int time0, bit frame_start);
    int pixel1 = random_below(16);
    int time1 = random_below(4096);
    push_pair(pixel0, time0, pixel1, time1, 2'b01, frame_start);
  endfunction

  function automatic void push_random_commit(bit random_shifts);
    edge_word_t w = random_set(random_shifts);
    int pixel = random_below(16);
    int slot = random_below(2);
    push_set(w, pixel, slot);
  endfunction

  function automatic void list_uniform(int count);
    int pixel;
    for (int i = 0; i < count; i++) begin
      pixel = random_below(16);
      list_event(pixel, random_below(4096));
    end
  endfunction

  // Tests
  task automatic test_workload();
    int frames = 5;
    for (int f = 0; f < frames; f++) begin
      list_uniform(5000);
      send_list(1);
      push_marker();
      wait_cycles(600);
    end
  endtask

  // Last events of a frame to one bank in distinct words, so that its queue is full at the marker
  task automatic test_one_bank_tail();
    int bank;
    int pixel;
    int t;
    bit used[int];
    count_every_frame = 1;
    for (int f = 0; f < 6; f++) begin
      bank = f % 4;
      wait_update_done();
      list_uniform(1200);
      send_list(1);
      used.delete();
      for (int i = 0; i < 48; i++) begin
        do begin
          pixel = bank + 4 * random_below(4);
          t = random_below(4096);
        end while (used.exists(pixel * 64 + (fine_bin(model.pixels[pixel].current, t) >> 2)));
        used[pixel * 64 + (fine_bin(model.pixels[pixel].current, t) >> 2)] = 1;
        list_event(pixel, t);
      end
      send_list(0, 0);
      push_marker(2'(f));
      wait_cycles(600);
    end
  endtask

  // Narrow returns from the default set, then moved, plus returns at both ends of the range
  task automatic test_narrow_peak();
    logic [179:0] edges;
    int peak;
    for (int f = 0; f < 5; f++) begin
      wait_update_done();
      peak = (f < 2) ? 1000 : 1100;
      for (int n = 0; n < 16; n++) begin
        for (int p = 0; p < 16; p++) begin
          if (p < 8) list_event(p, peak + n % 4);
          else if (p < 12) list_event(p, 4095);
          else list_event(p, 0);
        end
      end
      for (int p = 0; p < 16; p++) begin
        for (int k = 1; k <= 15; k++) begin
          if (p < 8) begin
            if (f == 0) edges[12*(k-1) +: 12] = 12'(991 + k);
            else if (f == 1) edges[12*(k-1) +: 12] = 12'(999 + k);
            else if (f == 2) edges[12*(k-1) +: 12] = 12'(1014 + 16 * (k - 1));
            else edges[12*(k-1) +: 12] = 12'(1099 + k);
          end else if (p < 12) begin
            edges[12*(k-1) +: 12] = 12'((f == 0) ? 4079 + k : 4080 + k);
          end else begin
            edges[12*(k-1) +: 12] = 12'(k);
          end
        end
        explicit_edges[frame_number * 16 + p] = edges;
      end
      send_list(1);
      push_marker();
      wait_cycles(400);
    end
  endtask

  // Ambient pixel other than the two saturated ones
  function automatic int other_pixel();
    int pixel = random_below(14);
    return (pixel >= 5) ? pixel + 2 : pixel;
  endfunction

  function automatic void list_other_pixel();
    int pixel = other_pixel();
    list_event(pixel, random_below(4096));
  endfunction

  // One bin far past 65,535 with ambient, and two saturated bins that put threshold 8 exactly on the first
  task automatic test_saturate();
    for (int f = 0; f < 3; f++) begin
      wait_update_done();
      if (f == 0) begin
        saturate_property[frame_number * 16 + 6] = 1;
        saturate_property[frame_number * 16 + 5] = 2;

        // Pixel 6 loses about 34,000 events to the saturated bin, pixel 5 fills bin 0
        for (int n = 0; n < 100000; n++) begin
          list_event(6, 2000 + n % 16);
          if (n < 65600) list_event(5, n % 16);
          if (n % 4 == 0) list_event(6, random_below(4096));
          if (n % 64 == 0) list_other_pixel();
        end

        // Pixel 5 fills bin 200 up to the marker, so that saturating increments are queued at the freeze
        for (int n = 0; n < 65640; n++) begin
          list_event(5, 3200 + n % 16);
          if (n % 13 == 0) list_event(6, random_below(4096));
          if (n % 64 == 0) list_other_pixel();
        end
        for (int n = 0; n < 40; n++) list_event(5, 3200 + n % 16);
      end else begin
        list_uniform(2000);
      end
      send_list(0);
      push_marker();
      wait_cycles(600);
    end
  endtask

  // Event total and stored total of one pixel past 2^20 - 1, in 17 bins that each stay below 65,535
  task automatic test_totals();
    for (int f = 0; f < 2; f++) begin
      wait_update_done();
      if (f == 0) begin
        for (int n = 0; n < 1048600; n++) begin
          list_event(9, 240 * ((n / 256) % 17) + 5);
          if (n % 1024 == 0) list_other_pixel();
        end
      end else begin
        list_uniform(2000);
      end
      send_list(0);
      push_marker();
      wait_cycles(600);
    end
  endtask

  // Staging, commits, CONTROL and MIN_TOTAL, in traffic and in the gap
  task automatic test_config();
    edge_word_t w;
    int count;
    int pixel;
    int t;
    int j;

    // Frame 1: commits ordered against events in traffic
    push_config('h01, 32'd1);
    list_uniform(400);
    send_list(1);
    w = random_set(0);
    for (int i = 0; i < 8; i++) push_config('h08 + i, w[32*i +: 32]);
    wait_config_taken();

    // Commit lands inside a run of pixel 3 events, which the model splits exactly as accepted
    for (int n = 0; n < 24; n++) list_event(3, random_below(4096));
    send_list(0, 0);
    @(negedge core_clk);
    while (event_queue.size() > 6) @(negedge core_clk);
    push_config('h10, 32'h3);
    for (int n = 0; n < 24; n++) list_event(3, random_below(4096));
    send_list(0, 0);
    push_set(random_set(1), 4, 1);
    for (int n = 0; n < 40; n++) begin
      list_event(4, random_below(4096));
      pixel = random_below(16);
      list_event(pixel, random_below(4096));
    end
    send_list(0, 0);
    wait_events_taken();
    push_marker();

    // Words offered during the update must wait for it, and the configuration words go first after it
    @(negedge core_clk);
    while (!update_active) @(negedge core_clk);
    push_set(random_set(0), 7, 0);
    for (int n = 0; n < 16; n++) list_event(7, random_below(4096));
    send_list(0, 0);
    wait_update_done();

    // Frames 2 and 3: gap commits, an unordered set, then adaptation off
    w = default_set();
    w = with_edge(w, 3, 200);
    w = with_edge(w, 4, 100);
    w = with_shift(w, 3, 15);
    w = with_shift(w, 2, 0);
    push_set(w, 9, 0);
    push_set(random_set(1), 10, 1);
    push_set(random_set(1), 11, 0);
    list_uniform(600);
    for (int n = 0; n < 60; n++) list_event(9, random_below(400));
    send_list(1);
    push_marker();
    wait_update_done();
    push_config('h00, 32'hFFFF_FFFE);
    list_uniform(600);
    send_list(1);
    push_marker();
    wait_update_done();

    // Frame 4: MIN_TOTAL boundary with exact totals
    push_config('h00, 32'h8000_0003);
    push_config('h01, 32'hFFF0_012C);
    for (int p = 0; p < 16; p++) begin
      count = (p == 0) ? 299 : (p == 1) ? 300 : (p == 2) ? 301 : 200 + random_below(200);
      for (int n = 0; n < count; n++) list_event(p, random_below(4096));
    end
    for (int i = 0; i < list_pixels.size(); i++) begin
      j = random_below(list_pixels.size());
      pixel = list_pixels[i];
      t = list_times[i];
      list_pixels[i] = list_pixels[j];
      list_times[i] = list_times[j];
      list_pixels[j] = pixel;
      list_times[j] = t;
    end
    push_config('h02, random_word());
    push_config('h07, random_word());
    push_config('h11, random_word());
    push_config('h80, random_word());
    push_config('hFF, random_word());
    send_list(1);
    push_marker();
    wait_update_done();

    // Frame 5: MIN_TOTAL 0 acts as 1
    push_config('h01, 32'h0);
    list_event(1, 777);
    for (int n = 0; n < 300; n++) begin
      pixel = 2 + random_below(14);
      list_event(pixel, random_below(4096));
    end
    send_list(1);
    push_marker();
    wait_update_done();

    // Frame 6: configuration words mixed into full traffic
    push_config('h01, 32'h0000_0004);
    for (int n = 0; n < 600; n++) begin
      push_random_pair(n == 0, 0);
      if (n % 50 == 10) push_random_commit(n % 100 == 10);
      if (n % 80 == 0) push_config('h00, 32'(random_below(2)));
      if (n % 4 == 0) wait_cycles(2);
    end
    wait_events_taken();
    push_marker();
    wait_update_done();
    push_config('h00, 32'h1);
    list_uniform(300);
    send_list(1);
    push_marker();
  endtask

  // Unmapped writes in the configuration run
  localparam int RATE_FILLERS = 6;

  // Pairs that spread over the four banks
  function automatic void push_spread_pairs(int count);
    int time0;
    int time1;
    for (int i = 0; i < count; i++) begin
      time0 = random_below(4096);
      time1 = random_below(4096);
      push_pair((2 * i) % 16, time0, (2 * i + 1) % 16, time1, 2'b11);
    end
  endfunction

  // Widest gap between logged transfers of the given ports, or 0 when none was seen
  function automatic int widest_gap(bit from_config, bit to_config, output int count);
    int widest = 0;
    count = 0;
    for (int i = 1; i < logged_cycles.size(); i++) begin
      if (logged_config[i - 1] == from_config && logged_config[i] == to_config) begin
        count++;
        if (logged_cycles[i] - logged_cycles[i - 1] > widest) widest = logged_cycles[i] - logged_cycles[i - 1];
      end
    end
    return widest;
  endfunction

  task automatic test_config_rate();
    edge_word_t sets[16];
    logic [179:0] edges;
    int fillers[RATE_FILLERS] = '{'h02, 'h07, 'h11, 'h20, 'h80, 'hFF};
    int words;
    int first_offer;
    int span;
    int limit;
    int widest;
    int count;
    int gap_event_event;
    int gap_event_config;
    int gap_config_config;
    int gap_config_event;
    int lone_event_config;
    int lone_config_event;
    int lone_index;
    int run_pairs = 40;

    // Load all 16 current sets in one run, with writes to unmapped addresses among the staging words
    for (int p = 0; p < 16; p++) sets[p] = random_set(p % 2);
    logged_cycles.delete();
    logged_config.delete();
    log_transfers = 1;
    for (int p = 0; p < 16; p++) begin
      for (int i = 0; i < 8; i++) begin
        push_config('h08 + i, sets[p][32*i +: 32]);
        if (i == 3 && p % 3 == 0) push_config(fillers[p / 3], random_word());
      end
      push_config('h10, 32'(p));
    end
    words = config_queue.size();
    @(negedge core_clk);
    first_offer = config_pending_since;
    wait_config_taken();
    log_transfers = 0;

    // Check the rate of one word per two cycles
    span = logged_cycles[logged_cycles.size() - 1] - first_offer + 1;
    limit = 2 * words + 4;
    widest = widest_gap(1, 1, count);
    $display("config_rate: %0d configuration words in %0d cycles from the first offer to the last transfer, widest gap %0d cycles",
             words, span, widest);
    if (logged_cycles.size() != words || count != words - 1) begin
      fail($sformatf("configuration run logged %0d transfers, %0d of them after another configuration word, for %0d words",
                     logged_cycles.size(), count, words));
    end
    if (span > limit) begin
      fail($sformatf("configuration run of %0d words took %0d cycles, limit %0d (one word per two cycles), widest gap %0d",
                     words, span, limit, widest));
    end

    // Check the sets in order: pixels 8 to 15 get no events, so their records carry the committed edges
    for (int p = 8; p < 16; p++) begin
      for (int k = 1; k <= 15; k++) edges[12*(k-1) +: 12] = 12'(edge_of(sets[p], k));
      explicit_edges[frame_number * 16 + p] = edges;
    end
    for (int n = 0; n < 400; n++) list_event(random_below(8), random_below(4096));
    send_list(1);
    push_marker();
    wait_update_done();

    // Slot costs at the changes of port, in lane order: events, a set, events, one unmapped write, events
    wait_cycles(HOLD_WINDOW);
    logged_cycles.delete();
    logged_config.delete();
    ordered_stream = 1;
    log_transfers = 1;
    push_spread_pairs(run_pairs);
    push_set(random_set(1), 9, 0);
    push_spread_pairs(run_pairs);
    lone_index = 2 * run_pairs + 9;
    push_config('h40, random_word());
    push_spread_pairs(run_pairs);
    push_marker();
    ordered_stream = 0;
    wait_events_taken();
    log_transfers = 0;
    gap_event_event = widest_gap(0, 0, count);
    gap_event_config = widest_gap(0, 1, count);
    gap_config_config = widest_gap(1, 1, count);
    gap_config_event = widest_gap(1, 0, count);
    lone_event_config = logged_cycles[lone_index] - logged_cycles[lone_index - 1];
    lone_config_event = logged_cycles[lone_index + 1] - logged_cycles[lone_index];
    if (!logged_config[lone_index] || logged_config[lone_index - 1] || logged_config[lone_index + 1]) begin
      fail("slot log out of step with the lane order");
    end
    $display("config_rate: widest gaps in traffic: event to event %0d, event to configuration %0d, configuration to configuration %0d, configuration to event %0d cycles",
             gap_event_event, gap_event_config, gap_config_config, gap_config_event);
    if (gap_config_config > 2) begin
      fail($sformatf("configuration words in traffic came %0d cycles apart, more than one word per two cycles",
                     gap_config_config));
    end
    $display("config_rate: a lone configuration word between events takes %0d slots (%0d cycles from the event before, %0d to the event after)",
             (lone_event_config + lone_config_event) / 2 - 1, lone_event_config, lone_config_event);
    wait_update_done();
  endtask

  // Lone configuration words in a stream of event words
  localparam int LONE_EVENTS = 820;
  localparam int LONE_SPACING = 20;
  localparam int LONE_ADDRESS = 'h40;
  localparam int LONE_EXTRA_LIMIT = 4;

  // Send one stream in lane order and measure it from the first transfer to the end of the last slot
  task automatic send_lone_stream(bit with_config, output int cycles, output int words);
    int expected_words = LONE_EVENTS + (with_config ? LONE_EVENTS / LONE_SPACING : 0);
    int spacing = with_config ? LONE_SPACING + 1 : 0;

    // Queue the stream
    logged_cycles.delete();
    logged_config.delete();
    ordered_stream = 1;
    log_transfers = 1;
    for (int group = 0; group < LONE_EVENTS / LONE_SPACING; group++) begin
      push_spread_pairs(LONE_SPACING);
      if (with_config) push_config(LONE_ADDRESS, random_word());
    end
    ordered_stream = 0;
    wait_events_taken();
    wait_config_taken();
    log_transfers = 0;

    // Check the lane order of the transfers
    words = logged_cycles.size();
    if (words != expected_words) begin
      fail($sformatf("%0d transfers logged for %0d words", words, expected_words));
    end
    for (int i = 0; i < words; i++) begin
      if (logged_config[i] != (spacing > 0 && i % spacing == spacing - 1)) begin
        fail($sformatf("transfer %0d at cycle %0d on the wrong port for the lane order", i,
                       logged_cycles[i]));
      end
    end
    cycles = (words > 0) ? logged_cycles[words - 1] - logged_cycles[0] + 2 : 0;
  endtask

  task automatic test_lone_config();
    int alone_cycles;
    int alone_words;
    int mixed_cycles;
    int mixed_words;
    int lone_words = LONE_EVENTS / LONE_SPACING;
    int extra;

    // Measure events alone, then with a lone word after every group
    $display("lone_config: %0d event words alone", LONE_EVENTS);
    send_lone_stream(0, alone_cycles, alone_words);
    $display("lone_config: %0d event words alone in %0d cycles", alone_words, alone_cycles);
    if (alone_cycles != 2 * LONE_EVENTS) begin
      fail($sformatf("%0d event words alone took %0d cycles, expected %0d at one word per two cycles",
                     alone_words, alone_cycles, 2 * LONE_EVENTS));
    end
    wait_cycles(20);
    $display("lone_config: %0d event words with a write to 0x%02h after every %0d", LONE_EVENTS, LONE_ADDRESS,
             LONE_SPACING);
    send_lone_stream(1, mixed_cycles, mixed_words);
    extra = mixed_cycles - alone_cycles;
    $display("lone_config: %0d words with %0d lone configuration words in %0d cycles, %0d cycles over events alone, %0.2f cycles a lone word",
             mixed_words, lone_words, mixed_cycles, extra, real'(extra) / real'(lone_words));
    if (extra > LONE_EXTRA_LIMIT * lone_words) begin
      fail($sformatf("%0d lone configuration words cost %0d cycles over events alone, limit %0d (%0d a word)",
                     lone_words, extra, LONE_EXTRA_LIMIT * lone_words, LONE_EXTRA_LIMIT));
    end

    // Check the binned events in the records
    push_marker();
    wait_update_done();
  endtask

  // Response port held low across frames
  task automatic test_res_stall();
    list_uniform(800);
    send_list(1);
    push_marker();
    wait_update_done();
    ready_mode = READY_LOW;
    list_uniform(800);
    send_list(1);
    push_marker();
    wait_cycles(400);
    push_marker();
    wait_cycles(1200);
    ready_mode = READY_HIGH;
    wait_update_done();

    // An empty frame right behind a marker waits for the clear, and the frame after it counts from zero
    for (int n = 0; n < 3; n++) begin
      list_uniform(600);
      send_list(0);
      push_marker();
      push_marker();
      list_uniform(200 + 200 * n);
      send_list(0);
      push_marker();
      wait_update_done();
    end

    // Response ready toggling every cycle, then at random
    ready_mode = READY_ALTERNATE;
    list_uniform(800);
    send_list(1);
    push_marker();
    wait_update_done();
    wait_cycles(20);
    ready_mode = READY_HALF;
    list_uniform(400);
    send_list(1);
    push_marker();
    wait_update_done();
    wait_cycles(5);
    ready_mode = READY_HIGH;
  endtask

  // Core reset alone at its minimum length, in traffic and in an update
  task automatic reset_pulse(bit access_after);
    @(negedge core_clk);
    reset_remaining = RESET_CYCLES;
    @(negedge core_clk);
    while (reset_remaining > 0) @(negedge core_clk);
    if (access_after) begin
      push_random_pair(0, cycle + 1);
      push_config('h01, 32'd2, cycle + 1);
    end
    wait_ports_open();
  endtask

  task automatic test_resets();
    // In full traffic
    list_uniform(2000);
    fork
      send_list(1);
      begin
        wait_cycles(900);
        reset_pulse(1);
      end
    join
    list_uniform(400);
    send_list(1);
    push_marker();
    wait_update_done();

    // During an edge update, after non-default configuration
    push_config('h00, 32'h0);
    push_set(random_set(1), 5, 0);
    list_uniform(600);
    send_list(1);
    push_marker();
    @(negedge core_clk);
    while (!update_active) @(negedge core_clk);
    wait_cycles(100);
    reset_pulse(1);
    list_uniform(600);
    send_list(1);
    push_marker();
    wait_update_done();

    // With records waiting on a stalled response port
    wait_idle();
    ready_mode = READY_LOW;
    list_uniform(300);
    send_list(1);
    push_marker();
    wait_update_done();
    wait_cycles(30);
    reset_pulse(0);
    ready_mode = READY_HIGH;
    list_uniform(600);
    send_list(1);
    push_marker();
  endtask

  // Random mix of traffic shapes, response stalls, configuration and frame lengths
  task automatic test_random();
    int shape;
    int count;
    int bank;
    int peak;
    int pixel0;
    int pixel1;
    int time0;
    int time1;
    logic [1:0] mask;
    scramble_idle = 1;
    for (int f = 0; f < 14; f++) begin
      shape = random_below(8);
      count = (random_below(6) == 0) ? random_below(8) : 100 + random_below(1500);
      bank = random_below(4);
      peak = random_below(4096);
      event_gap_percent = (random_below(3) == 0) ? random_below(60) : 0;
      ready_mode = random_below(5);
      if (ready_mode == READY_LOW) ready_mode = READY_MOSTLY;
      if (ready_mode == READY_ALTERNATE && avoid_alternate) ready_mode = READY_HALF;
      for (int n = 0; n < count; n++) begin
        case (shape)
          2: begin
            pixel0 = random_below(16);
            time0 = (peak + random_below(8)) % 4096;
          end
          3: begin
            pixel0 = bank + 4 * random_below(4);
            time0 = random_below(4096);
          end
          4: begin
            pixel0 = random_below(2);
            time0 = (random_below(64) == 0) ? random_below(4096) : (peak + random_below(3)) % 4096;
          end
          5: begin
            pixel0 = random_below(16);
            time0 = (random_below(2) == 0) ? random_below(4) : 4092 + random_below(4);
          end
          6: begin
            pixel0 = random_below(16);
            time0 = edge_of(model.pixels[pixel0].current, 1 + random_below(15));
            time0 = time0 - random_below(2);
          end
          default: begin
            pixel0 = random_below(16);
            time0 = random_below(4096);
          end
        endcase
        list_event(pixel0, time0);
      end
      while (list_pixels.size() > 0) begin
        pixel0 = list_pixels.pop_front();
        time0 = list_times.pop_front();
        mask = (random_below(8) == 0) ? 2'(random_below(4)) : 2'b11;
        if (time0 < 0) time0 = 0;
        if (list_pixels.size() > 0) begin
          pixel1 = list_pixels.pop_front();
          time1 = list_times.pop_front();
          if (time1 < 0) time1 = 0;
          push_pair(pixel0, time0, pixel1, time1, mask, event_queue.size() == 0);
        end else begin
          push_random_partner(pixel0, time0, 0);
        end
        if (random_below(4) != 0) wait_cycles(2);
      end
      if (random_below(4) == 0) begin
        push_random_commit(random_below(2) == 1);
      end
      push_marker(2'(random_below(4)));
      if (random_below(3) == 0) wait_cycles(random_below(300));
      else wait_update_done();

      // Configuration in the gap
      if (random_below(2) == 0) begin
        for (int n = random_below(3); n > 0; n--) push_random_commit(random_below(2) == 1);
        if (random_below(4) == 0) push_config('h00, random_word());
        if (random_below(4) == 0) push_config('h01, 32'(random_below(4) == 0 ? random_below(2000) : random_below(40)));
        if (random_below(4) == 0) begin
          pixel0 = random_below(256);
          push_config(pixel0, random_word());
        end
      end
      config_gap_percent = random_below(2) * 30;
      if (random_below(2) == 0) wait_cycles(random_below(700));
    end
    event_gap_percent = 0;
    config_gap_percent = 0;
    ready_mode = READY_HIGH;
  endtask

  // First timestamp of fine bin b of a pixel's current set, or -1 when no timestamp falls in it
  function automatic int time_of_bin(int pixel, int bin);
    edge_word_t w = model.pixels[pixel].current;
    int t = bin_low(w, bin);
    if (t < 0 || t > 4095 || t > bin_high(w, bin) || fine_bin(w, t) != bin) return -1;
    return t;
  endfunction

  // Random non-empty bin of a pixel's current set with a given count position in its word, or -1
  function automatic int random_bin(int pixel, int count);
    int choices[$];
    for (int b = count; b < 256; b += 4) if (time_of_bin(pixel, b) >= 0) choices.push_back(b);
    if (choices.size() == 0) return -1;
    return choices[random_below(choices.size())];
  endfunction

  // Event of a bank in a word not used yet in this tail, away from one pixel
  function automatic void list_fresh_word(int bank, int avoid_pixel, ref bit used[int]);
    int pixel;
    int bin;
    int t;
    do begin
      pixel = bank + 4 * random_below(4);
      bin = random_below(256);
      t = time_of_bin(pixel, bin);
    end while (t < 0 || pixel == avoid_pixel || used.exists(pixel * 64 + bin / 4));
    used[pixel * 64 + bin / 4] = 1;
    list_event(pixel, t);
  endfunction

  // Freeze one word in a chosen queue entry with five increments of one count. Its first event follows
  // `lead` fresh words of its bank, so that it takes entry 1 after one and entry 2 after three, and the lower
  // entries keep it from issuing. Its last four events reach the bank after the marker and merge into it.
  task automatic frozen_tail(int pixel, int bin, int lead);
    bit used[int];
    int bank = pixel % 4;
    int t = time_of_bin(pixel, bin);
    used[pixel * 64 + bin / 4] = 1;
    wait_events_taken();
    wait_cycles(24);
    while (cycle < last_update_end + CLEAR_ALLOWANCE) @(negedge core_clk);
    for (int i = 0; i < lead; i++) list_fresh_word(bank, pixel, used);
    list_event(pixel, t);
    if (list_pixels.size() % 2 == 1) list_fresh_word(bank, pixel, used);
    for (int i = 0; i < 4; i++) list_event(pixel, t);
    send_list(0, 0);
    push_marker();
  endtask

  // Bursts of fresh words to one bank at full rate right before the marker, so that the queue is full when
  // it freezes, over stored totals small enough that every increment moves an edge
  localparam int BURST_EVENTS = 32;

  // Fresh words that put a saturated word of pixel 0 into entry 6 of bank 0 (seen in a probe of the queue)
  localparam int ENTRY6_LEAD = 11;

  task automatic test_full_queue();
    logic [179:0] edges;
    bit           used[int];
    int           pixel;
    int           bin;
    int           t;
    count_every_frame = 1;
    push_config('h01, 32'd1);
    wait_config_taken();

    $display("full_queue: bursts of %0d fresh words to each bank", BURST_EVENTS);
    for (int f = 0; f < 8; f++) begin
      used.delete();
      wait_events_taken();
      wait_cycles(24);
      while (cycle < last_update_end + CLEAR_ALLOWANCE) @(negedge core_clk);
      for (int i = 0; i < BURST_EVENTS; i++) list_fresh_word(f % 4, -1, used);
      send_list(0, 0);
      push_marker();
      wait_update_done();
    end

    // Each cold word takes the lowest free entry just before the bank's port frees, so the hot word is never
    // read and freezes with all 8 of its count's increments. Leads of 0 to 6 pairs put it in entries 1 to 7.
    $display("full_queue: a count of bank 0 frozen with 8 increments in entries 1 to 7");
    for (int lead = 0; lead < 7; lead++) begin
      do begin
        pixel = 4 * random_below(4);
        bin = random_bin(pixel, 3);
      end while (bin < 0);
      t = time_of_bin(pixel, bin);
      used.delete();
      used[pixel * 64 + bin / 4] = 1;
      wait_events_taken();
      wait_cycles(24);
      while (cycle < last_update_end + CLEAR_ALLOWANCE) @(negedge core_clk);
      for (int i = 0; i < 2 * lead; i++) list_fresh_word(0, pixel, used);
      for (int i = 0; i < 4; i++) begin
        list_fresh_word(0, pixel, used);
        list_event(pixel, t);
      end
      for (int i = 0; i < 4; i++) list_event(pixel, t);
      send_list(0, 0);
      push_marker();
      wait_update_done();
    end

    // The probe of the frozen entry must read pixel 0's saturated word, not pixel 4's beside it. The reset set
    // goes back first, because the small frames above leave bins that no timestamp reaches.
    $display("full_queue: saturated word frozen in entry 6 of bank 0");
    push_set(default_set(), 0, 0);
    wait_config_taken();
    for (int k = 1; k <= 15; k++) edges[12*(k-1) +: 12] = 12'(k);
    explicit_edges[frame_number * 16] = edges;
    for (int n = 0; n < 65560; n++) begin
      list_saturated_pixel(0, n);
      if (n % 8 == 0) list_event(5 + 4 * random_below(3), random_below(4096));
    end
    send_list(0);
    frozen_tail(0, 0, ENTRY6_LEAD);
    wait_update_done();
  endtask

  // Saturate bin 0 of a pixel and size the rest of its stored total so that threshold 15 meets 16 R = 15 S
  // exactly in bin 0 (S = 16 * 65535 / 15 = 69,904). Every threshold then crosses in bin 0, which gives
  // edges 1 to 15, and one increment wrongly stored for the frozen saturated word moves edge 15.
  function automatic void list_saturated_pixel(int pixel, int n);
    if (n < 65560) list_event(pixel, time_of_bin(pixel, 0));
    if (n < 69904 - 65535) list_event(pixel, time_of_bin(pixel, 1 + n % 255));
  endfunction

  // Release the response port this many cycles after a marker's acceptance, so that the read-back of the
  // waiting sets meets a pair of scan-lane writes (every 64 cycles from about 72 cycles after acceptance)
  int release_delays[4] = '{190, 197, 252, 318};

  // Frozen queue entries, stored totals, placement corners, export reads and held commits
  task automatic test_corners();
    edge_word_t w;
    logic [179:0] edges;
    int pixel;
    int bin;
    int t;

    // Saturated word of bank 3 frozen in entry 2, and an event total past 65,536
    $display("corners: saturated word frozen in entry 2 of bank 3, event total of pixel 10 past 2^16");
    for (int k = 1; k <= 15; k++) edges[12*(k-1) +: 12] = 12'(k);
    explicit_edges[frame_number * 16 + 3] = edges;
    for (int n = 0; n < 65600; n++) begin
      list_saturated_pixel(3, n);
      list_event(10, (n * 37) % 4096);
    end
    send_list(0);
    frozen_tail(3, 0, 3);
    wait_update_done();

    // Saturated word of pixel 0 frozen in entry 1 of bank 0, whose address differs from pixel 4's in bit 6
    $display("corners: saturated word frozen in entry 1 of bank 0");
    explicit_edges[frame_number * 16] = edges;
    for (int n = 0; n < 65560; n++) begin
      list_saturated_pixel(0, n);
      if (n % 8 == 0) list_event(5 + 4 * random_below(3), random_below(4096));
    end
    send_list(0);
    frozen_tail(0, 0, 1);
    wait_update_done();

    // Frozen entries of every bank with five increments of one count, over a small stored total
    $display("corners: frozen entries with several increments in every bank");
    for (int f = 0; f < 8; f++) begin
      do begin
        pixel = (f % 4) + 4 * random_below(4);
        bin = random_bin(pixel, (f < 4) ? 3 : random_below(4));
      end while (bin < 0);
      for (int n = 0; n < 40; n++) begin
        t = time_of_bin(pixel, 6 * n + 1);
        if (t >= 0) list_event(pixel, t);
      end
      list_uniform(300);
      send_list(1);
      frozen_tail(pixel, bin, (f < 4) ? 3 : 1);
      wait_update_done();
    end

    // Placement in a cut bin, where the candidates are clamped to its top, and in a bin of shift 5, where the
    // rank moves the candidate by 2, on pixels of both scan lanes
    $display("corners: placement in a cut bin and in a bin of 32 timestamps");
    w = default_set();
    w = with_edge(w, 4, 1000);
    w = with_edge(w, 5, 1002);
    push_set(w, 0, 0);
    push_set(w, 1, 0);
    w = '0;
    for (int k = 1; k <= 15; k++) w = with_edge(w, k, 512 + 250 * (k - 1));
    w = with_derived_shifts(w);
    push_set(w, 2, 0);
    push_set(w, 3, 0);
    wait_config_taken();
    for (int n = 0; n < 64; n++) begin
      list_event(n % 2, 1000);
      list_event(2 + n % 2, 40);
      pixel = 4 + random_below(12);
      list_event(pixel, random_below(4096));
    end
    send_list(1);
    for (int p = 0; p < 4; p++) begin
      for (int k = 1; k <= 15; k++) edges[12*(k-1) +: 12] = 12'((p < 2) ? 999 + k : 30 + 2 * k);
      explicit_edges[frame_number * 16 + p] = edges;
    end
    push_marker();
    wait_update_done();

    // Export reads of sets that found both record slots full, racing the scan lanes' writes
    $display("corners: export reads racing the scan lanes' writes");
    for (int f = 0; f < 4; f++) begin
      list_uniform(400);
      send_list(1);
      push_marker();
      @(negedge core_clk);
      while (!update_active) @(negedge core_clk);
      ready_mode = READY_LOW;
      wait_cycles(release_delays[f]);
      ready_mode = READY_HIGH;
      wait_update_done();
    end

    // Commit held while sets of the update wait for export, then events binned with the committed set
    $display("corners: commit held behind export reads");
    for (int f = 0; f < 2; f++) begin
      list_uniform(400);
      send_list(1);
      push_marker();
      @(negedge core_clk);
      while (!update_active) @(negedge core_clk);
      ready_mode = READY_LOW;
      wait_update_done();
      pixel = 6 + 3 * f;
      push_set(random_set(f), pixel, 0);
      wait_cycles(60);
      ready_mode = READY_HIGH;
      for (int n = 0; n < 200; n++) list_event((n % 2 == 0) ? pixel : random_below(16), random_below(4096));
      send_list(1);
      push_marker();
      wait_update_done();
    end
  endtask

  // End of a run
  function automatic void finish_run();
    $display("FIGURE edge_update_cycles %0d", worst_update);
    $display("FIGURE scan_lanes %0d", SCAN_LANES);
    // A queue of 8 entries stalls about once in 2e7 uniform events, so a run of 25,000 should see no stall
    if (test_name == "workload") begin
      if (total_window_cycles == 0) fail("workload measured no traffic window");
      else $display("FIGURE events_per_cycle %0.4f", real'(total_window_events) / real'(total_window_cycles));
      if (total_window_cycles > total_window_events) begin
        fail($sformatf("workload stalled: %0d events in %0d cycles of traffic at full offered load", total_window_events,
                       total_window_cycles));
      end
    end
    $display("summary: test %s seed %0d, %0d cycles, %0d events, %0d updates (%0d after a wait, worst %0d), %0d records checked, %0d worked-example checks, %0d notes",
             test_name, seed, cycle, accepted_events, updates_done, waited_frames, worst_waited_update,
             records_checked, explicit_checked, notes);
    foreach (failure_counts[kind]) $display("failed %0d times: %s", failure_counts[kind], kind);
    if (failures == 0 && updates_done > 0 && records_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      if (updates_done == 0 || records_checked == 0) $display("no update or record was checked");
      $display("BENCH FAIL (%0d failed checks)", failures);
    end
    $finish;
  endfunction

  // Sequence
  initial begin
    core_rst_n = 1'b0;
    ev_valid = 1'b0;
    ev_data = '0;
    ev_mask = '0;
    ev_frame_end = 1'b0;
    cfg_valid = 1'b0;
    cfg_addr = '0;
    cfg_data = '0;
    res_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    avoid_alternate = $test$plusargs("avoid_alternate");
    if ($value$plusargs("trace_from=%d", trace_from)) begin
      if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = trace_from + 100;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    repeat (4) void'(random_word());
    frame_number = random_below(4096);
    cycle_limit = (test_name == "totals") ? 1500000 : (test_name == "saturate" || test_name == "corners" || test_name == "full_queue") ? 400000 : 150000;
    $display("slice bench: test %s seed %0d, SCAN_LANES %0d, update limit %0d cycles", test_name, seed, SCAN_LANES,
             UPDATE_LIMIT);
    reset_count = 1;
    $display("reset 1: core_rst_n low at cycle 0 for %0d cycles", RESET_CYCLES);
    wait_ports_open();

    case (test_name)
      "workload": test_workload();
      "one_bank_tail": test_one_bank_tail();
      "narrow_peak": test_narrow_peak();
      "saturate": test_saturate();
      "totals": test_totals();
      "config": test_config();
      "config_rate": test_config_rate();
      "lone_config": test_lone_config();
      "res_stall": test_res_stall();
      "resets": test_resets();
      "random": test_random();
      "corners": test_corners();
      "full_queue": test_full_queue();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    wait_cycles(50);
    finish_run();
  end

endmodule
