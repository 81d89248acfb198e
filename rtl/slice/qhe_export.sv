// Record export

module qhe_export
  import qhe_pkg::*;
#(
  parameter int SLOTS = 4
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Record port
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,

  // Frame start, with the frame number
  input  logic         issue_marker,
  input  logic [11:0]  issue_time,

  // Sets as the scan lanes write them
  input  logic         table_write,
  input  logic [3:0]   table_write_pixel,
  input  logic [179:0] table_write_edges,

  // Edge-table reads of sets that found no free slot
  output logic         read_req,
  output logic [3:0]   read_pixel,
  input  logic         read_gnt,
  input  logic [179:0] read_edges,

  // Event total of the record's pixel
  output logic [3:0]   record_pixel,
  input  logic [19:0]  record_total,

  output logic         export_done,
  output logic         reads_idle
);

  localparam int POINTER = (SLOTS > 2) ? 2 : 1;

  // Frame number
  logic [11:0] frame_q;
  logic        frame_clk;

  qhe_clock_gate u_frame_gate (
    .clk_in      (core_clk),
    .enable      (issue_marker),
    .test_enable (scan_en),
    .clk_out     (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_q <= issue_time;
  end

  // Write order of the frame's sets
  logic [3:0] order_q [16];
  logic [4:0] written_q;
  logic [4:0] fetched_q;
  logic       inflight_q;
  logic       pending;

  always_ff @(posedge core_clk) begin
    if (table_write) begin
      order_q[written_q[3:0]] <= table_write_pixel;
    end
  end

  // Record slots, filled in write order
  logic [179:0]       slot_edges [SLOTS];
  logic [3:0]         slot_pixel [SLOTS];
  logic [POINTER-1:0] head_q;
  logic [POINTER-1:0] tail_q;
  logic [POINTER:0]   used_q;
  logic               slot_free;
  logic               capture;
  logic               push;
  logic               pop;

  // Take a written set straight from the write bus when nothing older waits, else read it back later
  assign pending   = fetched_q != written_q;
  assign slot_free = ~used_q[POINTER];
  assign capture   = table_write & ~pending & slot_free;
  assign read_req  = pending & ~inflight_q & slot_free;
  assign read_pixel = order_q[fetched_q[3:0]];
  assign push      = capture | inflight_q;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic [179:0] edges_q;
    logic [3:0]   pixel_q;
    logic         slot_enable;
    logic         slot_clk;

    assign slot_enable = push & (tail_q == POINTER'(i));

    qhe_clock_gate u_gate (
      .clk_in      (core_clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .clk_out     (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      edges_q <= capture ? table_write_edges : read_edges;
      pixel_q <= capture ? table_write_pixel : read_pixel;
    end

    assign slot_edges[i] = edges_q;
    assign slot_pixel[i] = pixel_q;
  end

  // Output register handshake
  // A beat stays on res_data with res_valid high until it is taken. res_ready only loads the output
  // register and moves the record pointers, so its path from the port ends at flops of this register.
  logic         res_valid_q;
  logic         tail_beat_q;
  logic [127:0] res_data_q;
  logic [4:0]   started_q;
  logic         taken;
  logic         load;
  logic         head_load;

  assign taken     = res_valid_q & res_ready;
  assign load      = (~res_valid_q | taken) & (used_q != '0);
  assign head_load = load & ~tail_beat_q;
  assign pop       = load & tail_beat_q;

  // Beats of the head record
  logic [179:0] head_edges;
  logic [127:0] head_beat;
  logic [127:0] tail_beat;

  assign head_edges   = slot_edges[head_q];
  assign record_pixel = slot_pixel[head_q];
  assign head_beat    = {BEAT_RECORD_HEAD, 3'd0, record_pixel, frame_q, record_total, started_q == 5'd15, 2'd0,
                         head_edges[83:0]};
  assign tail_beat    = {BEAT_RECORD_TAIL, 30'd0, head_edges[179:84]};

  logic out_clk;

  qhe_clock_gate u_out_gate (
    .clk_in      (core_clk),
    .enable      (load),
    .test_enable (scan_en),
    .clk_out     (out_clk)
  );

  always_ff @(posedge out_clk) begin
    res_data_q <= tail_beat_q ? tail_beat : head_beat;
  end

  // Sequencing
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      written_q   <= '0;
      fetched_q   <= '0;
      inflight_q  <= 1'b0;
      head_q      <= '0;
      tail_q      <= '0;
      used_q      <= '0;
      started_q   <= 5'd16;
      tail_beat_q <= 1'b0;
      res_valid_q <= 1'b0;
    end else begin
      if (issue_marker) begin
        written_q <= '0;
        fetched_q <= '0;
        started_q <= '0;
      end else begin
        written_q <= written_q + 5'(table_write);
        fetched_q <= fetched_q + 5'(push);
        started_q <= started_q + 5'(head_load);
      end
      inflight_q  <= read_req & read_gnt;
      head_q      <= head_q + POINTER'(pop);
      tail_q      <= tail_q + POINTER'(push);
      used_q      <= used_q + (POINTER+1)'(push) - (POINTER+1)'(pop);
      tail_beat_q <= tail_beat_q ^ load;
      res_valid_q <= load | (res_valid_q & ~taken);
    end
  end

  assign res_valid   = res_valid_q;
  assign res_data    = res_data_q;
  assign export_done = (started_q == 5'd16) & (used_q == '0) & ~res_valid_q;
  assign reads_idle  = ~pending;

endmodule
