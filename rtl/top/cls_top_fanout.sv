// Request fan-out register of one bank, placed in the channel segment facing it.
module cls_top_fanout
  import cls_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [PORTS-1:0]       walker_valid,   // req_valid bits aimed at this bank
  input  logic [PORTS*REQ_W-1:0] walker_data,
  output logic [PORTS-1:0]       bank_valid,
  output logic [PORTS*REQ_W-1:0] bank_data
);

  // VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
    end else begin
      bank_valid <= walker_valid;
    end
  end

  // DATA, ONE GATE PER PORT
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic             gated_clk;
    logic [REQ_W-1:0] data;

    cls_clock_gate u_gate (
      .clk     (clk),
      .en      (walker_valid[p] | ~rst_n),
      .test_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= walker_data[p*REQ_W +: REQ_W];
      end
    end

    assign bank_data[p*REQ_W +: REQ_W] = data;
  end

endmodule
