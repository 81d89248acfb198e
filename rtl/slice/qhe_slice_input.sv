// Slice input stage

module qhe_slice_input
  import qhe_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Event and configuration ports
  input  logic        ev_valid,
  output logic        ev_ready,
  input  logic [31:0] ev_data,
  input  logic [1:0]  ev_mask,
  input  logic        ev_frame_end,
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_data,

  // Slice state
  input  logic        init_busy,
  input  logic        clear_busy,
  input  logic        export_done,
  input  logic        export_reads_idle,
  input  logic        update_done,
  input  logic [15:0] credit_release,
  output logic        update_active,

  // Register writes in stream order
  output logic        config_write,
  output logic [7:0]  config_addr,
  output logic [31:0] config_data,

  // Issue stage, one item per cycle
  output logic        issue_event,
  output logic        issue_marker,
  output logic        issue_commit,
  output logic [3:0]  issue_pixel,
  output logic [11:0] issue_time,
  output logic        issue_slot
);

  // Port registers
  logic        ev_valid_q;
  logic [31:0] ev_data_q;
  logic [1:0]  ev_mask_q;
  logic        ev_frame_end_q;
  logic        cfg_valid_q;
  logic [7:0]  cfg_addr_q;
  logic [31:0] cfg_data_q;

  always_ff @(posedge core_clk) begin
    ev_valid_q     <= ev_valid;
    ev_data_q      <= ev_data;
    ev_mask_q      <= ev_mask;
    ev_frame_end_q <= ev_frame_end;
    cfg_valid_q    <= cfg_valid;
    cfg_addr_q     <= cfg_addr;
    cfg_data_q     <= cfg_data;
  end

  // Ready registers and the ready that qualified the captured valid
  logic ev_ready_q;
  logic cfg_ready_q;
  logic ev_offered_q;
  logic cfg_offered_q;
  logic ev_taken;
  logic cfg_taken;

  assign ev_taken  = ev_valid_q & ev_offered_q;
  assign cfg_taken = cfg_valid_q & cfg_offered_q;

  // Held word
  logic        hold_valid_q;
  logic        hold_config_q;
  logic        hold_marker_q;
  logic [1:0]  hold_mask_q;
  logic [7:0]  hold_addr_q;
  logic [31:0] hold_data_q;

  // Front word: the held one, else the one taken at the last edge
  logic        front_valid;
  logic        front_config;
  logic        front_marker;
  logic [1:0]  front_mask;
  logic [7:0]  front_addr;
  logic [31:0] front_data;

  assign front_valid  = hold_valid_q | ev_taken | cfg_taken;
  assign front_config = hold_valid_q ? hold_config_q : cfg_taken;
  assign front_marker = hold_valid_q ? hold_marker_q : (ev_taken & ev_frame_end_q);
  assign front_mask   = hold_valid_q ? hold_mask_q : ev_mask_q;
  assign front_addr   = hold_valid_q ? hold_addr_q : cfg_addr_q;
  assign front_data   = hold_valid_q ? hold_data_q : (cfg_taken ? cfg_data_q : ev_data_q);

  // Classify the front word
  logic front_events;
  logic front_commit;
  logic first_valid;
  logic second_valid;

  assign front_events = front_valid & ~front_config & ~front_marker;
  assign front_commit = front_config & (front_addr == REG_COMMIT);
  assign first_valid  = front_events & front_mask[0];
  assign second_valid = front_events & front_mask[1];

  // Credits per bank
  // A bank takes a pair while it holds at most one event more than its queue has entries. While the pair
  // crosses the binner, the bank starts two reads if its queue stays busy, so the pair always finds a free
  // entry. A marker waits for the same bound, which leaves at most QUEUE_ENTRIES events to freeze, because an
  // entry issued in the cycle before the marker still holds its credits here.
  localparam int OPEN_LIMIT = QUEUE_ENTRIES + 1;

  logic [3:0] outstanding_q [4];
  logic [3:0] release_q [4];
  logic [3:0] outstanding_now [4];
  logic [1:0] demand [4];
  logic [3:0] bank_open;
  logic [3:0] fits;
  logic       credit_ok;
  logic       banks_open;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      outstanding_now[b] = outstanding_q[b] - release_q[b];
      demand[b] = 2'(first_valid & (front_data[13:12] == 2'(b))) + 2'(second_valid & (front_data[29:28] == 2'(b)));
      bank_open[b] = outstanding_now[b] <= 4'(OPEN_LIMIT);
      fits[b] = bank_open[b] | (demand[b] == 2'd0);
    end
  end

  assign credit_ok  = &fits;
  assign banks_open = &bank_open;

  // Admission of the front word
  logic admit;
  logic marker_admit;

  always_comb begin
    if (front_marker) begin
      admit = ~clear_busy & export_done & banks_open;
    end else if (front_commit) begin
      admit = export_reads_idle;
    end else if (front_config) begin
      admit = 1'b1;
    end else begin
      admit = credit_ok;
    end
    admit = admit & front_valid;
  end

  assign marker_admit = admit & front_marker;

  // Hold a word that could not be admitted
  logic hold_next;
  logic hold_load;
  logic hold_clk;

  assign hold_next = front_valid & ~admit;
  assign hold_load = hold_next & ~hold_valid_q;

  qhe_clock_gate u_hold_gate (
    .clk_in      (core_clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .clk_out     (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_config_q <= cfg_taken;
    hold_marker_q <= ev_frame_end_q & ev_taken;
    hold_mask_q   <= ev_mask_q;
    hold_addr_q   <= cfg_addr_q;
    hold_data_q   <= cfg_taken ? cfg_data_q : ev_data_q;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
    end else begin
      hold_valid_q <= hold_next;
    end
  end

  // Second event of a pair
  logic        second_pending_q;
  logic [15:0] second_event_q;
  logic        second_load;
  logic        second_clk;

  assign second_load = admit & first_valid & second_valid;

  qhe_clock_gate u_second_gate (
    .clk_in      (core_clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .clk_out     (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_event_q <= front_data[31:16];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      second_pending_q <= 1'b0;
    end else begin
      second_pending_q <= second_load;
    end
  end

  // Next issue item
  // A word is never in front while a second event waits, because words arrive at most every other cycle.
  logic        issue_event_d;
  logic        issue_marker_d;
  logic        issue_commit_d;
  logic [3:0]  issue_pixel_d;
  logic [11:0] issue_time_d;

  always_comb begin
    issue_event_d  = 1'b0;
    issue_marker_d = 1'b0;
    issue_commit_d = 1'b0;
    issue_pixel_d  = front_data[15:12];
    issue_time_d   = front_data[11:0];
    if (second_pending_q) begin
      issue_event_d = 1'b1;
      issue_pixel_d = second_event_q[15:12];
      issue_time_d  = second_event_q[11:0];
    end else if (admit) begin
      if (front_marker) begin
        issue_marker_d = 1'b1;
      end else if (front_commit) begin
        issue_commit_d = 1'b1;
        issue_pixel_d  = front_data[3:0];
      end else if (first_valid) begin
        issue_event_d = 1'b1;
      end else if (second_valid) begin
        issue_event_d = 1'b1;
        issue_pixel_d = front_data[31:28];
        issue_time_d  = front_data[27:16];
      end
    end
  end

  logic        issue_event_q;
  logic        issue_marker_q;
  logic        issue_commit_q;
  logic [3:0]  issue_pixel_q;
  logic [11:0] issue_time_q;
  logic        issue_slot_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issue_event_q  <= 1'b0;
      issue_marker_q <= 1'b0;
      issue_commit_q <= 1'b0;
    end else begin
      issue_event_q  <= issue_event_d;
      issue_marker_q <= issue_marker_d;
      issue_commit_q <= issue_commit_d;
    end
  end

  always_ff @(posedge core_clk) begin
    issue_pixel_q <= issue_pixel_d;
    issue_time_q  <= issue_time_d;
    issue_slot_q  <= front_data[4];
  end

  // Update window from marker admission to update_done
  logic update_active_q;
  logic update_next;

  assign update_next = (update_active_q | marker_admit) & ~update_done;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      update_active_q <= 1'b0;
    end else begin
      update_active_q <= update_next;
    end
  end

  // Offer the next port slot
  // A slot is never offered in the cycle after an open one, because its transfer is not yet known: that keeps
  // both ports closed from the cycle after a marker transfer. The slot is decided in a cycle with both ports
  // closed, so a valid seen at a port in that cycle is a word that waits there. The decision reads the port
  // valids as they arrive, because a sender presents its next word in the cycle after a transfer, one cycle
  // before the next slot. A waiting configuration word gets the slot, except the first one after an update,
  // which reopens the event port. With no configuration word waiting, the event port gets the slot.
  logic can_offer;
  logic config_first;

  assign can_offer    = ~(ev_ready_q | cfg_ready_q) & ~hold_next & ~update_next & ~init_busy;
  assign config_first = cfg_valid & ~update_done;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ev_ready_q    <= 1'b0;
      cfg_ready_q   <= 1'b0;
      ev_offered_q  <= 1'b0;
      cfg_offered_q <= 1'b0;
    end else begin
      ev_ready_q    <= can_offer & ~config_first;
      cfg_ready_q   <= can_offer & config_first;
      ev_offered_q  <= ev_ready_q;
      cfg_offered_q <= cfg_ready_q;
    end
  end

  // Count credits
  // Entries frozen at a marker are discarded without a release, so every count restarts at the update's end.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        outstanding_q[b] <= '0;
        release_q[b]     <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        release_q[b] <= credit_release[4*b +: 4];
        if (update_done) begin
          outstanding_q[b] <= '0;
        end else if (admit) begin
          outstanding_q[b] <= outstanding_now[b] + 4'(demand[b]);
        end else begin
          outstanding_q[b] <= outstanding_now[b];
        end
      end
    end
  end

  // Outputs
  assign ev_ready      = ev_ready_q;
  assign cfg_ready     = cfg_ready_q;
  assign update_active = update_active_q;
  assign config_write  = admit & front_config;
  assign config_addr   = front_addr;
  assign config_data   = front_data;
  assign issue_event   = issue_event_q;
  assign issue_marker  = issue_marker_q;
  assign issue_commit  = issue_commit_q;
  assign issue_pixel   = issue_pixel_q;
  assign issue_time    = issue_time_q;
  assign issue_slot    = issue_slot_q;

endmodule
