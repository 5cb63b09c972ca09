// Reset synchronizer: asserted within three clock edges, released after four.
module reset_synchronizer (
  input clk,
  input reset_n_in,
  input test_mode,
  output reset_n_out
);

wire stage1_reset;    // active high, from the inverted output
wire stage2_reset_n;
reg  stage3_reset_n;
reg  stage4_reset_n;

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

// ASSERTION SYNCHRONIZER
// The second stage falls at any moment in the cycle. Two plain flops sample
// it on clock edges, so every synchronous reset in the domain sees the
// assertion in the same cycle and no flop there samples a changing input.
always @(posedge clk) begin
  stage3_reset_n <= stage2_reset_n;
  stage4_reset_n <= stage3_reset_n;
end

// TEST BYPASS
assign reset_n_out = test_mode ? reset_n_in : stage4_reset_n;

endmodule
