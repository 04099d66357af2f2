// Configuration staging, descriptor and root commits, and the best rule ID table.
module cls_walker_config
  import cls_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          rst_now,
  input  logic                          scan_en,

  input  logic                          cfg_valid,
  output logic                          cfg_ready,
  input  logic [2:0]                    cfg_op,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CFG_ADDR_W-1:0]         cfg_addr,       // descriptor index in [5:0], word in [4:0]
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                   cfg_data,
  output logic                          cfg_done,
  output logic                          cfg_err,

  output logic [PORTS-1:0]              desc_write,
  input  logic [PORTS-1:0]              desc_yield,
  output logic [SUB_W-1:0]              desc_addr,
  output logic [DESC_W-1:0]             desc_data,
  output logic [SUBTABLES*RULE_W-1:0]   best_id,
  output logic [NODE_DATA_W-1:0]        root,
  output logic                          root_hold,
  input  logic                          root_free,
  output logic                          merge_clear
);

  localparam int WORDS = DESC_W / 32;

  // PORT REGISTERS
  logic                  in_valid;
  logic [2:0]            in_op;
  logic [SUB_W-1:0]      in_addr;
  logic [31:0]           in_data;
  logic                  in_clk;

  always_ff @(posedge clk) begin
    in_valid <= cfg_valid & cfg_ready & ~rst_now;
  end

  cls_clock_gate u_gate_in (
    .clk     (clk),
    .en      (cfg_ready | rst),
    .test_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_op   <= cfg_op;
    in_addr <= cfg_addr[SUB_W-1:0];
    in_data <= cfg_data;
  end

  // OPERATION DECODE
  logic [WORDS-1:0] staged;
  logic             stage;
  logic             commit_desc;
  logic             commit_root;
  logic             clear;
  logic             other;
  logic             desc_complete;
  logic             root_complete;
  logic             desc_busy;
  logic             desc_finish;

  assign stage         = in_valid & ~rst & (in_op == CFG_STAGE);
  assign commit_desc   = in_valid & ~rst & (in_op == CFG_COMMIT_A);
  assign commit_root   = in_valid & ~rst & (in_op == CFG_COMMIT_B);
  assign clear         = in_valid & ~rst & (in_op == CFG_CLEAR_MERGE);
  assign other         = in_valid & ~rst & (in_op > CFG_CLEAR_MERGE);
  assign desc_complete = &staged;
  assign root_complete = &staged[1:0];

  // STAGING BUFFER
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic [31:0] word;
    logic        word_clk;
    logic        word_write;

    assign word_write = stage & (in_addr[4:0] == 5'(w));

    cls_clock_gate u_gate_word (
      .clk     (clk),
      .en      (word_write | rst),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    // Held inverted, so the input register feeds it from QN and its own QN
    // drives the descriptor data without an inverter.
    always_ff @(posedge word_clk) begin
      word <= ~in_data;
    end

    assign desc_data[w*32 +: 32] = ~word;
  end

  // Every commit clears the mask whatever its outcome.
  always_ff @(posedge clk) begin
    for (int w = 0; w < WORDS; w++) begin
      if (rst || commit_desc || commit_root) begin
        staged[w] <= 1'b0;
      end else if (stage && (in_addr[4:0] == 5'(w))) begin
        staged[w] <= 1'b1;
      end
    end
  end

  // DESCRIPTOR COMMIT
  // Each port writes its own copy in a cycle of its choosing; the commit is
  // done once the last copy is written.
  logic [PORTS-1:0] pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else if (commit_desc && desc_complete) begin
      pending <= '1;
    end else begin
      pending <= pending & ~desc_yield;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_desc) begin
      desc_addr <= in_addr[SUB_W-1:0];
    end
  end

  assign desc_write  = pending;
  assign desc_busy   = |pending;
  assign desc_finish = desc_busy & ~|(pending & ~desc_yield);

  // BEST RULE ID TABLE
  // No reset: the table keeps its contents through a core reset, so its
  // gates open only for a commit, which never happens during reset.
  for (genvar t = 0; t < SUBTABLES; t++) begin : g_best
    logic [RULE_W-1:0] best;
    logic              best_clk;

    cls_clock_gate u_gate_best (
      .clk     (clk),
      .en      (commit_desc & desc_complete & (in_addr[SUB_W-1:0] == SUB_W'(t))),
      .test_en (scan_en),
      .gclk    (best_clk)
    );

    always_ff @(posedge best_clk) begin
      best <= desc_data[DESC_BEST_LSB +: RULE_W];
    end

    assign best_id[t*RULE_W +: RULE_W] = best;
  end

  // ROOT
  // Keys read the root registers until their first node response, so a new
  // root waits until intake has stopped and no key in flight still reads the
  // old one.
  logic root_write;
  logic root_clk;

  always_ff @(posedge clk) begin
    if (rst || root_write) begin
      root_hold <= 1'b0;
    end else if (commit_root && root_complete) begin
      root_hold <= 1'b1;
    end
  end

  assign root_write = root_hold & root_free;

  cls_clock_gate u_gate_root (
    .clk     (clk),
    .en      (root_write | rst),
    .test_en (scan_en),
    .gclk    (root_clk)
  );

  always_ff @(posedge root_clk) begin
    if (rst) begin
      root <= EMPTY_ROOT;
    end else begin
      root <= desc_data[NODE_DATA_W-1:0];
    end
  end

  // DONE AND MERGE CLEAR
  // A refused commit also clears the merge window; it changes no result.
  logic finish;
  logic refuse;

  logic root_refuse;
  logic desc_refuse;

  assign root_refuse = commit_root & ~root_complete;
  assign desc_refuse = commit_desc & ~desc_complete;
  assign finish      = desc_finish | root_write | root_refuse | clear | other | desc_refuse;
  assign refuse      = desc_refuse | root_refuse | other;
  assign merge_clear = desc_finish | root_write | root_refuse | clear | desc_refuse;

  always_ff @(posedge clk) begin
    cfg_done <= finish & ~rst;
    cfg_err  <= refuse & ~rst;
  end

  // READY
  // Only staging words follow each other without a done, so ready drops
  // from the first cycle of any other operation until its done.
  logic busy;

  assign busy = desc_busy | root_hold | (in_valid & (in_op != CFG_STAGE));

  always_ff @(posedge clk) begin
    cfg_ready <= ~rst_now & ~(busy & ~finish) & ~(cfg_valid & cfg_ready & (cfg_op != CFG_STAGE));
  end

endmodule
