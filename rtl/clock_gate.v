// Integrated clock gate built on the kit's latch-based ICG cell.
module clock_gate (
  input clk,
  input enable,
  input test_enable,
  output gated_clk
);

ICGx1_ASAP7_75t_R u_icg (
  .GCLK(gated_clk),
  .ENA(enable),
  .SE(test_enable),
  .CLK(clk)
);

endmodule
