// Thresholds reached by a running sum

module qhe_threshold_count (
  input  logic [19:0] running,
  input  logic [19:0] total,
  input  logic [21:0] total_x3,
  output logic [3:0]  count
);

  // The count is min(15, floor(16 * running / total)), the number of k in 1..15 with
  // 16 * running >= k * total. It is found in two radix-4 steps instead of 15 compares.
  logic [23:0] scaled;
  logic [24:0] minus_4;
  logic [24:0] minus_8;
  logic [24:0] minus_12;
  logic [1:0]  upper;
  logic [23:0] rest;
  logic [1:0]  lower;

  assign scaled   = {running, 4'd0};
  assign minus_4  = {1'b0, scaled} - {3'd0, total, 2'd0};
  assign minus_8  = {1'b0, scaled} - {2'd0, total, 3'd0};
  assign minus_12 = {1'b0, scaled} - {1'b0, total_x3, 2'd0};

  // Select the quarter
  always_comb begin
    if (!minus_12[24]) begin
      upper = 2'd3;
      rest  = minus_12[23:0];
    end else if (!minus_8[24]) begin
      upper = 2'd2;
      rest  = minus_8[23:0];
    end else if (!minus_4[24]) begin
      upper = 2'd1;
      rest  = minus_4[23:0];
    end else begin
      upper = 2'd0;
      rest  = scaled;
    end
  end

  // Select the step inside the quarter
  always_comb begin
    if (rest >= {2'd0, total_x3}) begin
      lower = 2'd3;
    end else if (rest >= {3'd0, total, 1'b0}) begin
      lower = 2'd2;
    end else if (rest >= {4'd0, total}) begin
      lower = 2'd1;
    end else begin
      lower = 2'd0;
    end
  end

  assign count = {upper, lower};

endmodule
