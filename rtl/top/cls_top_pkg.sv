// Operation codes passed from the AXI4-Lite slave to the core-side register block.
package cls_top_pkg;

  // OPERATIONS
  localparam logic [2:0] OP_READ      = 3'd0;
  localparam logic [2:0] OP_SELECT    = 3'd1;
  localparam logic [2:0] OP_COMMIT    = 3'd2;
  localparam logic [2:0] OP_ERR_CLEAR = 3'd3;
  localparam logic [2:0] OP_DATA      = 3'd4;

  // READ INDEX OF OP_READ
  localparam logic [4:0] READ_FIRST_FAIL = 5'd16;   // 16 to 19, one per bank
  localparam logic [4:0] READ_DEPTH      = 5'd20;
  localparam logic [4:0] READ_RESULTS    = 5'd21;
  localparam logic [4:0] READ_SELECT     = 5'd22;

  // SELECT KINDS
  localparam logic [2:0] KIND_ROW   = 3'd0;
  localparam logic [2:0] KIND_NODE  = 3'd1;
  localparam logic [2:0] KIND_DESC  = 3'd2;
  localparam logic [2:0] KIND_ROOT  = 3'd3;
  localparam logic [2:0] KIND_STASH = 3'd4;

  // AXI RESPONSES
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

endpackage
