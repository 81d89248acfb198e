// Lane parser

module qhe_lane_parser
  import qhe_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Lane words from the FIFO
  input  logic        word_valid,
  input  logic [47:0] word_data,
  output logic        word_pop,

  input  logic        lane_enable,

  // Slice event port
  output logic        ev_valid,
  input  logic        ev_ready,
  output logic [31:0] ev_data,
  output logic [1:0]  ev_mask,
  output logic        ev_frame_end,

  // Slice configuration port
  output logic        cfg_valid,
  input  logic        cfg_ready,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_data,

  // Top register write
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [7:0]  reg_data,

  output logic        format_error
);

  logic [1:0]  kind;
  logic [1:0]  target;
  logic [11:0] address;
  logic        is_event;
  logic        is_marker;
  logic        is_config;
  logic        to_slice;
  logic        to_top;
  logic        is_error;
  logic        to_event_port;
  logic        needs_enable;
  logic        ports_free;
  logic        ev_load;
  logic        cfg_load;
  logic        reg_load;
  logic        ev_clk;
  logic        cfg_clk;
  logic        reg_clk;

  logic        enable_q;
  logic [1:0]  hold_q;
  logic        ev_valid_q;
  logic [31:0] ev_data_q;
  logic [1:0]  ev_mask_q;
  logic        ev_frame_end_q;
  logic        cfg_valid_q;
  logic [7:0]  cfg_addr_q;
  logic [31:0] cfg_data_q;
  logic        reg_write_q;
  logic [11:0] reg_addr_q;
  logic [7:0]  reg_data_q;
  logic        format_error_q;

  // Decode the head word
  assign kind      = word_data[47:46];
  assign target    = word_data[45:44];
  assign address   = word_data[43:32];
  assign is_event  = kind == KIND_EVENTS;
  assign is_marker = kind == KIND_MARKER;
  assign is_config = kind == KIND_CONFIG;
  assign to_slice  = is_config & (target == TARGET_SLICE) & (address[11:8] == 4'd0);
  assign to_top    = is_config & (target == TARGET_TOP);
  assign is_error  = !(is_event | is_marker | to_slice | to_top);

  // Keep the slice ports in lane order. A word for either port waits until
  // both output registers are empty or are being taken in this cycle, so a
  // configuration word follows every earlier event word and a marker.
  assign to_event_port = (is_event | is_marker) & enable_q;
  assign ports_free    = (!ev_valid_q | ev_ready) & (!cfg_valid_q | cfg_ready);
  assign needs_enable  = is_event | is_marker;
  assign word_pop      = word_valid & ((hold_q == 2'd0) | !needs_enable) & (ports_free | !(to_event_port | to_slice));
  assign ev_load       = word_pop & to_event_port;
  assign cfg_load      = word_pop & to_slice;
  assign reg_load      = word_pop & to_top;

  // Track handshakes and the lane enable. After a top register write an
  // event pair or marker waits two cycles, until the new enable is back in
  // enable_q. Other words do not depend on the enable and pass the hold.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enable_q       <= 1'b1;
      hold_q         <= '0;
      ev_valid_q     <= 1'b0;
      cfg_valid_q    <= 1'b0;
      reg_write_q    <= 1'b0;
      format_error_q <= 1'b0;
    end else begin
      enable_q       <= lane_enable;
      ev_valid_q     <= ev_load | (ev_valid_q & !ev_ready);
      cfg_valid_q    <= cfg_load | (cfg_valid_q & !cfg_ready);
      reg_write_q    <= reg_load;
      format_error_q <= word_pop & is_error;
      if (reg_load) begin
        hold_q <= 2'd2;
      end else if (hold_q != 2'd0) begin
        hold_q <= hold_q - 2'd1;
      end
    end
  end

  // Event port register
  qhe_clock_gate u_ev_gate (
    .clk_in      (core_clk),
    .enable      (ev_load),
    .test_enable (scan_en),
    .clk_out     (ev_clk)
  );

  always_ff @(posedge ev_clk) begin
    ev_frame_end_q <= is_marker;
    ev_mask_q      <= is_marker ? 2'b00 : word_data[45:44];
    ev_data_q      <= is_marker ? {20'd0, address} : word_data[31:0];
  end

  // Configuration port register
  qhe_clock_gate u_cfg_gate (
    .clk_in      (core_clk),
    .enable      (cfg_load),
    .test_enable (scan_en),
    .clk_out     (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_addr_q <= address[7:0];
    cfg_data_q <= word_data[31:0];
  end

  // Top register write
  qhe_clock_gate u_reg_gate (
    .clk_in      (core_clk),
    .enable      (reg_load),
    .test_enable (scan_en),
    .clk_out     (reg_clk)
  );

  always_ff @(posedge reg_clk) begin
    reg_addr_q <= address;
    reg_data_q <= word_data[7:0];
  end

  assign ev_valid     = ev_valid_q;
  assign ev_data      = ev_data_q;
  assign ev_mask      = ev_mask_q;
  assign ev_frame_end = ev_frame_end_q;
  assign cfg_valid    = cfg_valid_q;
  assign cfg_addr     = cfg_addr_q;
  assign cfg_data     = cfg_data_q;
  assign reg_write    = reg_write_q;
  assign reg_addr     = reg_addr_q;
  assign reg_data     = reg_data_q;
  assign format_error = format_error_q;

endmodule
