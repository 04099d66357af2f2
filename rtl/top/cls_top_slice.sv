// Two-entry valid/ready register slice for a chip-facing stream.
module cls_top_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             hold,        // keeps in_ready low
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             advance;
  logic             load_out;
  logic             load_skid;
  logic             skid_next;
  logic             out_clk;
  logic             skid_clk;

  assign accept    = in_valid & in_ready;
  assign advance   = ~out_valid | out_ready;
  assign load_out  = advance & (skid_valid | accept);
  assign load_skid = accept & ~advance;
  assign skid_next = skid_valid ? ~advance : load_skid;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= skid_valid | accept;
      end
      skid_valid <= skid_next;
      in_ready   <= ~hold & ~skid_next;
    end
  end

  // DATA REGISTERS
  // The data registers have no reset because the valid bits qualify them. A
  // reset on every slice bit was the longest path of the placed top.
  cls_clock_gate u_out_gate (
    .clk     (clk),
    .en      (load_out | ~rst_n),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  cls_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (load_skid | ~rst_n),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      out_data <= skid_data;
    end else begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
