// Static 2:1 clock selector between the functional and the scan clock.
module clock_mux (
  input clk_functional,
  input clk_test,
  input select_test,
  output clk_out
);

// The kit has no mux cell, so the selector is left to synthesis. select_test
// only changes while both clocks are stopped.
assign clk_out = select_test ? clk_test : clk_functional;

endmodule
