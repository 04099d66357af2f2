// Two-entry rule stash of the final revision, compared with every probe in stage 7.
module cls_bank_stash
  import cls_pkg::*;
#(
  parameter int ENTRIES = STASH_ENTRIES
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      probe_s5,
  input  logic                      probe_s6,
  input  logic [KEY_W-1:0]          key_s5,
  input  logic [SUB_W-1:0]          sub_s5,
  input  logic                      write,                 // stash commit granted this cycle
  input  logic                      write_entry,
  input  logic [WAY_VALID:0]        staged,                // rule way bits of staging words 0 to 4
  output logic                      write_s7,
  output logic [ENTRIES-1:0]        hit_s7,
  output logic [ENTRIES*RULE_W-1:0] rule_s7
);

  localparam int MATCH_W = KEY_W + SUB_W;

  // WRITE MARKER
  // The write moves down the pipeline in the grant slot that it took and is
  // applied as it leaves stage 7, where probes compare the entries, so every
  // probe sees the stash as of its own grant.
  logic write_s4;
  logic write_s5;
  logic write_s6;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_s4 <= 1'b0;
      write_s5 <= 1'b0;
      write_s6 <= 1'b0;
      write_s7 <= 1'b0;
    end else begin
      write_s4 <= write;
      write_s5 <= write_s4;
      write_s6 <= write_s5;
      write_s7 <= write_s6;
    end
  end

  // PROBE KEY TO STAGE 7
  logic [MATCH_W-1:0] probe_key_s6;
  logic [MATCH_W-1:0] probe_key_s7;
  logic               s6_gclk;
  logic               s7_gclk;

  cls_clock_gate u_s6_gate (
    .clk     (clk),
    .en      (probe_s5 | rst),
    .test_en (scan_en),
    .gclk    (s6_gclk)
  );

  cls_clock_gate u_s7_gate (
    .clk     (clk),
    .en      (probe_s6 | rst),
    .test_en (scan_en),
    .gclk    (s7_gclk)
  );

  always_ff @(posedge s6_gclk) begin
    probe_key_s6 <= {sub_s5, key_s5};
  end

  always_ff @(posedge s7_gclk) begin
    probe_key_s7 <= probe_key_s6;
  end

  // ENTRIES
  // Entries have no reset and their gates leave the reset out, so a core
  // reset keeps them like the table memories. The staging words and the
  // entry index stay still until the commit is done.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic               entry_gclk;
    logic [MATCH_W-1:0] value;                             // subtable ID and masked value
    logic [RULE_W-1:0]  rule;
    logic               valid;

    cls_clock_gate u_gate (
      .clk     (clk),
      .en      (write_s7 & (write_entry == 1'(e))),
      .test_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      value <= staged[MATCH_W-1:0];
      rule  <= staged[WAY_RULE_LSB +: RULE_W];
      valid <= staged[WAY_VALID];
    end

    // COMPARE
    assign hit_s7[e]                   = valid & (value == probe_key_s7);
    assign rule_s7[e*RULE_W +: RULE_W] = rule;
  end

endmodule
