// Unknown-value checker of one signal

module qhe_xprop_check #(
  parameter string NAME  = "",
  parameter int    WIDTH = 1,
  parameter bit    PIN   = 1'b0
) (
  input logic             clk,
  input logic             active,
  input logic             qualifier,
  input logic [WIDTH-1:0] value
);

  timeunit 1ns;
  timeprecision 1ps;

  int      edges = 0;
  int      unknown_edges = 0;
  realtime first_unknown = 0.0;
  realtime last_unknown = 0.0;
  string   label;

  // Name a memory pin check by its instance, since one is bound into every macro
  initial begin
    label = PIN ? $sformatf("%m (%s)", NAME) : NAME;
    if (PIN) begin
      qhe_xprop_pkg::pins_watched++;
    end else begin
      qhe_xprop_pkg::watched++;
    end
  end

  // Note one sample, taken at a clock edge
  function automatic void sample(logic [WIDTH-1:0] seen);
    edges++;
    if ($isunknown(seen)) begin
      if (unknown_edges == 0) begin
        first_unknown = $realtime;
        qhe_xprop_pkg::note_fail(label, $realtime);
        $display("xprop: %s is %h at %0.3f ns", label, seen, $realtime);
      end
      unknown_edges++;
      last_unknown = $realtime;
    end
  endfunction

  // Sample just before each rising edge, as a receiving flop sees it, and at
  // each falling edge. A qualified signal counts only while its qualifier is high.
  always @(posedge clk) begin
    if ($sampled(active) === 1'b1 && $sampled(qualifier) !== 1'b0) begin
      sample($sampled(value));
    end
  end

  always @(negedge clk) begin
    if (active === 1'b1 && qualifier !== 1'b0) begin
      sample(value);
    end
  end

  always @(qhe_xprop_pkg::report) begin
    if (unknown_edges != 0) begin
      $display("xprop: %s UNKNOWN at %0d of %0d edges, %0.3f ns to %0.3f ns", label, unknown_edges, edges,
               first_unknown, last_unknown);
    end else if (PIN) begin
      qhe_xprop_pkg::pins_known++;
    end else begin
      $display("xprop: %s known at %0d edges", label, edges);
    end
  end

endmodule
