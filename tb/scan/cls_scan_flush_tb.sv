`timescale 1ns/1ps
module cls_scan_flush_tb;

  // SIZES
  localparam int CHAINS  = `SCAN_CHAINS;
  localparam int PATTERN = 400;                  // longer than any legal chain
  localparam int LONGEST = 400;                  // longest chain the bench can measure
  localparam int CYCLES  = PATTERN + LONGEST;
  localparam int PERIOD  = 10;                   // 100 MHz shift clock

  logic              clk = 1'b0;
  logic              scan_en = 1'bx;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] response [CYCLES];

  // Every other input is left open, so it floats at X and the shift must not depend on it.
`ifdef SCAN_TOP
  `SCAN_DUT dut (
    .clk      (clk),
    .aclk     (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  `SCAN_DUT dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // PATTERN
  // Alternating bits, a walking one, a walking zero, then a PRBS seeded by the chain index, so that every chain
  // carries its own stream and a crossed pair of chains shows.
  initial begin
    logic [15:0] lfsr [CHAINS];
    for (int c = 0; c < CHAINS; c++) lfsr[c] = 16'hACE1 ^ 16'(c * 40503 + 1);
    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (t < 64) begin
          stimulus[t][c] = (t + c) % 2;
        end else if (t < 128) begin
          stimulus[t][c] = (t - 64) % 8 == c % 8;
        end else if (t < 192) begin
          stimulus[t][c] = (t - 128) % 8 != c % 8;
        end else begin
          lfsr[c] = {lfsr[c][14:0], lfsr[c][15] ^ lfsr[c][13] ^ lfsr[c][12] ^ lfsr[c][10]};
          stimulus[t][c] = lfsr[c][0];
        end
      end
    end
  end

  // SHIFT
  // scan_in changes mid-cycle while clk is low, and scan_out is sampled one ns before each rising edge.
  initial begin
    #1 scan_en = 1'b1;
    for (int t = 0; t < CYCLES; t++) begin
      scan_in = stimulus[t];
      #(PERIOD / 2 - 1) response[t] = scan_out;
      #1 clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end
    judge();
    $finish;
  end

  // LENGTH AND POLARITY
  // A chain of n flops shows stimulus[t] at response[t + n], inverted or not as a whole.
  task automatic judge();
    int fits;
    int chain_length;
    int polarity;
    int known;
    logic flip;
    bit same;
    for (int c = 0; c < CHAINS; c++) begin
      fits = 0;
      chain_length = 0;
      polarity = 0;
      known = 0;
      for (int t = 0; t < CYCLES; t++) begin
        if (response[t][c] === 1'b0 || response[t][c] === 1'b1) known++;
      end
      for (int d = 1; d <= LONGEST; d++) begin
        flip = response[d][c] ^ stimulus[0][c];
        same = flip === 1'b0 || flip === 1'b1;
        for (int t = 0; same && t + d < CYCLES; t++) same = (response[t + d][c] ^ stimulus[t][c]) === flip;
        if (same) begin
          fits++;
          chain_length = d;
          polarity = flip;
        end
      end
      if (fits == 1) $display("CHAIN %0d LENGTH %0d POLARITY %0d", c, chain_length, polarity);
      else $display("CHAIN %0d NONE fits %0d known %0d of %0d", c, fits, known, CYCLES);
    end
    $display("FLUSH DONE chains %0d cycles %0d", CHAINS, CYCLES);
  endtask

endmodule
