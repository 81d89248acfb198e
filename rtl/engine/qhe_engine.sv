// Histogram engine top

module qhe_engine (
  input  logic         fe_clk,
  input  logic         core_clk,
  input  logic         fe_rst_n,
  input  logic         core_rst_n,

  // Front-end lanes
  input  logic [7:0]   fe_lane_valid,
  input  logic [383:0] fe_lane_data,

  // Depth-processor stream
  output logic         dp_valid,
  input  logic         dp_ready,
  output logic [127:0] dp_data,

  // Scan
  input  logic         scan_en,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out
);

  logic         top_rst_n;
  logic         slice_rst_n;
  logic         fifo_read_rst_n;
  logic         fifo_write_rst_n;

  logic [7:0]   input_valid;
  logic [383:0] input_data;
  logic [7:0]   head_valid;
  logic [383:0] head_data;
  logic [7:0]   head_pop;
  logic [127:0] drop_count;
  logic [7:0]   control_drop;
  logic [7:0]   format_error;

  logic [7:0]   lane_enable;
  logic [7:0]   reg_write;
  logic [95:0]  reg_addr;
  logic [63:0]  reg_data;

  logic [7:0]   ev_valid;
  logic [7:0]   ev_ready;
  logic [255:0] ev_data;
  logic [15:0]  ev_mask;
  logic [7:0]   ev_frame_end;
  logic [7:0]   cfg_valid;
  logic [7:0]   cfg_ready;
  logic [63:0]  cfg_addr;
  logic [255:0] cfg_data;
  logic [7:0]   res_valid;
  logic [7:0]   res_ready;
  logic [1023:0] res_data;

  logic         capture;
  logic [63:0]  drops_reported;
  logic [7:0]   control_dropped;
  logic [7:0]   format_errored;

  logic [5:0]   node_valid;
  logic [5:0]   node_ready;
  logic [767:0] node_data;
  logic         summary_valid;
  logic         summary_ready;
  logic [127:0] summary_data;

  // Resets
  qhe_reset_ctrl u_reset_ctrl (
    .core_clk         (core_clk),
    .fe_clk           (fe_clk),
    .core_rst_n       (core_rst_n),
    .fe_rst_n         (fe_rst_n),
    .top_rst_n        (top_rst_n),
    .slice_rst_n      (slice_rst_n),
    .fifo_read_rst_n  (fifo_read_rst_n),
    .fifo_write_rst_n (fifo_write_rst_n)
  );

  // Lanes
  for (genvar i = 0; i < 8; i++) begin : g_lane
    qhe_lane_input u_input (
      .fe_clk     (fe_clk),
      .rst_n      (fifo_write_rst_n),
      .lane_valid (fe_lane_valid[i]),
      .lane_data  (fe_lane_data[48*i +: 48]),
      .word_valid (input_valid[i]),
      .word_data  (input_data[48*i +: 48])
    );

    qhe_lane_fifo u_fifo (
      .scan_en      (scan_en),
      .fe_clk       (fe_clk),
      .write_rst_n  (fifo_write_rst_n),
      .write_valid  (input_valid[i]),
      .write_data   (input_data[48*i +: 48]),
      .core_clk     (core_clk),
      .read_rst_n   (fifo_read_rst_n),
      .read_pop     (head_pop[i]),
      .read_valid   (head_valid[i]),
      .read_data    (head_data[48*i +: 48]),
      .drop_count   (drop_count[16*i +: 16]),
      .control_drop (control_drop[i])
    );

    qhe_lane_parser u_parser (
      .core_clk     (core_clk),
      .rst_n        (top_rst_n),
      .scan_en      (scan_en),
      .word_valid   (head_valid[i]),
      .word_data    (head_data[48*i +: 48]),
      .word_pop     (head_pop[i]),
      .lane_enable  (lane_enable[i]),
      .ev_valid     (ev_valid[i]),
      .ev_ready     (ev_ready[i]),
      .ev_data      (ev_data[32*i +: 32]),
      .ev_mask      (ev_mask[2*i +: 2]),
      .ev_frame_end (ev_frame_end[i]),
      .cfg_valid    (cfg_valid[i]),
      .cfg_ready    (cfg_ready[i]),
      .cfg_addr     (cfg_addr[8*i +: 8]),
      .cfg_data     (cfg_data[32*i +: 32]),
      .reg_write    (reg_write[i]),
      .reg_addr     (reg_addr[12*i +: 12]),
      .reg_data     (reg_data[8*i +: 8]),
      .format_error (format_error[i])
    );

    qhe_lane_report u_report (
      .core_clk        (core_clk),
      .rst_n           (top_rst_n),
      .read_rst_n      (fifo_read_rst_n),
      .scan_en         (scan_en),
      .drop_count      (drop_count[16*i +: 16]),
      .control_drop    (control_drop[i]),
      .format_error    (format_error[i]),
      .capture         (capture),
      .drops_reported  (drops_reported[8*i +: 8]),
      .control_dropped (control_dropped[i]),
      .format_errored  (format_errored[i])
    );
  end

  qhe_top_regs u_top_regs (
    .core_clk    (core_clk),
    .rst_n       (top_rst_n),
    .write_valid (reg_write),
    .write_addr  (reg_addr),
    .write_data  (reg_data),
    .lane_enable (lane_enable)
  );

  // Slices
  qhe_slice u_slice_0 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_rst_n),
    .ev_valid     (ev_valid[0]),
    .ev_ready     (ev_ready[0]),
    .ev_data      (ev_data[31:0]),
    .ev_mask      (ev_mask[1:0]),
    .ev_frame_end (ev_frame_end[0]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_ready    (cfg_ready[0]),
    .cfg_addr     (cfg_addr[7:0]),
    .cfg_data     (cfg_data[31:0]),
    .res_valid    (res_valid[0]),
    .res_ready    (res_ready[0]),
    .res_data     (res_data[127:0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0])
  );

  qhe_slice u_slice_1 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_rst_n),
    .ev_valid     (ev_valid[1]),
    .ev_ready     (ev_ready[1]),
    .ev_data      (ev_data[63:32]),
    .ev_mask      (ev_mask[3:2]),
    .ev_frame_end (ev_frame_end[1]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_ready    (cfg_ready[1]),
    .cfg_addr     (cfg_addr[15:8]),
    .cfg_data     (cfg_data[63:32]),
    .res_valid    (res_valid[1]),
    .res_ready    (res_ready[1]),
    .res_data     (res_data[255:128]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8])
  );

  qhe_slice u_slice_2 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_rst_n),
    .ev_valid     (ev_valid[2]),
    .ev_ready     (ev_ready[2]),
    .ev_data      (ev_data[95:64]),
    .ev_mask      (ev_mask[5:4]),
    .ev_frame_end (ev_frame_end[2]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_ready    (cfg_ready[2]),
    .cfg_addr     (cfg_addr[23:16]),
    .cfg_data     (cfg_data[95:64]),
    .res_valid    (res_valid[2]),
    .res_ready    (res_ready[2]),
    .res_data     (res_data[383:256]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16])
  );

  qhe_slice u_slice_3 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_rst_n),
    .ev_valid     (ev_valid[3]),
    .ev_ready     (ev_ready[3]),
    .ev_data      (ev_data[127:96]),
    .ev_mask      (ev_mask[7:6]),
    .ev_frame_end (ev_frame_end[3]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_ready    (cfg_ready[3]),
    .cfg_addr     (cfg_addr[31:24]),
    .cfg_data     (cfg_data[127:96]),
    .res_valid    (res_valid[3]),
    .res_ready    (res_ready[3]),
    .res_data     (res_data[511:384]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24])
  );

  qhe_slice u_slice_4 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_rst_n),
    .ev_valid     (ev_valid[4]),
    .ev_ready     (ev_ready[4]),
    .ev_data      (ev_data[159:128]),
    .ev_mask      (ev_mask[9:8]),
    .ev_frame_end (ev_frame_end[4]),
    .cfg_valid    (cfg_valid[4]),
    .cfg_ready    (cfg_ready[4]),
    .cfg_addr     (cfg_addr[39:32]),
    .cfg_data     (cfg_data[159:128]),
    .res_valid    (res_valid[4]),
    .res_ready    (res_ready[4]),
    .res_data     (res_data[639:512]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[39:32]),
    .scan_out     (scan_out[39:32])
  );

  qhe_slice u_slice_5 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_rst_n),
    .ev_valid     (ev_valid[5]),
    .ev_ready     (ev_ready[5]),
    .ev_data      (ev_data[191:160]),
    .ev_mask      (ev_mask[11:10]),
    .ev_frame_end (ev_frame_end[5]),
    .cfg_valid    (cfg_valid[5]),
    .cfg_ready    (cfg_ready[5]),
    .cfg_addr     (cfg_addr[47:40]),
    .cfg_data     (cfg_data[191:160]),
    .res_valid    (res_valid[5]),
    .res_ready    (res_ready[5]),
    .res_data     (res_data[767:640]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[47:40]),
    .scan_out     (scan_out[47:40])
  );

  qhe_slice u_slice_6 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_rst_n),
    .ev_valid     (ev_valid[6]),
    .ev_ready     (ev_ready[6]),
    .ev_data      (ev_data[223:192]),
    .ev_mask      (ev_mask[13:12]),
    .ev_frame_end (ev_frame_end[6]),
    .cfg_valid    (cfg_valid[6]),
    .cfg_ready    (cfg_ready[6]),
    .cfg_addr     (cfg_addr[55:48]),
    .cfg_data     (cfg_data[223:192]),
    .res_valid    (res_valid[6]),
    .res_ready    (res_ready[6]),
    .res_data     (res_data[895:768]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[55:48]),
    .scan_out     (scan_out[55:48])
  );

  qhe_slice u_slice_7 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_rst_n),
    .ev_valid     (ev_valid[7]),
    .ev_ready     (ev_ready[7]),
    .ev_data      (ev_data[255:224]),
    .ev_mask      (ev_mask[15:14]),
    .ev_frame_end (ev_frame_end[7]),
    .cfg_valid    (cfg_valid[7]),
    .cfg_ready    (cfg_ready[7]),
    .cfg_addr     (cfg_addr[63:56]),
    .cfg_data     (cfg_data[255:224]),
    .res_valid    (res_valid[7]),
    .res_ready    (res_ready[7]),
    .res_data     (res_data[1023:896]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[63:56]),
    .scan_out     (scan_out[63:56])
  );

  // Collector first stage, one node per slice column
  for (genvar k = 0; k < 4; k++) begin : g_first
    qhe_collect_node #(
      .FIRST_STAGE (1'b1),
      .SLICE_A     (3'(k)),
      .SLICE_B     (3'(k + 4))
    ) u_node (
      .core_clk  (core_clk),
      .rst_n     (top_rst_n),
      .scan_en   (scan_en),
      .a_valid   (res_valid[k]),
      .a_ready   (res_ready[k]),
      .a_data    (res_data[128*k +: 128]),
      .b_valid   (res_valid[k + 4]),
      .b_ready   (res_ready[k + 4]),
      .b_data    (res_data[128*(k + 4) +: 128]),
      .out_valid (node_valid[k]),
      .out_ready (node_ready[k]),
      .out_data  (node_data[128*k +: 128])
    );
  end

  // Collector second stage, west and east halves
  for (genvar k = 0; k < 2; k++) begin : g_second
    qhe_collect_node u_node (
      .core_clk  (core_clk),
      .rst_n     (top_rst_n),
      .scan_en   (scan_en),
      .a_valid   (node_valid[2*k]),
      .a_ready   (node_ready[2*k]),
      .a_data    (node_data[128*(2*k) +: 128]),
      .b_valid   (node_valid[2*k + 1]),
      .b_ready   (node_ready[2*k + 1]),
      .b_data    (node_data[128*(2*k + 1) +: 128]),
      .out_valid (node_valid[4 + k]),
      .out_ready (node_ready[4 + k]),
      .out_data  (node_data[128*(4 + k) +: 128])
    );
  end

  // Collector root with the frame summary
  qhe_frame_summary u_summary (
    .core_clk        (core_clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .a_valid         (node_valid[4]),
    .a_ready         (node_ready[4]),
    .a_data          (node_data[639:512]),
    .b_valid         (node_valid[5]),
    .b_ready         (node_ready[5]),
    .b_data          (node_data[767:640]),
    .out_valid       (summary_valid),
    .out_ready       (summary_ready),
    .out_data        (summary_data),
    .lane_enable     (lane_enable),
    .capture         (capture),
    .drops           (drops_reported),
    .control_dropped (control_dropped),
    .format_errored  (format_errored)
  );

  qhe_output_stage u_output (
    .core_clk (core_clk),
    .rst_n    (top_rst_n),
    .scan_en  (scan_en),
    .in_valid (summary_valid),
    .in_ready (summary_ready),
    .in_data  (summary_data),
    .dp_valid (dp_valid),
    .dp_ready (dp_ready),
    .dp_data  (dp_data)
  );

  // Top chains are stitched after placement
  assign scan_out[71:64] = 8'd0;

endmodule
