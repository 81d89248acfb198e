// Lane drop and error report

// The recorded flags follow the core reset of the parsers. Only the reported
// drop count follows the FIFO's read-side reset, with the drop counter.

module qhe_lane_report (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        read_rst_n,
  input  logic        scan_en,

  input  logic [15:0] drop_count,
  input  logic        control_drop,
  input  logic        format_error,

  // Snapshot for the frame summary, taken one cycle after capture
  input  logic        capture,
  output logic [7:0]  drops_reported,
  output logic        control_dropped,
  output logic        format_errored
);

  logic [15:0] reported_q;
  logic [15:0] drop_delta;
  logic [7:0]  drop_saturated;
  logic        control_flag_q;
  logic        format_flag_q;
  logic        snapshot_clk;
  logic [7:0]  drops_q;
  logic        control_q;
  logic        format_q;

  // Count drops since the previous summary, saturating at 255
  assign drop_delta     = drop_count - reported_q;
  assign drop_saturated = (drop_delta[15:8] != 8'd0) ? 8'hff : drop_delta[7:0];

  // Hold the flags until the next capture
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      control_flag_q <= 1'b0;
      format_flag_q  <= 1'b0;
    end else if (capture) begin
      control_flag_q <= 1'b0;
      format_flag_q  <= 1'b0;
    end else begin
      control_flag_q <= control_flag_q | control_drop;
      format_flag_q  <= format_flag_q | format_error;
    end
  end

  // Take the snapshot and move the reported count
  logic flag_clk;

  qhe_clock_gate u_snapshot_gate (
    .clk_in      (core_clk),
    .enable      (capture | !read_rst_n),
    .test_enable (scan_en),
    .clk_out     (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!read_rst_n) begin
      reported_q <= '0;
      drops_q    <= '0;
    end else begin
      reported_q <= drop_count;
      drops_q    <= drop_saturated;
    end
  end

  qhe_clock_gate u_flag_gate (
    .clk_in      (core_clk),
    .enable      (capture | !rst_n),
    .test_enable (scan_en),
    .clk_out     (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (!rst_n) begin
      control_q <= 1'b0;
      format_q  <= 1'b0;
    end else begin
      control_q <= control_flag_q | control_drop;
      format_q  <= format_flag_q | format_error;
    end
  end

  assign drops_reported  = drops_q;
  assign control_dropped = control_q;
  assign format_errored  = format_q;

endmodule
