// Shared parameters and encodings of the Finkel-CGRA array.
package finkel_pkg;

  // SIZES
`ifdef FINKEL_CONTEXT_DEPTH
  localparam int CONTEXT_DEPTH = `FINKEL_CONTEXT_DEPTH;
`else
  localparam int CONTEXT_DEPTH = 12;
`endif
  localparam int PTR_WIDTH = 4;
  localparam int LINK_WIDTH = 16;
  localparam int ACC_WIDTH = 40;
  localparam int WORD_WIDTH = 32;
  localparam int RF_DEPTH = 8;
  localparam int TILES = 8;
  localparam int LANES = 4;
  localparam int REGIONS = 8;
  localparam int FIFO_DEPTH = 8;
  localparam int SRAM_WORDS = 256;
  localparam int SRAM_BITS = 34;
  localparam int CHAINS = 18;

  // OPERATIONS
  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_ADD = 4'd1;
  localparam logic [3:0] OP_SUB = 4'd2;
  localparam logic [3:0] OP_AND = 4'd3;
  localparam logic [3:0] OP_OR = 4'd4;
  localparam logic [3:0] OP_XOR = 4'd5;
  localparam logic [3:0] OP_SHL = 4'd6;
  localparam logic [3:0] OP_SRA = 4'd7;
  localparam logic [3:0] OP_MOV = 4'd8;
  localparam logic [3:0] OP_MUL = 4'd9;
  localparam logic [3:0] OP_MACC = 4'd10;
  localparam logic [3:0] OP_MADD = 4'd11;
  localparam logic [3:0] OP_LDI = 4'd12;
  localparam logic [3:0] OP_LDC = 4'd13;

  // OPERAND SOURCES
  localparam logic [2:0] SRC_WEST = 3'd0;
  localparam logic [2:0] SRC_EAST = 3'd1;
  localparam logic [2:0] SRC_NEAR = 3'd2;
  localparam logic [2:0] SRC_FAR = 3'd3;
  localparam logic [2:0] SRC_RF = 3'd4;
  localparam logic [2:0] SRC_ALU = 3'd5;
  localparam logic [2:0] SRC_MAC = 3'd6;
  localparam logic [2:0] SRC_ZERO = 3'd7;

  // OUT-LINK SELECTS
  localparam logic [2:0] OUT_ALU = 3'd0;
  localparam logic [2:0] OUT_MAC = 3'd1;
  localparam logic [2:0] OUT_WEST = 3'd2;
  localparam logic [2:0] OUT_EAST = 3'd3;
  localparam logic [2:0] OUT_NEAR = 3'd4;
  localparam logic [2:0] OUT_FAR = 3'd5;

  // SIDES
  localparam int SIDE_WEST = 0;
  localparam int SIDE_EAST = 1;
  localparam int SIDE_NEAR = 2;
  localparam int SIDE_FAR = 3;

endpackage
