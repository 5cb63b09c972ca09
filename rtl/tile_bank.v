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
  input  [6:0]                     grid_width,
  input  [5:0]                     grid_height,
  output reg                       line_valid,
  output reg [3:0]                 line_backlog,             // write-out lines held
  output reg [23:0]                line_slot,
  output reg [255:0]               line_data,
  input                            line_credit,
  input                            op_start,
  input  [1:0]                     op_code,
  output reg                       op_done,
  output reg                       save_valid,
  output reg [256/BANKS-1:0]       save_entry,               // entries of the bank in a table beat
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

  localparam LB = 11 - $clog2(BANKS);             // bank-local index
  localparam PM = 8 / BANKS;                      // pointer macros
  localparam PB = $clog2(PM);                     // pointer macro select
  localparam TW = LB - 6;                         // line tag
  localparam QW = LB + 32;                        // queue entry
  localparam PCW = $clog2(PORT_LINE_SLOTS + 1);
  localparam SCW = $clog2(SAVE_SLOTS + 1);
  localparam OUT_ENTRIES = 14;                    // write-out buffer
  localparam OW = $clog2(OUT_ENTRIES);
  localparam [OW:0] OUT_FULL = OUT_ENTRIES[OW:0];
  localparam [OW:0] OUT_LAST = OUT_FULL - 1'b1;

  localparam [2:0] STATE_UPDATE = 3'd0;
  localparam [2:0] STATE_INIT = 3'd1;
  localparam [2:0] STATE_LOAD = 3'd2;
  localparam [2:0] STATE_SETTLE = 3'd3;
  localparam [2:0] STATE_LINES = 3'd4;
  localparam [2:0] STATE_TERMINATORS = 3'd5;
  localparam [2:0] STATE_SAVE = 3'd6;
  localparam [2:0] STATE_DRAIN = 3'd7;

  // DECLARATIONS
  reg  [2:0]     state;
  reg  [LB-1:0]  scan_index;
  reg  [5:0]     clear_index;
  reg            clear_active;
  reg            line_step;
  reg            terminator_cycle;
  reg            save_cycle;
  reg  [SCW-1:0] save_credits;

  reg  [2:0]     queue_count;

  reg            read_phase;                      // the closing edge may take a read
  reg            update_cycle;                    // macro data of the head update are out
  reg            forward_pointer;
  reg            forward_line;
  reg  [PB-1:0]  read_macro;
  reg  [2:0]     terminator_tag;
  reg            terminator_in_grid;              // the scanned tile lies inside the grid
  reg            pending_pointer_valid;
  reg            pending_line_valid;
  reg  [LB-1:0]  pending_local;
  reg  [56:0]    pending_pointer;                 // count before the update, overflowed, tail
  reg  [255:0]   pending_line;

  reg  [OW:0]    fifo_count;
  reg  [OW-1:0]  fifo_head;
  reg  [OW-1:0]  fifo_tail;
  reg            writeout_empty;                  // no line held in the buffer or the link register
  reg  [PCW-1:0] port_credits;
  reg            link_valid;
  reg  [19:0]    link_block;                      // block whose link line is held
  reg  [19:0]    link_next;                       // block that the link points to

  wire [63:0]    pointer_rdata [0:PM-1];
  wire [255:0]   line_rdata;

  // OPERATION CONTROL
  // Init and load may start while updates are still in flight. They drop
  // the queue, the pending write, the write-out buffer and the link line,
  // because a new frame or a restored state replaces what those hold.
  wire op_restart = op_start & (op_code[1] == op_code[0]);
  wire state_update = state == STATE_UPDATE;
  wire discard = (state == STATE_INIT) | (state == STATE_LOAD) | (state == STATE_SETTLE);
  wire pointer_op = (state == STATE_INIT) | (state == STATE_LOAD) | (state == STATE_TERMINATORS) | (state == STATE_SAVE);
  wire line_op = clear_active | (state == STATE_LINES);
  // At two banks the pointer macro of an index is chosen by its bits 9 and
  // 0, so the two entries of the bank in a table beat sit at one address in
  // macros 2h and 2h+1. A save reads both at once, and scan_index then
  // counts these pairs.
  wire scan_last = (BANKS == 4) ? &scan_index : ((state == STATE_SAVE) ? &scan_index[LB-2:0] : &scan_index);
  wire [PB-1:0] scan_macro = (BANKS == 4) ? scan_index[LB-1 -: PB] :
                             ((state == STATE_SAVE) ? {scan_index[LB-2], 1'b0} : {scan_index[LB-1], scan_index[0]});

  wire fifo_pop;
  wire terminator_room = terminator_cycle ? (fifo_count < OUT_LAST) : (fifo_count != OUT_FULL);
  wire fifo_space = (fifo_count != OUT_FULL) | fifo_pop;
  wire fifo_space_two = (fifo_count < OUT_LAST) | ((fifo_count == OUT_LAST) & fifo_pop);

  wire init_write = state == STATE_INIT;
  wire load_write = (state == STATE_LOAD) & load_valid;
  wire terminator_read = (state == STATE_TERMINATORS) & terminator_room;
  wire save_read = (state == STATE_SAVE) & (save_credits != {SCW{1'b0}});
  wire scan_step = init_write | load_write | terminator_read | save_read;

  wire flush_read = (state == STATE_LINES) & ~line_step & fifo_space;
  wire flush_clear = (state == STATE_LINES) & line_step;

  wire settle_done = (state == STATE_SETTLE) & ~clear_active & (queue_count == 3'd0);
  wire drain_done = (state == STATE_DRAIN) & ~terminator_cycle & ~save_cycle & (fifo_count == {(OW+1){1'b0}}) & ~link_valid;

  always @(posedge clk) begin
    if (reset) begin
      state <= STATE_UPDATE;
    end else if (op_start) begin
      case (op_code)
        2'd0: state <= STATE_INIT;
        2'd1: state <= STATE_LINES;
        2'd2: state <= STATE_SAVE;
        default: state <= STATE_LOAD;
      endcase
    end else begin
      case (state)
        STATE_INIT: begin
          if (&scan_index[7:0]) begin
            state <= STATE_SETTLE;
          end
        end
        STATE_LOAD: begin
          if (load_write & scan_last) begin
            state <= STATE_SETTLE;
          end
        end
        STATE_LINES: begin
          if (flush_clear & (&clear_index)) begin
            state <= STATE_TERMINATORS;
          end
        end
        STATE_TERMINATORS,
        STATE_SAVE: begin
          if (scan_step & scan_last) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_SETTLE: begin
          if (settle_done) begin
            state <= STATE_UPDATE;
          end
        end
        STATE_DRAIN: begin
          if (drain_done) begin
            state <= STATE_UPDATE;
          end
        end
        default: begin
          state <= state;
        end
      endcase
    end
  end

  // Scan and clear counters
  always @(posedge clk) begin
    if (reset) begin
      scan_index <= {LB{1'b0}};
      clear_index <= 6'd0;
      clear_active <= 1'b0;
      line_step <= 1'b0;
      terminator_cycle <= 1'b0;
      save_cycle <= 1'b0;
      op_done <= 1'b0;
    end else begin
      if (op_start) begin
        scan_index <= {LB{1'b0}};
        clear_index <= 6'd0;
      end else begin
        if (scan_step) begin
          scan_index <= scan_index + 1'b1;
        end
        if (clear_active | flush_clear) begin
          clear_index <= clear_index + 6'd1;
        end
      end
      clear_active <= op_restart | (clear_active & ~(&clear_index));
      line_step <= flush_read | (line_step & ~flush_clear);
      terminator_cycle <= terminator_read;
      save_cycle <= save_read;
      op_done <= settle_done | drain_done;
    end
  end

  // UPDATE QUEUE
  // The queue shifts towards slot 0, so the head comes straight from flops.
  wire          queue_pop = update_cycle | (discard & (queue_count != 3'd0));
  wire [2:0]    queue_fill = queue_count - {2'd0, queue_pop};
  wire [5*QW-1:0] queue_flat;
  wire          read_start;

  assign queue_flat[4*QW +: QW] = {QW{1'b0}};

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : gen_queue
      reg  [QW-1:0] slot;
      wire          slot_clk;
      wire          shift = queue_pop & (q + 1 < queue_count);
      wire          fill = update_valid & (queue_fill == q);

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (shift | fill),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        slot <= shift ? queue_flat[(q+1)*QW +: QW] : {update_local, update_entry};
      end

      assign queue_flat[q*QW +: QW] = slot;
    end
  endgenerate

  wire [LB-1:0] head_local = queue_flat[QW-1:32];
  wire [31:0]   head_entry = queue_flat[31:0];
  wire [PB-1:0] head_macro = (BANKS == 4) ? head_local[LB-1 -: PB] : {head_local[LB-1], head_local[0]};

  always @(posedge clk) begin
    if (reset) begin
      queue_count <= 3'd0;
      update_credit <= 1'b0;
    end else begin
      queue_count <= queue_fill + {2'd0, update_valid};
      update_credit <= read_start | (discard & (queue_count != 3'd0));
    end
  end

  // READ SCHEDULE
  // Reads take the edges that close read_phase cycles and writes the others.
  // The merged values are registered at the end of the read cycle and written
  // at the write edge after the next read, so the next update's read is
  // served from the pending registers when it hits the same tile or line.
  // A link line that finds no credit moves into the write-out buffer at the
  // read edge, so a read needs two free entries while one is held.
  wire link_send;
  wire link_held = link_valid & ~link_send;
  wire link_spill;
  wire read_room = link_held ? fifo_space_two : fifo_space;
  assign read_start = read_phase & state_update & ~op_start & (queue_count != 3'd0) & read_room;

  always @(posedge clk) begin
    if (reset) begin
      read_phase <= 1'b1;
      update_cycle <= 1'b0;
      forward_pointer <= 1'b0;
      forward_line <= 1'b0;
    end else begin
      read_phase <= ~read_phase;
      update_cycle <= read_start;
      forward_pointer <= read_start & pending_pointer_valid & (head_local == pending_local);
      forward_line <= read_start & pending_line_valid & (head_local[5:0] == pending_local[5:0]);
    end
  end

  // Tile coordinates of the scanned entry. The bank fixes the low bit of the
  // column, and at four banks also the low bit of the row.
  wire [6:0] scan_x = {1'b0, scan_index[4:0], BANK_INDEX % 2 == 1};
  wire [5:0] scan_y;

  generate
    if (BANKS == 4) begin : gen_scan_row_by_bank
      assign scan_y = {1'b0, scan_index[LB-1:5], BANK_INDEX / 2 == 1};
    end else begin : gen_scan_row_by_local
      assign scan_y = {1'b0, scan_index[LB-1:5]};
    end
  endgenerate

  always @(posedge clk) begin
    read_macro <= pointer_op ? scan_macro : head_macro;
    terminator_tag <= scan_index[8:6];
    terminator_in_grid <= (scan_x < grid_width) & (scan_y < grid_height);
  end

  // READ CYCLE
  wire [63:0]  pointer_read = pointer_rdata[read_macro];
  // The count is incremented from the pending register, off the macro path.
  wire [31:0]  pending_count = pending_pointer[56:25] + 32'd1;
  wire [31:0]  list_count = forward_pointer ? pending_count : pointer_read[63:32];
  wire [24:0]  list_tail = forward_pointer ? pending_pointer[24:0] : pointer_read[24:0];
  wire [255:0] line_in = forward_line ? pending_line : line_rdata;

  wire [31:0]  old_header = line_in[31:0];
  wire         old_valid = old_header[30];
  wire [2:0]   old_count = old_header[29:27];
  wire [TW-1:0] old_tag;
  wire [TW-1:0] update_tag = head_local[LB-1:6];
  wire         update_tag_high;

  // At two banks the fourth tag bit is kept in header bit 31 while the line
  // is held, since only valid data lines live in the macro.
  generate
    if (TW > 3) begin : gen_wide_tag
      assign old_tag = {old_header[31], old_header[26:24]};
      assign update_tag_high = update_tag[TW-1];
    end else begin : gen_narrow_tag
      assign old_tag = old_header[26:24];
      assign update_tag_high = 1'b0;
    end
  endgenerate

  wire [23:0]  tail = list_tail[23:0];
  wire         overflowed = list_tail[24];
  // A line that fills while the write-out buffer holds lines stays in the
  // macro valid with seven entries, so the macro stores it during an eviction
  // burst. It leaves like an evicted line, when the tile's next update or
  // another tile takes the combining line, or at the flush.
  wire         parked = old_count == 3'd7;
  wire         hit = old_valid & (old_tag == update_tag) & ~parked;
  wire         full = update_cycle & hit & (old_count == 3'd6) & writeout_empty;
  wire         allocate = ~hit & ~overflowed;
  wire         evict = allocate & old_valid;
  wire         line_write = hit | allocate;
  wire         block_end = tail[3:0] == 4'd14;
  wire         share_left = taken_blocks < heap_share;
  wire         link_take = allocate & block_end & share_left;
  wire         list_overflow = allocate & block_end & ~share_left;
  wire [19:0]  next_block = 20'd2048 + (({4'd0, taken_blocks}) << $clog2(BANKS)) + BANK_INDEX;

  reg  [23:0]  tail_next;

  always @(*) begin
    if (~allocate) begin
      tail_next = tail;
    end else if (~block_end) begin
      tail_next = {tail[23:4], tail[3:0] + 4'd1};
    end else if (share_left) begin
      tail_next = {next_block, 4'd0};
    end else begin
      tail_next = {tail[23:4], 4'd15};
    end
  end

  // Merged line
  reg  [255:0] merged_line;
  integer w;

  always @(*) begin
    if (hit) begin
      merged_line[31:0] = {old_header[31], ~full, old_count + 3'd1, old_header[26:0]};
    end else begin
      merged_line[31:0] = {update_tag_high, 1'b1, 3'd1, update_tag[2:0], tail};
    end
    for (w = 1; w < 8; w = w + 1) begin
      if (hit) begin
        merged_line[32*w +: 32] = ({29'd0, old_count} == w - 1) ? head_entry : line_in[32*w +: 32];
      end else begin
        merged_line[32*w +: 32] = (w == 1) ? head_entry : 32'd0;
      end
    end
  end

  // PENDING WRITE
  wire pending_clk;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (update_cycle),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always @(posedge pending_clk) begin
    pending_local <= head_local;
    pending_pointer <= {list_count, overflowed | list_overflow, tail_next};
    pending_line <= merged_line;
  end

  always @(posedge clk) begin
    if (reset | op_restart) begin
      pending_pointer_valid <= 1'b0;
      pending_line_valid <= 1'b0;
    end else if (~read_phase) begin
      pending_pointer_valid <= update_cycle;
      pending_line_valid <= update_cycle & line_write;
    end
  end

  // ALLOCATION
  wire taken_clk;

  clock_gate u_taken_gate (
    .clk         (clk),
    .enable      (reset | op_restart | update_cycle),
    .test_enable (scan_en),
    .gated_clk   (taken_clk)
  );

  always @(posedge taken_clk) begin
    if (reset) begin
      taken_blocks <= 16'd0;
    end else if (op_restart) begin
      taken_blocks <= op_code[1] ? restore_taken : 16'd0;
    end else if (link_take) begin
      taken_blocks <= taken_blocks + 16'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      overflow_event <= 1'b0;
    end else begin
      overflow_event <= update_cycle & list_overflow & ~op_restart;
    end
  end

  // LINK REGISTER
  wire link_clk;

  clock_gate u_link_gate (
    .clk         (clk),
    .enable      (update_cycle),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always @(posedge link_clk) begin
    link_block <= tail[23:4];
    link_next <= next_block;
  end

  always @(posedge clk) begin
    if (reset | op_restart) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= (update_cycle & link_take) | (link_held & ~link_spill);
    end
  end

  // WRITE-OUT BUFFER
  // Every read cycle writes the tail entry, which is free whenever a read
  // starts, and the tail moves only when a line leaves. This keeps the late
  // hit decode off the clock gate enables.
  wire         fifo_write = update_cycle | (line_step & (state == STATE_LINES)) | terminator_cycle;
  assign       link_spill = link_held & ~fifo_write & fifo_space;
  wire         fifo_push = link_spill | (update_cycle & (evict | full)) | (line_step & (state == STATE_LINES) & old_valid) |
                           (terminator_cycle & terminator_in_grid);

  // A link line keeps its own slot in word 1, which the channel sends as 0.
  wire [31:0]  link_header = {2'b10, 6'd0, link_next, 4'd0};
  wire [23:0]  link_slot = {link_block, 4'd15};
  wire [31:0]  out_header = link_spill ? link_header :
                            terminator_cycle ? {2'b11, 3'd0, terminator_tag, tail} :
                            {2'b01, full ? 3'd7 : old_count, old_header[26:0]};
  wire [223:0] out_words = {full ? head_entry : line_in[255:224], line_in[223:56], link_spill ? link_slot : line_in[55:32]};
  wire [OUT_ENTRIES*257-1:0] fifo_flat;

  generate
    for (q = 0; q < OUT_ENTRIES; q = q + 1) begin : gen_writeout
      reg  [256:0] entry;                          // data-line flag, line
      wire         entry_clk;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      ((fifo_write | link_spill) & (fifo_tail == q)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= {~terminator_cycle & ~link_spill, out_words, out_header};
      end

      assign fifo_flat[q*257 +: 257] = entry;
    end
  endgenerate

  wire [256:0] fifo_out = fifo_flat[fifo_head*257 +: 257];
  wire         can_send = port_credits != {PCW{1'b0}};

  assign link_send = can_send & link_valid;
  assign fifo_pop = can_send & ~link_valid & (fifo_count != {(OW+1){1'b0}});

  wire send = link_send | fifo_pop;

  always @(posedge clk) begin
    if (reset | op_restart) begin
      fifo_count <= {(OW+1){1'b0}};
      fifo_head <= {OW{1'b0}};
      fifo_tail <= {OW{1'b0}};
    end else begin
      fifo_count <= fifo_count + {{OW{1'b0}}, fifo_push} - {{OW{1'b0}}, fifo_pop};
      if (fifo_pop) begin
        fifo_head <= (fifo_head == OUT_LAST[OW-1:0]) ? {OW{1'b0}} : fifo_head + 1'b1;
      end
      if (fifo_push) begin
        fifo_tail <= (fifo_tail == OUT_LAST[OW-1:0]) ? {OW{1'b0}} : fifo_tail + 1'b1;
      end
    end
  end

  // Backlog for the memory port
  always @(posedge clk) begin
    if (reset) begin
      writeout_empty <= 1'b1;
      line_backlog <= 4'd0;
    end else begin
      writeout_empty <= (fifo_count == {(OW+1){1'b0}}) & ~link_valid;
      line_backlog <= fifo_count[3:0];
    end
  end

  // LINE CHANNEL
  // The link line goes first, since it holds up the next read.
  wire line_clk;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always @(posedge line_clk) begin
    if (link_send) begin
      line_slot <= link_slot;
      line_data <= {224'd0, link_header};
    end else begin
      line_slot <= (fifo_out[31:30] == 2'b10) ? fifo_out[55:32] : fifo_out[23:0];
      line_data <= {fifo_out[255:32] & {224{fifo_out[256]}}, fifo_out[31:0]};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      line_valid <= 1'b0;
      port_credits <= PORT_LINE_SLOTS[PCW-1:0];
    end else begin
      line_valid <= send;
      port_credits <= port_credits - {{(PCW-1){1'b0}}, send} + {{(PCW-1){1'b0}}, line_credit};
    end
  end

  // SAVE STREAM
  wire save_clk;

  clock_gate u_save_gate (
    .clk         (clk),
    .enable      (save_cycle),
    .test_enable (scan_en),
    .gated_clk   (save_clk)
  );

  always @(posedge save_clk) begin
    save_entry[63:0] <= pointer_read;
  end

  // At two banks the second entry of a pair comes from the odd macro.
  generate
    if (BANKS < 4) begin : gen_save_pair
      always @(posedge save_clk) begin
        save_entry[127:64] <= pointer_rdata[{read_macro[PB-1], 1'b1}];
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      save_valid <= 1'b0;
      save_credits <= SAVE_SLOTS[SCW-1:0];
    end else begin
      save_valid <= save_cycle;
      save_credits <= save_credits - {{(SCW-1){1'b0}}, save_read} + {{(SCW-1){1'b0}}, save_credit};
    end
  end

  // POINTER MACROS
  wire [7:0]  pointer_addr = (BANKS == 4) ? (pointer_op ? scan_index[7:0] : (read_phase ? head_local[7:0] : pending_local[7:0])) :
                             pointer_op ? ((init_write | (state == STATE_SAVE)) ? scan_index[7:0] : scan_index[8:1]) :
                             (read_phase ? head_local[8:1] : pending_local[8:1]);
  wire [63:0] pointer_source = (state == STATE_LOAD) ? load_entry : {pending_count, 7'd0, pending_pointer[24:0]};
  wire        pointer_we = init_write | load_write | (~pointer_op & ~read_phase);
  wire [PB-1:0] pending_macro = (BANKS == 4) ? pending_local[LB-1 -: PB] : {pending_local[LB-1], pending_local[0]};

  genvar m;
  generate
    for (m = 0; m < PM; m = m + 1) begin : gen_pointer
      wire [LB-1:0] init_local = (BANKS == 4) ? {m[PB-1:0], scan_index[7:0]} : {m[PB-1], scan_index[7:0], m[0]};
      wire [10:0]   init_tile;
      wire          pointer_ce = init_write |
                                 ((BANKS == 4) ? ((load_write | terminator_read | save_read) & (scan_macro == m)) :
                                                 (((load_write | terminator_read) & (scan_macro == m)) |
                                                  (save_read & (scan_macro[PB-1] == m[PB-1])))) |
                                 (read_start & (head_macro == m)) |
                                 (~read_phase & pending_pointer_valid & (pending_macro == m));

      // Tile number from the bank and its local index
      if (BANKS == 4) begin : gen_four_banks
        assign init_tile = {init_local[8:5], BANK_INDEX[1], init_local[4:0], BANK_INDEX[0]};
      end else begin : gen_two_banks
        assign init_tile = {init_local[9:5], init_local[4:0], BANK_INDEX[0]};
      end

      sram_256x64 u_pointer_sram (
        .clk          (clk),
        .reset        (reset),
        .ce           (pointer_ce),
        .we           (pointer_we),
        .addr         (pointer_addr),
        .wdata        (init_write ? {49'd0, init_tile, 4'd0} : pointer_source),
        .rdata        (pointer_rdata[m]),
        .bist_control (bist_control),
        .bist_done    (bist_done[m]),
        .bist_fail    (bist_fail[m])
      );
    end
  endgenerate

  // LINE MACRO
  // A cleared line only needs its valid bit low: a new line writes every word.
  wire        line_ce = clear_active | flush_read | flush_clear | read_start | (~read_phase & pending_line_valid);
  wire        line_we = clear_active | flush_clear | (~line_op & ~read_phase);
  wire [5:0]  line_addr = line_op ? clear_index : (read_phase ? head_local[5:0] : pending_local[5:0]);

  sram_64x256 u_line_sram (
    .clk          (clk),
    .reset        (reset),
    .ce           (line_ce),
    .we           (line_we),
    .addr         (line_addr),
    .wdata        ({pending_line[255:31], pending_line[30] & ~line_op, pending_line[29:0]}),
    .rdata        (line_rdata),
    .bist_control (bist_control),
    .bist_done    (bist_done[PM]),
    .bist_fail    (bist_fail[PM])
  );

  // STATUS
  always @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= state_update & (queue_count == 3'd0) & ~update_cycle & ~pending_pointer_valid &
              (fifo_count == {(OW+1){1'b0}}) & ~link_valid;
    end
  end

  // CHECKS
  // An update that enters an empty queue with no update in progress reaches
  // the macro pins in its first or second cycle at the head. A cycle without
  // room in the write-out buffer is contention and ends the check.
  reg [1:0] check_wait;

  always @(posedge clk) begin
    if (reset) begin
      check_wait <= 2'd0;
    end else if (update_valid & (queue_count == 3'd0) & ~update_cycle & state_update & ~op_start) begin
      check_wait <= 2'd1;
    end else if ((check_wait != 2'd0) & ~read_start & read_room & state_update & ~op_start) begin
      check_wait <= check_wait + 2'd1;
    end else begin
      check_wait <= 2'd0;
    end
  end

  // A merged line is owed to the line macro from the end of its read cycle
  // until the macro's write pins take it. A read of that line meanwhile must
  // merge the forwarded line, since the macro still holds the old one.
  reg          check_line_owed;
  reg  [5:0]   check_line_index;
  reg          check_line_stale;
  wire         check_line_written = line_ce & line_we & (line_addr == check_line_index);

  always @(posedge clk) begin
    if (reset | op_restart) begin
      check_line_owed <= 1'b0;
      check_line_stale <= 1'b0;
    end else begin
      if (update_cycle & line_write) begin
        check_line_owed <= 1'b1;
        check_line_index <= head_local[5:0];
      end else if (check_line_written) begin
        check_line_owed <= 1'b0;
      end
      check_line_stale <= read_start & check_line_owed & ~check_line_written & (head_local[5:0] == check_line_index);
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(update_cycle && check_line_stale && !forward_line));
      assert (!(update_cycle && line_write && check_line_owed && !check_line_written));
      assert (!(update_valid && queue_count == 3'd4));
      assert (!(fifo_push && fifo_count == OUT_FULL && !fifo_pop));
      assert (port_credits <= PORT_LINE_SLOTS);
      assert (save_credits <= SAVE_SLOTS);
      assert (!(update_cycle && !state_update));
      assert (!(check_wait == 2'd2 && !read_start && read_room && state_update && !op_start));
    end
  end

endmodule
