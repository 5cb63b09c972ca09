// Splits a primitive record into one tile update for each bank.
module tile_expansion #(
  parameter BANKS = 4
) (
  input                                   clk,
  input                                   reset,
  input                                   scan_en,
  input                                   record_valid,
  input  [44:0]                           record,
  output                                  record_ready,
  input  [6:0]                            grid_width,
  input  [5:0]                            grid_height,
  output reg [BANKS-1:0]                  update_valid,
  output [BANKS*(11-$clog2(BANKS))-1:0]   update_local,
  output [BANKS*32-1:0]                   update_entry,
  input  [BANKS-1:0]                      update_credit,
  output                                  idle
);

  localparam LB = 11 - $clog2(BANKS);
  localparam QUEUE_DEPTH = 3'd4;

  // RECORD FIELDS
  wire [31:0] entry = record[31:0];
  wire [5:0]  x = record[37:32];
  wire [4:0]  y = record[42:38];
  wire        wide = record[43];
  wire        tall = record[44];

  // At two banks the rows of a tall record share a bank, so the record
  // takes two passes, the lower row first.
  reg         second_row;

  // TILES OF THE RECORD
  wire [BANKS-1:0] wanted;
  wire [BANKS-1:0] blocked;
  wire [BANKS*LB-1:0] tile_local;
  wire [BANKS-1:0] credit_full;
  wire advance;

  genvar b;
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : gen_tile
      wire       step_x = x[0] ^ (b % 2 == 1);
      wire       step_y;
      wire [6:0] tile_x = {1'b0, x} + {6'd0, step_x};
      wire [5:0] tile_y = {1'b0, y} + {5'd0, step_y};
      wire       in_rectangle = (~step_x | wide) & (~step_y | tall);
      wire       in_grid = (tile_x < grid_width) & (tile_y < grid_height);
      reg  [2:0] credit;

      if (BANKS == 4) begin : gen_row_by_bank
        assign step_y = y[0] ^ (b / 2 == 1);
      end else begin : gen_row_by_pass
        assign step_y = second_row;
      end

      assign wanted[b] = in_rectangle & in_grid;
      assign blocked[b] = in_rectangle & (credit == 3'd0);
      assign tile_local[b*LB +: LB] = {tile_y[4 -: LB-5], tile_x[5:1]};
      assign credit_full[b] = credit == QUEUE_DEPTH;

      // Credits of the bank's update queue
      always @(posedge clk) begin
        if (reset) begin
          credit <= QUEUE_DEPTH;
        end else begin
          credit <= credit - {2'd0, advance & wanted[b]} + {2'd0, update_credit[b]};
        end
      end

      always @(posedge clk) begin
        if (!reset) begin
          assert (credit <= QUEUE_DEPTH);
          assert (!(advance && wanted[b] && credit == 3'd0));
        end
      end
    end
  endgenerate

  assign advance = record_valid & ~(|blocked);
  wire last_pass = (BANKS == 4) | second_row | ~tall;

  assign record_ready = advance & last_pass;

  always @(posedge clk) begin
    if (reset) begin
      second_row <= 1'b0;
    end else if (advance) begin
      second_row <= (BANKS == 2) & ~second_row & tall;
    end
  end

  // STAGE 1
  reg [BANKS-1:0]    stage_valid;
  reg [BANKS*LB-1:0] stage_local;
  reg [31:0]         stage_entry;

  wire stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always @(posedge clk) begin
    if (reset) begin
      stage_valid <= {BANKS{1'b0}};
    end else begin
      stage_valid <= wanted & {BANKS{advance}};
    end
  end

  always @(posedge stage_clk) begin
    stage_local <= tile_local;
    stage_entry <= entry;
  end

  always @(posedge clk) begin
    if (reset) begin
      update_valid <= {BANKS{1'b0}};
    end else begin
      update_valid <= stage_valid;
    end
  end

  // TRANSPORT REGISTERS
  // These are placed beside their bank.
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : gen_transport
      reg [LB-1:0] transport_local;
      reg [31:0]   transport_entry;
      wire         transport_clk;

      clock_gate u_transport_gate (
        .clk         (clk),
        .enable      (stage_valid[b]),
        .test_enable (scan_en),
        .gated_clk   (transport_clk)
      );

      always @(posedge transport_clk) begin
        transport_local <= stage_local[b*LB +: LB];
        transport_entry <= stage_entry;
      end

      assign update_local[b*LB +: LB] = transport_local;
      assign update_entry[b*32 +: 32] = transport_entry;
    end
  endgenerate

  // STATUS
  assign idle = ~(|stage_valid) & ~(|update_valid) & (&credit_full);

  // CHECKS
  // A record's updates reach the transport registers two cycles after its
  // acceptance, which leaves the bank three cycles to the macro pins.
  reg [BANKS-1:0] check_accepted;
  reg [BANKS-1:0] check_staged;

  always @(posedge clk) begin
    if (reset) begin
      check_accepted <= {BANKS{1'b0}};
      check_staged <= {BANKS{1'b0}};
    end else begin
      check_accepted <= wanted & {BANKS{advance}};
      check_staged <= check_accepted;
      assert (update_valid == check_staged);
    end
  end

endmodule
