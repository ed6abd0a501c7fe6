package sbm_pkg;

  // Storage geometry
  localparam int SLOTS = 256;
  localparam int CONTEXTS = 32;
  localparam int PLANES = 4;
  localparam int BANKS = 4;
  localparam int SUB_BANKS = 4;
  localparam int BEAT_BITS = 256;
  localparam int BEATS_PER_PLANE = 144;
  localparam int BEATS_PER_SLOT = 16;
  localparam int SLOTS_PER_PLANE = 9;
  localparam int STAGES = 4;

  // Bank request queue and return FIFO depth, also the top's credit count per bank and port
  localparam int BANK_QUEUE_DEPTH = 5;

  localparam int SLOT_BITS = 8;
  localparam int CTX_BITS = 5;
  localparam int PLANE_BITS = 2;
  localparam int BEAT_INDEX_BITS = 8;
  localparam int STAGE_BITS = 2;
  localparam int COUNT_BITS = 6;
  localparam int COUNT_MAX = 63;

  // Command word fields
  localparam int CMD_OPCODE_LSB = 60;
  localparam int CMD_TAG_LSB = 52;
  localparam int CMD_CTX_LSB = 47;
  localparam int CMD_PLANE_LSB = 45;
  localparam int CMD_STAGE_LSB = 43;
  localparam int CMD_SRC_CTX_LSB = 38;
  localparam int CMD_SRC_PLANE_LSB = 36;

  // Opcodes
  localparam logic [3:0] OP_NOP = 4'h0;
  localparam logic [3:0] OP_OPEN = 4'h1;
  localparam logic [3:0] OP_EXTEND = 4'h2;
  localparam logic [3:0] OP_SHARE = 4'h3;
  localparam logic [3:0] OP_RELEASE = 4'h4;

  // Response status codes
  localparam logic [3:0] ST_OK = 4'h0;
  localparam logic [3:0] ST_BAD_OPCODE = 4'h1;
  localparam logic [3:0] ST_CTX_OPEN = 4'h2;
  localparam logic [3:0] ST_CTX_CLOSED = 4'h3;
  localparam logic [3:0] ST_PLANE_IN_USE = 4'h4;
  localparam logic [3:0] ST_NO_SLOTS = 4'h5;
  localparam logic [3:0] ST_SOURCE_INVALID = 4'h6;
  localparam logic [3:0] ST_CTX_BUSY = 4'h7;
  localparam logic [3:0] ST_COUNT_LIMIT = 4'h8;

  // Ring nodes and registers
  localparam logic [2:0] NODE_TOP = 3'd0;
  localparam logic [7:0] TOP_ID_VALUE = 8'h51;
  localparam logic [7:0] BANK_ID_BASE = 8'hB0;

  localparam logic [3:0] REG_ID = 4'h0;
  localparam logic [3:0] REG_CONTROL = 4'h1;

  localparam logic [3:0] TOP_RESERVE1 = 4'h2;
  localparam logic [3:0] TOP_RESERVE2 = 4'h3;
  localparam logic [3:0] TOP_RESERVE3 = 4'h4;
  localparam logic [3:0] TOP_DROP_CLOSED = 4'h5;
  localparam logic [3:0] TOP_DROP_PLANE = 4'h6;
  localparam logic [3:0] TOP_DROP_ORDER = 4'h7;
  localparam logic [3:0] TOP_ERROR_BEATS = 4'h8;
  localparam logic [3:0] TOP_FREE_LOW = 4'h9;
  localparam logic [3:0] TOP_STATUS = 4'hA;

  localparam logic [3:0] BANK_READS = 4'h2;
  localparam logic [3:0] BANK_WRITES = 4'h3;
  localparam logic [3:0] BANK_XORS = 4'h4;
  localparam logic [3:0] BANK_CONFLICTS = 4'h5;

  localparam logic [7:0] TOP_CONTROL_RESET = 8'h00;
  localparam logic [7:0] RESERVE_RESET = 8'd18;
  localparam logic [7:0] BANK_CONTROL_RESET = 8'h01;

endpackage
