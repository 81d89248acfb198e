// Collector merge node

module qhe_collect_node
  import qhe_pkg::*;
#(
  parameter bit         FIRST_STAGE = 1'b0,
  parameter logic [2:0] SLICE_A     = 3'd0,
  parameter logic [2:0] SLICE_B     = 3'd0
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         a_valid,
  output logic         a_ready,
  input  logic [127:0] a_data,

  input  logic         b_valid,
  output logic         b_ready,
  input  logic [127:0] b_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data
);

  logic         a_take;
  logic         b_take;
  logic         a_avail;
  logic         b_avail;
  logic [127:0] a_beat;
  logic [127:0] b_beat;
  logic         a_head;
  logic         b_head;
  logic [127:0] a_labelled;
  logic [127:0] b_labelled;
  logic         out_free;
  logic         a_grant;
  logic         b_grant;
  logic         a_moves;
  logic         b_moves;
  logic         out_load;
  logic         a_hold_load;
  logic         b_hold_load;
  logic         a_hold_next;
  logic         b_hold_next;
  logic         a_hold_clk;
  logic         b_hold_clk;
  logic         out_clk;

  logic         a_ready_q;
  logic         b_ready_q;
  logic         a_hold_valid_q;
  logic         b_hold_valid_q;
  logic [127:0] a_hold_q;
  logic [127:0] b_hold_q;
  logic         out_valid_q;
  logic [127:0] out_data_q;
  logic         locked_q;
  logic         lock_b_q;
  logic         prefer_b_q;

  assign a_take = a_valid & a_ready_q;
  assign b_take = b_valid & b_ready_q;

  // Write the slice number into beat 0 at the first stage
  always_comb begin
    a_labelled = a_data;
    b_labelled = b_data;
    if (FIRST_STAGE && (a_data[127:126] == BEAT_RECORD_HEAD)) begin
      a_labelled[125:123] = SLICE_A;
    end
    if (FIRST_STAGE && (b_data[127:126] == BEAT_RECORD_HEAD)) begin
      b_labelled[125:123] = SLICE_B;
    end
  end

  // Present each input's oldest beat. The first stage takes a slice's beat
  // straight into its hold register, so the slice output sees only wire;
  // later stages also pass a new beat straight on. A beat is taken only
  // while the input's hold register is empty.
  if (FIRST_STAGE) begin : g_registered
    assign a_avail = a_hold_valid_q;
    assign b_avail = b_hold_valid_q;
    assign a_beat  = a_hold_q;
    assign b_beat  = b_hold_q;
  end else begin : g_bypass
    assign a_avail = a_hold_valid_q | a_take;
    assign b_avail = b_hold_valid_q | b_take;
    assign a_beat  = a_hold_valid_q ? a_hold_q : a_data;
    assign b_beat  = b_hold_valid_q ? b_hold_q : b_data;
  end

  assign a_head = a_beat[127:126] == BEAT_RECORD_HEAD;
  assign b_head = b_beat[127:126] == BEAT_RECORD_HEAD;

  // Grant round-robin per record and stay on one input between its beats
  assign out_free = !out_valid_q | out_ready;
  assign a_grant  = a_avail & (locked_q ? !lock_b_q : (!b_avail | !prefer_b_q));
  assign b_grant  = b_avail & (locked_q ? lock_b_q : (!a_avail | prefer_b_q));
  assign a_moves  = a_grant & out_free;
  assign b_moves  = b_grant & out_free;
  assign out_load = a_moves | b_moves;

  // Park a new beat that does not go straight to the output
  assign a_hold_load = a_take & (FIRST_STAGE | !a_moves);
  assign b_hold_load = b_take & (FIRST_STAGE | !b_moves);
  assign a_hold_next = a_hold_load | (a_hold_valid_q & !a_moves);
  assign b_hold_next = b_hold_load | (b_hold_valid_q & !b_moves);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      a_ready_q      <= 1'b0;
      b_ready_q      <= 1'b0;
      a_hold_valid_q <= 1'b0;
      b_hold_valid_q <= 1'b0;
      out_valid_q    <= 1'b0;
      locked_q       <= 1'b0;
      lock_b_q       <= 1'b0;
      prefer_b_q     <= 1'b0;
    end else begin
      a_ready_q      <= !a_hold_next;
      b_ready_q      <= !b_hold_next;
      a_hold_valid_q <= a_hold_next;
      b_hold_valid_q <= b_hold_next;
      out_valid_q    <= out_load | (out_valid_q & !out_ready);
      if (a_moves) begin
        locked_q   <= a_head;
        lock_b_q   <= 1'b0;
        prefer_b_q <= !a_head;
      end
      if (b_moves) begin
        locked_q   <= b_head;
        lock_b_q   <= 1'b1;
        prefer_b_q <= b_head;
      end
    end
  end

  // Beat registers
  qhe_clock_gate u_a_hold_gate (
    .clk_in      (core_clk),
    .enable      (a_hold_load),
    .test_enable (scan_en),
    .clk_out     (a_hold_clk)
  );

  qhe_clock_gate u_b_hold_gate (
    .clk_in      (core_clk),
    .enable      (b_hold_load),
    .test_enable (scan_en),
    .clk_out     (b_hold_clk)
  );

  qhe_clock_gate u_out_gate (
    .clk_in      (core_clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .clk_out     (out_clk)
  );

  always_ff @(posedge a_hold_clk) begin
    a_hold_q <= a_labelled;
  end

  always_ff @(posedge b_hold_clk) begin
    b_hold_q <= b_labelled;
  end

  always_ff @(posedge out_clk) begin
    out_data_q <= b_grant ? b_beat : a_beat;
  end

  assign a_ready   = a_ready_q;
  assign b_ready   = b_ready_q;
  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;

endmodule
