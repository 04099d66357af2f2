// Clock gate model for the scan flush, since Yosys leaves it out when it reads the Liberty.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable;

  always @(*) begin
    if (!CLK) enable = ENA | SE;
  end

  assign GCLK = CLK & enable;
endmodule
