// Count bank unit

module qhe_bank_unit (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ev_valid,
  input  logic [7:0]  ev_addr,
  input  logic [1:0]  ev_count,
  output logic [3:0]  credit_release,

  input  logic        rmw_hold,
  input  logic        queue_final,
  input  logic        update_done,
  input  logic        count_set,
  input  logic        clear_active,
  input  logic        clear_both,
  input  logic [7:0]  clear_addr,

  output logic        scan_ready,
  input  logic        scan_read,
  input  logic [7:0]  scan_addr,
  output logic [63:0] scan_data,
  output logic [15:0] scan_fold,
  output logic [79:0] pixel_totals
);

  localparam int ENTRIES = 8;

  // Queue entries
  logic [ENTRIES-1:0] entry_valid_q;
  logic [ENTRIES-1:0] entry_probed_q;
  logic [7:0]         entry_addr [ENTRIES];
  logic [15:0]        entry_incr [ENTRIES];
  logic [15:0]        entry_room [ENTRIES];

  // Read-modify-write in flight
  logic        write_cycle_q;
  logic [7:0]  rmw_addr_q;
  logic [15:0] rmw_incr_q;

  // Stored totals
  logic        stored_valid_q;
  logic [1:0]  stored_pixel_q;
  logic [3:0]  stored_incr_q;
  logic        totals_done_q;

  logic        probe_data_q;
  logic [2:0]  probe_entry_q;
  logic [15:0] scan_fold_q;

  logic [63:0] sram_rdata [2];
  logic [63:0] rdata;
  logic [63:0] rmw_wdata;

  // Lowest set bit of an entry mask
  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] mask);
    return mask & (~mask + 1'b1);
  endfunction

  function automatic logic [2:0] index_of(input logic [ENTRIES-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (onehot[e]) begin
        index = index | 3'(e);
      end
    end
    return index;
  endfunction

  // Headroom of one count, min(15, 65535 - count)
  function automatic logic [3:0] headroom(input logic [15:0] count);
    return (&count[15:4]) ? ~count[3:0] : 4'd15;
  endfunction

  // Sum of the four increments of an entry
  function automatic logic [3:0] incr_sum(input logic [15:0] incr);
    return incr[3:0] + incr[7:4] + incr[11:8] + incr[15:12];
  endfunction

  function automatic logic [15:0] count_onehot(input logic [1:0] count);
    logic [15:0] value;
    value = '0;
    value[4*count] = 1'b1;
    return value;
  endfunction

  assign rdata = count_set ? sram_rdata[1] : sram_rdata[0];

  // Match the event against the queue and the write in flight
  logic [ENTRIES-1:0] ev_match;
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      ev_match[e] = entry_valid_q[e] && (entry_addr[e] == ev_addr);
    end
  end

  // Port schedule: issue, probe, scan
  logic               port_free;
  logic               issue;
  logic [ENTRIES-1:0] issue_onehot;
  logic [2:0]         issue_index;
  logic [7:0]         issue_addr;
  logic [15:0]        issue_incr;
  logic [ENTRIES-1:0] probe_pending;
  logic               probe;
  logic [ENTRIES-1:0] probe_onehot;
  logic [2:0]         probe_index;
  logic [ENTRIES-1:0] free_onehot;

  assign port_free     = !write_cycle_q;
  assign issue         = port_free && !rmw_hold && (|entry_valid_q);
  assign issue_onehot  = lowest(entry_valid_q);
  assign issue_index   = index_of(issue_onehot);
  assign issue_addr    = entry_addr[issue_index];
  assign issue_incr    = entry_incr[issue_index];
  assign probe_pending = entry_valid_q & ~entry_probed_q;
  assign probe         = port_free && rmw_hold && (|probe_pending);
  assign probe_onehot  = lowest(probe_pending);
  assign probe_index   = index_of(probe_onehot);
  assign free_onehot   = lowest(~entry_valid_q);

  // Where the event goes
  logic merge_write;
  logic merge_issue;
  logic queue_merge;
  logic queue_alloc;
  logic [15:0] ev_onehot;

  assign ev_onehot   = count_onehot(ev_count);
  assign merge_write = ev_valid && write_cycle_q && (ev_addr == rmw_addr_q);
  assign merge_issue = ev_valid && issue && (|(ev_match & issue_onehot));
  assign queue_merge = ev_valid && !merge_write && !merge_issue && (|ev_match);
  assign queue_alloc = ev_valid && !merge_write && !merge_issue && !(|ev_match);

  // Release credits at issue and at a merge into the write. The count is registered, and the front
  // end's bound on the frozen queue needs an entry issued in the cycle before a marker to still hold
  // its credits there. Entries discarded at the end of an update release nothing, because the front
  // end restarts its counts there.
  logic [3:0] release_count;
  logic [3:0] credit_release_q;

  always_comb begin
    if (issue) begin
      release_count = incr_sum(issue_incr) + 4'(merge_issue);
    end else if (merge_write) begin
      release_count = 4'd1;
    end else begin
      release_count = 4'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_release_q <= '0;
    end else begin
      credit_release_q <= release_count;
    end
  end

  assign credit_release = credit_release_q;

  // Check that an arriving event never finds every entry taken
  always_ff @(posedge core_clk) begin
    if (rst_n && queue_alloc) begin
      assert (!(&entry_valid_q)) else $error("bank queue overflow: event for word %0d found all entries taken", ev_addr);
    end
  end

  // Valid and probed entries
  always_ff @(posedge core_clk) begin
    if (!rst_n || update_done) begin
      entry_valid_q <= '0;
    end else begin
      entry_valid_q <= (entry_valid_q & ~(issue ? issue_onehot : '0)) | (queue_alloc ? free_onehot : '0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      entry_probed_q <= '0;
    end else begin
      entry_probed_q <= (entry_probed_q & ~(queue_alloc ? free_onehot : '0)) | (probe ? probe_onehot : '0);
    end
  end

  // Entry words
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_load;
    logic entry_clk;
    logic room_load;
    logic room_clk;

    assign entry_load = (queue_alloc && free_onehot[e]) || (queue_merge && ev_match[e]);
    assign room_load  = probe_data_q && (probe_entry_q == 3'(e));

    qhe_clock_gate u_entry_gate (
      .clk_in      (core_clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    logic [7:0]  addr_q;
    logic [15:0] incr_q;
    logic [15:0] room_q;

    always_ff @(posedge entry_clk) begin
      if (queue_alloc) begin
        addr_q <= ev_addr;
        incr_q <= ev_onehot;
      end else begin
        incr_q <= incr_q + ev_onehot;
      end
    end

    assign entry_addr[e] = addr_q;
    assign entry_incr[e] = incr_q;
    assign entry_room[e] = room_q;

    qhe_clock_gate u_room_gate (
      .clk_in      (core_clk),
      .enable      (room_load),
      .test_enable (scan_en),
      .clk_out     (room_clk)
    );

    // Store the headroom read by the probe
    always_ff @(posedge room_clk) begin
      for (int j = 0; j < 4; j++) begin
        room_q[4*j +: 4] <= headroom(rdata[16*j +: 16]);
      end
    end
  end

  // Read-modify-write registers
  logic rmw_clk;

  qhe_clock_gate u_rmw_gate (
    .clk_in      (core_clk),
    .enable      (issue),
    .test_enable (scan_en),
    .clk_out     (rmw_clk)
  );

  always_ff @(posedge rmw_clk) begin
    rmw_addr_q <= issue_addr;
    rmw_incr_q <= issue_incr + (merge_issue ? ev_onehot : 16'd0);
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_cycle_q <= 1'b0;
      probe_data_q  <= 1'b0;
    end else begin
      write_cycle_q <= issue;
      probe_data_q  <= probe;
    end
  end

  always_ff @(posedge core_clk) begin
    probe_entry_q <= probe_index;
  end

  // Write data: saturating add of the four counts, with a late merge
  logic [15:0] write_incr;
  logic [3:0]  stored_part [4];

  assign write_incr = rmw_incr_q + (merge_write ? ev_onehot : 16'd0);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [16:0] sum;
      logic [3:0]  incr;
      incr = write_incr[4*j +: 4];
      sum  = {1'b0, rdata[16*j +: 16]} + {13'd0, incr};
      rmw_wdata[16*j +: 16] = sum[16] ? 16'hFFFF : sum[15:0];
      if (&rdata[16*j+4 +: 12]) begin
        stored_part[j] = (incr < ~rdata[16*j +: 4]) ? incr : ~rdata[16*j +: 4];
      end else begin
        stored_part[j] = incr;
      end
    end
  end

  // Stored increment of each write, added a cycle later
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stored_valid_q <= 1'b0;
    end else begin
      stored_valid_q <= write_cycle_q;
    end
  end

  always_ff @(posedge core_clk) begin
    stored_pixel_q <= rmw_addr_q[7:6];
    stored_incr_q  <= stored_part[0] + stored_part[1] + stored_part[2] + stored_part[3];
  end

  // Net increment of the frozen entries per pixel
  logic       totals_compute;
  logic [3:0] frozen_net [4];

  assign totals_compute = queue_final && !totals_done_q && !(|probe_pending) && !probe_data_q;

  logic [3:0] entry_net [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [3:0] part [4];
      for (int j = 0; j < 4; j++) begin
        logic [3:0] incr;
        logic [3:0] room;
        incr    = entry_incr[e][4*j +: 4];
        room    = entry_room[e][4*j +: 4];
        part[j] = (incr < room) ? incr : room;
      end
      entry_net[e] = (part[0] + part[1]) + (part[2] + part[3]);
    end
  end

  // Sum per pixel as a balanced tree; the frozen events of a bank total at most 8
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [3:0] masked [ENTRIES];
      for (int e = 0; e < ENTRIES; e++) begin
        masked[e] = (entry_valid_q[e] && (entry_addr[e][7:6] == 2'(p))) ? entry_net[e] : 4'd0;
      end
      frozen_net[p] = ((masked[0] + masked[1]) + (masked[2] + masked[3]))
                    + ((masked[4] + masked[5]) + (masked[6] + masked[7]));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || update_done) begin
      totals_done_q <= 1'b0;
    end else if (totals_compute) begin
      totals_done_q <= 1'b1;
    end
  end

  // Stored totals of the four pixels
  for (genvar p = 0; p < 4; p++) begin : g_total
    logic       total_add;
    logic       total_load;
    logic       total_clk;
    logic [4:0] total_incr;
    logic [20:0] total_sum;

    assign total_add  = (stored_valid_q && (stored_pixel_q == 2'(p))) || totals_compute;
    assign total_load = !rst_n || update_done || total_add;
    assign total_incr = ((stored_valid_q && (stored_pixel_q == 2'(p))) ? {1'b0, stored_incr_q} : 5'd0)
                      + (totals_compute ? {1'b0, frozen_net[p]} : 5'd0);
    assign total_sum  = {1'b0, pixel_totals[20*p +: 20]} + {16'd0, total_incr};

    qhe_clock_gate u_total_gate (
      .clk_in      (core_clk),
      .enable      (total_load),
      .test_enable (scan_en),
      .clk_out     (total_clk)
    );

    logic [19:0] total_q;

    always_ff @(posedge total_clk) begin
      if (!rst_n || update_done) begin
        total_q <= '0;
      end else begin
        total_q <= total_sum[20] ? 20'hFFFFF : total_sum[19:0];
      end
    end

    assign pixel_totals[20*p +: 20] = total_q;
  end

  // Scan port and the frozen-queue lookup
  assign scan_ready = queue_final && !(|probe_pending);

  logic [15:0] fold_match;
  always_comb begin
    fold_match = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_valid_q[e] && (entry_addr[e] == scan_addr)) begin
        fold_match = fold_match | entry_incr[e];
      end
    end
  end

  logic fold_clk;

  qhe_clock_gate u_fold_gate (
    .clk_in      (core_clk),
    .enable      (scan_read),
    .test_enable (scan_en),
    .clk_out     (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    scan_fold_q <= fold_match;
  end

  assign scan_data = rdata;
  assign scan_fold = scan_fold_q;

  // Memories: set A and set B
  logic [7:0] port_addr;
  logic       port_access;

  always_comb begin
    if (write_cycle_q) begin
      port_addr = rmw_addr_q;
    end else if (issue) begin
      port_addr = issue_addr;
    end else if (probe) begin
      port_addr = entry_addr[probe_index];
    end else begin
      port_addr = scan_addr;
    end
  end

  assign port_access = write_cycle_q || issue || probe || scan_read;

  for (genvar i = 0; i < 2; i++) begin : g_set
    logic        clearing;
    logic        counting;
    logic        ce;
    logic        we;
    logic [7:0]  addr;
    logic [63:0] wdata;

    assign clearing = clear_active && (clear_both || (count_set != 1'(i)));
    assign counting = count_set == 1'(i);
    assign ce       = clearing || (counting && port_access);
    assign we       = clearing || (counting && write_cycle_q);
    assign addr     = clearing ? clear_addr : port_addr;
    assign wdata    = clearing ? 64'd0 : rmw_wdata;

    qhe_sram_256x64 u_sram (
      .clk   (core_clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (sram_rdata[i])
    );
  end

endmodule
