// One issue port: pick a slot, read its key and descriptor, hash, and issue one bank access.
module cls_walker_port
  import cls_pkg::*;
#(
  parameter int PORT      = 0,
  parameter int LOCAL     = 22,             // slots served by this port
  parameter int PAYLOAD_W = 27
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic [LOCAL-1:0]              slot_ready,
  input  logic [LOCAL-1:0]              slot_leaf,
  input  logic [LOCAL-1:0]              slot_at_root,
  input  logic [PAYLOAD_W-1:0]          root_payload,
  input  logic [LOCAL*PAYLOAD_W-1:0]    slot_payload,
  input  logic [LOCAL*2-1:0]            slot_index,
  input  logic [LOCAL-1:0]              slot_best_valid,
  input  logic [LOCAL*RULE_W-1:0]       slot_best,
  input  logic [SLOT_W-1:0]             head,
  output logic [LOCAL-1:0]              pick,
  output logic [LOCAL-1:0]              threshold_write,
  output logic [RULE_W-1:0]             threshold_value,
  output logic                          threshold_met,

  input  logic                          store_write,
  input  logic [SLOT_W-1:0]             store_slot,
  input  logic [KEY_W-1:0]              store_key,
  input  logic [TAG_W-1:0]              store_tag,
  input  logic                          store_merged,
  input  logic [1:0]                    store_back,
  input  logic                          word_read,
  output logic [TAG_W+2:0]              word,

  input  logic                          desc_write,
  input  logic [SUB_W-1:0]              desc_addr,
  input  logic [DESC_W-1:0]             desc_data,
  output logic                          desc_yield,
  input  logic [SUBTABLES*RULE_W-1:0]   best_id,

  input  logic [BANKS-1:0]              credit_return,
  output logic [BANKS-1:0]              req_valid,
  output logic [REQ_W-1:0]              req_data
);

  localparam int LOCAL_W  = $clog2(LOCAL);
  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int CUT_W    = CHILD_LSB + ADDR_W;
  localparam int GROUPS   = 4;

  logic stall;
  logic advance;                             // pick and read stages move

  // PICK
  logic [LOCAL-1:0] upper;
  logic [LOCAL-1:0] grant;
  logic             pick_valid;
  logic [LOCAL-1:0] pick_onehot;

  always_comb begin
    for (int l = 0; l < LOCAL; l++) begin
      upper[l] = (SLOT_W'(l * PORTS + PORT) >= head);
    end
  end

  cls_walker_pick #(
    .WIDTH (LOCAL)
  ) u_pick (
    .request (slot_ready),
    .upper   (upper),
    .grant   (grant)
  );

  assign advance = ~stall & ~desc_yield;
  assign pick    = grant & {LOCAL{advance}};

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else if (advance) begin
      pick_valid <= |slot_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pick_onehot <= grant;
    end
  end

  // SLOT READ
  logic                 sel_leaf;
  logic                 sel_at_root;
  logic [PAYLOAD_W-1:0] sel_stored;
  logic [PAYLOAD_W-1:0] sel_payload;
  logic [1:0]           sel_index;
  logic                 sel_best_valid;
  logic [RULE_W-1:0]    sel_best;
  logic [SLOT_W-1:0]    sel_slot;
  logic [LOCAL_W-1:0]   sel_local;

  always_comb begin
    sel_leaf       = 1'b0;
    sel_at_root    = 1'b0;
    sel_stored     = '0;
    sel_index      = '0;
    sel_best_valid = 1'b0;
    sel_best       = '0;
    sel_slot       = '0;
    sel_local      = '0;
    for (int l = 0; l < LOCAL; l++) begin
      sel_leaf       = sel_leaf | (slot_leaf[l] & pick_onehot[l]);
      sel_at_root    = sel_at_root | (slot_at_root[l] & pick_onehot[l]);
      sel_stored     = sel_stored | (slot_payload[l*PAYLOAD_W +: PAYLOAD_W] & {PAYLOAD_W{pick_onehot[l]}});
      sel_index      = sel_index | (slot_index[l*2 +: 2] & {2{pick_onehot[l]}});
      sel_best_valid = sel_best_valid | (slot_best_valid[l] & pick_onehot[l]);
      sel_best       = sel_best | (slot_best[l*RULE_W +: RULE_W] & {RULE_W{pick_onehot[l]}});
      sel_slot       = sel_slot | (SLOT_W'(l * PORTS + PORT) & {SLOT_W{pick_onehot[l]}});
      sel_local      = sel_local | (LOCAL_W'(l) & {LOCAL_W{pick_onehot[l]}});
    end
  end

  assign sel_payload = sel_at_root ? root_payload : sel_stored;

  // LEAF LIST
  // Subtables are listed by ascending best rule ID, so the next one in the
  // list alone decides the stop test after this probe's response.
  logic [SUB_W-1:0]     subtable [4];
  logic [SUB_W-1:0]     sub_now;
  logic [SUB_W-1:0]     sub_next;
  logic [2:0]           count;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      subtable[k] = sel_payload[LEAF_SUB_LSB + k*SUB_W +: SUB_W];
    end
  end

  assign sub_now  = subtable[sel_index];
  assign sub_next = subtable[sel_index + 2'd1];
  assign count    = sel_payload[LEAF_CNT_LSB +: 3];

  // KEY STORE
  logic [KEY_W-1:0] key;
  logic             read;

  assign read = advance & pick_valid;

  cls_sram_64x64 u_key_low (
    .clk   (clk),
    .wen   (store_write),
    .waddr (store_slot),
    .wdata (store_key[63:0]),
    .ren   (read),
    .raddr (sel_slot),
    .rdata (key[63:0])
  );

  cls_sram_64x64 u_key_high (
    .clk   (clk),
    .wen   (store_write),
    .waddr (store_slot),
    .wdata (store_key[127:64]),
    .ren   (read),
    .raddr (sel_slot),
    .rdata (key[127:64])
  );

  // The third macro holds the tag and the merge fields, read only at
  // retirement, so it costs no pass of this port.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] word_out;
  /* verilator lint_on UNUSEDSIGNAL */

  cls_sram_64x64 u_key_tag (
    .clk   (clk),
    .wen   (store_write),
    .waddr (store_slot),
    .wdata ({{(64-TAG_W-3){1'b0}}, store_back, store_merged, store_tag}),
    .ren   (word_read),
    .raddr (head),
    .rdata (word_out)
  );

  assign word = word_out[TAG_W+2:0];

  // DESCRIPTORS
  // A descriptor write takes the read slot of one pass, so the read stage
  // carries a bubble in that cycle.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DESC_W-1:0] desc;
  /* verilator lint_on UNUSEDSIGNAL */

  assign desc_yield = desc_write & ~stall;

  cls_sram_64x256 u_desc (
    .clk   (clk),
    .ce    (desc_yield | (read & sel_leaf)),
    .we    (desc_yield),
    .addr  (desc_yield ? desc_addr : sub_now),
    .wdata (desc_data),
    .rdata (desc)
  );

  // READ REGISTER
  logic              read_valid;
  logic              read_probe;
  logic [SLOT_W-1:0] read_slot;
  logic [LOCAL_W-1:0] read_local;
  logic [SUB_W-1:0]  read_sub;
  logic [CUT_W-1:0]  read_cut;
  logic [1:0]        read_index;
  logic [2:0]        read_count;
  logic [SUB_W-1:0]  read_sub_next;
  logic              read_best_valid;
  logic [RULE_W-1:0] read_best;
  logic              read_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else if (!stall) begin
      read_valid <= pick_valid & ~desc_yield;
    end
  end

  cls_clock_gate u_gate_read (
    .clk     (clk),
    .en      (advance | rst),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_probe        <= sel_leaf;
    read_slot         <= sel_slot;
    read_local        <= sel_local;
    read_sub          <= sub_now;
    read_cut          <= sel_payload[CUT_W-1:0];
    read_index        <= sel_index;
    read_count        <= count;
    read_sub_next     <= sub_next;
    read_best_valid   <= sel_best_valid;
    read_best         <= sel_best;
  end

  // MASK AND PARTIAL HASH
  logic [KEY_W-1:0]         masked;
  logic [ADDR_W*GROUPS-1:0] partial;
  logic [ADDR_W-1:0]        seed;
  logic [3:0]               size;
  logic [ADDR_W-1:0]        size_mask;
  logic [2:0]               width;
  logic [7:0]               width_mask;
  logic [KEY_W+15:0]        key_extended;
  logic [15:0]              window;

  assign masked = key & desc[DESC_MASK_LSB +: KEY_W] & {KEY_W{read_probe}};

  cls_walker_crc #(
    .BITS   (ADDR_W),
    .GROUPS (GROUPS)
  ) u_crc (
    .masked_key (masked),
    .partial    (partial),
    .seed       (seed)
  );

  assign size = desc[DESC_SIZE_LSB +: 4];

  always_comb begin
    size_mask = '1;
    if (size < 4'd10) begin
      size_mask = ADDR_W'((11'd1 << size) - 11'd1);
    end
  end

  assign width        = read_cut[CUT_WID_LSB +: 3];
  assign width_mask   = 8'((9'd2 << width) - 9'd1);
  assign key_extended = {16'd0, key};
  always_comb begin
    window = '0;
    for (int b = 0; b < KEY_W / 8; b++) begin
      window = window | (key_extended[b*8 +: 16] & {16{read_cut[CUT_OFF_LSB + 3 +: 4] == 4'(b)}});
    end
  end

  // STOP THRESHOLD
  // The next subtable's best rule ID is looked up from the read register and
  // the stop test's operands are kept in the hash register, from which the
  // slot's threshold is written. The slot needs them only at the probe's
  // response, ten cycles after the issue register, which the hash register
  // feeds. In walker-11 the lookup behind the slot read missed setup by
  // 259 ps in signoff, and the compare behind the read register by 93 ps.
  // In walker-14 the lookup and the compare behind it missed by 265 ps at
  // global route, so the compare's operands are kept in the hash register
  // and the compare drives the slots' threshold registers from there. The
  // threshold written is the same value in the same cycle as before.
  logic                 last;
  logic [SUBTABLES-1:0] next_select;
  logic [RULE_W-1:0]    next_best;

  assign last = (read_index == 2'd3) || ({1'b0, read_index} + 3'd1 >= read_count);

  always_comb begin
    next_best = '0;
    for (int t = 0; t < SUBTABLES; t++) begin
      next_select[t] = (read_sub_next == SUB_W'(t));
      next_best      = next_best | (best_id[t*RULE_W +: RULE_W] & {RULE_W{next_select[t]}});
    end
  end

  // HASH REGISTER
  logic                     hash_valid;
  logic                     hash_probe;
  logic [SLOT_W-1:0]        hash_slot;
  logic [SUB_W-1:0]         hash_sub;
  logic [KEY_W-1:0]         hash_key;
  logic [ADDR_W*GROUPS-1:0] hash_partial;
  logic [ADDR_W-1:0]        hash_base;
  logic [ADDR_W-1:0]        hash_limit;
  logic [15:0]              hash_window;
  logic [2:0]               hash_offset;
  logic [LOCAL_W-1:0]       hash_local;
  logic [RULE_W-1:0]        hash_next;
  logic                     hash_last;
  logic                     hash_best_valid;
  logic [RULE_W-1:0]        hash_best;
  logic                     hash_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      hash_valid <= 1'b0;
    end else if (!stall) begin
      hash_valid <= read_valid;
    end
  end

  cls_clock_gate u_gate_hash (
    .clk     (clk),
    .en      (~stall | rst),
    .test_en (scan_en),
    .gclk    (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash_probe   <= read_probe;
    hash_slot    <= read_slot;
    hash_sub     <= read_sub;
    hash_key     <= masked;
    hash_partial <= partial;
    hash_base    <= read_probe ? desc[DESC_BASE_LSB +: ADDR_W] : read_cut[CHILD_LSB +: ADDR_W];
    hash_limit   <= read_probe ? size_mask : {2'b00, width_mask};
    hash_window  <= window;
    hash_offset  <= read_cut[CUT_OFF_LSB +: 3];
    hash_local   <= read_local;
    hash_next    <= next_best;
    hash_last    <= last;
    hash_best_valid <= read_best_valid;
    hash_best    <= read_best;
  end

  assign threshold_value = hash_next;
  assign threshold_met   = hash_last | (hash_best_valid & (hash_best <= hash_next));

  always_comb begin
    for (int l = 0; l < LOCAL; l++) begin
      threshold_write[l] = hash_valid & hash_probe & (hash_local == LOCAL_W'(l));
    end
  end

  // BUCKET ROW OR CHILD ADDRESS
  logic [ADDR_W-1:0] crc_low;
  logic [ADDR_W-1:0] row;
  logic [7:0]        field;
  logic [ADDR_W-1:0] child;
  logic [ADDR_W-1:0] address;
  logic [1:0]        bank;

  always_comb begin
    crc_low = seed;
    for (int g = 0; g < GROUPS; g++) begin
      crc_low = crc_low ^ hash_partial[g*ADDR_W +: ADDR_W];
    end
  end

  assign row     = hash_base + (crc_low & hash_limit);
  assign field   = hash_window[{1'b0, hash_offset} +: 8] & hash_limit[7:0];
  assign child   = hash_base + {2'b00, field};
  assign address = hash_probe ? row : child;
  assign bank    = address[1:0];

  // CREDITS
  logic [CREDIT_W-1:0] credit [BANKS];
  logic [BANKS-1:0]    credit_left;
  logic                issue;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credit_left[b] = (credit[b] != '0);
    end
  end

  assign stall = hash_valid & ~credit_left[bank];
  assign issue = hash_valid & credit_left[bank];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        credit[b] <= CREDIT_W'(QUEUE_DEPTH);
      end else begin
        credit[b] <= credit[b] - CREDIT_W'(issue && (bank == 2'(b))) + CREDIT_W'(credit_return[b]);
      end
    end
  end

  // ISSUE REGISTER
  logic issue_clk;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      req_valid[b] <= ~rst & issue & (bank == 2'(b));
    end
  end

  cls_clock_gate u_gate_issue (
    .clk     (clk),
    .en      (issue | rst),
    .test_en (scan_en),
    .gclk    (issue_clk)
  );

  // The request is held inverted because the kit's flops have only a QN
  // output. The hash register then feeds it from QN and QN drives the port,
  // which saves two inverters a bit.
  logic [REQ_W-1:0] request_inverted;

  always_ff @(posedge issue_clk) begin
    request_inverted[REQ_KIND]               <= ~hash_probe;
    request_inverted[REQ_SLOT_LSB +: SLOT_W] <= ~hash_slot;
    request_inverted[REQ_IDX_LSB +: INDEX_W] <= ~address[ADDR_W-1:2];
    request_inverted[REQ_SUB_LSB +: SUB_W]   <= ~(hash_probe ? hash_sub : '0);
    request_inverted[REQ_KEY_LSB +: KEY_W]   <= ~hash_key;
  end

  assign req_data = ~request_inverted;

endmodule
