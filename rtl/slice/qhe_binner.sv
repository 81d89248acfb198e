// Event binner

module qhe_binner (
  input  logic         core_clk,
  input  logic         rst_n,

  // Issue stage; the edge table is read at its end
  input  logic         issue_event,
  input  logic         issue_marker,
  input  logic [3:0]   issue_pixel,
  input  logic [11:0]  issue_time,

  // Current set of the pixel, the cycle after the read
  input  logic [243:0] table_data,

  output logic         bin_valid,
  output logic [3:0]   bin_pixel,
  output logic [7:0]   bin_index,
  output logic         freeze
);

  // Lookup stage
  logic        lookup_event_q;
  logic        lookup_marker_q;
  logic [3:0]  lookup_pixel_q;
  logic [11:0] lookup_time_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lookup_event_q  <= 1'b0;
      lookup_marker_q <= 1'b0;
    end else begin
      lookup_event_q  <= issue_event;
      lookup_marker_q <= issue_marker;
    end
  end

  always_ff @(posedge core_clk) begin
    lookup_pixel_q <= issue_pixel;
    lookup_time_q  <= issue_time;
  end

  // Compare the timestamp with every edge
  logic [15:1] passed;

  always_comb begin
    for (int k = 1; k <= 15; k++) begin
      passed[k] = table_data[12*(k-1) +: 12] <= lookup_time_q;
    end
  end

  // Pick the highest passed edge
  logic [15:0] chosen;
  logic [15:0] above;

  always_comb begin
    for (int k = 0; k <= 15; k++) begin
      above[k] = 1'b0;
      for (int j = k + 1; j <= 15; j++) begin
        above[k] = above[k] | passed[j];
      end
    end
    chosen[0] = ~above[0];
    for (int k = 1; k <= 15; k++) begin
      chosen[k] = passed[k] & ~above[k];
    end
  end

  // Select the segment, its lower edge and its shift
  logic [3:0]  segment;
  logic [11:0] lower;
  logic [3:0]  shift;

  always_comb begin
    segment = '0;
    lower   = '0;
    shift   = '0;
    for (int k = 0; k <= 15; k++) begin
      segment = segment | ({4{chosen[k]}} & 4'(k));
      shift   = shift | ({4{chosen[k]}} & table_data[180 + 4*k +: 4]);
    end
    for (int k = 1; k <= 15; k++) begin
      lower = lower | ({12{chosen[k]}} & table_data[12*(k-1) +: 12]);
    end
  end

  // Segment stage
  logic        segment_event_q;
  logic        segment_marker_q;
  logic [3:0]  segment_pixel_q;
  logic [3:0]  segment_index_q;
  logic [11:0] segment_lower_q;
  logic [3:0]  segment_shift_q;
  logic [11:0] segment_time_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      segment_event_q  <= 1'b0;
      segment_marker_q <= 1'b0;
    end else begin
      segment_event_q  <= lookup_event_q;
      segment_marker_q <= lookup_marker_q;
    end
  end

  always_ff @(posedge core_clk) begin
    segment_pixel_q <= lookup_pixel_q;
    segment_index_q <= segment;
    segment_lower_q <= lower;
    segment_shift_q <= shift;
    segment_time_q  <= lookup_time_q;
  end

  // Sub-bin within the segment
  // The chosen lower edge never exceeds the timestamp, so the offset is never negative.
  logic [11:0] offset;
  logic [11:0] scaled;
  logic [3:0]  sub_bin;

  assign offset  = segment_time_q - segment_lower_q;
  assign scaled  = offset >> segment_shift_q;
  assign sub_bin = (|scaled[11:4]) ? 4'd15 : scaled[3:0];

  // Bin output
  logic       bin_valid_q;
  logic [3:0] bin_pixel_q;
  logic [7:0] bin_index_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bin_valid_q <= 1'b0;
    end else begin
      bin_valid_q <= segment_event_q;
    end
  end

  always_ff @(posedge core_clk) begin
    bin_pixel_q <= segment_pixel_q;
    bin_index_q <= {segment_index_q, sub_bin};
  end

  assign bin_valid = bin_valid_q;
  assign bin_pixel = bin_pixel_q;
  assign bin_index = bin_index_q;

  // The marker's token sits one stage behind the last event of the frame on the bin outputs
  assign freeze = segment_marker_q;

endmodule
