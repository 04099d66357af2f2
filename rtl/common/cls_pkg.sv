// Shared sizes, field positions and bus formats of the classifier.
package cls_pkg;

  // SIZES
  localparam int KEY_W       = 128;
  localparam int TAG_W       = 24;
  localparam int RULE_W      = 16;
  localparam int SLOTS       = 64;
  localparam int SLOT_W      = 6;
  localparam int PORTS       = 3;
  localparam int BANKS       = 4;
`ifdef CLS_QUEUE_DEPTH
  localparam int QUEUE_DEPTH = `CLS_QUEUE_DEPTH;
`else
  localparam int QUEUE_DEPTH = 6;            // bank request queue entries, 6 to 12; set from the first synthesis
`endif
  localparam int MAX_DEPTH   = 8;            // node fetches in one walk
  localparam int MERGE_KEYS  = 4;
  localparam int SUBTABLES   = 64;
  localparam int SUB_W       = 6;
  localparam int ADDR_W      = 10;           // global node and row address
  localparam int INDEX_W     = 8;            // node or row index inside a bank

  // REVISION
  // The bank adds its stash ports and logic under the same define rather than
  // behind a generate on REVISION, because an unused port alone reorders the
  // base netlist, which must stay identical to the frozen one.
`ifdef CLS_FINAL
  localparam int REVISION      = 1;          // 0 base, 1 final
  localparam int STASH_ENTRIES = 2;
`else
  localparam int REVISION      = 0;          // 0 base, 1 final
  localparam int STASH_ENTRIES = 0;
`endif

  // SCAN CHAINS
  localparam int WALKER_CHAINS = 31;
  localparam int BANK_CHAINS   = 23;
  localparam int TOP_CHAINS    = 13;
  localparam int TOP_SCAN_W    = TOP_CHAINS + WALKER_CHAINS + BANKS * BANK_CHAINS;

  // NODE WORD
  localparam int NODE_DATA_W  = 56;
  localparam int NODE_CHECK_W = 8;
  localparam int NODE_W       = 64;
  localparam int NODE_LEAF    = 55;
  localparam int CUT_OFF_LSB  = 0;           // 7 bits
  localparam int CUT_WID_LSB  = 7;           // 3 bits, width minus 1
  localparam int CHILD_LSB    = 10;          // 10 bits
  localparam int LEAF_CNT_LSB = 0;           // 3 bits
  localparam int LEAF_SUB_LSB = 3;           // four 6-bit subtable IDs
  localparam logic [NODE_DATA_W-1:0] EMPTY_ROOT = 56'h80_0000_0000_0000;

  // DESCRIPTOR
  localparam int DESC_W        = 256;
  localparam int DESC_MASK_LSB = 0;          // 128 bits
  localparam int DESC_BASE_LSB = 128;        // 10 bits
  localparam int DESC_SIZE_LSB = 138;        // 4 bits, log2 of the bucket count
  localparam int DESC_BEST_LSB = 142;        // 16 bits

  // RULE WAY AND ROW
  localparam int WAY_DATA_W   = 183;
  localparam int WAY_CHECK_W  = 9;
  localparam int WAY_W        = 192;
  localparam int WAYS         = 4;
  localparam int ROW_W        = 768;
  localparam int ROW_MACROS   = 6;
  localparam int WAY_VALUE_LSB = 0;          // 128 bits
  localparam int WAY_SUB_LSB   = 128;        // 6 bits
  localparam int WAY_RULE_LSB  = 134;        // 16 bits
  localparam int WAY_VALID     = 150;

  // CRC
  localparam logic [31:0] CRC_POLY = 32'h1EDC_6F41;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  // REQUEST BUS
  localparam int REQ_W        = 149;
  localparam int REQ_KEY_LSB  = 0;           // 128 bits
  localparam int REQ_SUB_LSB  = 128;         // 6 bits
  localparam int REQ_IDX_LSB  = 134;         // 8 bits
  localparam int REQ_SLOT_LSB = 142;         // 6 bits
  localparam int REQ_KIND     = 148;         // 1 probe, 0 node fetch

  // RESPONSE BUS
  localparam int RSP_W        = 66;
  localparam int RSP_PAY_LSB  = 0;           // 56 bits
  localparam int RSP_HIT      = 56;
  localparam int RSP_ECC_LSB  = 57;          // 2 bits
  localparam int RSP_KIND     = 59;
  localparam int RSP_SLOT_LSB = 60;          // 6 bits

  localparam logic [1:0] ECC_CLEAN         = 2'd0;
  localparam logic [1:0] ECC_CORRECTED     = 2'd1;
  localparam logic [1:0] ECC_UNCORRECTABLE = 2'd2;

  localparam logic [RULE_W-1:0] RULE_ERROR = 16'hFFFF;

  // CONFIGURATION BUS
  localparam int CFG_ADDR_W = 10;
  localparam logic [2:0] CFG_STAGE        = 3'd0;
  localparam logic [2:0] CFG_COMMIT_A     = 3'd1;   // descriptor or row
  localparam logic [2:0] CFG_COMMIT_B     = 3'd2;   // root or node
  localparam logic [2:0] CFG_CLEAR_MERGE  = 3'd3;
  localparam logic [2:0] CFG_COMMIT_STASH = 3'd4;

endpackage
