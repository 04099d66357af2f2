// Clock gate models for the scan flush, since Yosys leaves them out when it reads the Liberty.
// ICGx4 stands where an ECO moved a gate below its branch's first buffer.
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

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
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
