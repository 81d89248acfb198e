// Slice reference model

package qhe_model_pkg;

  typedef logic [255:0] edge_word_t;

  localparam int COUNT_LIMIT = 65535;
  localparam int TOTAL_LIMIT = 1048575;
  localparam int EDGE_COUNT = 15;
  localparam int BIN_COUNT = 256;

  // Field access
  function automatic int edge_of(edge_word_t w, int k);
    if (k <= 0) return 0;
    if (k >= 16) return 4096;
    return int'(w[12*(k-1) +: 12]);
  endfunction

  function automatic int shift_of(edge_word_t w, int s);
    return int'(w[180 + 4*s +: 4]);
  endfunction

  function automatic edge_word_t with_edge(edge_word_t w, int k, int value);
    edge_word_t result = w;
    result[12*(k-1) +: 12] = 12'(value);
    return result;
  endfunction

  function automatic edge_word_t with_shift(edge_word_t w, int s, int value);
    edge_word_t result = w;
    result[180 + 4*s +: 4] = 4'(value);
    return result;
  endfunction

  // Shift that gives a segment of this width 16 sub-bins
  function automatic int shift_for_width(int width);
    int n = 0;
    while ((16 << n) < width) n++;
    return n;
  endfunction

  // Fill in the shifts of a set from its edges
  function automatic edge_word_t with_derived_shifts(edge_word_t w);
    edge_word_t result = w;
    for (int s = 0; s < 16; s++) begin
      result = with_shift(result, s, shift_for_width(edge_of(w, s + 1) - edge_of(w, s)));
    end
    result[255:244] = '0;
    return result;
  endfunction

  function automatic edge_word_t default_set();
    edge_word_t w = '0;
    for (int k = 1; k <= EDGE_COUNT; k++) w = with_edge(w, k, 256 * k);
    for (int s = 0; s < 16; s++) w = with_shift(w, s, 4);
    return w;
  endfunction

  // Binning rule
  function automatic int fine_bin(edge_word_t w, int t);
    int segment = 0;
    int sub_bin = 0;
    int lower;
    for (int k = 1; k <= EDGE_COUNT; k++) begin
      if (edge_of(w, k) <= t) segment = k;
    end
    lower = edge_of(w, segment);
    if (t >= lower) begin
      sub_bin = (t - lower) >> shift_of(w, segment);
      if (sub_bin > 15) sub_bin = 15;
    end
    return 16 * segment + sub_bin;
  endfunction

  // Timestamp range of a fine bin of a set (signed, may be empty for an unordered set)
  function automatic int bin_low(edge_word_t w, int b);
    int segment = b >> 4;
    int sub_bin = b & 15;
    return edge_of(w, segment) + (sub_bin << shift_of(w, segment));
  endfunction

  function automatic int bin_high(edge_word_t w, int b);
    int segment = b >> 4;
    int sub_bin = b & 15;
    int segment_end = edge_of(w, segment + 1) - 1;
    int sub_bin_end;
    if (sub_bin == 15) return segment_end;
    sub_bin_end = edge_of(w, segment) + ((sub_bin + 1) << shift_of(w, segment)) - 1;
    return (sub_bin_end < segment_end) ? sub_bin_end : segment_end;
  endfunction

  // One pixel for the running frame
  class qhe_pixel_model;
    edge_word_t current;
    int counts[256];
    int event_total;
    int stored_total;

    function new();
      current = default_set();
      clear_counts();
    endfunction

    function void clear_counts();
      foreach (counts[b]) counts[b] = 0;
      event_total = 0;
      stored_total = 0;
    endfunction

    function void add_event(int t);
      int b = fine_bin(current, t);
      if (event_total < TOTAL_LIMIT) event_total++;
      if (counts[b] < COUNT_LIMIT) begin
        counts[b]++;
        if (stored_total < TOTAL_LIMIT) stored_total++;
      end
    endfunction

    // Fine bin in which each threshold crosses, index 1..15
    function void crossing_bins(ref int crossing[16]);
      int running = 0;
      int k = 1;
      crossing[0] = 0;
      for (int b = 0; b < BIN_COUNT && k <= EDGE_COUNT; b++) begin
        running = running + counts[b];
        if (running > TOTAL_LIMIT) running = TOTAL_LIMIT;
        while (k <= EDGE_COUNT && 16 * longint'(running) >= longint'(k) * stored_total) begin
          crossing[k] = b;
          k++;
        end
      end
    endfunction

    function edge_word_t next_set(bit adapt_enable, int min_total);
      int floor_total = (min_total > 1) ? min_total : 1;
      int crossing[16];
      int rank;
      int candidate;
      int low;
      int high;
      int sh;
      int spread = 0;
      int new_edge;
      edge_word_t result = '0;

      // Copy when adaptation is off or the frame is too thin
      if (!adapt_enable || stored_total < floor_total) return current;

      crossing_bins(crossing);

      // Place edges inside the crossing bins
      rank = 0;
      for (int k = 1; k <= EDGE_COUNT; k++) begin
        if (k > 1 && crossing[k] == crossing[k-1]) rank++;
        else rank = 0;
        sh = shift_of(current, crossing[k] >> 4);
        low = bin_low(current, crossing[k]);
        high = bin_high(current, crossing[k]);
        candidate = low + ((rank << sh) >> 4);
        if (candidate > high) candidate = high;
        if (candidate - k > spread) spread = candidate - k;
        new_edge = k + ((spread < 4080) ? spread : 4080);
        result = with_edge(result, k, new_edge);
      end

      return with_derived_shifts(result);
    endfunction

    function void end_frame(bit adapt_enable, int min_total);
      current = next_set(adapt_enable, min_total);
      clear_counts();
    endfunction
  endclass

  // Record beats
  function automatic logic [127:0] record_beat0(int slice, int pixel, int frame, int total, bit last,
                                                edge_word_t w);
    logic [127:0] beat = '0;
    beat[127:126] = 2'b01;
    beat[125:123] = 3'(slice);
    beat[122:119] = 4'(pixel);
    beat[118:107] = 12'(frame);
    beat[106:87] = 20'(total);
    beat[86] = last;
    beat[83:0] = w[83:0];
    return beat;
  endfunction

  function automatic logic [127:0] record_beat1(edge_word_t w);
    logic [127:0] beat = '0;
    beat[127:126] = 2'b10;
    beat[95:0] = w[179:84];
    return beat;
  endfunction

  function automatic logic [127:0] summary_beat(int frame, logic [7:0] missing, logic [7:0] control_dropped,
                                                logic [7:0] format_error, logic [63:0] drops);
    logic [127:0] beat = '0;
    beat[127:126] = 2'b11;
    beat[125:114] = 12'(frame);
    beat[113:106] = missing;
    beat[105:98] = control_dropped;
    beat[97:90] = format_error;
    beat[63:0] = drops;
    return beat;
  endfunction

  // One slice: 16 pixels, configuration registers and records
  class qhe_slice_model;
    qhe_pixel_model pixels[16];
    edge_word_t next_slot[16];
    bit adapt_enable;
    int min_total;
    edge_word_t staging;

    function new();
      foreach (pixels[p]) pixels[p] = new();
      reset();
    endfunction

    function void reset();
      foreach (pixels[p]) begin
        pixels[p].current = default_set();
        pixels[p].clear_counts();
        next_slot[p] = '0;
      end
      adapt_enable = 1'b1;
      min_total = 16;
      staging = '0;
    endfunction

    function void event_in(int pixel, int t);
      pixels[pixel].add_event(t);
    endfunction

    // Addresses outside the map are accepted without effect
    function void config_write(int addr, logic [31:0] data);
      if (addr == 'h00) begin
        adapt_enable = data[0];
      end else if (addr == 'h01) begin
        min_total = int'(data[19:0]);
      end else if (addr >= 'h08 && addr <= 'h0F) begin
        staging[32*(addr - 8) +: 32] = data;
      end else if (addr == 'h10) begin
        edge_word_t committed = staging;
        committed[255:244] = '0;
        if (data[4]) next_slot[data[3:0]] = committed;
        else pixels[data[3:0]].current = committed;
      end
    endfunction

    // Expected beats in pixel order; the last flag marks pixel 15 here, and a bench that accepts
    // another write order moves it to the record that arrives last.
    function void marker(int frame, ref logic [127:0] beats[$]);
      int total;
      for (int p = 0; p < 16; p++) begin
        total = pixels[p].event_total;
        // The slots swap, so the old current set is left in the next slot
        next_slot[p] = pixels[p].current;
        pixels[p].end_frame(adapt_enable, min_total);
        beats.push_back(record_beat0(0, p, frame, total, p == 15, pixels[p].current));
        beats.push_back(record_beat1(pixels[p].current));
      end
    endfunction
  endclass

endpackage
