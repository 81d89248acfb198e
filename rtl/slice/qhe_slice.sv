// Histogram slice

module qhe_slice #(
  parameter int SCAN_LANES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         ev_valid,
  output logic         ev_ready,
  input  logic [31:0]  ev_data,
  input  logic [1:0]   ev_mask,
  input  logic         ev_frame_end,

  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int L = SCAN_LANES;

  // Reset register
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // Chains are stitched after placement
  assign scan_out = '0;

  // Front-end wiring
  logic         update_active;
  logic         config_write;
  logic [7:0]   config_addr;
  logic [31:0]  config_data;
  logic         issue_event;
  logic         issue_marker;
  logic         issue_commit;
  logic [3:0]   issue_pixel;
  logic [11:0]  issue_time;
  logic         issue_slot;
  logic         adapt_enable;
  logic [19:0]  min_total;
  logic [243:0] staging;
  logic         table_init_busy;
  logic         export_rd_req;
  logic [3:0]   export_rd_pixel;
  logic         export_rd_gnt;
  logic         table_write;
  logic [3:0]   table_write_pixel;
  logic [179:0] table_write_edges;
  logic [255:0] et_rdata;
  logic [3:0]   record_pixel;
  logic [19:0]  record_total;
  logic         export_done;
  logic         export_reads_idle;

  // Back-end wiring
  logic           bin_valid;
  logic [3:0]     bin_pixel;
  logic [7:0]     bin_index;
  logic           freeze;
  logic [15:0]    credit_release;
  logic [L-1:0]   lane_rd_req;
  logic [4*L-1:0] lane_rd_pixel;
  logic [L-1:0]   lane_rd_gnt;
  logic [L-1:0]   lane_wr_req;
  logic [4*L-1:0] lane_wr_pixel;
  logic [256*L-1:0] lane_wr_data;
  logic [L-1:0]   lane_wr_gnt;
  logic           update_done;
  logic           clear_busy;
  logic           histogram_init_busy;

  qhe_slice_input u_input (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .ev_valid          (ev_valid),
    .ev_ready          (ev_ready),
    .ev_data           (ev_data),
    .ev_mask           (ev_mask),
    .ev_frame_end      (ev_frame_end),
    .cfg_valid         (cfg_valid),
    .cfg_ready         (cfg_ready),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .init_busy         (table_init_busy | histogram_init_busy),
    .clear_busy        (clear_busy),
    .export_done       (export_done),
    .export_reads_idle (export_reads_idle),
    .update_done       (update_done),
    .credit_release    (credit_release),
    .update_active     (update_active),
    .config_write      (config_write),
    .config_addr       (config_addr),
    .config_data       (config_data),
    .issue_event       (issue_event),
    .issue_marker      (issue_marker),
    .issue_commit      (issue_commit),
    .issue_pixel       (issue_pixel),
    .issue_time        (issue_time),
    .issue_slot        (issue_slot)
  );

  qhe_slice_config u_config (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write        (config_write),
    .addr         (config_addr),
    .data         (config_data),
    .adapt_enable (adapt_enable),
    .min_total    (min_total),
    .staging      (staging)
  );

  qhe_edge_table #(
    .LANES (L)
  ) u_edge_table (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .update_active     (update_active),
    .update_done       (update_done),
    .issue_event       (issue_event),
    .issue_commit      (issue_commit),
    .issue_pixel       (issue_pixel),
    .issue_slot        (issue_slot),
    .staging           (staging),
    .lane_rd_req       (lane_rd_req),
    .lane_rd_pixel     (lane_rd_pixel),
    .lane_rd_gnt       (lane_rd_gnt),
    .lane_wr_req       (lane_wr_req),
    .lane_wr_pixel     (lane_wr_pixel),
    .lane_wr_data      (lane_wr_data),
    .lane_wr_gnt       (lane_wr_gnt),
    .export_rd_req     (export_rd_req),
    .export_rd_pixel   (export_rd_pixel),
    .export_rd_gnt     (export_rd_gnt),
    .table_write       (table_write),
    .table_write_pixel (table_write_pixel),
    .table_write_edges (table_write_edges),
    .rdata             (et_rdata),
    .init_busy         (table_init_busy)
  );

  qhe_binner u_binner (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .issue_event  (issue_event),
    .issue_marker (issue_marker),
    .issue_pixel  (issue_pixel),
    .issue_time   (issue_time),
    .table_data   (et_rdata[243:0]),
    .bin_valid    (bin_valid),
    .bin_pixel    (bin_pixel),
    .bin_index    (bin_index),
    .freeze       (freeze)
  );

  qhe_event_totals u_totals (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .issue_event  (issue_event),
    .issue_marker (issue_marker),
    .issue_pixel  (issue_pixel),
    .record_pixel (record_pixel),
    .record_total (record_total)
  );

  qhe_export #(
    .SLOTS (L)
  ) u_export (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_data          (res_data),
    .issue_marker      (issue_marker),
    .issue_time        (issue_time),
    .table_write       (table_write),
    .table_write_pixel (table_write_pixel),
    .table_write_edges (table_write_edges),
    .read_req          (export_rd_req),
    .read_pixel        (export_rd_pixel),
    .read_gnt          (export_rd_gnt),
    .read_edges        (et_rdata[179:0]),
    .record_pixel      (record_pixel),
    .record_total      (record_total),
    .export_done       (export_done),
    .reads_idle        (export_reads_idle)
  );

  qhe_histogram #(
    .SCAN_LANES (L)
  ) u_histogram (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bin_valid      (bin_valid),
    .bin_pixel      (bin_pixel),
    .bin_index      (bin_index),
    .credit_release (credit_release),
    .marker_seen    (issue_marker),
    .freeze         (freeze),
    .adapt_enable   (adapt_enable),
    .min_total      (min_total),
    .lane_rd_req    (lane_rd_req),
    .lane_rd_pixel  (lane_rd_pixel),
    .lane_rd_gnt    (lane_rd_gnt),
    .et_rdata       (et_rdata),
    .lane_wr_req    (lane_wr_req),
    .lane_wr_pixel  (lane_wr_pixel),
    .lane_wr_data   (lane_wr_data),
    .lane_wr_gnt    (lane_wr_gnt),
    .update_done    (update_done),
    .clear_busy     (clear_busy),
    .init_busy      (histogram_init_busy)
  );

endmodule
