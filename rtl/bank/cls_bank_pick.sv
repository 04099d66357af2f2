// Pick of the winning way or stash entry and the response register.
module cls_bank_pick
  import cls_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   probe_s7,
  input  logic                   fetch_s7,
  input  logic [INDEX_W-1:0]     index_s7,
  input  logic [SLOT_W-1:0]      slot_s7,
  input  logic [WAYS-1:0]        way_hit,
  input  logic [WAYS*RULE_W-1:0] way_rule,
  input  logic [WAYS-1:0]        way_corrected,
  input  logic [WAYS-1:0]        way_uncorrectable,
`ifdef CLS_FINAL
  input  logic [STASH_ENTRIES-1:0]        stash_hit,
  input  logic [STASH_ENTRIES*RULE_W-1:0] stash_rule,
`endif
  input  logic [NODE_DATA_W-1:0] node,
  input  logic                   node_corrected,
  input  logic                   node_uncorrectable,
  output logic                   rsp_valid,
  output logic [RSP_W-1:0]       rsp_data,
  output logic [2:0]             evt_row_ce,
  output logic [2:0]             evt_row_ue,
  output logic                   evt_node_ce,
  output logic                   evt_node_ue,
  output logic [INDEX_W-1:0]     evt_index
);

`ifdef CLS_FINAL
  // LOWEST RULE ID
  // The stash entries are candidates after the four ways. A candidate wins
  // when it hits and no other hitting candidate has a lower rule ID, and equal
  // IDs go to the lower index, so to the ways first and then to entry 0. Every
  // rule ID compare is made between flops, in parallel with the stash match.
  localparam int CANDIDATES = WAYS + STASH_ENTRIES;

  logic [CANDIDATES-1:0]        hit;
  logic [CANDIDATES*RULE_W-1:0] hit_rule;
  logic [CANDIDATES-1:0]        win;
  logic [RULE_W-1:0]            rule;

  assign hit      = {stash_hit, way_hit};
  assign hit_rule = {stash_rule, way_rule};

  always_comb begin
    for (int a = 0; a < CANDIDATES; a++) begin
      win[a] = hit[a];
      for (int b = 0; b < CANDIDATES; b++) begin
        if (b < a) begin
          win[a] = win[a] & (~hit[b] | (hit_rule[a*RULE_W +: RULE_W] < hit_rule[b*RULE_W +: RULE_W]));
        end else if (b > a) begin
          win[a] = win[a] & (~hit[b] | (hit_rule[a*RULE_W +: RULE_W] <= hit_rule[b*RULE_W +: RULE_W]));
        end
      end
    end
  end

  always_comb begin
    rule = '0;
    for (int a = 0; a < CANDIDATES; a++) begin
      rule = rule | ({RULE_W{win[a]}} & hit_rule[a*RULE_W +: RULE_W]);
    end
  end
`else
  // LOWEST RULE ID
  // A way wins when it hits and no other hitting way has a lower rule ID.
  // Equal IDs go to the lower way index.
  logic [WAYS-1:0]   win;
  logic [RULE_W-1:0] rule;

  always_comb begin
    for (int a = 0; a < WAYS; a++) begin
      win[a] = way_hit[a];
      for (int b = 0; b < WAYS; b++) begin
        if (b < a) begin
          win[a] = win[a] & (~way_hit[b] | (way_rule[a*RULE_W +: RULE_W] < way_rule[b*RULE_W +: RULE_W]));
        end else if (b > a) begin
          win[a] = win[a] & (~way_hit[b] | (way_rule[a*RULE_W +: RULE_W] <= way_rule[b*RULE_W +: RULE_W]));
        end
      end
    end
  end

  always_comb begin
    rule = '0;
    for (int a = 0; a < WAYS; a++) begin
      rule = rule | ({RULE_W{win[a]}} & way_rule[a*RULE_W +: RULE_W]);
    end
  end
`endif

  // RESPONSE FIELDS
  logic [1:0]             row_ecc;
  logic [1:0]             node_ecc;
  logic [NODE_DATA_W-1:0] payload;
  logic [RSP_W-1:0]       response;

  always_comb begin
    if (|way_uncorrectable) begin
      row_ecc = ECC_UNCORRECTABLE;
    end else if (|way_corrected) begin
      row_ecc = ECC_CORRECTED;
    end else begin
      row_ecc = ECC_CLEAN;
    end
  end

  always_comb begin
    if (node_uncorrectable) begin
      node_ecc = ECC_UNCORRECTABLE;
    end else if (node_corrected) begin
      node_ecc = ECC_CORRECTED;
    end else begin
      node_ecc = ECC_CLEAN;
    end
  end

  assign payload = probe_s7 ? NODE_DATA_W'(rule) : node;

  assign response[RSP_PAY_LSB +: NODE_DATA_W] = payload;
  assign response[RSP_HIT]                    = probe_s7 & (|win);
  assign response[RSP_ECC_LSB +: 2]           = probe_s7 ? row_ecc : node_ecc;
  assign response[RSP_KIND]                   = probe_s7;
  assign response[RSP_SLOT_LSB +: SLOT_W]     = slot_s7;

  // RESPONSE REGISTER
  logic rsp_gclk;

  cls_clock_gate u_rsp_gate (
    .clk     (clk),
    .en      (probe_s7 | fetch_s7 | rst),
    .test_en (scan_en),
    .gclk    (rsp_gclk)
  );

  always_ff @(posedge rsp_gclk) begin
    if (rst) begin
      rsp_data  <= '0;
      evt_index <= '0;
    end else begin
      rsp_data  <= response;
      evt_index <= index_s7;
    end
  end

  // EVENTS
  logic [2:0] corrected_ways;
  logic [2:0] uncorrectable_ways;

  always_comb begin
    corrected_ways     = '0;
    uncorrectable_ways = '0;
    for (int a = 0; a < WAYS; a++) begin
      corrected_ways     = corrected_ways + 3'(way_corrected[a]);
      uncorrectable_ways = uncorrectable_ways + 3'(way_uncorrectable[a]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid   <= 1'b0;
      evt_row_ce  <= '0;
      evt_row_ue  <= '0;
      evt_node_ce <= 1'b0;
      evt_node_ue <= 1'b0;
    end else begin
      rsp_valid   <= probe_s7 | fetch_s7;
      evt_row_ce  <= probe_s7 ? corrected_ways : '0;
      evt_row_ue  <= probe_s7 ? uncorrectable_ways : '0;
      evt_node_ce <= fetch_s7 & node_corrected;
      evt_node_ue <= fetch_s7 & node_uncorrectable;
    end
  end

endmodule
