// Project constants

package qhe_pkg;

  // Lane word kinds
  localparam logic [1:0] KIND_EVENTS = 2'b01;
  localparam logic [1:0] KIND_MARKER = 2'b10;
  localparam logic [1:0] KIND_CONFIG = 2'b11;

  // Configuration targets
  localparam logic [1:0] TARGET_SLICE = 2'd0;
  localparam logic [1:0] TARGET_TOP   = 2'd1;

  // Slice registers
  localparam logic [7:0] REG_CONTROL   = 8'h00;
  localparam logic [7:0] REG_MIN_TOTAL = 8'h01;
  localparam logic [7:0] REG_STAGE0    = 8'h08;
  localparam logic [7:0] REG_COMMIT    = 8'h10;

  // Top registers
  localparam logic [11:0] REG_LANE_ENABLE = 12'h000;

  // Reset values
  localparam logic [19:0] MIN_TOTAL_RESET = 20'd16;

  // Output beat types in bits 127:126
  localparam logic [1:0] BEAT_RECORD_HEAD = 2'b01;
  localparam logic [1:0] BEAT_RECORD_TAIL = 2'b10;
  localparam logic [1:0] BEAT_SUMMARY     = 2'b11;

  // Counting and edge sets
  localparam int COUNT_MAX     = 65535;
  localparam int TOTAL_MAX     = 1048575;
  localparam int QUEUE_ENTRIES = 8;
  localparam int EDGES         = 15;
  localparam int SEGMENTS      = 16;

endpackage
