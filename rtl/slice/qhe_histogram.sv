// Histogram back end of the slice

module qhe_histogram #(
  parameter int SCAN_LANES = 4
) (
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      bin_valid,
  input  logic [3:0]                bin_pixel,
  input  logic [7:0]                bin_index,
  output logic [15:0]               credit_release,

  input  logic                      marker_seen,
  input  logic                      freeze,
  input  logic                      adapt_enable,
  input  logic [19:0]               min_total,

  output logic [SCAN_LANES-1:0]     lane_rd_req,
  output logic [4*SCAN_LANES-1:0]   lane_rd_pixel,
  input  logic [SCAN_LANES-1:0]     lane_rd_gnt,
  input  logic [255:0]              et_rdata,
  output logic [SCAN_LANES-1:0]     lane_wr_req,
  output logic [4*SCAN_LANES-1:0]   lane_wr_pixel,
  output logic [256*SCAN_LANES-1:0] lane_wr_data,
  input  logic [SCAN_LANES-1:0]     lane_wr_gnt,

  output logic                      update_done,
  output logic                      clear_busy,
  output logic                      init_busy
);

  localparam int BANKS          = 4;
  localparam int BANKS_PER_LANE = BANKS / SCAN_LANES;

  // Event input register
  logic       ev_valid_q;
  logic [1:0] ev_bank_q;
  logic [7:0] ev_addr_q;
  logic [1:0] ev_count_q;
  logic       events_done_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ev_valid_q    <= 1'b0;
      events_done_q <= 1'b0;
    end else begin
      ev_valid_q    <= bin_valid;
      events_done_q <= freeze;
    end
  end

  always_ff @(posedge core_clk) begin
    ev_bank_q  <= bin_pixel[1:0];
    ev_addr_q  <= {bin_pixel[3:2], bin_index[7:2]};
    ev_count_q <= bin_index[1:0];
  end

  // Sequencer
  logic       rmw_hold;
  logic       queue_final;
  logic       count_set;
  logic       clear_active;
  logic       clear_both;
  logic [7:0] clear_addr;

  qhe_update_ctrl #(
    .SCAN_LANES (SCAN_LANES)
  ) u_ctrl (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .marker_seen  (marker_seen),
    .events_done  (events_done_q),
    .lane_wr_gnt  (lane_wr_gnt),
    .rmw_hold     (rmw_hold),
    .queue_final  (queue_final),
    .update_done  (update_done),
    .count_set    (count_set),
    .clear_active (clear_active),
    .clear_both   (clear_both),
    .clear_addr   (clear_addr),
    .clear_busy   (clear_busy),
    .init_busy    (init_busy)
  );

  // Bank units
  logic [BANKS-1:0] bank_ready;
  logic [BANKS-1:0] bank_read;
  logic [7:0]       bank_read_addr [BANKS];
  logic [63:0]      bank_data [BANKS];
  logic [15:0]      bank_fold [BANKS];
  logic [79:0]      bank_totals [BANKS];

  logic [SCAN_LANES-1:0] lane_read;
  logic [7:0]            lane_read_addr [SCAN_LANES];
  logic [SCAN_LANES-1:0] lane_read_phase;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int LANE  = b % SCAN_LANES;
    localparam int PHASE = b / SCAN_LANES;

    assign bank_read[b]      = lane_read[LANE] && (lane_read_phase[LANE] == 1'(PHASE));
    assign bank_read_addr[b] = lane_read_addr[LANE];

    qhe_bank_unit u_bank (
      .core_clk       (core_clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .ev_valid       (ev_valid_q && (ev_bank_q == 2'(b))),
      .ev_addr        (ev_addr_q),
      .ev_count       (ev_count_q),
      .credit_release (credit_release[4*b +: 4]),
      .rmw_hold       (rmw_hold),
      .queue_final    (queue_final),
      .update_done    (update_done),
      .count_set      (count_set),
      .clear_active   (clear_active),
      .clear_both     (clear_both),
      .clear_addr     (clear_addr),
      .scan_ready     (bank_ready[b]),
      .scan_read      (bank_read[b]),
      .scan_addr      (bank_read_addr[b]),
      .scan_data      (bank_data[b]),
      .scan_fold      (bank_fold[b]),
      .pixel_totals   (bank_totals[b])
    );
  end

  // Scan lanes: lane l scans banks l, l + SCAN_LANES
  for (genvar l = 0; l < SCAN_LANES; l++) begin : g_lane
    logic [BANKS_PER_LANE-1:0]     ready;
    logic [80*BANKS_PER_LANE-1:0]  totals;
    logic [64*BANKS_PER_LANE-1:0]  data;
    logic [16*BANKS_PER_LANE-1:0]  fold;

    for (genvar i = 0; i < BANKS_PER_LANE; i++) begin : g_port
      assign ready[i]           = bank_ready[l + SCAN_LANES*i];
      assign totals[80*i +: 80] = bank_totals[l + SCAN_LANES*i];
      assign data[64*i +: 64]   = bank_data[l + SCAN_LANES*i];
      assign fold[16*i +: 16]   = bank_fold[l + SCAN_LANES*i];
    end

    qhe_scan_lane #(
      .LANE       (l),
      .SCAN_LANES (SCAN_LANES)
    ) u_lane (
      .core_clk     (core_clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .update_start (marker_seen),
      .adapt_enable (adapt_enable),
      .min_total    (min_total),
      .bank_ready   (ready),
      .bank_totals  (totals),
      .read_valid   (lane_read[l]),
      .read_addr    (lane_read_addr[l]),
      .read_phase   (lane_read_phase[l]),
      .bank_data    (data),
      .bank_fold    (fold),
      .rd_req       (lane_rd_req[l]),
      .rd_pixel     (lane_rd_pixel[4*l +: 4]),
      .rd_gnt       (lane_rd_gnt[l]),
      .et_rdata     (et_rdata),
      .wr_req       (lane_wr_req[l]),
      .wr_pixel     (lane_wr_pixel[4*l +: 4]),
      .wr_data      (lane_wr_data[256*l +: 256]),
      .wr_gnt       (lane_wr_gnt[l])
    );
  end

endmodule
