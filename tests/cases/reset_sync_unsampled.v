// Reset synchronizer as synthesis mapped it before the assertion flops were added, with one core register behind it.
module reset_synchronizer (clk, reset_n_in, test_mode, reset_n_out);
  input clk;
  input reset_n_in;
  input test_mode;
  output reset_n_out;
  wire not_test_mode;
  wire bypass;
  wire tie_high;
  wire stage1_reset;
  wire stage2_reset_n;

  INVx1_ASAP7_75t_L _3_ (.A(test_mode), .Y(not_test_mode));
  AND2x4_ASAP7_75t_L _4_ (.A(reset_n_in), .B(test_mode), .Y(bypass));
  AO21x2_ASAP7_75t_L _5_ (.A1(stage2_reset_n), .A2(not_test_mode), .B(bypass), .Y(reset_n_out));
  TIEHIx1_ASAP7_75t_L _6_ (.H(tie_high));
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (.CLK(clk), .D(tie_high), .QN(stage1_reset), .RESETN(reset_n_in), .SETN(tie_high));
  DFFASRHQNx1_ASAP7_75t_R u_stage2 (.CLK(clk), .D(stage1_reset), .QN(stage2_reset_n), .RESETN(tie_high), .SETN(reset_n_in));
endmodule

module pbc (core_clk, core_rst_n, test_mode, record_valid, prim_ready);
  input core_clk;
  input core_rst_n;
  input test_mode;
  input record_valid;
  output prim_ready;
  wire core_reset_n;
  wire ready_next;
  wire ready_n;

  reset_synchronizer u_core_reset_sync (.clk(core_clk), .reset_n_in(core_rst_n), .test_mode(test_mode), .reset_n_out(core_reset_n));
  AND2x2_ASAP7_75t_L _0_ (.A(core_reset_n), .B(record_valid), .Y(ready_next));
  DFFHQNx1_ASAP7_75t_L ready_reg (.CLK(core_clk), .D(ready_next), .QN(ready_n));
  INVx1_ASAP7_75t_L _1_ (.A(ready_n), .Y(prim_ready));
endmodule
