// Histogram scan lane

module qhe_scan_lane #(
  parameter int LANE       = 0,
  parameter int SCAN_LANES = 4
) (
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    update_start,
  input  logic                    adapt_enable,
  input  logic [19:0]             min_total,

  input  logic [BANKS-1:0]        bank_ready,
  input  logic [80*BANKS-1:0]     bank_totals,
  output logic                    read_valid,
  output logic [7:0]              read_addr,
  output logic                    read_phase,
  input  logic [64*BANKS-1:0]     bank_data,
  input  logic [16*BANKS-1:0]     bank_fold,

  output logic                    rd_req,
  output logic [3:0]              rd_pixel,
  input  logic                    rd_gnt,
  input  logic [255:0]            et_rdata,
  output logic                    wr_req,
  output logic [3:0]              wr_pixel,
  output logic [255:0]            wr_data,
  input  logic                    wr_gnt
);

  localparam int BANKS         = 4 / SCAN_LANES;
  localparam int POSITION_BITS = (BANKS == 2) ? 9 : 8;
  localparam logic [POSITION_BITS-1:0] LAST_POSITION = '1;

  // Pixel of a scan position: {group, bank}, bank = LANE + SCAN_LANES * phase
  function automatic logic [3:0] pixel_of(input logic [POSITION_BITS-1:0] position);
    logic [1:0] bank;
    bank = 2'(LANE);
    if (BANKS == 2) begin
      bank[1] = position[POSITION_BITS-1];
    end
    return {position[7:6], bank};
  endfunction

  function automatic logic phase_of(input logic [POSITION_BITS-1:0] position);
    return (BANKS == 2) ? position[POSITION_BITS-1] : 1'b0;
  endfunction

  // Edges and shifts of the set register
  function automatic logic [11:0] set_edge(input logic [243:0] set, input int k);
    return set[12*(k-1) +: 12];
  endfunction

  function automatic logic [3:0] set_shift(input logic [243:0] set, input int s);
    return set[180 + 4*s +: 4];
  endfunction

  // Sequencing
  logic                     waiting_q;
  logic                     scanning_q;
  logic [POSITION_BITS-1:0] position_q;
  logic                     set_loaded_q;
  logic                     start;

  // Edge-table traffic
  logic                     rd_req_q;
  logic [3:0]               rd_pixel_q;
  logic                     rd_data_q;
  logic                     wr_req_q;
  logic [3:0]               wr_pixel_q;
  logic                     wr_copy_q;

  assign start      = waiting_q && (&bank_ready) && (set_loaded_q || rd_data_q);
  assign read_valid = scanning_q || start;
  assign read_addr  = position_q[7:0];
  assign read_phase = phase_of(position_q);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      waiting_q  <= 1'b0;
      scanning_q <= 1'b0;
      position_q <= '0;
    end else begin
      if (update_start) begin
        waiting_q <= 1'b1;
      end else if (start) begin
        waiting_q <= 1'b0;
      end
      if (read_valid) begin
        scanning_q <= position_q != LAST_POSITION;
        position_q <= position_q + 1'b1;
      end
    end
  end

  // Stage F: fold the frozen increments, form the prefix sums of the word
  logic                     f_valid_q;
  logic [POSITION_BITS-1:0] f_position_q;
  logic [63:0]              f_data;
  logic [15:0]              f_fold;
  logic [15:0]              f_count [4];
  logic [17:0]              f_prefix [4];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      f_valid_q <= 1'b0;
    end else begin
      f_valid_q <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    f_position_q <= position_q;
  end

  assign f_data = bank_data[64*phase_of(f_position_q) +: 64];
  assign f_fold = bank_fold[16*phase_of(f_position_q) +: 16];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [16:0] sum;
      sum        = {1'b0, f_data[16*j +: 16]} + {13'd0, f_fold[4*j +: 4]};
      f_count[j] = sum[16] ? 16'hFFFF : sum[15:0];
    end
    f_prefix[0] = {2'd0, f_count[0]};
    f_prefix[1] = f_prefix[0] + {2'd0, f_count[1]};
    f_prefix[2] = f_prefix[1] + {2'd0, f_count[2]};
    f_prefix[3] = f_prefix[2] + {2'd0, f_count[3]};
  end

  // Stage C: running sum and thresholds reached at each bin of the word
  logic                     c_valid_q;
  logic [POSITION_BITS-1:0] c_position_q;
  logic [17:0]              c_prefix_q [4];
  logic [19:0]              running_q;
  logic                     copy_q;
  logic [5:0]               c_word;
  logic [19:0]              c_total;
  logic [21:0]              c_total_x3;
  logic [19:0]              c_running_base;
  logic [19:0]              c_running [4];
  logic [3:0]               c_count [4];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      c_valid_q <= 1'b0;
    end else begin
      c_valid_q <= f_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    c_position_q <= f_position_q;
    c_prefix_q   <= f_prefix;
  end

  assign c_word         = c_position_q[5:0];
  assign c_total        = bank_totals[80*phase_of(c_position_q) + 20*c_position_q[7:6] +: 20];
  assign c_total_x3     = {2'd0, c_total} + {1'b0, c_total, 1'b0};
  assign c_running_base = (c_word == 6'd0) ? 20'd0 : running_q;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [20:0] sum;
      sum          = {1'b0, c_running_base} + {3'd0, c_prefix_q[j]};
      c_running[j] = sum[20] ? 20'hFFFFF : sum[19:0];
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_threshold
    qhe_threshold_count u_threshold (
      .running  (c_running[j]),
      .total    (c_total),
      .total_x3 (c_total_x3),
      .count    (c_count[j])
    );
  end

  always_ff @(posedge core_clk) begin
    if (c_valid_q) begin
      running_q <= c_running[3];
    end
  end

  // Copy the current set when adaptation is off or the stored total is below the floor
  logic [19:0] total_floor;

  assign total_floor = (min_total == 20'd0) ? 20'd1 : min_total;

  always_ff @(posedge core_clk) begin
    if (c_valid_q && (c_word == 6'd0)) begin
      copy_q <= !adapt_enable || (c_total < total_floor);
    end
  end

  // Current set of the pixel being scanned; segments 12 to 15 are kept aside at word 47 so
  // that the next pixel's set can be loaded while the last quarter of the scan runs.
  logic [243:0] set_q;
  logic [63:0]  side_q;
  logic         set_clk;
  logic         side_clk;
  logic         side_load;

  assign side_load = c_valid_q && (c_word == 6'd47);

  qhe_clock_gate u_set_gate (
    .clk_in      (core_clk),
    .enable      (rd_data_q),
    .test_enable (scan_en),
    .clk_out     (set_clk)
  );

  always_ff @(posedge set_clk) begin
    set_q <= et_rdata[243:0];
  end

  qhe_clock_gate u_side_gate (
    .clk_in      (core_clk),
    .enable      (side_load),
    .test_enable (scan_en),
    .clk_out     (side_clk)
  );

  always_ff @(posedge side_clk) begin
    side_q <= {set_q[180+48 +: 16], set_q[12*11 +: 48]};
  end

  // Segment of the word: lower edge, last timestamp and shift
  logic [3:0]         c_segment;
  logic [11:0]        c_base;
  logic [12:0]        c_top;
  logic [3:0]         c_shift;

  assign c_segment = c_word[5:2];

  always_comb begin
    if (c_segment >= 4'd12) begin
      c_base  = side_q[12*c_segment[1:0] +: 12];
      c_top   = (c_segment == 4'd15) ? 13'd4096 : {1'b0, side_q[12*(32'(c_segment[1:0]) + 1) +: 12]};
      c_shift = side_q[48 + 4*c_segment[1:0] +: 4];
    end else begin
      c_base  = (c_segment == 4'd0) ? 12'd0 : set_q[12*(c_segment - 4'd1) +: 12];
      c_top   = {1'b0, set_q[12*c_segment +: 12]};
      c_shift = set_q[180 + 4*c_segment +: 4];
    end
  end

  // Stage P: place the thresholds that cross in this word
  logic                     p_valid_q;
  logic [POSITION_BITS-1:0] p_position_q;
  logic [3:0]               p_count_q [4];
  logic [11:0]              p_base_q;
  logic signed [12:0]       p_last_q;
  logic [3:0]               p_shift_q;
  logic [3:0]               previous_q;
  logic [3:0]               p_previous;
  logic [5:0]               p_word;
  logic [194:0]             candidates;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      p_valid_q <= 1'b0;
    end else begin
      p_valid_q <= c_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    p_position_q <= c_position_q;
    p_count_q    <= c_count;
    p_base_q     <= c_base;
    p_last_q     <= $signed(c_top) - 13'sd1;
    p_shift_q    <= c_shift;
  end

  assign p_word     = p_position_q[5:0];
  assign p_previous = (p_word == 6'd0) ? 4'd0 : previous_q;

  always_ff @(posedge core_clk) begin
    if (p_valid_q) begin
      previous_q <= p_count_q[3];
    end
  end

  for (genvar k = 1; k <= 15; k++) begin : g_place
    logic               crosses;
    logic [1:0]         bin;
    logic [3:0]         below;
    logic [3:0]         rank;
    logic [7:0]         step;
    logic [22:0]        wide;
    logic [12:0]        offset;
    logic [12:0]        spread;
    logic signed [12:0] candidate;
    logic               candidate_load;
    logic               candidate_clk;

    assign crosses = (p_count_q[3] >= 4'(k)) && (p_previous < 4'(k));

    // Bin of the word in which threshold k crosses, and its rank in that bin
    always_comb begin
      if (p_count_q[0] >= 4'(k)) begin
        bin   = 2'd0;
        below = p_previous;
      end else if (p_count_q[1] >= 4'(k)) begin
        bin   = 2'd1;
        below = p_count_q[0];
      end else if (p_count_q[2] >= 4'(k)) begin
        bin   = 2'd2;
        below = p_count_q[1];
      end else begin
        bin   = 2'd3;
        below = p_count_q[2];
      end
    end

    // Candidate min(lo + ((rank << sh) >> 4), hi) written as e_s + ((16 j + rank) << sh) >> 4
    assign rank   = 4'(k - 1) - below;
    assign step   = {p_word[1:0], bin, rank};
    assign wide   = {15'd0, step} << p_shift_q;
    assign offset = (|wide[22:16]) ? 13'd4096 : {1'b0, wide[15:4]};
    assign spread = {1'b0, p_base_q} + offset;

    always_comb begin
      if ($signed({1'b0, spread}) > 14'(p_last_q)) begin
        candidate = p_last_q;
      end else begin
        candidate = $signed(spread);
      end
    end

    assign candidate_load = p_valid_q && crosses && !copy_q;

    qhe_clock_gate u_candidate_gate (
      .clk_in      (core_clk),
      .enable      (candidate_load),
      .test_enable (scan_en),
      .clk_out     (candidate_clk)
    );

    logic signed [12:0] candidate_q;

    always_ff @(posedge candidate_clk) begin
      candidate_q <= candidate;
    end

    assign candidates[13*(k-1) +: 13] = candidate_q;
  end

  // Pixel complete after its last word
  logic       done_q;
  logic       done_copy_q;
  logic [3:0] done_pixel_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= p_valid_q && (p_word == 6'd63);
    end
  end

  always_ff @(posedge core_clk) begin
    if (p_valid_q && (p_word == 6'd63)) begin
      done_copy_q  <= copy_q;
      done_pixel_q <= pixel_of(p_position_q);
    end
  end

  // Stage K: clamp the candidates into the write register
  logic [179:0] clamped;
  logic [179:0] write_edges_q;
  logic [63:0]  write_shifts_q;
  logic         edges_load;
  logic         copy_load;
  logic         edges_clk;
  logic         shifts_clk;

  qhe_edge_clamp u_clamp (
    .candidates (candidates),
    .edges      (clamped)
  );

  // A copied set is taken at word 40, after the previous write and before the set register
  // is reloaded for the next pixel.
  assign copy_load  = c_valid_q && (c_word == 6'd40) && copy_q;
  assign edges_load = copy_load || (done_q && !done_copy_q);

  qhe_clock_gate u_edges_gate (
    .clk_in      (core_clk),
    .enable      (edges_load),
    .test_enable (scan_en),
    .clk_out     (edges_clk)
  );

  always_ff @(posedge edges_clk) begin
    write_edges_q <= copy_load ? set_q[179:0] : clamped;
  end

  qhe_clock_gate u_shifts_gate (
    .clk_in      (core_clk),
    .enable      (copy_load),
    .test_enable (scan_en),
    .clk_out     (shifts_clk)
  );

  always_ff @(posedge shifts_clk) begin
    write_shifts_q <= set_q[243:180];
  end

  // Shifts of a new set: the smallest n with (16 << n) >= e_{s+1} - e_s
  logic [63:0] derived_shifts;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [12:0] lower;
      logic [12:0] upper;
      logic [12:0] width_less;
      logic [3:0]  shift;
      lower      = (s == 0) ? 13'd0 : {1'b0, write_edges_q[12*(s-1) +: 12]};
      upper      = (s == 15) ? 13'd4096 : {1'b0, write_edges_q[12*s +: 12]};
      width_less = upper - lower - 13'd1;
      shift      = '0;
      for (int n = 0; n < 8; n++) begin
        if (width_less[4+n]) begin
          shift = 4'(n + 1);
        end
      end
      derived_shifts[4*s +: 4] = shift;
    end
  end

  // Requests to the edge table
  logic [3:0] next_pixel;
  logic       next_request;

  assign next_pixel   = pixel_of(c_position_q + POSITION_BITS'(64));
  assign next_request = side_load && (c_position_q[POSITION_BITS-1:6] != '1);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rd_req_q     <= 1'b0;
      rd_data_q    <= 1'b0;
      set_loaded_q <= 1'b0;
      wr_req_q     <= 1'b0;
    end else begin
      if (update_start || next_request) begin
        rd_req_q <= 1'b1;
      end else if (rd_gnt) begin
        rd_req_q <= 1'b0;
      end
      rd_data_q <= rd_req_q && rd_gnt;
      if (update_start) begin
        set_loaded_q <= 1'b0;
      end else if (rd_data_q) begin
        set_loaded_q <= 1'b1;
      end
      if (done_q) begin
        wr_req_q <= 1'b1;
      end else if (wr_gnt) begin
        wr_req_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (update_start) begin
      rd_pixel_q <= pixel_of('0);
    end else if (next_request) begin
      rd_pixel_q <= next_pixel;
    end
  end

  always_ff @(posedge core_clk) begin
    if (done_q) begin
      wr_pixel_q <= done_pixel_q;
      wr_copy_q  <= done_copy_q;
    end
  end

  assign rd_req   = rd_req_q;
  assign rd_pixel = rd_pixel_q;
  assign wr_req   = wr_req_q;
  assign wr_pixel = wr_pixel_q;
  assign wr_data  = {12'd0, wr_copy_q ? write_shifts_q : derived_shifts, write_edges_q};

endmodule
