// Shared codes and widths of the merger core
package merger_pkg;

  // Decision order numbers
  localparam int ORDER_BITS = 8;

  // Flow index across banks: {bank, index}
  localparam int FLOW_BITS = 11;

  // Bank operations
  localparam logic [2:0] OP_LOOKUP    = 3'd0;
  localparam logic [2:0] OP_FLOW_READ = 3'd1;
  localparam logic [2:0] OP_RELEASE   = 3'd2;
  localparam logic [2:0] OP_TIMEOUT   = 3'd3;
  localparam logic [2:0] OP_SWEEP     = 3'd4;

  // Bank results, one cycle after the decision, as bit positions of a one-hot kind
  localparam logic [2:0] RES_DIRECT      = 3'd1;
  localparam logic [2:0] RES_PARK        = 3'd2;
  localparam logic [2:0] RES_DROP        = 3'd3;
  localparam logic [2:0] RES_WAIT        = 3'd4;
  localparam logic [2:0] RES_REPLY       = 3'd5;
  localparam logic [2:0] RES_RELEASE     = 3'd6;
  localparam logic [2:0] RES_RELEASE_NOP = 3'd7;

  // Record register contents
  localparam logic [1:0] KIND_LOOKUP    = 2'd0;
  localparam logic [1:0] KIND_FLOW_READ = 2'd1;
  localparam logic [1:0] KIND_REGISTER  = 2'd2;

  // Reply entry layout: {window, state, value, address, timestamp, sequence, error, opcode}
  localparam int REPLY_BITS = 256;

endpackage
