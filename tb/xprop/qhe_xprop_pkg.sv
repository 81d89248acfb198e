// Unknown-value check bookkeeping

package qhe_xprop_pkg;

  // Open the checks from the first edge after reset
  bit checking = 1'b0;

  // Outputs watched and outputs seen unknown
  int      watched = 0;
  int      failed = 0;
  string   first_name = "";
  realtime first_time = 0.0;

  // Memory pins watched and seen known, reported as one count
  int pins_watched = 0;
  int pins_known = 0;

  // Ask every checker for its line
  event report;

  function automatic void note_fail(string name, realtime at);
    if (failed == 0) begin
      first_name = name;
      first_time = at;
    end
    failed++;
  endfunction

endpackage
