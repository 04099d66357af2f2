// ECC and key compare of one rule way, placed beside the macros that hold it.
module cls_bank_way
  import cls_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              probe_s4,
  input  logic              probe_s5,
  input  logic              probe_s6,
  input  logic [WAY_W-1:0]  rdata,
  input  logic [KEY_W-1:0]  key_s5,
  input  logic [SUB_W-1:0]  sub_s5,
  output logic              hit_s7,
  output logic [RULE_W-1:0] rule_s7,
  output logic              corrected_s7,
  output logic              uncorrectable_s7
);

  localparam int MATCH_W = KEY_W + SUB_W;
  localparam int LINES_W = (WAY_CHECK_W + 2) / 3 * 8;

  // READ DATA REGISTER
  logic [WAY_W-1:0] way_s5;
  logic             s5_gclk;

  cls_clock_gate u_s5_gate (
    .clk     (clk),
    .en      (probe_s4 | rst),
    .test_en (scan_en),
    .gclk    (s5_gclk)
  );

  always_ff @(posedge s5_gclk) begin
    way_s5 <= rdata;
  end

  // SYNDROME
  // The value and subtable ID are XORed with the probe here, so the key stops
  // at this stage and the correction flips bits of the difference instead.
  logic [WAY_CHECK_W-1:0] syndrome;
  logic [WAY_CHECK_W-1:0] syndrome_s6;
  logic [LINES_W-1:0]     lines;
  logic [LINES_W-1:0]     lines_s6;
  logic [WAY_DATA_W-1:0]  flip;
  logic                   corrected;
  logic                   uncorrectable;
  logic [MATCH_W-1:0]     diff;

  cls_bank_secded #(
    .DATA_W  (WAY_DATA_W),
    .CHECK_W (WAY_CHECK_W)
  ) u_secded (
    .data              (way_s5[WAY_DATA_W-1:0]),
    .check             (way_s5[WAY_W-1:WAY_DATA_W]),
    .syndrome          (syndrome),
    .syndrome_lines    (lines),
    .syndrome_in       (syndrome_s6),
    .syndrome_lines_in (lines_s6),
    .flip              (flip),
    .corrected         (corrected),
    .uncorrectable     (uncorrectable)
  );

  assign diff = way_s5[MATCH_W-1:0] ^ {sub_s5, key_s5};

  // SYNDROME REGISTER
  logic [MATCH_W-1:0] diff_s6;
  logic [RULE_W-1:0]  rule_s6;
  logic               valid_s6;
  logic               s6_gclk;

  cls_clock_gate u_s6_gate (
    .clk     (clk),
    .en      (probe_s5 | rst),
    .test_en (scan_en),
    .gclk    (s6_gclk)
  );

  always_ff @(posedge s6_gclk) begin
    diff_s6     <= diff;
    rule_s6     <= way_s5[WAY_RULE_LSB +: RULE_W];
    valid_s6    <= way_s5[WAY_VALID];
    syndrome_s6 <= syndrome;
    lines_s6    <= lines;
  end

  // CORRECTION AND COMPARE
  logic              match;
  logic              valid;
  logic [RULE_W-1:0] rule;
  logic              hit;

  assign match = ~|(diff_s6 ^ flip[MATCH_W-1:0]);
  assign valid = valid_s6 ^ flip[WAY_VALID];
  assign rule  = rule_s6 ^ flip[WAY_RULE_LSB +: RULE_W];
  assign hit   = valid & match & ~uncorrectable;

  // RESULT REGISTER
  logic s7_gclk;

  cls_clock_gate u_s7_gate (
    .clk     (clk),
    .en      (probe_s6 | rst),
    .test_en (scan_en),
    .gclk    (s7_gclk)
  );

  always_ff @(posedge s7_gclk) begin
    if (rst) begin
      hit_s7           <= 1'b0;
      corrected_s7     <= 1'b0;
      uncorrectable_s7 <= 1'b0;
    end else begin
      hit_s7           <= hit;
      corrected_s7     <= corrected;
      uncorrectable_s7 <= uncorrectable;
    end
  end

  always_ff @(posedge s7_gclk) begin
    rule_s7 <= rule;
  end

endmodule
