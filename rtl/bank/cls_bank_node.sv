// ECC of the node word read by a fetch.
module cls_bank_node
  import cls_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   fetch_s4,
  input  logic                   fetch_s5,
  input  logic                   fetch_s6,
  input  logic [NODE_W-1:0]      rdata,
  output logic [NODE_DATA_W-1:0] node_s7,
  output logic                   corrected_s7,
  output logic                   uncorrectable_s7
);

  localparam int LINES_W = (NODE_CHECK_W + 2) / 3 * 8;

  // READ DATA REGISTER
  logic [NODE_W-1:0] node_s5;
  logic              s5_gclk;

  cls_clock_gate u_s5_gate (
    .clk     (clk),
    .en      (fetch_s4 | rst),
    .test_en (scan_en),
    .gclk    (s5_gclk)
  );

  always_ff @(posedge s5_gclk) begin
    node_s5 <= rdata;
  end

  // SYNDROME
  logic [NODE_CHECK_W-1:0] syndrome;
  logic [NODE_CHECK_W-1:0] syndrome_s6;
  logic [LINES_W-1:0]      lines;
  logic [LINES_W-1:0]      lines_s6;
  logic [NODE_DATA_W-1:0]  flip;
  logic                    corrected;
  logic                    uncorrectable;

  cls_bank_secded #(
    .DATA_W  (NODE_DATA_W),
    .CHECK_W (NODE_CHECK_W)
  ) u_secded (
    .data              (node_s5[NODE_DATA_W-1:0]),
    .check             (node_s5[NODE_W-1:NODE_DATA_W]),
    .syndrome          (syndrome),
    .syndrome_lines    (lines),
    .syndrome_in       (syndrome_s6),
    .syndrome_lines_in (lines_s6),
    .flip              (flip),
    .corrected         (corrected),
    .uncorrectable     (uncorrectable)
  );

  // SYNDROME REGISTER
  logic [NODE_DATA_W-1:0] node_s6;
  logic                   s6_gclk;

  cls_clock_gate u_s6_gate (
    .clk     (clk),
    .en      (fetch_s5 | rst),
    .test_en (scan_en),
    .gclk    (s6_gclk)
  );

  always_ff @(posedge s6_gclk) begin
    node_s6     <= node_s5[NODE_DATA_W-1:0];
    syndrome_s6 <= syndrome;
    lines_s6    <= lines;
  end

  // CORRECTED NODE REGISTER
  logic s7_gclk;

  cls_clock_gate u_s7_gate (
    .clk     (clk),
    .en      (fetch_s6 | rst),
    .test_en (scan_en),
    .gclk    (s7_gclk)
  );

  always_ff @(posedge s7_gclk) begin
    if (rst) begin
      corrected_s7     <= 1'b0;
      uncorrectable_s7 <= 1'b0;
    end else begin
      corrected_s7     <= corrected;
      uncorrectable_s7 <= uncorrectable;
    end
  end

  always_ff @(posedge s7_gclk) begin
    node_s7 <= node_s6 ^ flip;
  end

endmodule
