// Central March C- controller for the memory BIST collars of all 14 macros.
module memory_bist (
  input clk,
  input reset,
  input scan_en,
  input start,
  input mbist_mode,
  input command_idle,
  output [7:0] bist_control,
  input [13:0] bist_done,
  input [13:0] bist_fail,
  output running,
  output done,
  output fail,
  output refused,
  output [13:0] fail_map
);

localparam LAST_ELEMENT = 3'd5;
localparam SETTLE_CYCLES = 2'd3;

// COLLAR RESULTS
// Registered at this end of the long wires from the wrappers.
reg [13:0] collar_done;
reg [13:0] collar_fail;

always @(posedge clk) begin
  collar_done <= bist_done;
  collar_fail <= bist_fail;
end

// RUN SEQUENCING
// A start reaches the collars two cycles after it leaves here, and their
// cleared done flags take two more to come back, so the done inputs are
// ignored for SETTLE_CYCLES after each launch.
reg run_active;
reg [2:0] element;
reg [1:0] settle;
reg start_refused;

wire accept = start & mbist_mode & command_idle & ~run_active;
wire element_end = run_active & (settle == 2'd0) & (&collar_done);
wire last_element = element == LAST_ELEMENT;
wire finish = element_end & last_element;
wire launch = accept | (element_end & ~last_element);
wire [2:0] next_element = accept ? 3'd0 : element + 3'd1;

always @(posedge clk) begin
  if (launch) begin
    element <= next_element;
  end
end

always @(posedge clk) begin
  if (reset) begin
    run_active <= 1'b0;
    settle <= 2'd0;
    start_refused <= 1'b0;
  end else begin
    if (accept) begin
      run_active <= 1'b1;
    end else if (finish) begin
      run_active <= 1'b0;
    end
    if (launch) begin
      settle <= SETTLE_CYCLES;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
    if (accept) begin
      start_refused <= 1'b0;
    end else if (start) begin
      start_refused <= 1'b1;
    end
  end
end

// COLLAR CONTROL
// March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
// The mode bits hold their values for the whole element.
reg control_active;
reg control_start;
reg control_descending;
reg control_read;
reg control_write;
reg control_expect;
reg control_value;
reg control_clear;

always @(posedge clk) begin
  if (reset) begin
    control_active <= 1'b0;
    control_start <= 1'b0;
  end else begin
    control_active <= accept | (run_active & ~finish);
    control_start <= launch;
  end
end

always @(posedge clk) begin
  if (launch) begin
    control_descending <= (next_element == 3'd3) | (next_element == 3'd4);
    control_read <= next_element != 3'd0;
    control_write <= next_element != LAST_ELEMENT;
    control_expect <= (next_element == 3'd2) | (next_element == 3'd4);
    control_value <= (next_element == 3'd1) | (next_element == 3'd3);
    control_clear <= next_element == 3'd0;
  end
end

assign bist_control = {control_clear, control_value, control_expect, control_write, control_read, control_descending, control_start, control_active};

// RESULT REGISTERS
wire result_clock;
reg result_done;
reg result_fail;
reg [13:0] result_map;

clock_gate u_result_gate (
  .clk(clk),
  .enable(reset | accept | finish),
  .test_enable(scan_en),
  .gated_clk(result_clock)
);

always @(posedge result_clock) begin
  if (reset | accept) begin
    result_done <= 1'b0;
    result_fail <= 1'b0;
    result_map <= 14'd0;
  end else begin
    result_done <= 1'b1;
    result_fail <= |collar_fail;
    result_map <= collar_fail;
  end
end

assign running = run_active;
assign done = result_done;
assign fail = result_fail;
assign refused = start_refused;
assign fail_map = result_map;

endmodule
