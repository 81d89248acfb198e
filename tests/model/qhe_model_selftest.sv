// Reference model self-test
module qhe_model_selftest;
  import qhe_model_pkg::*;

  int failures = 0;

  function automatic string edges_text(edge_word_t w);
    string text = "";
    for (int k = 1; k <= 15; k++) text = {text, $sformatf(" %0d", edge_of(w, k))};
    return text;
  endfunction

  task automatic expect_edges(string name, edge_word_t w, int expected[15]);
    bit ok = 1;
    for (int k = 1; k <= 15; k++) if (edge_of(w, k) != expected[k-1]) ok = 0;
    $display("%s %s:%s", ok ? "ok  " : "FAIL", name, edges_text(w));
    if (!ok) failures++;
  endtask

  task automatic check(string name, bit condition);
    $display("%s %s", condition ? "ok  " : "FAIL", name);
    if (!condition) failures++;
  endtask

  initial begin
    qhe_pixel_model pixel;
    qhe_slice_model slice;
    edge_word_t w;
    int expected[15];
    int crossing[16];
    logic [127:0] beats[$];
    int stored;
    int t;

    // Default set and binning
    w = default_set();
    check("default edge 5 = 1280", edge_of(w, 5) == 1280);
    check("default shift 7 = 4", shift_of(w, 7) == 4);
    check("bin of 1000 = 62", fine_bin(w, 1000) == 62);
    check("bin of 0 = 0 and 4095 = 255", fine_bin(w, 0) == 0 && fine_bin(w, 4095) == 255);

    // Narrow peak at 1000..1003
    pixel = new();
    for (int n = 0; n < 400; n++) pixel.add_event(1000 + n % 4);
    pixel.end_frame(1, 16);
    foreach (expected[i]) expected[i] = 992 + i;
    expect_edges("narrow peak frame 1", pixel.current, expected);
    check("frame 1 shifts 6, 0.., 8", shift_of(pixel.current, 0) == 6 && shift_of(pixel.current, 1) == 0
          && shift_of(pixel.current, 14) == 0 && shift_of(pixel.current, 15) == 8);
    for (int n = 0; n < 400; n++) pixel.add_event(1000 + n % 4);
    pixel.end_frame(1, 16);
    foreach (expected[i]) expected[i] = 1000 + i;
    expect_edges("narrow peak frame 2", pixel.current, expected);

    // Peak moved to 1100
    for (int n = 0; n < 400; n++) pixel.add_event(1100 + n % 4);
    pixel.end_frame(1, 16);
    foreach (expected[i]) expected[i] = 1014 + 16 * i;
    expect_edges("moved peak frame 3", pixel.current, expected);
    for (int n = 0; n < 400; n++) pixel.add_event(1100 + n % 4);
    pixel.end_frame(1, 16);
    foreach (expected[i]) expected[i] = 1100 + i;
    expect_edges("moved peak frame 4", pixel.current, expected);

    // Clamp at the top: all events at 4095
    pixel = new();
    for (int frame = 1; frame <= 3; frame++) begin
      for (int n = 0; n < 100; n++) pixel.add_event(4095);
      pixel.end_frame(1, 16);
      foreach (expected[i]) expected[i] = (frame == 1) ? 4080 + i : 4081 + i;
      expect_edges($sformatf("all at 4095 frame %0d", frame), pixel.current, expected);
    end

    // Clamp at the bottom: all events at 0
    pixel = new();
    for (int frame = 1; frame <= 2; frame++) begin
      for (int n = 0; n < 100; n++) pixel.add_event(0);
      pixel.end_frame(1, 16);
      foreach (expected[i]) expected[i] = 1 + i;
      expect_edges($sformatf("all at 0 frame %0d", frame), pixel.current, expected);
    end

    // Saturated bin: 150,000 events at 2000, 50,000 ambient
    pixel = new();
    stored = 65535;
    for (int n = 0; n < 150000; n++) pixel.add_event(2000 + n % 16);
    for (int n = 0; n < 50000; n++) begin
      t = (n * 2731) % 4096;
      pixel.add_event(t);
      if (fine_bin(default_set(), t) != fine_bin(default_set(), 2000)) stored++;
    end
    check($sformatf("event total %0d = 200000", pixel.event_total), pixel.event_total == 200000);
    check($sformatf("stored total %0d = %0d", pixel.stored_total, stored), pixel.stored_total == stored);
    pixel.crossing_bins(crossing);
    check($sformatf("thresholds 13..15 cross above the peak in bins %0d %0d %0d", crossing[13], crossing[14],
          crossing[15]), crossing[13] > 125 && crossing[14] > crossing[13] && crossing[15] > crossing[14]
          && crossing[15] < 240);
    w = pixel.next_set(1, 16);
    $display("     saturated set:%s", edges_text(w));
    check("upper edges among the returns (edge 15 below 3800, above 2016)",
          edge_of(w, 15) < 3800 && edge_of(w, 13) > 2016);
    check("no edge in the last fine bin", edge_of(w, 15) < 4080);
    for (int k = 2; k <= 15; k++) if (edge_of(w, k) <= edge_of(w, k - 1)) failures++;

    // Two saturated bins: threshold 8 meets 16 R = 8 S exactly in bin 0
    pixel = new();
    for (int n = 0; n < 65600; n++) pixel.add_event(n % 16);
    for (int n = 0; n < 65600; n++) pixel.add_event(3200 + n % 16);
    check($sformatf("two saturated bins S = %0d", pixel.stored_total), pixel.stored_total == 131070);
    pixel.crossing_bins(crossing);
    check($sformatf("threshold 8 in bin %0d, 9 in bin %0d", crossing[8], crossing[9]),
          crossing[8] == 0 && crossing[9] == 200);

    // Copy when adaptation is off or S is below the minimum
    pixel = new();
    for (int n = 0; n < 15; n++) pixel.add_event(1000);
    check("S 15 < MIN_TOTAL 16 copies", pixel.next_set(1, 16) == default_set());
    pixel.add_event(1000);
    check("S 16 = MIN_TOTAL 16 adapts", pixel.next_set(1, 16) != default_set());
    check("adapt off copies", pixel.next_set(0, 16) == default_set());
    pixel = new();
    check("S 0 with MIN_TOTAL 0 copies", pixel.next_set(1, 0) == default_set());
    pixel.add_event(7);
    check("S 1 with MIN_TOTAL 0 adapts", pixel.next_set(1, 0) != default_set());

    // Slice: commit, records
    slice = new();
    w = default_set();
    w = with_edge(w, 1, 100);
    for (int i = 0; i < 8; i++) slice.config_write(8 + i, w[32*i +: 32]);
    slice.config_write(8'h10, 32'h3);
    check("commit to current slot of pixel 3", slice.pixels[3].current == w);
    slice.config_write(8'h10, 32'h15);
    check("commit to next slot of pixel 5 leaves current", slice.pixels[5].current == default_set());
    slice.event_in(3, 50);
    slice.marker(77, beats);
    check("32 beats", beats.size() == 32);
    check("record 3 head", beats[6] == record_beat0(0, 3, 77, 1, 0, w));
    check("record 15 last flag", beats[30][86] == 1 && beats[28][86] == 0);
    check("beat 1 of pixel 0", beats[1][127:126] == 2'b10 && beats[1][95:0] == default_set()[179:84]);

    if (failures == 0) $display("MODEL PASS");
    else $display("MODEL FAIL (%0d)", failures);
    $finish;
  end
endmodule
