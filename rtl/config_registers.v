// AXI4-Lite configuration and status registers on the configuration clock.
module config_registers (
  input clk,
  input reset,
  input scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input [11:0] s_axil_awaddr,    // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input s_axil_awvalid,
  output s_axil_awready,
  input [31:0] s_axil_wdata,
  input [3:0] s_axil_wstrb,
  input s_axil_wvalid,
  output s_axil_wready,
  output [1:0] s_axil_bresp,
  output s_axil_bvalid,
  input s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input [11:0] s_axil_araddr,    // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input s_axil_arvalid,
  output s_axil_arready,
  output [31:0] s_axil_rdata,
  output [1:0] s_axil_rresp,
  output s_axil_rvalid,
  input s_axil_rready,
  output reg [6:0] grid_width,
  output reg [5:0] grid_height,
  output reg [39:12] heap_base,
  output reg [15:0] heap_share,
  output reg [39:12] block_base,
  output reg [39:12] checkpoint_base,
  output reg [5:0] irq_enable,
  output reg [4:0] command_request,
  output reg command_invalid,
  output reg [5:0] events_clear,
  input core_in_reset,
  input state_valid,
  input busy,
  input done,
  input [3:0] command_active,
  input [5:0] events,
  input [23:0] block_number,
  input [7:0] block_words,
  input bist_running,
  input bist_done,
  input bist_fail,
  input bist_refused,
  input [13:0] bist_fail_map
);

// REGISTER OFFSETS (word index)
localparam [9:0] ID = 10'h000;
localparam [9:0] COMMAND = 10'h001;
localparam [9:0] STATUS = 10'h002;
localparam [9:0] EVENTS = 10'h003;
localparam [9:0] IRQ_ENABLE = 10'h004;
localparam [9:0] TILE_GRID = 10'h005;
localparam [9:0] HEAP_BASE_LO = 10'h006;
localparam [9:0] HEAP_BASE_HI = 10'h007;
localparam [9:0] HEAP_SHARE = 10'h008;
localparam [9:0] BLOCK_BASE_LO = 10'h009;
localparam [9:0] BLOCK_BASE_HI = 10'h00A;
localparam [9:0] CHECKPOINT_BASE_LO = 10'h00B;
localparam [9:0] CHECKPOINT_BASE_HI = 10'h00C;
localparam [9:0] BLOCK_STATUS = 10'h00D;
localparam [9:0] BIST_CONTROL = 10'h010;
localparam [9:0] BIST_STATUS = 10'h011;

localparam [31:0] ID_VALUE = 32'h50424331;

// WRITE CHANNEL
// Both ready outputs come from one register that rises once address and data
// are both valid, so the write is done from the pins in the handshake cycle
// and neither address nor data has to be held.
reg write_ready;
reg write_response;
reg write_error;

wire write_fire = write_ready;
wire [9:0] write_offset = s_axil_awaddr[11:2];
wire [31:0] write_data = s_axil_wdata;

wire write_command = write_offset == COMMAND;
wire write_events = write_offset == EVENTS;
wire write_irq_enable = write_offset == IRQ_ENABLE;
wire write_tile_grid = write_offset == TILE_GRID;
wire write_heap_base_lo = write_offset == HEAP_BASE_LO;
wire write_heap_base_hi = write_offset == HEAP_BASE_HI;
wire write_heap_share = write_offset == HEAP_SHARE;
wire write_block_base_lo = write_offset == BLOCK_BASE_LO;
wire write_block_base_hi = write_offset == BLOCK_BASE_HI;
wire write_checkpoint_base_lo = write_offset == CHECKPOINT_BASE_LO;
wire write_checkpoint_base_hi = write_offset == CHECKPOINT_BASE_HI;
wire write_bist_control = write_offset == BIST_CONTROL;

wire write_mapped = write_command | write_events | write_irq_enable | write_tile_grid | write_heap_base_lo | write_heap_base_hi | write_heap_share | write_block_base_lo | write_block_base_hi | write_checkpoint_base_lo | write_checkpoint_base_hi | write_bist_control;
wire write_refused = ~write_mapped | ((write_command | write_events | write_bist_control) & core_in_reset);
wire write_accepted = write_fire & ~write_refused;

always @(posedge clk) begin
  if (reset) begin
    write_ready <= 1'b0;
    write_response <= 1'b0;
  end else begin
    write_ready <= ~write_ready & ~write_response & s_axil_awvalid & s_axil_wvalid;
    if (write_fire) begin
      write_response <= 1'b1;
    end else if (s_axil_bready) begin
      write_response <= 1'b0;
    end
  end
end

// The response codes are reset too, so that no AXI4-Lite output is unknown
// after reset, even while its valid is low.
always @(posedge clk) begin
  if (reset) begin
    write_error <= 1'b0;
  end else if (write_fire) begin
    write_error <= write_refused;
  end
end

assign s_axil_awready = write_ready;
assign s_axil_wready = write_ready;
assign s_axil_bvalid = write_response;
assign s_axil_bresp = {write_error, 1'b0};

// READ-WRITE REGISTERS
// Each byte lane is written under its own strobe.
wire [3:0] lane = s_axil_wstrb & {4{write_accepted}};

always @(posedge clk) begin
  if (reset) begin
    irq_enable <= 6'd0;
    grid_width <= 7'd64;
    grid_height <= 6'd32;
    heap_base <= 28'd0;
    heap_share <= 16'd0;
    block_base <= 28'd0;
    checkpoint_base <= 28'd0;
  end else begin
    if (write_irq_enable & lane[0]) begin
      irq_enable <= write_data[5:0];
    end
    if (write_tile_grid & lane[0]) begin
      grid_width <= write_data[6:0];
    end
    if (write_tile_grid & lane[1]) begin
      grid_height <= write_data[13:8];
    end
    if (write_heap_base_lo & lane[1]) begin
      heap_base[15:12] <= write_data[15:12];
    end
    if (write_heap_base_lo & lane[2]) begin
      heap_base[23:16] <= write_data[23:16];
    end
    if (write_heap_base_lo & lane[3]) begin
      heap_base[31:24] <= write_data[31:24];
    end
    if (write_heap_base_hi & lane[0]) begin
      heap_base[39:32] <= write_data[7:0];
    end
    if (write_heap_share & lane[0]) begin
      heap_share[7:0] <= write_data[7:0];
    end
    if (write_heap_share & lane[1]) begin
      heap_share[15:8] <= write_data[15:8];
    end
    if (write_block_base_lo & lane[1]) begin
      block_base[15:12] <= write_data[15:12];
    end
    if (write_block_base_lo & lane[2]) begin
      block_base[23:16] <= write_data[23:16];
    end
    if (write_block_base_lo & lane[3]) begin
      block_base[31:24] <= write_data[31:24];
    end
    if (write_block_base_hi & lane[0]) begin
      block_base[39:32] <= write_data[7:0];
    end
    if (write_checkpoint_base_lo & lane[1]) begin
      checkpoint_base[15:12] <= write_data[15:12];
    end
    if (write_checkpoint_base_lo & lane[2]) begin
      checkpoint_base[23:16] <= write_data[23:16];
    end
    if (write_checkpoint_base_lo & lane[3]) begin
      checkpoint_base[31:24] <= write_data[31:24];
    end
    if (write_checkpoint_base_hi & lane[0]) begin
      checkpoint_base[39:32] <= write_data[7:0];
    end
  end
end

// CORE REQUESTS
// Each request is high for exactly one cycle. The write-only and W1C
// registers take their bits whatever the strobes.
wire command_one_hot = (write_data[3:0] == 4'b0001) | (write_data[3:0] == 4'b0010) | (write_data[3:0] == 4'b0100) | (write_data[3:0] == 4'b1000);

always @(posedge clk) begin
  if (reset) begin
    command_request <= 5'd0;
    command_invalid <= 1'b0;
    events_clear <= 6'd0;
  end else begin
    command_request[3:0] <= write_data[3:0] & {4{write_accepted & write_command & command_one_hot}};
    command_request[4] <= write_accepted & write_bist_control & write_data[0];
    command_invalid <= write_accepted & write_command & ~command_one_hot;
    events_clear <= write_data[5:0] & {6{write_accepted & write_events}};
  end
end

// READ CHANNEL
// The read data register takes the core's status straight from its
// registers, on a path timed in one core clock cycle.
reg read_ready;
reg read_response;
reg read_error;
reg [31:0] read_data;

wire read_fire = read_ready;
wire [9:0] read_offset = s_axil_araddr[11:2];

always @(posedge clk) begin
  if (reset) begin
    read_ready <= 1'b0;
    read_response <= 1'b0;
  end else begin
    read_ready <= ~read_ready & ~read_response & s_axil_arvalid;
    if (read_fire) begin
      read_response <= 1'b1;
    end else if (s_axil_rready) begin
      read_response <= 1'b0;
    end
  end
end

reg [31:0] read_value;
reg read_mapped;

always @(*) begin
  read_value = 32'd0;
  read_mapped = 1'b1;
  case (read_offset)
    ID: read_value = ID_VALUE;
    COMMAND: read_value = 32'd0;
    STATUS: read_value = {20'd0, command_active, 3'd0, done, bist_running, core_in_reset, busy, state_valid};
    EVENTS: read_value = {26'd0, events};
    IRQ_ENABLE: read_value = {26'd0, irq_enable};
    TILE_GRID: read_value = {18'd0, grid_height, 1'b0, grid_width};
    HEAP_BASE_LO: read_value = {heap_base[31:12], 12'd0};
    HEAP_BASE_HI: read_value = {24'd0, heap_base[39:32]};
    HEAP_SHARE: read_value = {16'd0, heap_share};
    BLOCK_BASE_LO: read_value = {block_base[31:12], 12'd0};
    BLOCK_BASE_HI: read_value = {24'd0, block_base[39:32]};
    CHECKPOINT_BASE_LO: read_value = {checkpoint_base[31:12], 12'd0};
    CHECKPOINT_BASE_HI: read_value = {24'd0, checkpoint_base[39:32]};
    BLOCK_STATUS: read_value = {block_words, block_number};
    BIST_CONTROL: read_value = 32'd0;
    BIST_STATUS: read_value = {2'd0, bist_fail_map, 12'd0, bist_refused, bist_fail, bist_done, bist_running};
    default: read_mapped = 1'b0;
  endcase
end

wire read_clock;

clock_gate u_read_gate (
  .clk(clk),
  .enable(read_fire),
  .test_enable(scan_en),
  .gated_clk(read_clock)
);

always @(posedge read_clock) begin
  read_data <= read_value;
end

always @(posedge clk) begin
  if (reset) begin
    read_error <= 1'b0;
  end else if (read_fire) begin
    read_error <= ~read_mapped;
  end
end

assign s_axil_arready = read_ready;
assign s_axil_rvalid = read_response;
assign s_axil_rdata = read_data;
assign s_axil_rresp = {read_error, 1'b0};

endmodule
