// Walker partition: keys in flight, tree walk and subtable probes over three issue ports.
module cls_walker
  import cls_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       key_valid,
  output logic                       key_ready,
  input  logic [KEY_W-1:0]           key_data,
  input  logic [TAG_W-1:0]           key_tag,

  output logic                       res_valid,
  input  logic                       res_ready,
  output logic [TAG_W-1:0]           res_tag,
  output logic                       res_hit,
  output logic [RULE_W-1:0]          res_rule,

  output logic [PORTS*BANKS-1:0]     req_valid,
  output logic [BANKS*PORTS*REQ_W-1:0] req_data,   // one copy per bank, (b*PORTS+p)*REQ_W
  input  logic [BANKS*PORTS-1:0]     crd_return,
  input  logic [BANKS-1:0]           rsp_valid,
  input  logic [BANKS*RSP_W-1:0]     rsp_data,

  input  logic                       cfg_valid,
  output logic                       cfg_ready,
  input  logic [2:0]                 cfg_op,
  input  logic [CFG_ADDR_W-1:0]      cfg_addr,
  input  logic [31:0]                cfg_data,
  output logic                       cfg_done,
  output logic                       cfg_err,

  output logic                       evt_depth,
  output logic                       evt_error,

  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WALKER_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [WALKER_CHAINS-1:0]   scan_out
);

  logic [PORTS*REQ_W-1:0] issue_data;

  localparam int PAYLOAD_W = LEAF_SUB_LSB + 4 * SUB_W;   // leaf list, or cut fields and child base
  localparam int PORT_W    = $clog2(PORTS);

  // RESET
  logic rst;
  logic rst_now;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  assign rst_now = rst | ~rst_n;

  assign scan_out = '0;

  // SLOT STATE
  logic [SLOTS-1:0]           slot_ready;
  logic [SLOTS-1:0]           slot_done;
  logic [SLOTS-1:0]           slot_leaf;
  logic [SLOTS-1:0]           slot_at_root;
  logic [SLOTS-1:0]           slot_holds_root;
  logic [SLOTS*PAYLOAD_W-1:0] slot_payload;
  logic [SLOTS*2-1:0]         slot_index;
  logic [SLOTS-1:0]           slot_best_valid;
  logic [SLOTS*RULE_W-1:0]    slot_best;
  logic [SLOTS-1:0]           slot_error;
  logic [SLOTS-1:0]           slot_depth_error;
  logic [SLOTS-1:0]           slot_pick;
  logic [SLOTS-1:0]           slot_threshold_write;
  logic [SLOTS-1:0]           slot_retire;
  logic [SLOT_W-1:0]          head;
  logic [RULE_W-1:0]          port_threshold_value [PORTS];
  logic                       port_threshold_met [PORTS];

  // INTAKE
  logic                   slot_free;
  logic                   merge_clear;
  logic                   root_hold;
  logic                   intake_busy;
  logic                   alloc_valid;
  logic [SLOT_W-1:0]      alloc_slot;
  logic [PORT_W-1:0]      alloc_port;
  logic [KEY_W-1:0]       alloc_key;
  logic [TAG_W-1:0]       alloc_tag;
  logic                   alloc_merged;
  logic [1:0]             alloc_back;
  logic                   init_valid;
  logic [SLOT_W-1:0]      init_slot;
  logic                   init_merged;
  logic [PORTS-1:0]       word_read;
  logic [PORTS*(TAG_W+3)-1:0] word;

  cls_walker_intake #(
    .PORT_W (PORT_W)
  ) u_intake (
    .clk          (clk),
    .rst          (rst),
    .rst_now      (rst_now),
    .scan_en      (scan_en),
    .key_valid    (key_valid),
    .key_ready    (key_ready),
    .key_data     (key_data),
    .key_tag      (key_tag),
    .slot_free    (slot_free),
    .merge_clear  (merge_clear),
    .hold         (root_hold),
    .busy         (intake_busy),
    .alloc_valid  (alloc_valid),
    .alloc_slot   (alloc_slot),
    .alloc_port   (alloc_port),
    .alloc_key    (alloc_key),
    .alloc_tag    (alloc_tag),
    .alloc_merged (alloc_merged),
    .alloc_back   (alloc_back),
    .init_valid   (init_valid),
    .init_slot    (init_slot),
    .init_merged  (init_merged)
  );

  // CONFIGURATION
  logic [PORTS-1:0]            desc_write;
  logic [PORTS-1:0]            desc_yield;
  logic [SUB_W-1:0]            desc_addr;
  logic [DESC_W-1:0]           desc_data;
  logic [SUBTABLES*RULE_W-1:0] best_id;
  logic [NODE_DATA_W-1:0]      root;

  cls_walker_config u_config (
    .clk         (clk),
    .rst         (rst),
    .rst_now     (rst_now),
    .scan_en     (scan_en),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (cfg_ready),
    .cfg_op      (cfg_op),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cfg_done    (cfg_done),
    .cfg_err     (cfg_err),
    .desc_write  (desc_write),
    .desc_yield  (desc_yield),
    .desc_addr   (desc_addr),
    .desc_data   (desc_data),
    .best_id     (best_id),
    .root        (root),
    .root_hold   (root_hold),
    .root_free   (~|slot_holds_root & ~intake_busy),
    .merge_clear (merge_clear)
  );

  // RECEIPT REGISTERS
  // Each port's slots have their own copy of every bank's receipt register,
  // loaded only by responses for those slots, so that a copy stands among the
  // 21 or 22 slots it serves. The slot number is registered as a one-hot match
  // over those slots, qualified by the valid. In walker-11, with one register a
  // bank whose two one-hot halves reached all 64 slots, the paths from it into
  // the slots missed setup by up to 168 ps in signoff (over 500 endpoints).
  localparam int COPY_SLOTS = (SLOTS + PORTS - 1) / PORTS;

  logic [COPY_SLOTS-1:0]      receipt_match [PORTS][BANKS];
  logic [BANKS-1:0]           receipt_hit [PORTS];
  logic [BANKS-1:0]           receipt_error [PORTS];
  logic [BANKS-1:0]           receipt_leaf [PORTS];
  logic [BANKS-1:0]           receipt_empty [PORTS];
  logic [BANKS*PAYLOAD_W-1:0] receipt_payload [PORTS];
  logic [BANKS*PORTS-1:0]     credit_return;

  // Node bits above the leaf list are zero in every response and the kind
  // is known from the slot, so neither is registered.
  for (genvar p = 0; p < PORTS; p++) begin : g_receipt
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      /* verilator lint_off UNUSEDSIGNAL */
      logic [RSP_W-1:0]     response;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [SLOT_W-1:0]    slot;
      logic                 mine;
      logic [COPY_SLOTS-1:0] match;
      logic                 hit;
      logic                 error;
      logic                 leaf;
      logic                 empty;
      logic [PAYLOAD_W-1:0] payload;
      logic                 receipt_clk;

      assign response = rsp_data[b*RSP_W +: RSP_W];
      assign slot     = response[RSP_SLOT_LSB +: SLOT_W];
      assign mine     = (slot % SLOT_W'(PORTS)) == SLOT_W'(p);

      always_ff @(posedge clk) begin
        for (int l = 0; l < COPY_SLOTS; l++) begin
          match[l] <= (l * PORTS + p < SLOTS) && rsp_valid[b] && !rst && (slot == SLOT_W'(l * PORTS + p));
        end
      end

      cls_clock_gate u_gate_receipt (
        .clk     (clk),
        .en      ((rsp_valid[b] & mine) | rst),
        .test_en (scan_en),
        .gclk    (receipt_clk)
      );

      // Status 3 is unused and is taken as uncorrectable.
      always_ff @(posedge receipt_clk) begin
        hit     <= response[RSP_HIT];
        error   <= response[RSP_ECC_LSB + 1];
        leaf    <= response[RSP_PAY_LSB + NODE_LEAF];
        empty   <= (response[RSP_PAY_LSB + LEAF_CNT_LSB +: 3] == 3'd0);
        payload <= response[RSP_PAY_LSB +: PAYLOAD_W];
      end

      assign receipt_match[p][b]                          = match;
      assign receipt_hit[p][b]                            = hit;
      assign receipt_error[p][b]                          = error;
      assign receipt_leaf[p][b]                           = leaf;
      assign receipt_empty[p][b]                          = empty;
      assign receipt_payload[p][b*PAYLOAD_W +: PAYLOAD_W] = payload;
    end
  end

  always_ff @(posedge clk) begin
    credit_return <= crd_return & {(BANKS*PORTS){~rst}};
  end

  // SLOTS
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [BANKS-1:0] match;

    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        match[b] = receipt_match[s % PORTS][b][s / PORTS];
      end
    end

    cls_walker_slot #(
      .PAYLOAD_W (PAYLOAD_W)
    ) u_slot (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .init            (init_valid & (init_slot == SLOT_W'(s))),
      .init_merged     (init_merged),
      .root_leaf       (root[NODE_LEAF]),
      .root_empty      (root[NODE_LEAF] & (root[LEAF_CNT_LSB +: 3] == 3'd0)),
      .pick            (slot_pick[s]),
      .threshold_write (slot_threshold_write[s]),
      .threshold_value (port_threshold_value[s % PORTS]),
      .threshold_met   (port_threshold_met[s % PORTS]),
      .rsp_match       (match),
      .rsp_hit         (receipt_hit[s % PORTS]),
      .rsp_error       (receipt_error[s % PORTS]),
      .rsp_leaf        (receipt_leaf[s % PORTS]),
      .rsp_empty       (receipt_empty[s % PORTS]),
      .rsp_payload     (receipt_payload[s % PORTS]),
      .retire          (slot_retire[s]),
      .ready           (slot_ready[s]),
      .done            (slot_done[s]),
      .leaf            (slot_leaf[s]),
      .at_root         (slot_at_root[s]),
      .holds_root      (slot_holds_root[s]),
      .payload         (slot_payload[s*PAYLOAD_W +: PAYLOAD_W]),
      .index           (slot_index[s*2 +: 2]),
      .best_valid      (slot_best_valid[s]),
      .best            (slot_best[s*RULE_W +: RULE_W]),
      .error           (slot_error[s]),
      .depth_error     (slot_depth_error[s])
    );
  end

  // ISSUE PORTS
  // Slot s is served by port s mod PORTS, so each port picks among its own
  // slots and is the only writer of their stop thresholds. A key is written
  // only into the key store copy of the port that serves its slot.

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    localparam int LOCAL = (SLOTS - p + PORTS - 1) / PORTS;

    logic [LOCAL-1:0]           ready;
    logic [LOCAL-1:0]           leaf;
    logic [LOCAL-1:0]           at_root;
    logic [LOCAL*PAYLOAD_W-1:0] payload;
    logic [LOCAL*2-1:0]         index;
    logic [LOCAL-1:0]           best_valid;
    logic [LOCAL*RULE_W-1:0]    best;
    logic [LOCAL-1:0]           pick;
    logic [LOCAL-1:0]           threshold_write;
    logic [BANKS-1:0]           credit;

    for (genvar l = 0; l < LOCAL; l++) begin : g_local
      localparam int S = l * PORTS + p;

      assign ready[l]                               = slot_ready[S];
      assign leaf[l]                                = slot_leaf[S];
      assign at_root[l]                             = slot_at_root[S];
      assign payload[l*PAYLOAD_W +: PAYLOAD_W]      = slot_payload[S*PAYLOAD_W +: PAYLOAD_W];
      assign index[l*2 +: 2]                        = slot_index[S*2 +: 2];
      assign best_valid[l]                          = slot_best_valid[S];
      assign best[l*RULE_W +: RULE_W]               = slot_best[S*RULE_W +: RULE_W];
      assign slot_pick[S]                           = pick[l];
      assign slot_threshold_write[S]                = threshold_write[l];
    end

    for (genvar b = 0; b < BANKS; b++) begin : g_credit
      assign credit[b] = credit_return[b*PORTS + p];
    end

    cls_walker_port #(
      .PORT      (p),
      .LOCAL     (LOCAL),
      .PAYLOAD_W (PAYLOAD_W)
    ) u_port (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .slot_ready      (ready),
      .slot_leaf       (leaf),
      .slot_at_root    (at_root),
      .root_payload    (root[PAYLOAD_W-1:0]),
      .slot_payload    (payload),
      .slot_index      (index),
      .slot_best_valid (best_valid),
      .slot_best       (best),
      .head            (head),
      .pick            (pick),
      .threshold_write (threshold_write),
      .threshold_value (port_threshold_value[p]),
      .threshold_met   (port_threshold_met[p]),
      .store_write     (alloc_valid & (alloc_port == PORT_W'(p))),
      .store_slot      (alloc_slot),
      .store_key       (alloc_key),
      .store_tag       (alloc_tag),
      .store_merged    (alloc_merged),
      .store_back      (alloc_back),
      .word_read       (word_read[p]),
      .word            (word[p*(TAG_W+3) +: TAG_W+3]),
      .desc_write      (desc_write[p]),
      .desc_addr       (desc_addr),
      .desc_data       (desc_data),
      .desc_yield      (desc_yield[p]),
      .best_id         (best_id),
      .credit_return   (credit),
      .req_valid       (req_valid[p*BANKS +: BANKS]),
      .req_data        (issue_data[p*REQ_W +: REQ_W])
    );
  end

  // REQUEST DATA COPIES
  // Each bank's copy leaves at that bank's height on the walker edge, so the top never routes it along a channel.
  for (genvar b = 0; b < BANKS; b++) begin : g_req_copy
    assign req_data[b*PORTS*REQ_W +: PORTS*REQ_W] = issue_data;
  end

  // RETIREMENT
  cls_walker_retire #(
    .PORT_W (PORT_W)
  ) u_retire (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .slot_done        (slot_done),
    .slot_error       (slot_error),
    .slot_depth_error (slot_depth_error),
    .slot_best_valid  (slot_best_valid),
    .slot_best        (slot_best),
    .retire           (slot_retire),
    .slot_free        (slot_free),
    .head             (head),
    .word_read        (word_read),
    .word             (word),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_tag          (res_tag),
    .res_hit          (res_hit),
    .res_rule         (res_rule),
    .evt_depth        (evt_depth),
    .evt_error        (evt_error)
  );

endmodule
