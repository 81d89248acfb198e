// Lane FIFO

module qhe_lane_fifo (
  input  logic        scan_en,

  // Write side
  input  logic        fe_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  input  logic [47:0] write_data,

  // Read side
  input  logic        core_clk,
  input  logic        read_rst_n,
  input  logic        read_pop,
  output logic        read_valid,
  output logic [47:0] read_data,

  // Drop reports in core_clk
  output logic [15:0] drop_count,
  output logic        control_drop
);

  localparam int DEPTH = 8;

  logic [3:0]       write_ptr_q;
  logic [3:0]       write_ptr_next;
  logic [3:0]       write_gray_q;
  logic [3:0]       read_gray_seen;
  logic [3:0]       read_ptr_seen;
  logic [3:0]       used;
  logic             is_control;
  logic             write_accept;
  logic             drop_event;
  logic             drop_control;
  logic [DEPTH-1:0] word_enable;
  logic [DEPTH-1:0] word_clk;
  logic [DEPTH-1:0][47:0] words;
  logic [15:0]      drop_count_q;
  logic [15:0]      drop_count_next;
  logic [15:0]      drop_gray_q;
  logic             control_toggle_q;

  logic [3:0]       read_ptr_q;
  logic [3:0]       read_ptr_next;
  logic [3:0]       read_gray_q;
  logic [3:0]       write_gray_seen;
  logic             empty;
  logic             head_load;
  logic             head_clk;
  logic             head_valid_q;
  logic [47:0]      head_data_q;
  logic [15:0]      drop_gray_seen;
  logic [15:0]      drop_binary;
  logic [15:0]      drop_seen_q;
  logic             control_toggle_seen;
  logic             control_seen_q;

  // Bring the read pointer into fe_clk
  qhe_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk   (fe_clk),
    .rst_n (write_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_seen)
  );

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_ptr_seen[i] = ^(read_gray_seen >> i);
    end
  end

  // Apply the drop rules. The last free entry is kept for markers and
  // configuration words, so an event word needs two free entries.
  assign used           = write_ptr_q - read_ptr_seen;
  assign is_control     = write_data[47];
  assign write_accept   = write_valid & (is_control ? (used != 4'd8) : (used < 4'd7));
  assign drop_event     = write_valid & !is_control & (used >= 4'd7);
  assign drop_control   = write_valid & is_control & (used == 4'd8);
  assign write_ptr_next = write_ptr_q + 4'd1;

  always_ff @(posedge fe_clk) begin
    if (!write_rst_n) begin
      write_ptr_q  <= '0;
      write_gray_q <= '0;
    end else if (write_accept) begin
      write_ptr_q  <= write_ptr_next;
      write_gray_q <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  // Store words through one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    assign word_enable[i] = write_accept & (write_ptr_q[2:0] == 3'(i));

    qhe_clock_gate u_gate (
      .clk_in      (fe_clk),
      .enable      (word_enable[i]),
      .test_enable (scan_en),
      .clk_out     (word_clk[i])
    );

    logic [47:0] word_q;

    always_ff @(posedge word_clk[i]) begin
      word_q <= write_data;
    end

    assign words[i] = word_q;
  end

  // Count dropped event words and keep a Gray copy for the crossing
  assign drop_count_next = drop_count_q + 16'd1;

  always_ff @(posedge fe_clk) begin
    if (!write_rst_n) begin
      drop_count_q     <= '0;
      drop_gray_q      <= '0;
      control_toggle_q <= 1'b0;
    end else begin
      if (drop_event) begin
        drop_count_q <= drop_count_next;
        drop_gray_q  <= drop_count_next ^ (drop_count_next >> 1);
      end
      if (drop_control) begin
        control_toggle_q <= !control_toggle_q;
      end
    end
  end

  // Bring the write pointer into core_clk
  qhe_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk   (core_clk),
    .rst_n (read_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_seen)
  );

  // Load the head register from the oldest entry
  assign empty         = read_gray_q == write_gray_seen;
  assign head_load     = (!head_valid_q | read_pop) & !empty;
  assign read_ptr_next = read_ptr_q + 4'd1;

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      read_ptr_q   <= '0;
      read_gray_q  <= '0;
      head_valid_q <= 1'b0;
    end else begin
      if (head_load) begin
        read_ptr_q  <= read_ptr_next;
        read_gray_q <= read_ptr_next ^ (read_ptr_next >> 1);
      end
      head_valid_q <= head_load | (head_valid_q & !read_pop);
    end
  end

  qhe_clock_gate u_head_gate (
    .clk_in      (core_clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .clk_out     (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data_q <= words[read_ptr_q[2:0]];
  end

  assign read_valid = head_valid_q;
  assign read_data  = head_data_q;

  // Bring the drop count and the control-drop toggle into core_clk
  qhe_sync #(.WIDTH(16)) u_drop_sync (
    .clk   (core_clk),
    .rst_n (read_rst_n),
    .d     (drop_gray_q),
    .q     (drop_gray_seen)
  );

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      drop_binary[i] = ^(drop_gray_seen >> i);
    end
  end

  qhe_sync u_control_sync (
    .clk   (core_clk),
    .rst_n (read_rst_n),
    .d     (control_toggle_q),
    .q     (control_toggle_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      drop_seen_q    <= '0;
      control_seen_q <= 1'b0;
    end else begin
      drop_seen_q    <= drop_binary;
      control_seen_q <= control_toggle_seen;
    end
  end

  assign drop_count   = drop_seen_q;
  assign control_drop = control_toggle_seen ^ control_seen_q;

endmodule
