// Slice unknown-value bench

module qhe_slice_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES  = 32;
  localparam int WATCH_CYCLES  = 400;
  localparam int RECORD_BEATS  = 32;
  localparam int RECORD_LIMIT  = 3000;
  localparam int MACROS         = 9;
  localparam int BENCH_LIMIT   = 20000;

  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         ev_valid;
  logic         ev_ready;
  logic [31:0]  ev_data;
  logic [1:0]   ev_mask;
  logic         ev_frame_end;
  logic         cfg_valid;
  logic         cfg_ready;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_data;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [127:0] res_data;
  logic         scan_en;
  logic [7:0]   scan_in;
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
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Bind the memory pin checks
  qhe_xprop_macros u_macros ();

  // Drive the core clock at 1 GHz
  always #0.5 core_clk = ~core_clk;

  // Check the control outputs, and the record data while res_valid is high
  qhe_xprop_check #(.NAME("ev_ready")) u_check_ev_ready (
    .clk (core_clk), .active (qhe_xprop_pkg::checking), .qualifier (1'b1), .value (ev_ready)
  );

  qhe_xprop_check #(.NAME("cfg_ready")) u_check_cfg_ready (
    .clk (core_clk), .active (qhe_xprop_pkg::checking), .qualifier (1'b1), .value (cfg_ready)
  );

  qhe_xprop_check #(.NAME("res_valid")) u_check_res_valid (
    .clk (core_clk), .active (qhe_xprop_pkg::checking), .qualifier (1'b1), .value (res_valid)
  );

  qhe_xprop_check #(.NAME("res_data while res_valid"), .WIDTH(128)) u_check_res_data (
    .clk (core_clk), .active (qhe_xprop_pkg::checking), .qualifier (res_valid), .value (res_data)
  );

  // Stall the record port one cycle in five. The port is held closed through
  // the power-up reset and the idle cycles after it, so that a valid register
  // without reset cannot be cleared by a transfer.
  int   cycle = 0;
  logic ready_open = 1'b0;

  always @(negedge core_clk) begin
    cycle <= cycle + 1;
    res_ready <= ready_open && (cycle % 5) != 3;
  end

  // Count record beats that transfer
  int beats = 0;

  always @(posedge core_clk) begin
    if ($sampled(res_valid) === 1'b1 && $sampled(res_ready) === 1'b1) begin
      beats <= beats + 1;
    end
  end

  // Idle the ports with valids low and qualified inputs unknown
  task automatic idle_ports();
    ev_valid     = 1'b0;
    ev_data      = 'x;
    ev_mask      = 'x;
    ev_frame_end = 1'bx;
    cfg_valid    = 1'b0;
    cfg_addr     = 'x;
    cfg_data     = 'x;
  endtask

  // Offer an event word at a falling edge and hold it until it transfers.
  // The ready seen at a falling edge is the one the next rising edge samples,
  // because it comes from a flop.
  task automatic put_event(logic [31:0] data, logic [1:0] mask, logic frame_end);
    logic ready_seen;
    @(negedge core_clk);
    ev_valid     = 1'b1;
    ev_data      = data;
    ev_mask      = mask;
    ev_frame_end = frame_end;
    do begin
      ready_seen = ev_ready;
      @(negedge core_clk);
    end while (ready_seen !== 1'b1);
    ev_valid     = 1'b0;
    ev_data      = 'x;
    ev_mask      = 'x;
    ev_frame_end = 1'bx;
  endtask

  task automatic put_config(logic [7:0] addr, logic [31:0] data);
    logic ready_seen;
    @(negedge core_clk);
    cfg_valid = 1'b1;
    cfg_addr  = addr;
    cfg_data  = data;
    do begin
      ready_seen = cfg_ready;
      @(negedge core_clk);
    end while (ready_seen !== 1'b1);
    cfg_valid = 1'b0;
    cfg_addr  = 'x;
    cfg_data  = 'x;
  endtask

  // Build event pairs, leaving unknown the half whose mask bit is low
  function automatic logic [15:0] event_half(int pixel, int timestamp);
    return {4'(pixel), 12'(timestamp)};
  endfunction

  task automatic put_pair(int pixel, int timestamp, logic [1:0] mask);
    logic [31:0] data;
    data[15:0]  = mask[0] ? event_half(pixel, timestamp) : 16'bx;
    data[31:16] = mask[1] ? event_half(pixel + 5, timestamp + 37) : 16'bx;
    put_event(data, mask, 1'b0);
  endtask

  task automatic put_marker(int frame);
    put_event({20'bx, 12'(frame)}, 2'bxx, 1'b1);
  endtask

  task automatic put_events(int pairs, int seed);
    for (int i = 0; i < pairs; i++) begin
      put_pair((seed + 3 * i) % 16, (seed * 97 + i * 131) % 4096, 2'((i % 4) == 3 ? 0 : (i % 3) + 1));
    end
  endtask

  // Wait for a frame's records, counted in beats since a mark
  task automatic wait_records(int from, string label);
    int waited = 0;
    while (beats - from < RECORD_BEATS && waited < RECORD_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (beats - from < RECORD_BEATS) begin
      qhe_xprop_pkg::note_fail({"records of ", label}, $realtime);
      $display("xprop: %s gave %0d of %0d record beats in %0d cycles", label, beats - from, RECORD_BEATS,
               RECORD_LIMIT);
    end else begin
      $display("xprop: %s: %0d record beats at %0.3f ns", label, beats - from, $realtime);
    end
  endtask

  // Stage a set with edge k at 250k and every shift 4
  task automatic stage_set();
    logic [255:0] set;
    set = '0;
    for (int k = 1; k <= 15; k++) begin
      set[12*(k-1) +: 12] = 12'(250 * k);
    end
    for (int s = 0; s < 16; s++) begin
      set[180 + 4*s +: 4] = 4'd4;
    end
    for (int i = 0; i < 8; i++) begin
      put_config(8'h08 + 8'(i), set[32*i +: 32]);
    end
  endtask

  // Pulse the reset for its minimum length, released at a falling edge
  task automatic pulse_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic finish_run();
    ->qhe_xprop_pkg::report;
    #0.001;
    $display("xprop: %0d outputs checked", qhe_xprop_pkg::watched);
    $display("xprop: memory pins known in %0d of %0d checks", qhe_xprop_pkg::pins_known, qhe_xprop_pkg::pins_watched);
    if (qhe_xprop_pkg::pins_watched != 2 * MACROS) begin
      qhe_xprop_pkg::note_fail("memory pin checks", $realtime);
      $display("xprop: %0d memory pin checks bound, not %0d", qhe_xprop_pkg::pins_watched, 2 * MACROS);
    end
    if (qhe_xprop_pkg::failed == 0) begin
      $display("xprop: PASS");
    end else begin
      $error("xprop: %0d checks failed", qhe_xprop_pkg::failed);
      $display("xprop: FAIL %s at %0.3f ns", qhe_xprop_pkg::first_name, qhe_xprop_pkg::first_time);
    end
    $finish;
  endtask

  int mark;
  string power_up = "core";

  initial begin
    void'($value$plusargs("xprop_power_up=%s", power_up));
    if (power_up != "core") begin
      $fatal(1, "xprop: FAIL no power-up case %s", power_up);
    end
    core_rst_n = 1'b0;
    scan_en    = 1'b0;
    scan_in    = 'x;
    idle_ports();

    // Power-up reset, then watch the idle ports through initialization
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    qhe_xprop_pkg::checking = 1'b1;
    $display("xprop: reset released at %0.3f ns after %0d cycles", $realtime, RESET_CYCLES);
    repeat (WATCH_CYCLES) @(negedge core_clk);
    $display("xprop: %0d idle cycles after reset", WATCH_CYCLES);
    ready_open = 1'b1;

    // Configuration with unknown ignored bits, a commit and a write to no register
    put_config(8'h00, {31'bx, 1'b1});
    put_config(8'h01, {12'bx, 20'd4});
    stage_set();
    put_config(8'h10, {27'bx, 5'd5});
    put_config(8'h20, 'x);
    $display("xprop: configuration written at %0.3f ns", $realtime);

    // First frame
    put_events(48, 1);
    mark = beats;
    put_marker(1);
    wait_records(mark, "frame 1");

    // Second frame, with adaptation off
    put_events(32, 2);
    put_config(8'h00, {31'bx, 1'b0});
    put_events(16, 3);
    mark = beats;
    put_marker(2);
    wait_records(mark, "frame 2");

    // Reset during an edge update, with an event word waiting at the port
    put_events(24, 4);
    put_marker(3);
    repeat (60) @(negedge core_clk);
    fork
      put_pair(9, 1234, 2'b11);
    join_none
    pulse_reset();
    $display("xprop: reset during the update released at %0.3f ns", $realtime);
    repeat (WATCH_CYCLES) @(negedge core_clk);
    wait fork;
    put_config(8'h00, {31'bx, 1'b1});
    put_events(20, 5);
    mark = beats;
    put_marker(4);
    wait_records(mark, "frame 4 after the second reset");
    repeat (200) @(negedge core_clk);
    finish_run();
  end

  // Fail a bench that stops making progress
  initial begin
    repeat (BENCH_LIMIT) @(negedge core_clk);
    qhe_xprop_pkg::note_fail("bench time limit", $realtime);
    $display("xprop: bench stopped at the limit of %0d cycles", BENCH_LIMIT);
    finish_run();
  end

endmodule
