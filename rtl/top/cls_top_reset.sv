// Core reset pipeline of the top and the hold term of the ports.
module cls_top_reset #(
  parameter int REGIONS = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  output logic               core_rst_n,
  output logic [REGIONS-1:0] region_rst_n,
  output logic               core_hold
);

  logic stage_n;

  // TWO-FLOP PIPELINE
  always_ff @(posedge clk) begin
    stage_n    <= rst_n;
    core_rst_n <= stage_n;
  end

  // REGION COPIES
  // Each placement region of the top gets a copy of the second stage, which drives the synchronous resets of that
  // region alone. One register for the whole die missed setup by 315 ps after placement in the near-2:1 die, its net
  // crossing the walker three times on the way to the far channels (top-18). Every copy takes the same stage, so each
  // equals core_rst_n in every cycle; keep stops synthesis from merging them back into one register.
  for (genvar r = 0; r < REGIONS; r++) begin : g_region
    (* keep *) always_ff @(posedge clk) region_rst_n[r] <= stage_n;
  end

  // The ports look at every stage, the input included, so that they close one cycle after rst_n is first sampled
  // low and open only once the partitions, one register further on, have left reset.
  assign core_hold = ~(rst_n & stage_n & core_rst_n);

endmodule
