// Output stage

module qhe_output_stage (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,

  output logic         dp_valid,
  input  logic         dp_ready,
  output logic [127:0] dp_data
);

  logic         in_take;
  logic         out_free;
  logic         from_skid;
  logic         bypass;
  logic         out_load;
  logic         skid_push;
  logic         skid_pop;
  logic [1:0]   skid_count_next;
  logic [2:0]   held_after;
  logic [1:0]   skid_enable;
  logic [1:0]   skid_clk;
  logic         out_clk;

  logic         in_ready_q;
  logic         dp_valid_q;
  logic [127:0] dp_data_q;
  logic [1:0]   skid_count_q;
  logic         skid_write_q;
  logic         skid_read_q;
  logic [1:0][127:0] skid;

  // Feed the output register from the skid buffer first, else straight
  // from the input
  assign in_take   = in_valid & in_ready_q;
  assign out_free  = !dp_valid_q | dp_ready;
  assign from_skid = skid_count_q != 2'd0;
  assign bypass    = in_take & !from_skid;
  assign out_load  = out_free & (from_skid | in_take);
  assign skid_pop  = out_free & from_skid;
  assign skid_push = in_take & !(bypass & out_free);

  assign skid_count_next = skid_count_q + {1'b0, skid_push} - {1'b0, skid_pop};

  // Open the input only while three beats fit without counting this cycle's
  // output, so in_ready has no path from dp_ready. The two skid entries
  // cover the beat taken in the cycle that in_ready is computed.
  assign held_after = {1'b0, skid_count_q} + {2'b0, dp_valid_q} + {2'b0, in_take};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_ready_q   <= 1'b0;
      dp_valid_q   <= 1'b0;
      skid_count_q <= '0;
      skid_write_q <= 1'b0;
      skid_read_q  <= 1'b0;
    end else begin
      in_ready_q   <= held_after < 3'd3;
      dp_valid_q   <= out_load | (dp_valid_q & !dp_ready);
      skid_count_q <= skid_count_next;
      if (skid_push) begin
        skid_write_q <= !skid_write_q;
      end
      if (skid_pop) begin
        skid_read_q <= !skid_read_q;
      end
    end
  end

  // Skid entries
  for (genvar i = 0; i < 2; i++) begin : g_skid
    assign skid_enable[i] = skid_push & (skid_write_q == 1'(i));

    qhe_clock_gate u_gate (
      .clk_in      (core_clk),
      .enable      (skid_enable[i]),
      .test_enable (scan_en),
      .clk_out     (skid_clk[i])
    );

    logic [127:0] entry_q;

    always_ff @(posedge skid_clk[i]) begin
      entry_q <= in_data;
    end

    assign skid[i] = entry_q;
  end

  // Output register
  qhe_clock_gate u_out_gate (
    .clk_in      (core_clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .clk_out     (out_clk)
  );

  always_ff @(posedge out_clk) begin
    dp_data_q <= from_skid ? skid[skid_read_q] : in_data;
  end

  assign in_ready = in_ready_q;
  assign dp_valid = dp_valid_q;
  assign dp_data  = dp_data_q;

endmodule
