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
  logic             load_skid;
  logic             skid_next;

  assign accept    = in_valid & in_ready;
  assign advance   = ~out_valid | out_ready;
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
  // The valid bits qualify the data registers, so they have no reset, and
  // they load on registered state alone: the output register whenever it
  // may advance, the skid register whenever it is empty. A clock gate, or
  // an enable from the input valid, missed the key port budget (top-15,
  // top-16).
  always_ff @(posedge clk) begin
    if (advance | ~rst_n) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else begin
        out_data <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~skid_valid | ~rst_n) begin
      skid_data <= in_data;
    end
  end

endmodule
