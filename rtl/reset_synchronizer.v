// Reset synchronizer: asserted asynchronously, released after two clock edges.
module reset_synchronizer (
  input clk,
  input reset_n_in,
  input test_mode,
  output reset_n_out
);

wire stage1_reset;    // active high, from the inverted output
wire stage2_reset_n;

// SYNCHRONIZER FLOPS
// Both outputs are inverted. The first stage is cleared and the second is
// set, so no inverter is needed between them and the second stage's output
// is low from the moment reset_n_in falls until the second edge after it rises.
DFFASRHQNx1_ASAP7_75t_R u_stage1 (
  .QN(stage1_reset),
  .D(1'b1),
  .RESETN(reset_n_in),
  .SETN(1'b1),
  .CLK(clk)
);

DFFASRHQNx1_ASAP7_75t_R u_stage2 (
  .QN(stage2_reset_n),
  .D(stage1_reset),
  .RESETN(1'b1),
  .SETN(reset_n_in),
  .CLK(clk)
);

// TEST BYPASS
assign reset_n_out = test_mode ? reset_n_in : stage2_reset_n;

endmodule
