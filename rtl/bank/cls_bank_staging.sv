// Row staging slice of four 32-bit words, placed beside its 256x128 macro.
module cls_bank_staging #(
  parameter int WORDS = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [WORDS-1:0]    write,
  input  logic [31:0]         data,
  output logic [WORDS*32-1:0] slice
);

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic        word_gclk;
    logic [31:0] word;

    cls_clock_gate u_gate (
      .clk     (clk),
      .en      (write[w] | rst),
      .test_en (scan_en),
      .gclk    (word_gclk)
    );

    always_ff @(posedge word_gclk) begin
      word <= data;
    end

    assign slice[w*32 +: 32] = word;
  end

endmodule
