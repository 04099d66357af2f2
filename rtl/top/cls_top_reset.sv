// Core reset pipeline of the top and the hold term of the ports.
module cls_top_reset (
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n,
  output logic core_hold
);

  logic stage_n;

  // TWO-FLOP PIPELINE
  always_ff @(posedge clk) begin
    stage_n    <= rst_n;
    core_rst_n <= stage_n;
  end

  // The ports look at every stage, the input included, so that they close one cycle after rst_n is first sampled
  // low and open only once the partitions, one register further on, have left reset.
  assign core_hold = ~(rst_n & stage_n & core_rst_n);

endmodule
