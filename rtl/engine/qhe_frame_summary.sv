// Collector root and frame summary

module qhe_frame_summary
  import qhe_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Records from the west and east halves of the collector
  input  logic         a_valid,
  output logic         a_ready,
  input  logic [127:0] a_data,

  input  logic         b_valid,
  output logic         b_ready,
  input  logic [127:0] b_data,

  // Records and summaries to the output stage
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,

  input  logic [7:0]   lane_enable,

  // Lane snapshots, valid from the cycle after capture
  output logic         capture,
  input  logic [63:0]  drops,
  input  logic [7:0]   control_dropped,
  input  logic [7:0]   format_errored
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_CAPTURE,
    PHASE_SEND
  } phase_t;

  logic         a_take;
  logic         b_take;
  logic         a_avail;
  logic         b_avail;
  logic [127:0] a_beat;
  logic [127:0] b_beat;
  logic         a_head;
  logic         b_head;
  logic         out_free;
  logic         decide;
  logic         inject;
  logic         merge_free;
  logic         a_grant;
  logic         b_grant;
  logic         a_moves;
  logic         b_moves;
  logic         pass;
  logic [127:0] beat;
  logic         beat_head;
  logic         out_load;
  logic         a_hold_load;
  logic         b_hold_load;
  logic         a_hold_next;
  logic         b_hold_next;
  logic         record_q;
  logic [2:0]   record_slice;
  logic [11:0]  record_frame;
  logic         record_last;
  logic         first_record;
  logic         pending_match;
  logic         next_match;
  logic [127:0] summary_beat;
  logic         a_hold_clk;
  logic         b_hold_clk;
  logic         out_clk;
  logic         frame_clk;

  logic         a_ready_q;
  logic         b_ready_q;
  logic         a_hold_valid_q;
  logic         b_hold_valid_q;
  logic [127:0] a_hold_q;
  logic [127:0] b_hold_q;
  logic         locked_q;
  logic         lock_b_q;
  logic         prefer_b_q;
  logic         out_valid_q;
  logic [127:0] out_data_q;
  phase_t       phase_q;
  logic         pending_valid_q;
  logic [11:0]  pending_frame_q;
  logic [7:0]   done_q;
  logic [7:0]   missing_q;
  logic         next_valid_q;
  logic [11:0]  next_frame_q;
  logic [7:0]   next_done_q;
  logic [7:0]   next_beyond_q;
  logic         all_done;
  logic         head_wait;
  logic [11:0]  summary_frame_q;
  logic [7:0]   summary_missing_q;

  // Present each half's oldest beat, held or new
  assign a_take  = a_valid & a_ready_q;
  assign b_take  = b_valid & b_ready_q;
  assign a_avail = a_hold_valid_q | a_take;
  assign b_avail = b_hold_valid_q | b_take;
  assign a_beat  = a_hold_valid_q ? a_hold_q : a_data;
  assign b_beat  = b_hold_valid_q ? b_hold_q : b_data;
  assign a_head  = a_beat[127:126] == BEAT_RECORD_HEAD;
  assign b_head  = b_beat[127:126] == BEAT_RECORD_HEAD;

  // Send a summary between records, ahead of any waiting beat. A frame is
  // closed only in a cycle without a record update, so the frame state sees
  // one change at a time. A record's head beat waits while the update of the
  // record before it is applied and while the pending frame is complete but
  // not yet closed, so every record meets the frame state that follows the
  // records before it and their summaries.
  assign out_free   = !out_valid_q | out_ready;
  assign all_done   = pending_valid_q & ((done_q | ~lane_enable) == 8'hff);
  assign decide     = (phase_q == PHASE_IDLE) & all_done & !record_q;
  assign head_wait  = record_q | all_done;
  assign inject     = (phase_q == PHASE_SEND) & !locked_q & out_free;
  assign merge_free = out_free & !inject & !(head_wait & beat_head);

  // Merge the halves round-robin per record
  assign a_grant   = a_avail & (locked_q ? !lock_b_q : (!b_avail | !prefer_b_q));
  assign b_grant   = b_avail & (locked_q ? lock_b_q : (!a_avail | prefer_b_q));
  assign a_moves   = a_grant & merge_free;
  assign b_moves   = b_grant & merge_free;
  assign pass      = a_moves | b_moves;
  assign beat      = b_grant ? b_beat : a_beat;
  assign beat_head = b_grant ? b_head : a_head;
  assign out_load  = inject | pass;

  assign a_hold_load = a_take & !a_moves;
  assign b_hold_load = b_take & !b_moves;
  assign a_hold_next = a_hold_load | (a_hold_valid_q & !a_moves);
  assign b_hold_next = b_hold_load | (b_hold_valid_q & !b_moves);

  // Follow the head beat of every record, one cycle after it enters the
  // output register
  assign record_slice  = out_data_q[125:123];
  assign record_frame  = out_data_q[118:107];
  assign record_last   = out_data_q[86];
  assign first_record  = !pending_valid_q;
  assign pending_match = first_record | (record_frame == pending_frame_q);
  assign next_match    = !next_valid_q | (record_frame == next_frame_q);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      a_ready_q       <= 1'b0;
      b_ready_q       <= 1'b0;
      a_hold_valid_q  <= 1'b0;
      b_hold_valid_q  <= 1'b0;
      out_valid_q     <= 1'b0;
      locked_q        <= 1'b0;
      lock_b_q        <= 1'b0;
      prefer_b_q      <= 1'b0;
      phase_q         <= PHASE_IDLE;
      pending_valid_q <= 1'b0;
      pending_frame_q <= '0;
      done_q          <= '0;
      missing_q       <= '0;
      next_valid_q    <= 1'b0;
      next_frame_q    <= '0;
      next_done_q     <= '0;
      next_beyond_q   <= '0;
      record_q        <= 1'b0;
    end else begin
      a_ready_q      <= !a_hold_next;
      b_ready_q      <= !b_hold_next;
      a_hold_valid_q <= a_hold_next;
      b_hold_valid_q <= b_hold_next;
      out_valid_q    <= out_load | (out_valid_q & !out_ready);
      record_q       <= pass & beat_head;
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

      // Frame state per slice
      if (decide) begin
        next_valid_q  <= 1'b0;
        next_done_q   <= '0;
        next_beyond_q <= '0;
        if (next_valid_q) begin
          pending_frame_q <= next_frame_q;
          done_q          <= next_done_q | next_beyond_q;
          missing_q       <= next_beyond_q & ~next_done_q;
        end else begin
          pending_valid_q <= 1'b0;
          done_q          <= '0;
          missing_q       <= '0;
        end
      end else if (record_q) begin
        if (first_record) begin
          pending_valid_q <= 1'b1;
          pending_frame_q <= record_frame;
        end
        if (pending_match) begin
          if (record_last) begin
            done_q[record_slice] <= 1'b1;
          end
        end else begin
          if (!done_q[record_slice]) begin
            done_q[record_slice]    <= 1'b1;
            missing_q[record_slice] <= 1'b1;
          end
          if (!next_valid_q) begin
            next_valid_q <= 1'b1;
            next_frame_q <= record_frame;
          end
          if (next_match) begin
            if (record_last) begin
              next_done_q[record_slice] <= 1'b1;
            end
          end else begin
            next_beyond_q[record_slice] <= 1'b1;
          end
        end
      end

      // Summary sequence
      case (phase_q)
        PHASE_IDLE: begin
          if (decide) begin
            phase_q <= PHASE_CAPTURE;
          end
        end
        PHASE_CAPTURE: begin
          phase_q <= PHASE_SEND;
        end
        default: begin
          if (inject) begin
            phase_q <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // Frame number and missing slices of the summary
  qhe_clock_gate u_frame_gate (
    .clk_in      (core_clk),
    .enable      (decide),
    .test_enable (scan_en),
    .clk_out     (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    summary_frame_q   <= pending_frame_q;
    summary_missing_q <= missing_q & lane_enable;
  end

  assign summary_beat = {BEAT_SUMMARY, summary_frame_q, summary_missing_q, control_dropped, format_errored,
                         26'd0, drops};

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
    a_hold_q <= a_data;
  end

  always_ff @(posedge b_hold_clk) begin
    b_hold_q <= b_data;
  end

  always_ff @(posedge out_clk) begin
    out_data_q <= inject ? summary_beat : beat;
  end

  assign a_ready   = a_ready_q;
  assign b_ready   = b_ready_q;
  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;
  assign capture   = phase_q == PHASE_CAPTURE;

endmodule
