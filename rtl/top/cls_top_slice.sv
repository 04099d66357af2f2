// Two-entry valid/ready register slice for a chip-facing stream.
module cls_top_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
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
  // reset on every slice bit was the longest path of the placed top. They
  // hold by enable rather than behind a clock gate: a gate's enable is due
  // at the gate, which the tree clocks ahead of the registers that the port
  // budgets refer to (top-15: key_valid into the key slice's gates, -124 ps).
  always_ff @(posedge clk) begin
    if (load_out | ~rst_n) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else begin
        out_data <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_skid | ~rst_n) begin
      skid_data <= in_data;
    end
  end

endmodule
