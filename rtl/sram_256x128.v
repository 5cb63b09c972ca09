// Primitive block buffer wrapper: a 256x128 SRAM with its BIST collar and input mux.
module sram_256x128 (
  input clk,
  input reset,
  input ce,
  input we,
  input [7:0] addr,
  input [127:0] wdata,
  output [127:0] rdata,
  input [7:0] bist_control,
  output bist_done,
  output bist_fail
);

localparam WIDTH = 128;
localparam ADDRESS_BITS = 8;

// COLLAR CONTROL REGISTER
// bist_control crosses the die, so it is registered here as well as in the
// controller.
reg control_active;
reg control_start;
reg control_clear;
reg control_descending;
reg control_read;
reg control_write;
reg control_expect;
reg control_value;

always @(posedge clk) begin
  if (reset) begin
    control_active <= 1'b0;
    control_start <= 1'b0;
    control_clear <= 1'b0;
  end else begin
    control_active <= bist_control[0];
    control_start <= bist_control[1];
    control_clear <= bist_control[7];
  end
end

always @(posedge clk) begin
  control_descending <= bist_control[2];
  control_read <= bist_control[3];
  control_write <= bist_control[4];
  control_expect <= bist_control[5];
  control_value <= bist_control[6];
end

// MARCH ELEMENT SEQUENCER
reg running;
reg write_slot;       // second operation of a read-then-write word
reg finishing;
reg compare_pending;
reg done;
reg fail;
reg [ADDRESS_BITS-1:0] bist_address;

wire issue_read = running & control_read & ~write_slot;
wire issue_write = running & control_write & (write_slot | ~control_read);
wire word_end = running & (write_slot | ~control_read | ~control_write);
wire last_word = bist_address == {ADDRESS_BITS{~control_descending}};

always @(posedge clk) begin
  if (control_start) begin
    bist_address <= {ADDRESS_BITS{control_descending}};
  end else if (word_end) begin
    bist_address <= bist_address + {{(ADDRESS_BITS-1){control_descending}}, 1'b1};
  end
end

always @(posedge clk) begin
  if (reset) begin
    running <= 1'b0;
    write_slot <= 1'b0;
    finishing <= 1'b0;
    compare_pending <= 1'b0;
    done <= 1'b0;
  end else begin
    if (control_start) begin
      running <= 1'b1;
    end else if (word_end & last_word) begin
      running <= 1'b0;
    end
    write_slot <= issue_read & control_write;
    finishing <= word_end & last_word;
    compare_pending <= issue_read;
    if (control_start) begin
      done <= 1'b0;
    end else if (finishing) begin
      done <= 1'b1;
    end
  end
end

// COMPARATOR
// Read data are checked in the cycle after the read, so the last compare of
// an element lands together with its done flag.
wire [WIDTH-1:0] macro_rd_out;
wire mismatch = |(macro_rd_out ^ {WIDTH{control_expect}});

always @(posedge clk) begin
  if (reset | control_clear) begin
    fail <= 1'b0;
  end else if (compare_pending & mismatch) begin
    fail <= 1'b1;
  end
end

assign bist_done = done;
assign bist_fail = fail;

// INPUT MUX AND MACRO
wire macro_ce = control_active ? (issue_read | issue_write) : ce;
wire macro_we = control_active ? issue_write : we;
wire [ADDRESS_BITS-1:0] macro_addr = control_active ? bist_address : addr;
wire [WIDTH-1:0] macro_wdata = control_active ? {WIDTH{control_value}} : wdata;

fakeram_256x128 u_macro (
  .rd_out(macro_rd_out),
  .addr_in(macro_addr),
  .we_in(macro_we),
  .wd_in(macro_wdata),
  .clk(clk),
  .ce_in(macro_ce)
);

assign rdata = macro_rd_out;

endmodule
