// Slice configuration registers

module qhe_slice_config
  import qhe_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [31:0]  data,

  output logic         adapt_enable,
  output logic [19:0]  min_total,
  output logic [243:0] staging
);

  // CONTROL
  logic adapt_enable_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      adapt_enable_q <= 1'b1;
    end else if (write & (addr == REG_CONTROL)) begin
      adapt_enable_q <= data[0];
    end
  end

  // MIN_TOTAL
  logic [19:0] min_total_q;
  logic        min_total_enable;
  logic        min_total_clk;

  assign min_total_enable = (write & (addr == REG_MIN_TOTAL)) | ~rst_n;

  qhe_clock_gate u_min_total_gate (
    .clk_in      (core_clk),
    .enable      (min_total_enable),
    .test_enable (scan_en),
    .clk_out     (min_total_clk)
  );

  always_ff @(posedge min_total_clk) begin
    if (!rst_n) begin
      min_total_q <= MIN_TOTAL_RESET;
    end else begin
      min_total_q <= data[19:0];
    end
  end

  // Staging words
  // Bits 255:244 of a set are never read, so the last word keeps only its low 20 bits.
  for (genvar i = 0; i < 8; i++) begin : g_stage
    localparam int WIDTH = (i < 7) ? 32 : 20;

    logic [WIDTH-1:0] word_q;
    logic             stage_enable;
    logic             stage_clk;

    assign stage_enable = (write & (addr == REG_STAGE0 + 8'(i))) | ~rst_n;

    qhe_clock_gate u_gate (
      .clk_in      (core_clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .clk_out     (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= data[WIDTH-1:0];
      end
    end

    assign staging[32*i +: WIDTH] = word_q;
  end

  assign adapt_enable = adapt_enable_q;
  assign min_total    = min_total_q;

endmodule
