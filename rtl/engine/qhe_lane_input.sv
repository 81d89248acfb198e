// Lane input register

module qhe_lane_input (
  input  logic        fe_clk,
  input  logic        rst_n,
  input  logic        lane_valid,
  input  logic [47:0] lane_data,
  output logic        word_valid,
  output logic [47:0] word_data
);

  logic        valid_q;
  logic [47:0] data_q;

  always_ff @(posedge fe_clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= lane_valid;
    end
  end

  always_ff @(posedge fe_clk) begin
    data_q <= lane_data;
  end

  assign word_valid = valid_q;
  assign word_data  = data_q;

endmodule
