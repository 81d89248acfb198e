// Engine unknown-value bench

module qhe_engine_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES          = 8;
  localparam int CORE_RESET_MIN = 32;
  localparam int FE_RESET_MIN   = 16;
  localparam int WATCH_CYCLES   = 300;
  localparam int SUMMARY_LIMIT  = 4000;
  localparam int MACROS         = 72;
  localparam int BENCH_LIMIT    = 20000;

  logic         core_clk = 1'b0;
  logic         fe_clk = 1'b0;
  logic         core_rst_n;
  logic         fe_rst_n;
  logic [7:0]   fe_lane_valid;
  logic [383:0] fe_lane_data;
  logic         dp_valid;
  logic         dp_ready = 1'b0;
  logic [127:0] dp_data;
  logic         scan_en;
  logic [71:0]  scan_in;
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

  // Bind the memory pin checks
  qhe_xprop_macros u_macros ();

  // Drive the core clock at 1 GHz. The lane clock runs 0.1% below 500 MHz,
  // so that its phase against the core clock moves through every value.
  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.23;
    forever #1.001 fe_clk = ~fe_clk;
  end

  // Check the engine's control output, and the beat data while dp_valid is high
  qhe_xprop_check #(.NAME("dp_valid")) u_check_dp_valid (
    .clk (core_clk), .active (qhe_xprop_pkg::checking), .qualifier (1'b1), .value (dp_valid)
  );

  qhe_xprop_check #(.NAME("dp_data while dp_valid"), .WIDTH(128)) u_check_dp_data (
    .clk (core_clk), .active (qhe_xprop_pkg::checking), .qualifier (dp_valid), .value (dp_data)
  );

  // Check the handshake outputs of each slice inside the engine, at the slice
  // boundary that both views keep
  logic [7:0] slice_ev_ready;
  logic [7:0] slice_cfg_ready;
  logic [7:0] slice_res_valid;

  assign slice_ev_ready[0]  = dut.u_slice_0.ev_ready;
  assign slice_ev_ready[1]  = dut.u_slice_1.ev_ready;
  assign slice_ev_ready[2]  = dut.u_slice_2.ev_ready;
  assign slice_ev_ready[3]  = dut.u_slice_3.ev_ready;
  assign slice_ev_ready[4]  = dut.u_slice_4.ev_ready;
  assign slice_ev_ready[5]  = dut.u_slice_5.ev_ready;
  assign slice_ev_ready[6]  = dut.u_slice_6.ev_ready;
  assign slice_ev_ready[7]  = dut.u_slice_7.ev_ready;
  assign slice_cfg_ready[0] = dut.u_slice_0.cfg_ready;
  assign slice_cfg_ready[1] = dut.u_slice_1.cfg_ready;
  assign slice_cfg_ready[2] = dut.u_slice_2.cfg_ready;
  assign slice_cfg_ready[3] = dut.u_slice_3.cfg_ready;
  assign slice_cfg_ready[4] = dut.u_slice_4.cfg_ready;
  assign slice_cfg_ready[5] = dut.u_slice_5.cfg_ready;
  assign slice_cfg_ready[6] = dut.u_slice_6.cfg_ready;
  assign slice_cfg_ready[7] = dut.u_slice_7.cfg_ready;
  assign slice_res_valid[0] = dut.u_slice_0.res_valid;
  assign slice_res_valid[1] = dut.u_slice_1.res_valid;
  assign slice_res_valid[2] = dut.u_slice_2.res_valid;
  assign slice_res_valid[3] = dut.u_slice_3.res_valid;
  assign slice_res_valid[4] = dut.u_slice_4.res_valid;
  assign slice_res_valid[5] = dut.u_slice_5.res_valid;
  assign slice_res_valid[6] = dut.u_slice_6.res_valid;
  assign slice_res_valid[7] = dut.u_slice_7.res_valid;

  for (genvar s = 0; s < LANES; s++) begin : g_slice
    qhe_xprop_check #(.NAME($sformatf("u_slice_%0d.ev_ready", s))) u_check_ev_ready (
      .clk (core_clk), .active (qhe_xprop_pkg::checking), .qualifier (1'b1), .value (slice_ev_ready[s])
    );

    qhe_xprop_check #(.NAME($sformatf("u_slice_%0d.cfg_ready", s))) u_check_cfg_ready (
      .clk (core_clk), .active (qhe_xprop_pkg::checking), .qualifier (1'b1), .value (slice_cfg_ready[s])
    );

    qhe_xprop_check #(.NAME($sformatf("u_slice_%0d.res_valid", s))) u_check_res_valid (
      .clk (core_clk), .active (qhe_xprop_pkg::checking), .qualifier (1'b1), .value (slice_res_valid[s])
    );
  end

  // Stall the output stream one cycle in seven. The stream is held closed
  // through the power-up reset and the idle cycles after it, so that a valid
  // register without reset cannot be cleared by a transfer.
  int   cycle = 0;
  logic ready_open = 1'b0;

  always @(negedge core_clk) begin
    cycle <= cycle + 1;
    dp_ready <= ready_open && (cycle % 7) != 5;
  end

  // Count the frame summaries that transfer
  int summaries = 0;

  always @(posedge core_clk) begin
    if ($sampled(dp_valid) === 1'b1 && $sampled(dp_ready) === 1'b1 && $sampled(dp_data[127:126]) === 2'b11) begin
      summaries <= summaries + 1;
      $display("xprop: summary of frame %0d at %0.3f ns: missing %b, control dropped %b, format errors %b",
               $sampled(dp_data[125:114]), $realtime, $sampled(dp_data[113:106]), $sampled(dp_data[105:98]),
               $sampled(dp_data[97:90]));
    end
  end

  // Send the queued lane words, one a lane per lane-clock cycle, with an idle
  // lane's data unknown
  logic [47:0] lane_queue [LANES][$];

  always @(negedge fe_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_queue[lane].size() > 0) begin
        fe_lane_valid[lane] <= 1'b1;
        fe_lane_data[48*lane +: 48] <= lane_queue[lane].pop_front();
      end else begin
        fe_lane_valid[lane] <= 1'b0;
        fe_lane_data[48*lane +: 48] <= 'x;
      end
    end
  end

  // Build lane words, leaving unknown every field that the word's kind ignores
  function automatic logic [15:0] event_half(int pixel, int timestamp, logic valid);
    return valid ? {4'(pixel), 12'(timestamp)} : 16'bx;
  endfunction

  function automatic logic [47:0] event_word(int pixel, int timestamp, logic [1:0] mask);
    return {2'b01, mask, 12'bx, event_half(pixel + 7, timestamp + 53, mask[1]), event_half(pixel, timestamp, mask[0])};
  endfunction

  function automatic logic [47:0] marker_word(int frame);
    return {2'b10, 2'bxx, 12'(frame), 32'bx};
  endfunction

  function automatic logic [47:0] slice_config(logic [7:0] addr, logic [31:0] data);
    return {2'b11, 2'd0, 4'd0, addr, data};
  endfunction

  function automatic logic [47:0] top_config(logic [11:0] addr, logic [31:0] data);
    return {2'b11, 2'd1, addr, data};
  endfunction

  task automatic push_events(int pairs, int seed);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < pairs; i++) begin
        lane_queue[lane].push_back(event_word((seed + lane + 3 * i) % 16, (seed * 89 + lane * 501 + i * 131) % 4096,
                                              2'((i % 4) == 3 ? 0 : (i % 3) + 1)));
      end
    end
  endtask

  task automatic push_markers(int frame);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_queue[lane].push_back(marker_word(frame));
    end
  endtask

  task automatic drain_lanes();
    int pending;
    do begin
      @(negedge fe_clk);
      pending = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        pending += lane_queue[lane].size();
      end
    end while (pending > 0);
  endtask

  task automatic clear_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_queue[lane].delete();
    end
  endtask

  task automatic wait_summary(int from, string label);
    int waited = 0;
    while (summaries == from && waited < SUMMARY_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (summaries == from) begin
      qhe_xprop_pkg::note_fail({"summary of ", label}, $realtime);
      $display("xprop: no summary of %s within %0d cycles", label, SUMMARY_LIMIT);
    end
  endtask

  // Hold resets low for the minimum length in both clocks, then release them
  // between clock edges
  task automatic pulse_reset(bit core, bit fe);
    int core_edges = 0;
    int fe_edges = 0;
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (fe) begin
      fe_rst_n = 1'b0;
    end
    fork
      while (core_edges < CORE_RESET_MIN) begin
        @(posedge core_clk);
        core_edges++;
      end
      while (fe_edges < FE_RESET_MIN) begin
        @(posedge fe_clk);
        fe_edges++;
      end
    join
    #0.311;
    core_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    $display("xprop: %s%s%s released at %0.3f ns after %0d core_clk and %0d fe_clk edges", core ? "core_rst_n" : "",
             (core && fe) ? " and " : "", fe ? "fe_rst_n" : "", $realtime, core_edges, fe_edges);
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
  string power_up = "both";

  initial begin
    core_rst_n    = 1'b0;
    fe_rst_n      = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 'x;
    fe_lane_valid = '0;
    fe_lane_data  = 'x;

    // Power-up with both resets, or with core_rst_n alone, which also clears
    // the lane side; then the idle engine through initialization
    void'($value$plusargs("xprop_power_up=%s", power_up));
    if (power_up == "both") begin
      pulse_reset(1'b1, 1'b1);
    end else if (power_up == "core") begin
      fe_rst_n = 1'b1;
      pulse_reset(1'b1, 1'b0);
    end else begin
      $fatal(1, "xprop: FAIL no power-up case %s", power_up);
    end
    qhe_xprop_pkg::checking = 1'b1;
    repeat (WATCH_CYCLES) @(negedge core_clk);
    $display("xprop: %0d idle cycles after reset", WATCH_CYCLES);
    ready_open = 1'b1;

    // Configuration, two format errors and a frame on every lane
    lane_queue[0].push_back(top_config(12'h000, {24'bx, 8'hFF}));
    lane_queue[1].push_back(top_config(12'h123, 'x));
    for (int lane = 0; lane < LANES; lane++) begin
      lane_queue[lane].push_back(slice_config(8'h00, {31'bx, 1'b1}));
      lane_queue[lane].push_back(slice_config(8'h01, {12'bx, 20'd2}));
    end
    lane_queue[3].push_back({2'b00, 46'bx});
    lane_queue[5].push_back({2'b11, 2'd2, 44'bx});
    push_events(40, 1);
    push_markers(1);
    mark = summaries;
    wait_summary(mark, "frame 1");

    // Core reset alone in mid-traffic; the lanes keep sending through it
    push_events(200, 2);
    repeat (100) @(negedge core_clk);
    pulse_reset(1'b1, 1'b0);
    repeat (WATCH_CYCLES) @(negedge core_clk);
    drain_lanes();
    repeat (20) @(negedge core_clk);
    push_events(20, 3);
    push_markers(2);
    mark = summaries;
    wait_summary(mark, "frame 2 after core_rst_n");

    // Lane reset alone in mid-traffic
    push_events(200, 4);
    repeat (100) @(negedge core_clk);
    pulse_reset(1'b0, 1'b1);
    repeat (WATCH_CYCLES) @(negedge core_clk);
    drain_lanes();
    repeat (20) @(negedge core_clk);
    push_events(20, 5);
    push_markers(3);
    mark = summaries;
    wait_summary(mark, "frame 3 after fe_rst_n");

    repeat (200) @(negedge core_clk);
    finish_run();
  end

  // Fail a bench that stops making progress
  initial begin
    repeat (BENCH_LIMIT) @(negedge core_clk);
    qhe_xprop_pkg::note_fail("bench time limit", $realtime);
    $display("xprop: bench stopped at the limit of %0d cycles", BENCH_LIMIT);
    clear_lanes();
    finish_run();
  end

endmodule
