// Per-pixel event totals

module qhe_event_totals (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        issue_event,
  input  logic        issue_marker,
  input  logic [3:0]  issue_pixel,

  input  logic [3:0]  record_pixel,
  output logic [19:0] record_total
);

  logic [19:0] running [16];
  logic [19:0] frame_q [16];

  // Local copy of the issue stage
  // The count runs a cycle behind the issue stage, so its select does not load the edge-table address.
  logic       count_event_q;
  logic       count_marker_q;
  logic [3:0] count_pixel_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count_event_q  <= 1'b0;
      count_marker_q <= 1'b0;
    end else begin
      count_event_q  <= issue_event;
      count_marker_q <= issue_marker;
    end
  end

  always_ff @(posedge core_clk) begin
    count_pixel_q <= issue_pixel;
  end

  // Saturating increment of the counted pixel
  logic [19:0] selected;
  logic [19:0] next_total;

  assign selected   = running[count_pixel_q];
  assign next_total = count_marker_q ? 20'd0 : ((&selected) ? selected : selected + 1'b1);

  // Running totals, one gated group per pixel
  for (genvar p = 0; p < 16; p++) begin : g_pixel
    logic [19:0] total_q;
    logic        pixel_enable;
    logic        pixel_clk;

    assign pixel_enable = (count_event_q & (count_pixel_q == 4'(p))) | count_marker_q | ~rst_n;

    qhe_clock_gate u_gate (
      .clk_in      (core_clk),
      .enable      (pixel_enable),
      .test_enable (scan_en),
      .clk_out     (pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
      if (!rst_n) begin
        total_q <= '0;
      end else begin
        total_q <= next_total;
      end
    end

    assign running[p] = total_q;
  end

  // Frame totals for the export, taken at the marker
  logic frame_clk;

  qhe_clock_gate u_frame_gate (
    .clk_in      (core_clk),
    .enable      (count_marker_q),
    .test_enable (scan_en),
    .clk_out     (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_q <= running;
  end

  assign record_total = frame_q[record_pixel];

endmodule
