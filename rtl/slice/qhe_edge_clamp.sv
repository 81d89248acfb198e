// Edge spread and clamp

module qhe_edge_clamp (
  input  logic [194:0] candidates,
  output logic [179:0] edges
);

  // e_k = k + min(4080, max(0, max over i <= k of (c_i - i))), a prefix maximum
  logic [11:0] spread [16];

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      logic signed [13:0] offset;
      offset    = 14'($signed(candidates[13*i +: 13])) - 14'(i + 1);
      spread[i] = offset[13] ? 12'd0 : offset[11:0];
    end
    spread[15] = '0;

    // Sklansky prefix network over 16 places
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 16; i++) begin
        if (i[level]) begin
          int partner;
          partner = (i & ~((2 << level) - 1)) + (1 << level) - 1;
          if (spread[partner] > spread[i]) begin
            spread[i] = spread[partner];
          end
        end
      end
    end

    for (int i = 0; i < 15; i++) begin
      edges[12*i +: 12] = 12'(i + 1) + ((spread[i] > 12'd4080) ? 12'd4080 : spread[i]);
    end
  end

endmodule
