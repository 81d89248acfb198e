// Slice testbench top

module qhe_slice_tb;

  logic         core_clk;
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
  logic         res_ready;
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

  qhe_slice_bench bench (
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

endmodule
