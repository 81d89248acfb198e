// Edge update and clear sequencer

module qhe_update_ctrl #(
  parameter int SCAN_LANES = 4
) (
  input  logic                  core_clk,
  input  logic                  rst_n,

  input  logic                  marker_seen,
  input  logic                  events_done,
  input  logic [SCAN_LANES-1:0] lane_wr_gnt,

  output logic                  rmw_hold,
  output logic                  queue_final,
  output logic                  update_done,
  output logic                  count_set,
  output logic                  clear_active,
  output logic                  clear_both,
  output logic [7:0]            clear_addr,
  output logic                  clear_busy,
  output logic                  init_busy
);

  localparam int PIXELS = 16;

  logic       frozen_q;
  logic       final_q;
  logic [4:0] granted_q;
  logic       count_set_q;
  logic       clear_active_q;
  logic       clear_both_q;
  logic [7:0] clear_addr_q;

  // Count the next sets written
  logic [4:0] granted_next;

  always_comb begin
    granted_next = granted_q;
    for (int l = 0; l < SCAN_LANES; l++) begin
      granted_next = granted_next + 5'(lane_wr_gnt[l]);
    end
  end

  assign update_done = frozen_q && (granted_next == 5'(PIXELS));

  // Freeze from the marker, final once the last event has reached its queue
  always_ff @(posedge core_clk) begin
    if (!rst_n || update_done) begin
      frozen_q  <= 1'b0;
      final_q   <= 1'b0;
      granted_q <= '0;
    end else begin
      frozen_q  <= frozen_q || marker_seen;
      final_q   <= final_q || ((frozen_q || marker_seen) && events_done);
      granted_q <= granted_next;
    end
  end

  assign rmw_hold    = marker_seen || frozen_q;
  assign queue_final = final_q;

  // Swap the counting sets when the update completes
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count_set_q <= 1'b0;
    end else if (update_done) begin
      count_set_q <= !count_set_q;
    end
  end

  assign count_set = count_set_q;

  // Clear both sets after reset, the finished set after each update
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      clear_active_q <= 1'b1;
      clear_both_q   <= 1'b1;
      clear_addr_q   <= '0;
    end else if (update_done) begin
      clear_active_q <= 1'b1;
      clear_both_q   <= 1'b0;
      clear_addr_q   <= '0;
    end else if (clear_active_q) begin
      clear_active_q <= clear_addr_q != 8'hFF;
      clear_addr_q   <= clear_addr_q + 8'd1;
    end
  end

  assign clear_active = clear_active_q;
  assign clear_both   = clear_both_q;
  assign clear_addr   = clear_addr_q;
  assign clear_busy   = clear_active_q && !clear_both_q;
  assign init_busy    = clear_active_q && clear_both_q;

endmodule
