// Shared sizes and codes
package louver_pkg;

  localparam int NUM_PORTS = 8;
  localparam int ROWS_PER_BANK = 2048;
  localparam int LOCAL_ROW_BITS = 11;
  localparam int VALUE_BITS = 32;
  localparam int PORT_CREDITS = 8;
  localparam int LINK_CREDITS = 8;
  localparam int STEP_HOLDOFF = 8;

  // Operation codes (OP register)
  localparam logic [2:0] OP_INT_ADD = 3'd0;
  localparam logic [2:0] OP_INT_MIN = 3'd1;
  localparam logic [2:0] OP_INT_MAX = 3'd2;
  localparam logic [2:0] OP_FP_ADD = 3'd3;
  localparam logic [2:0] OP_FP_MIN = 3'd4;
  localparam logic [2:0] OP_FP_MAX = 3'd5;

  // Operating states (CTRL.MODE and STATUS.STATE)
  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_LOAD = 2'd1;
  localparam logic [1:0] MODE_APPLY = 2'd2;
  localparam logic [1:0] MODE_DRAIN = 2'd3;

  // Register offsets
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_OP = 8'h04;
  localparam logic [7:0] REG_THRESHOLD = 8'h08;
  localparam logic [7:0] REG_LD_START = 8'h0C;
  localparam logic [7:0] REG_LD_COUNT = 8'h10;
  localparam logic [7:0] REG_STATUS = 8'h14;
  localparam logic [7:0] REG_DROPPED = 8'h18;
  localparam logic [7:0] REG_SUPERSTEPS = 8'h1C;
  localparam logic [7:0] REG_ID = 8'h20;

  // Spine flit, carried by the butterfly queues and the bank links
  typedef struct packed {
    logic eos;
    logic [2:0] port;
    logic [2:0] bank;
    logic [LOCAL_ROW_BITS-1:0] row;
    logic [VALUE_BITS-1:0] value;
  } spine_flit_t;

  // Bank partition
  localparam int BANK_BUFFER_ENTRIES = 8;
  localparam int BIN_ENTRIES = 64;
  localparam int LANE_READ_LATENCY = 3;

endpackage
