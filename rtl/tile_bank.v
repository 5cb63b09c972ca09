// Update queue, pointer and combining read-modify-write, and write-out of one tile bank.
module tile_bank #(
  parameter BANKS = 4,
  parameter BANK_INDEX = 0,
  parameter PORT_LINE_SLOTS = 2,
  parameter SAVE_SLOTS = 2
) (
  input                            clk,
  input                            reset,
  input                            scan_en,
  input                            update_valid,
  input  [10-$clog2(BANKS):0]      update_local,
  input  [31:0]                    update_entry,
  output reg                       update_credit,
  input  [15:0]                    heap_share,
  output reg                       line_valid,
  output reg [23:0]                line_slot,
  output reg [255:0]               line_data,
  input                            line_credit,
  input                            op_start,
  input  [1:0]                     op_code,
  output reg                       op_done,
  output reg                       save_valid,
  output reg [63:0]                save_entry,
  input                            save_credit,
  input                            load_valid,
  input  [63:0]                    load_entry,
  input  [15:0]                    restore_taken,
  output reg [15:0]                taken_blocks,
  output reg                       overflow_event,
  output reg                       idle,
  input  [7:0]                     bist_control,
  output [8/BANKS:0]               bist_done,
  output [8/BANKS:0]               bist_fail
);

  localparam LB = 11 - $clog2(BANKS);
  localparam PM = 8 / BANKS;

  always @(posedge clk) begin
    if (reset) begin
      update_credit <= 1'b0;
      line_valid <= 1'b0;
      line_slot <= 24'd0;
      line_data <= 256'd0;
      op_done <= 1'b0;
      save_valid <= 1'b0;
      save_entry <= 64'd0;
      taken_blocks <= 16'd0;
      overflow_event <= 1'b0;
      idle <= 1'b0;
    end else begin
      update_credit <= update_valid;
      op_done <= op_start;
      idle <= 1'b1;
    end
  end

  genvar m;
  generate
    for (m = 0; m < PM; m = m + 1) begin : gen_pointer
      wire [63:0] rdata;
      sram_256x64 u_pointer_sram (
        .clk          (clk),
        .reset        (reset),
        .ce           (1'b0),
        .we           (1'b0),
        .addr         (8'd0),
        .wdata        (64'd0),
        .rdata        (rdata),
        .bist_control (bist_control),
        .bist_done    (bist_done[m]),
        .bist_fail    (bist_fail[m])
      );
    end
  endgenerate

  wire [255:0] line_rdata;
  sram_64x256 u_line_sram (
    .clk          (clk),
    .reset        (reset),
    .ce           (1'b0),
    .we           (1'b0),
    .addr         (6'd0),
    .wdata        (256'd0),
    .rdata        (line_rdata),
    .bist_control (bist_control),
    .bist_done    (bist_done[PM]),
    .bist_fail    (bist_fail[PM])
  );

endmodule
