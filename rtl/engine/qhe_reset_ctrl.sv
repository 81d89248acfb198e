// Reset synchronizers and distribution

module qhe_reset_ctrl (
  input  logic core_clk,
  input  logic fe_clk,
  input  logic core_rst_n,
  input  logic fe_rst_n,
  output logic top_rst_n,
  output logic slice_rst_n,
  output logic fifo_read_rst_n,
  output logic fifo_write_rst_n
);

  logic core_sync;
  logic fe_sync;
  logic fe_in_core;
  logic core_in_fe;
  logic top_stage_q;
  logic slice_stage1_q;
  logic slice_stage2_q;
  logic fe_stage1_q;
  logic fe_stage2_q;
  logic read_rst_q;
  logic write_rst_q;

  // Synchronize each port reset in its own domain
  qhe_sync u_core_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_sync)
  );

  qhe_sync u_fe_sync (
    .clk   (fe_clk),
    .rst_n (1'b1),
    .d     (fe_rst_n),
    .q     (fe_sync)
  );

  // Carry each reset into the other domain
  qhe_sync u_fe_to_core (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (fe_sync),
    .q     (fe_in_core)
  );

  qhe_sync u_core_to_fe (
    .clk   (fe_clk),
    .rst_n (1'b1),
    .d     (core_sync),
    .q     (core_in_fe)
  );

  // Pipeline the core reset to the top logic and the slices
  always_ff @(posedge core_clk) begin
    top_stage_q    <= core_sync;
    slice_stage1_q <= core_sync;
    slice_stage2_q <= slice_stage1_q;
  end

  // Delay the FIFO reset of each side behind the reset sent to the other side.
  // The side that receives a crossed reset is then in reset before the pointers
  // of the resetting side jump, so it never samples a multi-bit pointer change.
  always_ff @(posedge core_clk) begin
    read_rst_q <= slice_stage2_q & fe_in_core;
  end

  always_ff @(posedge fe_clk) begin
    fe_stage1_q <= fe_sync;
    fe_stage2_q <= fe_stage1_q;
    write_rst_q <= fe_stage2_q & core_in_fe;
  end

  assign top_rst_n        = top_stage_q;
  assign slice_rst_n      = slice_stage2_q;
  assign fifo_read_rst_n  = read_rst_q;
  assign fifo_write_rst_n = write_rst_q;

endmodule
