// State of one key in flight, updated at intake, issue, response and retirement.
module cls_walker_slot
  import cls_pkg::*;
#(
  parameter int PAYLOAD_W = 27
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       init,
  input  logic                       init_merged,
  input  logic                       root_leaf,
  input  logic                       root_empty,     // leaf with no subtables

  input  logic                       pick,
  input  logic                       threshold_write,
  input  logic [RULE_W-1:0]          threshold_value,
  input  logic                       threshold_met,  // walk ends at this probe's response

  input  logic [BANKS-1:0]           rsp_match,
  input  logic [BANKS-1:0]           rsp_hit,
  input  logic [BANKS-1:0]           rsp_error,
  input  logic [BANKS-1:0]           rsp_leaf,
  input  logic [BANKS-1:0]           rsp_empty,
  input  logic [BANKS*PAYLOAD_W-1:0] rsp_payload,

  input  logic                       retire,

  output logic                       ready,
  output logic                       done,
  output logic                       leaf,
  output logic                       at_root,        // next step still reads the root registers
  output logic                       holds_root,
  output logic [PAYLOAD_W-1:0]       payload,
  output logic [1:0]                 index,
  output logic                       best_valid,
  output logic [RULE_W-1:0]          best,
  output logic                       error,
  output logic                       depth_error
);

  localparam int STEP_W = $clog2(MAX_DEPTH);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] READY = 2'd1;
  localparam logic [1:0] BUSY  = 2'd2;
  localparam logic [1:0] DONE  = 2'd3;

  // Nodes fetched while walking the tree, then the probe index at the leaf.
  logic [STEP_W-1:0] step;

  logic [1:0]        state;
  logic [1:0]        state_next;
  logic              leaf_next;
  logic [STEP_W-1:0] step_next;
  logic              best_valid_next;
  logic              error_next;
  logic              depth_error_next;
  logic              at_root_next;
  logic [RULE_W-1:0] threshold;
  logic              met;

  // RESPONSE SELECT
  logic                 responded;
  logic                 hit;
  logic                 uncorrectable;
  logic                 node_leaf;
  logic                 node_empty;
  logic [PAYLOAD_W-1:0] response;
  logic [RULE_W-1:0]    rule;

  always_comb begin
    response = '0;
    for (int b = 0; b < BANKS; b++) begin
      response = response | (rsp_payload[b*PAYLOAD_W +: PAYLOAD_W] & {PAYLOAD_W{rsp_match[b]}});
    end
  end

  assign responded     = |rsp_match;
  assign hit           = |(rsp_match & rsp_hit);
  assign uncorrectable = |(rsp_match & rsp_error);
  assign node_leaf     = |(rsp_match & rsp_leaf);
  assign node_empty    = |(rsp_match & rsp_empty);
  assign rule          = response[RULE_W-1:0];

  // PROBE OUTCOME
  logic better;
  logic stop;

  assign better = ~best_valid | (rule < best);
  assign stop   = met | (hit & (rule <= threshold));

  // NEXT STATE
  always_comb begin
    state_next       = state;
    leaf_next        = leaf;
    step_next        = step;
    best_valid_next  = best_valid;
    error_next       = error;
    depth_error_next = depth_error;
    at_root_next     = at_root;

    if (retire) begin
      state_next = IDLE;
    end

    if (pick) begin
      state_next = BUSY;
    end

    if (init) begin
      leaf_next        = root_leaf;
      at_root_next     = 1'b1;
      step_next        = '0;
      best_valid_next  = 1'b0;
      error_next       = 1'b0;
      depth_error_next = 1'b0;
      if (init_merged | root_empty) begin
        state_next = DONE;
      end else begin
        state_next = READY;
      end
    end

    if (responded) begin
      if (uncorrectable) begin
        state_next = DONE;
        error_next = 1'b1;
      end else if (!leaf) begin
        at_root_next = 1'b0;
        if (!node_leaf) begin
          if (step == STEP_W'(MAX_DEPTH - 1)) begin
            state_next       = DONE;
            error_next       = 1'b1;
            depth_error_next = 1'b1;
          end else begin
            state_next = READY;
            step_next  = step + 1'b1;
          end
        end else begin
          leaf_next = 1'b1;
          step_next = '0;
          if (node_empty) begin
            state_next = DONE;
          end else begin
            state_next = READY;
          end
        end
      end else begin
        if (hit & better) begin
          best_valid_next = 1'b1;
        end
        if (stop) begin
          state_next = DONE;
        end else begin
          state_next = READY;
          step_next  = step + 1'b1;
        end
      end
    end

    if (rst) begin
      state_next = IDLE;
    end
  end

  // CONTROL
  logic control_clk;

  cls_clock_gate u_gate_control (
    .clk     (clk),
    .en      (init | pick | responded | retire | rst),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    state       <= state_next;
    leaf        <= leaf_next;
    step        <= step_next;
    best_valid  <= best_valid_next;
    error       <= error_next;
    depth_error <= depth_error_next;
    at_root     <= at_root_next;
  end

  assign ready      = (state == READY);
  assign done       = (state == DONE);
  assign holds_root = at_root & ((state == READY) | (state == BUSY));
  assign index      = step[1:0];

  // NODE PAYLOAD
  // Written by node responses only; a probe response leaves the leaf list in
  // place, and a key still at the root reads the root registers instead.
  logic payload_clk;

  cls_clock_gate u_gate_payload (
    .clk     (clk),
    .en      ((responded & ~leaf) | rst),
    .test_en (scan_en),
    .gclk    (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload <= response;
  end

  // BEST RULE
  logic best_clk;

  cls_clock_gate u_gate_best (
    .clk     (clk),
    .en      ((responded & leaf & hit & better) | rst),
    .test_en (scan_en),
    .gclk    (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best <= rule;
  end

  // STOP THRESHOLD
  logic threshold_clk;

  cls_clock_gate u_gate_threshold (
    .clk     (clk),
    .en      (threshold_write | rst),
    .test_en (scan_en),
    .gclk    (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    threshold <= threshold_value;
    met       <= threshold_met;
  end

endmodule
