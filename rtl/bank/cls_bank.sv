// Bank partition: request queues, grant, rule rows and nodes with SEC-DED, and the way compare.
module cls_bank
  import cls_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [PORTS-1:0]       req_valid,
  input  logic [PORTS*REQ_W-1:0] req_data,
  output logic [PORTS-1:0]       crd_return,
  output logic                   rsp_valid,
  output logic [RSP_W-1:0]       rsp_data,
  input  logic                   cfg_valid,
  output logic                   cfg_ready,
  input  logic [2:0]             cfg_op,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CFG_ADDR_W-1:0]  cfg_addr,                 // bits 9:8 unused in the bank
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]            cfg_data,
  output logic                   cfg_done,
  output logic                   cfg_err,
  output logic [2:0]             evt_row_ce,
  output logic [2:0]             evt_row_ue,
  output logic                   evt_node_ce,
  output logic                   evt_node_ue,
  output logic [INDEX_W-1:0]     evt_index,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_CHAINS-1:0] scan_in,                  // stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_CHAINS-1:0] scan_out
);

  localparam int STAGE_WORDS = ROW_W / 32;
  localparam int SLICE_WORDS = 4;

  // RESET
  logic rst_n_q;
  logic rst;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign rst = ~rst_n_q;

  assign scan_out = '0;

  // REQUEST QUEUES
  logic [PORTS-1:0]         head_valid;
  logic [PORTS-1:0]         head_probe;
  logic [PORTS*INDEX_W-1:0] head_index;
  logic [PORTS*REQ_W-1:0]   popped;
  logic [PORTS-1:0]         grant;

  for (genvar p = 0; p < PORTS; p++) begin : g_queue
    cls_bank_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .req_valid  (req_valid[p]),
      .req_data   (req_data[p*REQ_W +: REQ_W]),
      .pop        (grant[p]),
      .head_valid (head_valid[p]),
      .head_probe (head_probe[p]),
      .head_index (head_index[p*INDEX_W +: INDEX_W]),
      .popped     (popped[p*REQ_W +: REQ_W])
    );
  end

  // CONFIGURATION
  logic [STAGE_WORDS-1:0] stage_write;
  logic [31:0]            stage_data;
  logic                   commit_write;
  logic                   commit_node;
  logic [INDEX_W-1:0]     commit_index;
`ifdef CLS_FINAL
  logic                   commit_stash;
  logic                   stash_done;
`endif

  cls_bank_config #(
    .WORDS (STAGE_WORDS)
  ) u_config (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cfg_valid    (cfg_valid),
    .cfg_ready    (cfg_ready),
    .cfg_op       (cfg_op),
    .cfg_addr     (cfg_addr[INDEX_W-1:0]),
    .cfg_data     (cfg_data),
    .cfg_done     (cfg_done),
    .cfg_err      (cfg_err),
    .stage_write  (stage_write),
    .stage_data   (stage_data),
    .commit_write (commit_write),
    .commit_node  (commit_node),
`ifdef CLS_FINAL
    .commit_stash (commit_stash),
    .stash_done   (stash_done),
`endif
    .commit_index (commit_index)
  );

  // ARBITER
  logic               row_ce;
  logic               row_we;
  logic               node_ce;
  logic               node_we;
  logic [INDEX_W-1:0] sram_addr;

  cls_bank_arbiter #(
    .PORTS   (PORTS),
    .INDEX_W (INDEX_W)
  ) u_arbiter (
    .clk          (clk),
    .rst          (rst),
    .head_valid   (head_valid),
    .head_probe   (head_probe),
    .head_index   (head_index),
    .commit_write (commit_write),
    .commit_node  (commit_node),
`ifdef CLS_FINAL
    .commit_stash (commit_stash),
`endif
    .commit_index (commit_index),
    .grant        (grant),
    .crd_return   (crd_return),
    .row_ce       (row_ce),
    .row_we       (row_we),
    .node_ce      (node_ce),
    .node_we      (node_we),
    .sram_addr    (sram_addr)
  );

  // REQUEST PIPELINE
  logic               probe_s4;
  logic               probe_s5;
  logic               probe_s6;
  logic               probe_s7;
  logic               fetch_s4;
  logic               fetch_s5;
  logic               fetch_s6;
  logic               fetch_s7;
  logic [KEY_W-1:0]   key_s5;
  logic [SUB_W-1:0]   sub_s5;
  logic [INDEX_W-1:0] index_s7;
  logic [SLOT_W-1:0]  slot_s7;

  cls_bank_pipe u_pipe (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .grant      (grant),
    .head_probe (head_probe),
    .popped     (popped),
    .probe_s4   (probe_s4),
    .probe_s5   (probe_s5),
    .probe_s6   (probe_s6),
    .probe_s7   (probe_s7),
    .fetch_s4   (fetch_s4),
    .fetch_s5   (fetch_s5),
    .fetch_s6   (fetch_s6),
    .fetch_s7   (fetch_s7),
    .key_s5     (key_s5),
    .sub_s5     (sub_s5),
    .index_s7   (index_s7),
    .slot_s7    (slot_s7)
  );

  // ROW MACROS AND STAGING
  // Macro m holds row bits [128m+127:128m] and is written from its own slice.
  logic [ROW_W-1:0] row;
  logic [ROW_W-1:0] staged_row;

  for (genvar m = 0; m < ROW_MACROS; m++) begin : g_row
    cls_bank_staging #(
      .WORDS (SLICE_WORDS)
    ) u_staging (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .write   (stage_write[m*SLICE_WORDS +: SLICE_WORDS]),
      .data    (stage_data),
      .slice   (staged_row[m*128 +: 128])
    );

    cls_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (row_ce),
      .we    (row_we),
      .addr  (sram_addr),
      .wdata (staged_row[m*128 +: 128]),
      .rdata (row[m*128 +: 128])
    );
  end

  // NODE MACRO
  // A node is staged in words 0 and 1, the low half of the first slice.
  logic [NODE_W-1:0] node_rdata;

  cls_sram_256x64 u_node_sram (
    .clk   (clk),
    .ce    (node_ce),
    .we    (node_we),
    .addr  (sram_addr),
    .wdata (staged_row[NODE_W-1:0]),
    .rdata (node_rdata)
  );

  // WAYS
  logic [WAYS-1:0]        way_hit;
  logic [WAYS*RULE_W-1:0] way_rule;
  logic [WAYS-1:0]        way_corrected;
  logic [WAYS-1:0]        way_uncorrectable;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    cls_bank_way u_way (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .probe_s4         (probe_s4),
      .probe_s5         (probe_s5),
      .probe_s6         (probe_s6),
      .rdata            (row[w*WAY_W +: WAY_W]),
      .key_s5           (key_s5),
      .sub_s5           (sub_s5),
      .hit_s7           (way_hit[w]),
      .rule_s7          (way_rule[w*RULE_W +: RULE_W]),
      .corrected_s7     (way_corrected[w]),
      .uncorrectable_s7 (way_uncorrectable[w])
    );
  end

  // NODE
  logic [NODE_DATA_W-1:0] node_s7;
  logic                   node_corrected;
  logic                   node_uncorrectable;

  cls_bank_node u_node (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .fetch_s4         (fetch_s4),
    .fetch_s5         (fetch_s5),
    .fetch_s6         (fetch_s6),
    .rdata            (node_rdata),
    .node_s7          (node_s7),
    .corrected_s7     (node_corrected),
    .uncorrectable_s7 (node_uncorrectable)
  );

`ifdef CLS_FINAL
  // STASH
  // Entries take words 0 to 4 of the first staging slice, in the rule way
  // format.
  logic [STASH_ENTRIES-1:0]        stash_hit;
  logic [STASH_ENTRIES*RULE_W-1:0] stash_rule;

  cls_bank_stash u_stash (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .probe_s5    (probe_s5),
    .probe_s6    (probe_s6),
    .key_s5      (key_s5),
    .sub_s5      (sub_s5),
    .write       (commit_write & commit_stash),
    .write_entry (commit_index[0]),
    .staged      (staged_row[WAY_VALID:0]),
    .write_s7    (stash_done),
    .hit_s7      (stash_hit),
    .rule_s7     (stash_rule)
  );
`endif

  // PICK AND RESPONSE
  cls_bank_pick u_pick (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .probe_s7           (probe_s7),
    .fetch_s7           (fetch_s7),
    .index_s7           (index_s7),
    .slot_s7            (slot_s7),
    .way_hit            (way_hit),
    .way_rule           (way_rule),
    .way_corrected      (way_corrected),
    .way_uncorrectable  (way_uncorrectable),
`ifdef CLS_FINAL
    .stash_hit          (stash_hit),
    .stash_rule         (stash_rule),
`endif
    .node               (node_s7),
    .node_corrected     (node_corrected),
    .node_uncorrectable (node_uncorrectable),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .evt_row_ce         (evt_row_ce),
    .evt_row_ue         (evt_row_ue),
    .evt_node_ce        (evt_node_ce),
    .evt_node_ue        (evt_node_ue),
    .evt_index          (evt_index)
  );

endmodule
