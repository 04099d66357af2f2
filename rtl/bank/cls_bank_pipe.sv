// Granted request carried from the SRAM access to the response stage.
module cls_bank_pipe
  import cls_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [PORTS-1:0]       grant,
  input  logic [PORTS-1:0]       head_probe,
  input  logic [PORTS*REQ_W-1:0] popped,
  output logic                   probe_s4,
  output logic                   probe_s5,
  output logic                   probe_s6,
  output logic                   probe_s7,
  output logic                   fetch_s4,
  output logic                   fetch_s5,
  output logic                   fetch_s6,
  output logic                   fetch_s7,
  output logic [KEY_W-1:0]       key_s5,
  output logic [SUB_W-1:0]       sub_s5,
  output logic [INDEX_W-1:0]     index_s7,
  output logic [SLOT_W-1:0]      slot_s7
);

  // VALID BITS
  always_ff @(posedge clk) begin
    if (rst) begin
      probe_s4 <= 1'b0;
      probe_s5 <= 1'b0;
      probe_s6 <= 1'b0;
      probe_s7 <= 1'b0;
      fetch_s4 <= 1'b0;
      fetch_s5 <= 1'b0;
      fetch_s6 <= 1'b0;
      fetch_s7 <= 1'b0;
    end else begin
      probe_s4 <= |(grant & head_probe);
      probe_s5 <= probe_s4;
      probe_s6 <= probe_s5;
      probe_s7 <= probe_s6;
      fetch_s4 <= |(grant & ~head_probe);
      fetch_s5 <= fetch_s4;
      fetch_s6 <= fetch_s5;
      fetch_s7 <= fetch_s6;
    end
  end

  // GRANTED ENTRY
  // Only the queue granted in the last cycle drives a nonzero entry.
  logic [REQ_W-1:0] request;

  always_comb begin
    request = '0;
    for (int p = 0; p < PORTS; p++) begin
      request = request | popped[p*REQ_W +: REQ_W];
    end
  end

  // STAGE 5
  logic [INDEX_W-1:0] index_s5;
  logic [SLOT_W-1:0]  slot_s5;
  logic               s5_gclk;
  logic               s5_probe_gclk;

  cls_clock_gate u_s5_gate (
    .clk     (clk),
    .en      (probe_s4 | fetch_s4 | rst),
    .test_en (scan_en),
    .gclk    (s5_gclk)
  );

  cls_clock_gate u_s5_probe_gate (
    .clk     (clk),
    .en      (probe_s4 | rst),
    .test_en (scan_en),
    .gclk    (s5_probe_gclk)
  );

  always_ff @(posedge s5_gclk) begin
    index_s5 <= request[REQ_IDX_LSB +: INDEX_W];
    slot_s5  <= request[REQ_SLOT_LSB +: SLOT_W];
  end

  always_ff @(posedge s5_probe_gclk) begin
    key_s5 <= request[REQ_KEY_LSB +: KEY_W];
    sub_s5 <= request[REQ_SUB_LSB +: SUB_W];
  end

  // STAGES 6 AND 7
  logic [INDEX_W-1:0] index_s6;
  logic [SLOT_W-1:0]  slot_s6;
  logic               s6_gclk;
  logic               s7_gclk;

  cls_clock_gate u_s6_gate (
    .clk     (clk),
    .en      (probe_s5 | fetch_s5 | rst),
    .test_en (scan_en),
    .gclk    (s6_gclk)
  );

  cls_clock_gate u_s7_gate (
    .clk     (clk),
    .en      (probe_s6 | fetch_s6 | rst),
    .test_en (scan_en),
    .gclk    (s7_gclk)
  );

  always_ff @(posedge s6_gclk) begin
    index_s6 <= index_s5;
    slot_s6  <= slot_s5;
  end

  always_ff @(posedge s7_gclk) begin
    index_s7 <= index_s6;
    slot_s7  <= slot_s6;
  end

endmodule
