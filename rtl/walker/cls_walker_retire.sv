// In-order retirement from the slot ring and the registered result port.
module cls_walker_retire
  import cls_pkg::*;
#(
  parameter int PORT_W = 2,
  parameter int WORD_W = TAG_W + 3           // tag, merge flag and merge distance
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic [SLOTS-1:0]         slot_done,
  input  logic [SLOTS-1:0]         slot_error,
  input  logic [SLOTS-1:0]         slot_depth_error,
  input  logic [SLOTS-1:0]         slot_best_valid,
  input  logic [SLOTS*RULE_W-1:0]  slot_best,

  output logic [SLOTS-1:0]         retire,
  output logic                     slot_free,
  output logic [SLOT_W-1:0]        head,
  output logic [PORTS-1:0]         word_read,
  input  logic [PORTS*WORD_W-1:0]  word,

  output logic                     res_valid,
  input  logic                     res_ready,
  output logic [TAG_W-1:0]         res_tag,
  output logic                     res_hit,
  output logic [RULE_W-1:0]        res_rule,
  output logic                     evt_depth,
  output logic                     evt_error
);

  localparam int RESULT_W = TAG_W + 1 + RULE_W;

  // HEAD SLOT
  logic [SLOTS-1:0]  head_onehot;
  logic [PORT_W-1:0] head_port;
  logic              head_done;
  logic              head_error;
  logic              head_depth_error;
  logic              head_best_valid;
  logic [RULE_W-1:0] head_best;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      head_onehot[s] = (head == SLOT_W'(s));
    end
  end

  always_comb begin
    head_done        = 1'b0;
    head_error       = 1'b0;
    head_depth_error = 1'b0;
    head_best_valid  = 1'b0;
    head_best        = '0;
    for (int s = 0; s < SLOTS; s++) begin
      head_done        = head_done | (slot_done[s] & head_onehot[s]);
      head_error       = head_error | (slot_error[s] & head_onehot[s]);
      head_depth_error = head_depth_error | (slot_depth_error[s] & head_onehot[s]);
      head_best_valid  = head_best_valid | (slot_best_valid[s] & head_onehot[s]);
      head_best        = head_best | (slot_best[s*RULE_W +: RULE_W] & {RULE_W{head_onehot[s]}});
    end
  end

  // HEAD POINTER
  logic take;
  logic push;
  logic retire_valid;

  assign take = head_done & (~retire_valid | push) & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      head      <= '0;
      head_port <= '0;
    end else if (take) begin
      head <= head + 1'b1;
      if ((head == SLOT_W'(SLOTS - 1)) || (head_port == PORT_W'(PORTS - 1))) begin
        head_port <= '0;
      end else begin
        head_port <= head_port + 1'b1;
      end
    end
  end

  assign retire    = head_onehot & {SLOTS{take}};
  assign slot_free = take;

  // The tag and merge fields sit in the key store beside the key. Its read
  // port is free at retirement, so the word is read as the slot retires and
  // arrives with the retire register.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      word_read[p] = take & (head_port == PORT_W'(p));
    end
  end

  // RETIRE REGISTER
  logic [PORT_W-1:0] retire_port;
  logic              retire_error;
  logic              retire_depth_error;
  logic              retire_best_valid;
  logic [RULE_W-1:0] retire_best;
  logic              retire_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_valid <= 1'b0;
    end else if (take || push) begin
      retire_valid <= take;
    end
  end

  cls_clock_gate u_gate_retire (
    .clk     (clk),
    .en      (take | rst),
    .test_en (scan_en),
    .gclk    (retire_clk)
  );

  always_ff @(posedge retire_clk) begin
    retire_port        <= head_port;
    retire_error       <= head_error;
    retire_depth_error <= head_depth_error;
    retire_best_valid  <= head_best_valid;
    retire_best        <= head_best;
  end

  // RESULT
  // A merged key takes the result of the key retired the stored distance
  // earlier, kept here because that key's slot may already hold a new key.
  logic [WORD_W-1:0] retire_word;
  logic [TAG_W-1:0]  retire_tag;
  logic              retire_merged;
  logic [1:0]        retire_back;
  logic              result_hit;
  logic [RULE_W-1:0] result_rule;
  logic              result_error;
  logic              history_hit [MERGE_KEYS];
  logic [RULE_W-1:0] history_rule [MERGE_KEYS];
  logic              history_error [MERGE_KEYS];

  always_comb begin
    retire_word = '0;
    for (int p = 0; p < PORTS; p++) begin
      retire_word = retire_word | (word[p*WORD_W +: WORD_W] & {WORD_W{retire_port == PORT_W'(p)}});
    end
  end

  assign retire_tag    = retire_word[TAG_W-1:0];
  assign retire_merged = retire_word[TAG_W];
  assign retire_back   = retire_word[TAG_W+1 +: 2];

  always_comb begin
    if (retire_merged) begin
      result_hit   = history_hit[retire_back];
      result_rule  = history_rule[retire_back];
      result_error = history_error[retire_back];
    end else if (retire_error) begin
      result_hit   = 1'b0;
      result_rule  = RULE_ERROR;
      result_error = 1'b1;
    end else begin
      result_hit   = retire_best_valid;
      result_rule  = retire_best & {RULE_W{retire_best_valid}};
      result_error = 1'b0;
    end
  end

  logic history_clk;

  cls_clock_gate u_gate_history (
    .clk     (clk),
    .en      (push | rst),
    .test_en (scan_en),
    .gclk    (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_hit[0]   <= result_hit;
    history_rule[0]  <= result_rule;
    history_error[0] <= result_error;
    for (int k = 1; k < MERGE_KEYS; k++) begin
      history_hit[k]   <= history_hit[k-1];
      history_rule[k]  <= history_rule[k-1];
      history_error[k] <= history_error[k-1];
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    evt_depth <= push & retire_depth_error;
    evt_error <= push & result_error;
  end

  // OUTPUT AND SKID REGISTERS
  // The skid register takes the result pushed in a cycle when the port
  // stalls, so one result a cycle still leaves when the stall ends.
  logic                skid_valid;
  logic [RESULT_W-1:0] result;
  logic [RESULT_W-1:0] skid;
  logic [RESULT_W-1:0] port_result;
  logic                load_port;
  logic                load_skid;
  logic                port_clk;
  logic                skid_clk;

  assign push      = retire_valid & ~skid_valid & ~rst;
  assign result    = {retire_tag, result_hit, result_rule};
  assign load_port = ~res_valid | res_ready;
  assign load_skid = push & ~load_port;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (load_port) begin
      res_valid  <= skid_valid | push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  cls_clock_gate u_gate_port (
    .clk     (clk),
    .en      ((load_port & (skid_valid | push)) | rst),
    .test_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_result <= skid_valid ? skid : result;
  end

  cls_clock_gate u_gate_skid (
    .clk     (clk),
    .en      (load_skid | rst),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= result;
  end

  assign res_tag  = port_result[RESULT_W-1 -: TAG_W];
  assign res_hit  = port_result[RULE_W];
  assign res_rule = port_result[RULE_W-1:0];

endmodule
