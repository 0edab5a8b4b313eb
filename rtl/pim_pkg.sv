// Sizes and encodings shared by the top level and the lane.
package pim_pkg;

  // SIZING
  localparam int COLUMNS = 6;                       // MAC columns per lane: 2, 4 or 6
  localparam int LANES = 8;
  localparam int SEGMENT = 32;                      // BF16 elements per activation segment
  localparam int GROUPS = (SEGMENT + COLUMNS - 1) / COLUMNS;
  localparam int MAX_ROWS = (128 / GROUPS < 16) ? 128 / GROUPS : 16;
  localparam int PARTS = (COLUMNS + 3) / 4;         // 128-bit drain parts per accumulator word
  localparam int ACC_MACROS = COLUMNS / 2;          // one 128x64 accumulator macro per two columns
  localparam int ACC_ADDR_BITS = 7;
  localparam int STAGING_ADDR_BITS = 8;

  // COMMAND OPCODES (cmd_data[3:0])
  localparam logic [3:0] CMD_LOAD = 4'h1;
  localparam logic [3:0] CMD_RUN = 4'h2;
  localparam logic [3:0] CMD_ACT = 4'h3;
  localparam logic [3:0] CMD_DRAIN = 4'h4;

  // LANE OPERATION CODES (op_code)
  localparam logic [1:0] OP_NOP = 2'd0;
  localparam logic [1:0] OP_LOAD = 2'd1;
  localparam logic [1:0] OP_MAC = 2'd2;
  localparam logic [1:0] OP_DRAIN = 2'd3;

  // Cycles from a MAC operation entering S1 to its write-back in every lane, with margin.
  localparam int MAC_WRITE_CYCLES = 12;

endpackage
