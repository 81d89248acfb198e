// Memory pin checks

module qhe_xprop_macros;

  // Check the enables of every memory instance, and its write enable and address
  // while enabled. The memory models take an unknown enable as low and ignore a
  // write to an unknown address, so an unknown there would not reach an output.
  bind fakeram_256x64 qhe_xprop_check #(.NAME("ce_in"), .PIN(1'b1)) u_xprop_enable (
    .clk (clk), .active (qhe_xprop_pkg::checking), .qualifier (1'b1), .value (ce_in)
  );

  bind fakeram_256x64 qhe_xprop_check #(.NAME("we_in, addr_in while ce_in"), .WIDTH(9), .PIN(1'b1)) u_xprop_access (
    .clk (clk), .active (qhe_xprop_pkg::checking), .qualifier (ce_in), .value ({we_in, addr_in})
  );

  bind fakeram7_64x256 qhe_xprop_check #(.NAME("ce_in"), .PIN(1'b1)) u_xprop_enable (
    .clk (clk), .active (qhe_xprop_pkg::checking), .qualifier (1'b1), .value (ce_in)
  );

  bind fakeram7_64x256 qhe_xprop_check #(.NAME("we_in, addr_in while ce_in"), .WIDTH(7), .PIN(1'b1)) u_xprop_access (
    .clk (clk), .active (qhe_xprop_pkg::checking), .qualifier (ce_in), .value ({we_in, addr_in})
  );

endmodule
