// Shift check of one scan chain

`timescale 1ns/1ps

module scan_chain_check #(
  parameter int CHAIN = 0,
  parameter int LENGTH = 1,
  parameter bit INVERT = 1'b0,
  parameter int RANDOM_CYCLES = 256,
  parameter int FLUSH_CYCLES = 1400,
  parameter int CYCLES = 4000,
  parameter int SEED = 1
) (
  input  logic clk,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output logic failed
);

  // The fit search needs this many judged bits before it names a length
  localparam int MIN_FIT_BITS = 128;

  logic sent [CYCLES];
  logic seen [CYCLES];
  int unsigned state;
  int judged;
  int wrong;
  int unknown;
  int filling_unknown;
  int first_wrong;
  int fit_length;
  int fit_invert;

  // Step the chain's own xorshift stream
  function automatic logic next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  // Random bits, a run of 0s and a run of 1s as long as the longest chain, then random bits again
  function automatic logic stream_bit(int cycle);
    if (cycle >= RANDOM_CYCLES && cycle < RANDOM_CYCLES + FLUSH_CYCLES) begin
      return 1'b0;
    end
    if (cycle >= RANDOM_CYCLES + FLUSH_CYCLES && cycle < RANDOM_CYCLES + 2 * FLUSH_CYCLES) begin
      return 1'b1;
    end
    return next_random();
  endfunction

  // Find a length and inversion that the seen bits follow exactly
  function automatic void find_fit();
    fit_length = -1;
    fit_invert = 0;
    for (int length = 0; length <= CYCLES - MIN_FIT_BITS && fit_length < 0; length++) begin
      for (int invert = 0; invert < 2 && fit_length < 0; invert++) begin
        bit match;
        match = 1'b1;
        for (int cycle = length; cycle < CYCLES && match; cycle++) begin
          if (seen[cycle] !== (sent[cycle - length] ^ invert[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          fit_length = length;
          fit_invert = invert;
        end
      end
    end
  endfunction

  initial begin
    done = 1'b0;
    failed = 1'b0;
    scan_in = 1'b0;
    state = 32'h9e3779b9 ^ (32'h85ebca6b * (CHAIN + 1)) ^ SEED;
    if (state == 0) begin
      state = 1;
    end

    // Sample the output, then drive the next bit, at every falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      sent[cycle] = stream_bit(cycle);
      scan_in = sent[cycle];
    end

    // Count the unknown bits ahead of the first one through, which come from the unreset flops
    filling_unknown = 0;
    for (int cycle = 0; cycle < LENGTH && cycle < CYCLES; cycle++) begin
      if ($isunknown(seen[cycle])) begin
        filling_unknown++;
      end
    end

    // Judge every bit that has passed through the chain
    judged = 0;
    wrong = 0;
    unknown = 0;
    first_wrong = -1;
    for (int cycle = LENGTH; cycle < CYCLES; cycle++) begin
      judged++;
      if ($isunknown(seen[cycle])) begin
        unknown++;
      end
      if (seen[cycle] !== (sent[cycle - LENGTH] ^ INVERT)) begin
        wrong++;
        if (first_wrong < 0) begin
          first_wrong = cycle;
        end
      end
    end

    if (wrong == 0 && judged > 0) begin
      $display("scan_sim: chain %0d length %0d parity %0d PASS %0d bits, %0d of the %0d before unknown",
               CHAIN, LENGTH, INVERT, judged, filling_unknown, LENGTH);
    end else begin
      failed = 1'b1;
      find_fit();
      if (fit_length >= 0) begin
        $display("scan_sim: chain %0d length %0d parity %0d FAIL %0d of %0d bits wrong (%0d unknown), first at cycle %0d, the bits follow length %0d parity %0d",
                 CHAIN, LENGTH, INVERT, wrong, judged, unknown, first_wrong, fit_length, fit_invert);
      end else begin
        $display("scan_sim: chain %0d length %0d parity %0d FAIL %0d of %0d bits wrong (%0d unknown), first at cycle %0d, no length fits",
                 CHAIN, LENGTH, INVERT, wrong, judged, unknown, first_wrong);
      end
    end
    done = 1'b1;
  end

endmodule
