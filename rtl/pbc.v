// Parameter-buffer checkpoint unit of one GPU core's tile binner.
module pbc #(
  parameter BANKS = 4
) (
  input          core_clk,
  input          cfg_clk,
  input          scan_clk,
  input          core_rst_n,
  input          cfg_rst_n,
  input          m_axi_aresetn,

  input          prim_valid,
  output         prim_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [127:0] prim_data,          // bits 127:45 reserved
  /* verilator lint_on UNUSEDSIGNAL */
  input          vtx_valid,
  output         vtx_ready,
  input  [127:0] vtx_data,

  output [3:0]   m_axi_awid,
  output [39:0]  m_axi_awaddr,
  output [7:0]   m_axi_awlen,
  output [2:0]   m_axi_awsize,
  output [1:0]   m_axi_awburst,
  output         m_axi_awvalid,
  input          m_axi_awready,
  output [255:0] m_axi_wdata,
  output [31:0]  m_axi_wstrb,
  output         m_axi_wlast,
  output         m_axi_wvalid,
  input          m_axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [3:0]   m_axi_bid,          // one ID is used
  /* verilator lint_on UNUSEDSIGNAL */
  input  [1:0]   m_axi_bresp,
  input          m_axi_bvalid,
  output         m_axi_bready,
  output [3:0]   m_axi_arid,
  output [39:0]  m_axi_araddr,
  output [7:0]   m_axi_arlen,
  output [2:0]   m_axi_arsize,
  output [1:0]   m_axi_arburst,
  output         m_axi_arvalid,
  input          m_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [3:0]   m_axi_rid,          // one ID is used
  /* verilator lint_on UNUSEDSIGNAL */
  input  [255:0] m_axi_rdata,
  input  [1:0]   m_axi_rresp,
  /* verilator lint_off UNUSEDSIGNAL */
  input          m_axi_rlast,        // beats are counted
  /* verilator lint_on UNUSEDSIGNAL */
  input          m_axi_rvalid,
  output         m_axi_rready,

  input  [11:0]  s_axil_awaddr,
  input          s_axil_awvalid,
  output         s_axil_awready,
  input  [31:0]  s_axil_wdata,
  input  [3:0]   s_axil_wstrb,
  input          s_axil_wvalid,
  output         s_axil_wready,
  output [1:0]   s_axil_bresp,
  output         s_axil_bvalid,
  input          s_axil_bready,
  input  [11:0]  s_axil_araddr,
  input          s_axil_arvalid,
  output         s_axil_arready,
  output [31:0]  s_axil_rdata,
  output [1:0]   s_axil_rresp,
  output         s_axil_rvalid,
  input          s_axil_rready,

  input          sb_preempt,
  output         sb_busy,
  output         sb_done,
  output         sb_error,
  output         sb_irq,

  input          test_mode,
  input          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [15:0]  scan_in,            // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output [15:0]  scan_out,
  input          mbist_mode
);

  localparam LB = 11 - $clog2(BANKS);
  localparam PM = 8 / BANKS;
  localparam SAVE_WIDTH = 256 / BANKS;
  // Eight landing entries in all at the memory port, so that two banks also
  // keep the write channel busy over the credit loop of six cycles.
  localparam PORT_LINE_SLOTS = 8 / BANKS;
  localparam SAVE_SLOTS = 5;

  // CLOCKS
  wire core_clock;
  wire cfg_clock;

  clock_mux u_core_clock_mux (
    .clk_functional (core_clk),
    .clk_test       (scan_clk),
    .select_test    (test_mode),
    .clk_out        (core_clock)
  );

  clock_mux u_cfg_clock_mux (
    .clk_functional (cfg_clk),
    .clk_test       (scan_clk),
    .select_test    (test_mode),
    .clk_out        (cfg_clock)
  );

  // RESETS
  // The core units leave reset only once the link tracker has finished the
  // open burst and taken every outstanding response.
  wire core_reset_n;
  wire cfg_reset_n;
  wire link_reset;
  wire link_idle;
  reg  core_reset;

  reset_synchronizer u_core_reset_sync (
    .clk         (core_clock),
    .reset_n_in  (core_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  reset_synchronizer u_cfg_reset_sync (
    .clk         (cfg_clock),
    .reset_n_in  (cfg_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (cfg_reset_n)
  );

  // The value that sets the hold register also clears the ingress ready
  // registers at the same edge, so that no record or vertex word is taken at
  // the first edge at which the ingress is reset.
  wire core_reset_entry = ~core_reset_n | link_reset;

  always @(posedge core_clock) begin
    core_reset <= core_reset_entry | (core_reset & ~link_idle);
  end

  wire cfg_reset = ~cfg_reset_n;

  // DECLARATIONS
  wire [6:0]   register_grid_width;
  wire [5:0]   register_grid_height;
  wire [39:12] register_heap_base;
  wire [15:0]  register_heap_share;
  wire [39:12] register_block_base;
  wire [39:12] register_checkpoint_base;
  wire [5:0]   irq_enable;
  wire [4:0]   command_request;
  wire         command_invalid;
  wire [5:0]   events_clear;
  wire         core_in_reset;
  wire         state_valid;
  wire [3:0]   command_active;
  wire [5:0]   events;

  wire [6:0]   grid_width;
  wire [5:0]   grid_height;
  wire [39:12] heap_base;
  wire [15:0]  heap_share;
  wire [39:12] block_base;
  wire         accept_enable;

  wire         record_valid;
  wire [44:0]  record;
  wire         record_ready;
  wire         word_valid;
  wire [127:0] word_data;
  wire         word_ready;
  wire         ingress_idle;
  wire         expansion_idle;

  wire [BANKS-1:0]       update_valid;
  wire [BANKS*LB-1:0]    update_local;
  wire [BANKS*32-1:0]    update_entry;
  wire [BANKS-1:0]       update_credit;
  wire [BANKS-1:0]       line_valid;
  wire [BANKS*24-1:0]    line_slot;
  wire [BANKS*256-1:0]   line_data;
  wire [BANKS-1:0]       line_credit;
  wire [BANKS*4-1:0]     line_backlog;
  wire                   op_start;
  wire [1:0]             op_code;
  wire [BANKS-1:0]       op_done;
  wire [BANKS-1:0]       save_valid;
  wire [255:0]           save_entry;
  wire [BANKS-1:0]       save_credit;
  wire [BANKS-1:0]       load_valid;
  wire [BANKS*64-1:0]    load_entry;
  wire [BANKS*16-1:0]    restore_taken;
  wire [BANKS*16-1:0]    taken_blocks;
  wire [BANKS-1:0]       overflow_event;
  wire [BANKS-1:0]       bank_idle;

  wire         builder_init;
  wire         close_start;
  wire         close_keep;
  wire         close_done;
  wire         restore_load;
  wire [23:0]  restore_block;
  wire [7:0]   restore_words;
  wire         builder_idle;
  wire [23:0]  block_number;
  wire [7:0]   block_words;
  wire         builder_burst_valid;
  wire [39:5]  builder_burst_address;
  wire [1:0]   builder_burst_length;
  wire [255:0] builder_beat_data;
  wire         builder_beat_low_strobe;
  wire         builder_burst_grant;
  wire         builder_beat_pop;

  wire         table_burst_valid;
  wire [39:9]  table_burst_address;
  wire         table_burst_single;
  wire         table_beat_valid;
  wire [255:0] table_beat_data;
  wire         table_burst_grant;
  wire         table_beat_pop;
  wire         read_request;
  wire [39:9]  read_address;
  wire         read_single;
  wire         read_request_ready;
  wire         read_valid;
  wire [255:0] read_data;
  wire         read_error;
  wire         outstanding_zero;
  wire         write_error;
  wire         port_idle;

  wire [7:0]   bist_control;
  wire [13:0]  bist_done;
  wire [13:0]  bist_fail;
  wire         bist_start;
  wire         command_idle;
  wire         bist_running;
  wire         bist_finished;
  wire         bist_failed;
  wire         bist_refused;
  wire [13:0]  bist_fail_map;

  // CONFIGURATION
  config_registers u_config (
    .clk             (cfg_clock),
    .reset           (cfg_reset),
    .scan_en         (scan_en),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .grid_width      (register_grid_width),
    .grid_height     (register_grid_height),
    .heap_base       (register_heap_base),
    .heap_share      (register_heap_share),
    .block_base      (register_block_base),
    .checkpoint_base (register_checkpoint_base),
    .irq_enable      (irq_enable),
    .command_request (command_request),
    .command_invalid (command_invalid),
    .events_clear    (events_clear),
    .core_in_reset   (core_in_reset),
    .state_valid     (state_valid),
    .busy            (sb_busy),
    .done            (sb_done),
    .command_active  (command_active),
    .events          (events),
    .block_number    (block_number),
    .block_words     (block_words),
    .bist_running    (bist_running),
    .bist_done       (bist_finished),
    .bist_fail       (bist_failed),
    .bist_refused    (bist_refused),
    .bist_fail_map   (bist_fail_map)
  );

  // TILE PATH
  tiler_ingress u_ingress (
    .clk           (core_clock),
    .reset         (core_reset),
    .reset_entry   (core_reset_entry),
    .scan_en       (scan_en),
    .prim_valid    (prim_valid),
    .prim_ready    (prim_ready),
    .prim_data     (prim_data[44:0]),
    .vtx_valid     (vtx_valid),
    .vtx_ready     (vtx_ready),
    .vtx_data      (vtx_data),
    .accept_enable (accept_enable),
    .record_valid  (record_valid),
    .record        (record),
    .record_ready  (record_ready),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_ready    (word_ready),
    .idle          (ingress_idle)
  );

  tile_expansion #(
    .BANKS (BANKS)
  ) u_expansion (
    .clk           (core_clock),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .record_valid  (record_valid),
    .record        (record),
    .record_ready  (record_ready),
    .grid_width    (grid_width),
    .grid_height   (grid_height),
    .update_valid  (update_valid),
    .update_local  (update_local),
    .update_entry  (update_entry),
    .update_credit (update_credit),
    .idle          (expansion_idle)
  );

  genvar b;
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : gen_bank
      wire [PM:0] bank_bist_done;
      wire [PM:0] bank_bist_fail;

      tile_bank #(
        .BANKS           (BANKS),
        .BANK_INDEX      (b),
        .PORT_LINE_SLOTS (PORT_LINE_SLOTS),
        .SAVE_SLOTS      (SAVE_SLOTS)
      ) u_bank (
        .clk            (core_clock),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .update_valid   (update_valid[b]),
        .update_local   (update_local[b*LB +: LB]),
        .update_entry   (update_entry[b*32 +: 32]),
        .update_credit  (update_credit[b]),
        .heap_share     (heap_share),
        .grid_width     (grid_width),
        .grid_height    (grid_height),
        .line_valid     (line_valid[b]),
        .line_slot      (line_slot[b*24 +: 24]),
        .line_data      (line_data[b*256 +: 256]),
        .line_credit    (line_credit[b]),
        .line_backlog   (line_backlog[b*4 +: 4]),
        .op_start       (op_start),
        .op_code        (op_code),
        .op_done        (op_done[b]),
        .save_valid     (save_valid[b]),
        .save_entry     (save_entry[b*SAVE_WIDTH +: SAVE_WIDTH]),
        .save_credit    (save_credit[b]),
        .load_valid     (load_valid[b]),
        .load_entry     (load_entry[b*64 +: 64]),
        .restore_taken  (restore_taken[b*16 +: 16]),
        .taken_blocks   (taken_blocks[b*16 +: 16]),
        .overflow_event (overflow_event[b]),
        .idle           (bank_idle[b]),
        .bist_control   (bist_control),
        .bist_done      (bank_bist_done),
        .bist_fail      (bank_bist_fail)
      );

      assign bist_done[b*PM +: PM] = bank_bist_done[PM-1:0];
      assign bist_fail[b*PM +: PM] = bank_bist_fail[PM-1:0];
      assign bist_done[8+b] = bank_bist_done[PM];
      assign bist_fail[8+b] = bank_bist_fail[PM];
    end

    // Two banks carry two combining macros, so their other bits stay clear.
    if (BANKS < 4) begin : gen_absent_macros
      assign bist_done[11:8+BANKS] = {(4-BANKS){1'b1}};
      assign bist_fail[11:8+BANKS] = {(4-BANKS){1'b0}};
    end
  endgenerate

  // PRIMITIVE BLOCKS
  primitive_block_builder u_builder (
    .clk           (core_clock),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_ready    (word_ready),
    .block_base    (block_base),
    .init          (builder_init),
    .close_start   (close_start),
    .close_keep    (close_keep),
    .restore_load  (restore_load),
    .restore_block (restore_block),
    .restore_words (restore_words),
    .close_done    (close_done),
    .idle          (builder_idle),
    .block_number  (block_number),
    .block_words   (block_words),
    .burst_valid   (builder_burst_valid),
    .burst_address (builder_burst_address),
    .burst_length  (builder_burst_length),
    .beat_data     (builder_beat_data),
    .beat_low_strobe (builder_beat_low_strobe),
    .burst_grant   (builder_burst_grant),
    .beat_pop      (builder_beat_pop),
    .bist_control  (bist_control),
    .bist_done     (bist_done[13:12]),
    .bist_fail     (bist_fail[13:12])
  );

  // MEMORY PORT
  axi_master #(
    .BANKS           (BANKS),
    .PORT_LINE_SLOTS (PORT_LINE_SLOTS)
  ) u_memory_port (
    .clk                   (core_clock),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .m_axi_aresetn         (m_axi_aresetn),
    .link_reset            (link_reset),
    .link_idle             (link_idle),
    .m_axi_awid            (m_axi_awid),
    .m_axi_awaddr          (m_axi_awaddr),
    .m_axi_awlen           (m_axi_awlen),
    .m_axi_awsize          (m_axi_awsize),
    .m_axi_awburst         (m_axi_awburst),
    .m_axi_awvalid         (m_axi_awvalid),
    .m_axi_awready         (m_axi_awready),
    .m_axi_wdata           (m_axi_wdata),
    .m_axi_wstrb           (m_axi_wstrb),
    .m_axi_wlast           (m_axi_wlast),
    .m_axi_wvalid          (m_axi_wvalid),
    .m_axi_wready          (m_axi_wready),
    .m_axi_bresp           (m_axi_bresp),
    .m_axi_bvalid          (m_axi_bvalid),
    .m_axi_bready          (m_axi_bready),
    .m_axi_arid            (m_axi_arid),
    .m_axi_araddr          (m_axi_araddr),
    .m_axi_arlen           (m_axi_arlen),
    .m_axi_arsize          (m_axi_arsize),
    .m_axi_arburst         (m_axi_arburst),
    .m_axi_arvalid         (m_axi_arvalid),
    .m_axi_arready         (m_axi_arready),
    .m_axi_rdata           (m_axi_rdata),
    .m_axi_rresp           (m_axi_rresp),
    .m_axi_rvalid          (m_axi_rvalid),
    .m_axi_rready          (m_axi_rready),
    .heap_base             (heap_base),
    .builder_burst_valid   (builder_burst_valid),
    .builder_burst_address (builder_burst_address),
    .builder_burst_length  (builder_burst_length),
    .builder_beat_data     (builder_beat_data),
    .builder_beat_low_strobe (builder_beat_low_strobe),
    .builder_burst_grant   (builder_burst_grant),
    .builder_beat_pop      (builder_beat_pop),
    .line_valid            (line_valid),
    .line_slot             (line_slot),
    .line_data             (line_data),
    .line_credit           (line_credit),
    .line_backlog          (line_backlog),
    .table_burst_valid     (table_burst_valid),
    .table_burst_address   (table_burst_address),
    .table_burst_single    (table_burst_single),
    .table_beat_valid      (table_beat_valid),
    .table_beat_data       (table_beat_data),
    .table_burst_grant     (table_burst_grant),
    .table_beat_pop        (table_beat_pop),
    .read_request          (read_request),
    .read_address          (read_address),
    .read_single           (read_single),
    .read_request_ready    (read_request_ready),
    .read_valid            (read_valid),
    .read_data             (read_data),
    .read_error            (read_error),
    .outstanding_zero      (outstanding_zero),
    .write_error           (write_error),
    .idle                  (port_idle)
  );

  // SEQUENCER
  checkpoint_sequencer #(
    .BANKS      (BANKS),
    .SAVE_SLOTS (SAVE_SLOTS)
  ) u_sequencer (
    .clk                      (core_clock),
    .reset                    (core_reset),
    .scan_en                  (scan_en),
    .register_grid_width      (register_grid_width),
    .register_grid_height     (register_grid_height),
    .register_heap_base       (register_heap_base),
    .register_heap_share      (register_heap_share),
    .register_block_base      (register_block_base),
    .register_checkpoint_base (register_checkpoint_base),
    .irq_enable               (irq_enable),
    .command_request          (command_request),
    .command_invalid          (command_invalid),
    .events_clear             (events_clear),
    .core_in_reset            (core_in_reset),
    .state_valid              (state_valid),
    .command_active           (command_active),
    .events                   (events),
    .sb_preempt               (sb_preempt),
    .sb_busy                  (sb_busy),
    .sb_done                  (sb_done),
    .sb_error                 (sb_error),
    .sb_irq                   (sb_irq),
    .grid_width               (grid_width),
    .grid_height              (grid_height),
    .heap_base                (heap_base),
    .heap_share               (heap_share),
    .block_base               (block_base),
    .accept_enable            (accept_enable),
    .ingress_idle             (ingress_idle),
    .expansion_idle           (expansion_idle),
    .bank_idle                (bank_idle),
    .builder_idle             (builder_idle),
    .port_idle                (port_idle),
    .builder_init             (builder_init),
    .close_start              (close_start),
    .close_keep               (close_keep),
    .close_done               (close_done),
    .restore_load             (restore_load),
    .restore_block            (restore_block),
    .restore_words            (restore_words),
    .block_number             (block_number),
    .block_words              (block_words),
    .op_start                 (op_start),
    .op_code                  (op_code),
    .op_done                  (op_done),
    .restore_taken            (restore_taken),
    .taken_blocks             (taken_blocks),
    .overflow_event           (overflow_event),
    .save_valid               (save_valid),
    .save_entry               (save_entry),
    .save_credit              (save_credit),
    .load_valid               (load_valid),
    .load_entry               (load_entry),
    .table_burst_valid        (table_burst_valid),
    .table_burst_address      (table_burst_address),
    .table_burst_single       (table_burst_single),
    .table_beat_valid         (table_beat_valid),
    .table_beat_data          (table_beat_data),
    .table_burst_grant        (table_burst_grant),
    .table_beat_pop           (table_beat_pop),
    .read_request             (read_request),
    .read_address             (read_address),
    .read_single              (read_single),
    .read_request_ready       (read_request_ready),
    .read_valid               (read_valid),
    .read_data                (read_data),
    .read_error               (read_error),
    .outstanding_zero         (outstanding_zero),
    .write_error              (write_error),
    .bist_start               (bist_start),
    .command_idle             (command_idle),
    .bist_running             (bist_running),
    .mbist_mode               (mbist_mode)
  );

  // MEMORY BIST
  memory_bist u_bist (
    .clk          (core_clock),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .start        (bist_start),
    .mbist_mode   (mbist_mode),
    .command_idle (command_idle),
    .bist_control (bist_control),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .running      (bist_running),
    .done         (bist_finished),
    .fail         (bist_failed),
    .refused      (bist_refused),
    .fail_map     (bist_fail_map)
  );

  // SCAN
  assign scan_out = 16'd0;

endmodule
