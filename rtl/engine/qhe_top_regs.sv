// Top registers

module qhe_top_regs
  import qhe_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,

  // Writes from the lane parsers, lane i at 12i and 8i
  input  logic [7:0]  write_valid,
  input  logic [95:0] write_addr,
  input  logic [63:0] write_data,

  output logic [7:0]  lane_enable
);

  logic       enable_write;
  logic [7:0] enable_data;
  logic [7:0] lane_enable_q;

  // Take the lowest lane when several write LANE_ENABLE in one cycle
  always_comb begin
    enable_write = 1'b0;
    enable_data  = lane_enable_q;
    for (int i = 7; i >= 0; i--) begin
      if (write_valid[i] && (write_addr[12*i +: 12] == REG_LANE_ENABLE)) begin
        enable_write = 1'b1;
        enable_data  = write_data[8*i +: 8];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_enable_q <= 8'hff;
    end else if (enable_write) begin
      lane_enable_q <= enable_data;
    end
  end

  assign lane_enable = lane_enable_q;

endmodule
