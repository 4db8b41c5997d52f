package mxiq_pkg;

  // Row and tile geometry
  localparam int ROW_BITS = 512;
  localparam int HALF_BITS = 256;
  localparam int ROWS = 16;
  localparam int ROW_IDX_BITS = 4;

  // Architectural state
  localparam int ARCH_TILES = 8;
  localparam int ARCH_BITS = 3;
  localparam int TAGS = 16;
  localparam int TAG_BITS = 4;

  // Queue and log
  localparam int IQ_DEPTH = 32;
  localparam int LOG_DEPTH = 32;

  // Instruction fields
  localparam int ROB_BITS = 7;
  localparam int OP_BITS = 60;
  localparam int DISP_BITS = 96;

  // Instruction kinds
  localparam logic [1:0] KIND_COMPUTE = 2'd0;
  localparam logic [1:0] KIND_LOAD = 2'd1;
  localparam logic [1:0] KIND_STORE = 2'd2;
  localparam logic [1:0] KIND_ILLEGAL = 2'd3;

  // Payload macros
  localparam int PAYLOAD_BITS = 92;
  localparam int PAYLOAD_HALF = 46;

  // APB
  localparam int APB_ADDR_BITS = 12;
  localparam int APB_DATA_BITS = 32;

endpackage
