// Command sequencer: frame init, frame end, checkpoint and resume, with the state-valid flag and events.
module checkpoint_sequencer #(
  parameter BANKS = 4,
  parameter SAVE_SLOTS = 2
) (
  input                        clk,
  input                        reset,
  input                        scan_en,

  input  [6:0]                 register_grid_width,
  input  [5:0]                 register_grid_height,
  input  [39:12]               register_heap_base,
  input  [15:0]                register_heap_share,
  input  [39:12]               register_block_base,
  input  [39:12]               register_checkpoint_base,
  input  [5:0]                 irq_enable,
  input  [4:0]                 command_request,
  input                        command_invalid,
  input  [5:0]                 events_clear,
  output reg                   core_in_reset,
  output reg                   state_valid,
  output reg [3:0]             command_active,
  output reg [5:0]             events,

  input                        sb_preempt,
  output reg                   sb_busy,
  output reg                   sb_done,
  output reg                   sb_error,
  output reg                   sb_irq,

  output reg [6:0]             grid_width,
  output reg [5:0]             grid_height,
  output reg [39:12]           heap_base,
  output reg [15:0]            heap_share,
  output reg [39:12]           block_base,
  output reg                   accept_enable,

  input                        ingress_idle,
  input                        expansion_idle,
  input  [BANKS-1:0]           bank_idle,
  input                        builder_idle,
  input                        port_idle,

  output reg                   builder_init,
  output reg                   close_start,
  output                       close_keep,
  input                        close_done,
  output reg                   restore_load,
  output [23:0]                restore_block,
  output [7:0]                 restore_words,
  input  [23:0]                block_number,
  input  [7:0]                 block_words,

  output reg                   op_start,
  output reg [1:0]             op_code,
  input  [BANKS-1:0]           op_done,
  output [BANKS*16-1:0]        restore_taken,
  input  [BANKS*16-1:0]        taken_blocks,
  input  [BANKS-1:0]           overflow_event,
  input  [BANKS-1:0]           save_valid,
  input  [255:0]               save_entry,         // each bank's entries of a table beat
  output [BANKS-1:0]           save_credit,
  output reg [BANKS-1:0]       load_valid,
  output [BANKS*64-1:0]        load_entry,

  output                       table_burst_valid,
  output [39:9]                table_burst_address,
  output                       table_burst_single,
  output                       table_beat_valid,
  output [255:0]               table_beat_data,
  input                        table_burst_grant,
  input                        table_beat_pop,

  output                       read_request,
  output [39:9]                read_address,
  output                       read_single,
  input                        read_request_ready,
  input                        read_valid,
  input  [255:0]               read_data,
  input                        read_error,
  input                        outstanding_zero,
  input                        write_error,

  output reg                   bist_start,
  output reg                   command_idle,
  input                        bist_running,
  input                        mbist_mode
);

  localparam integer LANES = 4 / BANKS;           // entries of one bank in a table beat
  localparam integer LAST_LANE_INDEX = LANES - 1;
  localparam [1:0] LAST_LANE = LAST_LANE_INDEX[1:0];
  localparam GROUP = 64 * LANES;
  localparam SCW = $clog2(SAVE_SLOTS + 1);
  localparam [SCW-1:0] BEAT_ENTRIES = 1;          // landing entries of a bank in a table beat
  localparam [31:0] HEADER_MAGIC = 32'h50424331;
  localparam [2:0] QUIET_CYCLES = 3'd3;

  localparam [3:0] S_IDLE = 4'd0;
  localparam [3:0] S_INIT = 4'd1;
  localparam [3:0] S_DRAIN = 4'd2;
  localparam [3:0] S_FLUSH = 4'd3;
  localparam [3:0] S_SETTLE = 4'd4;
  localparam [3:0] S_SAVE = 4'd5;
  localparam [3:0] S_FINAL = 4'd6;
  localparam [3:0] S_HEADER = 4'd7;
  localparam [3:0] S_READ = 4'd8;
  localparam [3:0] S_FINISH = 4'd9;

  // DECLARATIONS
  reg  [3:0]   state;
  reg          pending;                // a checkpoint waits for init or resume
  reg  [1:0]   bist_wait;
  reg          bist_draining;          // a BIST start waits for the drain
  reg          bist_launched;          // a drained start, until running is seen
  reg  [2:0]   quiet;
  reg  [BANKS-1:0] done_flags;
  reg          closed;
  reg          resume_error;
  reg          header_requested;
  reg          header_sent;
  reg  [9:0]   table_beats;
  reg  [9:0]   load_beats;
  reg  [5:0]   burst_index;
  reg  [39:9]  burst_address;
  reg  [39:12] checkpoint_base;
  reg  [23:0]  header_block;
  reg  [7:0]   header_words;
  reg  [BANKS*16-1:0] header_taken;

  // REQUEST EDGES
  // These registers have no reset, so that neither domain's reset can make
  // or replay a request. While the core is held in reset the last-value
  // registers can only fall, so a request pulse that spans the release is
  // still taken. The preempt pin register is held at 0 instead, so a preempt
  // that is high when the hold ends is a request.
  reg  [4:0]   request_sample;
  reg  [4:0]   request_last;
  reg          invalid_sample;
  reg          invalid_last;
  reg  [5:0]   clear_sample;
  reg  [5:0]   clear_last;
  reg          preempt_pin;
  reg          preempt_last;

  always @(posedge clk) begin
    request_sample <= command_request;
    request_last <= request_sample & (request_last | {5{~reset}});
    invalid_sample <= command_invalid;
    invalid_last <= invalid_sample & (invalid_last | ~reset);
    clear_sample <= events_clear;
    clear_last <= clear_sample & (clear_last | {6{~reset}});
    preempt_pin <= sb_preempt & ~reset;
    preempt_last <= preempt_pin;
  end

  wire [4:0] request_edge = request_sample & ~request_last;
  wire       invalid_edge = invalid_sample & ~invalid_last;
  wire [5:0] clear_edge = clear_sample & ~clear_last;
  wire       preempt_edge = preempt_pin & ~preempt_last;

  wire want_init = request_edge[0];
  wire want_end = request_edge[1];
  wire want_checkpoint = request_edge[2] | preempt_edge;
  wire want_resume = request_edge[3];
  wire want_bist = request_edge[4];

  // UNIT STATUS
  reg  [BANKS-1:0] op_done_in;
  reg  [BANKS-1:0] overflow_in;
  reg  [BANKS-1:0] bank_idle_in;
  reg          ingress_idle_in;
  reg          expansion_idle_in;
  reg          builder_idle_in;
  reg          port_idle_in;
  reg          outstanding_zero_in;
  reg          write_error_in;
  reg          close_done_in;
  reg          bist_running_in;
  reg          bist_running_last;

  always @(posedge clk) begin
    if (reset) begin
      op_done_in <= {BANKS{1'b0}};
      overflow_in <= {BANKS{1'b0}};
      bank_idle_in <= {BANKS{1'b0}};
      ingress_idle_in <= 1'b0;
      expansion_idle_in <= 1'b0;
      builder_idle_in <= 1'b0;
      port_idle_in <= 1'b0;
      outstanding_zero_in <= 1'b0;
      write_error_in <= 1'b0;
      close_done_in <= 1'b0;
      bist_running_in <= 1'b0;
      bist_running_last <= 1'b0;
    end else begin
      op_done_in <= op_done;
      overflow_in <= overflow_event;
      bank_idle_in <= bank_idle;
      ingress_idle_in <= ingress_idle;
      expansion_idle_in <= expansion_idle;
      builder_idle_in <= builder_idle;
      port_idle_in <= port_idle;
      outstanding_zero_in <= outstanding_zero;
      write_error_in <= write_error;
      close_done_in <= close_done;
      bist_running_in <= bist_running;
      bist_running_last <= bist_running_in;
    end
  end

  // COMMAND ACCEPTANCE
  // A BIST start with mbist_mode high drains the core like a command before
  // it reaches the controller; any other start goes there at once and is
  // refused, since command_idle is low while a command runs or a BIST start
  // drains. Commands are then held off until the controller's running flag
  // is seen, or for three cycles if it refused the start.
  wire idle_state = state == S_IDLE;
  wire bist_busy = bist_running_in | (bist_wait != 2'd0);
  wire open_for_command = idle_state & ~bist_busy;

  wire take_init = open_for_command & want_init;
  wire take_resume = open_for_command & ~want_init & want_resume;
  wire take_end = open_for_command & ~want_init & ~want_resume & want_end;
  wire take_checkpoint = open_for_command & ~want_init & ~want_resume & ~want_end & (want_checkpoint | pending);
  wire take_any = take_init | take_resume | take_end | take_checkpoint;
  wire take_bist = open_for_command & ~take_any & ~pending & want_bist & mbist_mode;

  wire defer = want_checkpoint & ~take_checkpoint & ~command_active[2];
  wire ignored = invalid_edge | (want_init & ~take_init) | (want_resume & ~take_resume) | (want_end & ~take_end) |
                 (want_checkpoint & ~take_checkpoint & ~defer);

  // PROGRESS CONDITIONS
  wire all_done = &done_flags;
  wire all_idle = ingress_idle_in & expansion_idle_in & (&bank_idle_in);
  wire writes_done = port_idle_in & outstanding_zero_in;
  wire staged_done = port_idle_in & builder_idle_in & outstanding_zero_in;
  wire quiet_condition = ((state == S_DRAIN) & all_idle) |
                         ((state == S_SETTLE) & staged_done) |
                         ((state == S_FINAL) & writes_done);
  wire quiet_reached = quiet == QUIET_CYCLES;

  wire header_phase = table_beats[9];
  wire header_valid = read_valid & (state == S_HEADER);
  wire header_bad = read_error | (read_data[31:0] != HEADER_MAGIC);
  wire table_error = read_error & (state == S_READ);
  wire load_complete;
  wire finish = state == S_FINISH;
  wire flushing = command_active[1] | command_active[2];
  wire flush_start = (state == S_DRAIN) & quiet_reached & flushing;
  wire settle_end = (state == S_SETTLE) & quiet_reached;
  wire init_start = settle_end & command_active[0];
  wire save_start = settle_end & command_active[2];
  wire resume_start = settle_end & command_active[3];
  wire bist_launch = settle_end & bist_draining;
  wire bist_draining_next = take_bist | (bist_draining & ~bist_launch);
  wire op_launch = init_start | flush_start | save_start | header_valid;

  // STATE MACHINE
  always @(posedge clk) begin
    if (reset) begin
      state <= S_IDLE;
      op_start <= 1'b0;
      op_code <= 2'd0;
      builder_init <= 1'b0;
      close_start <= 1'b0;
      restore_load <= 1'b0;
    end else begin
      op_start <= 1'b0;
      builder_init <= 1'b0;
      close_start <= 1'b0;
      restore_load <= 1'b0;
      case (state)
        S_IDLE: begin
          if (take_init | take_resume | take_bist) begin
            state <= S_DRAIN;
          end else if (take_end | take_checkpoint) begin
            state <= state_valid ? S_DRAIN : S_FINISH;
          end
        end
        S_INIT: begin
          if (all_done) begin
            state <= S_FINISH;
          end
        end
        S_DRAIN: begin
          if (flush_start) begin
            state <= S_FLUSH;
            op_start <= 1'b1;
            op_code <= 2'd1;
            close_start <= 1'b1;
          end else if (quiet_reached) begin
            state <= S_SETTLE;
          end
        end
        S_FLUSH: begin
          if (closed & all_done) begin
            state <= S_SETTLE;
          end
        end
        S_SETTLE: begin
          if (init_start) begin
            state <= S_INIT;
            op_start <= 1'b1;
            op_code <= 2'd0;
            builder_init <= 1'b1;
          end else if (save_start) begin
            state <= S_SAVE;
            op_start <= 1'b1;
            op_code <= 2'd2;
          end else if (resume_start) begin
            state <= S_HEADER;
          end else if (bist_launch) begin
            state <= S_IDLE;
          end else if (settle_end) begin
            state <= S_FINISH;
          end
        end
        S_SAVE: begin
          if (header_sent & all_done) begin
            state <= S_FINAL;
          end
        end
        S_FINAL: begin
          if (quiet_reached) begin
            state <= S_FINISH;
          end
        end
        S_HEADER: begin
          if (header_valid) begin
            state <= S_READ;
            op_start <= 1'b1;
            op_code <= 2'd3;
            restore_load <= 1'b1;
          end
        end
        S_READ: begin
          if (load_complete & all_done) begin
            state <= S_FINISH;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      bist_wait <= 2'd0;
      bist_draining <= 1'b0;
      bist_launched <= 1'b0;
      quiet <= 3'd0;
      done_flags <= {BANKS{1'b0}};
      closed <= 1'b0;
      resume_error <= 1'b0;
      command_active <= 4'd0;
    end else begin
      pending <= (pending & ~take_checkpoint) | defer;
      if (take_bist) begin
        bist_draining <= 1'b1;
      end else if (bist_launch) begin
        bist_draining <= 1'b0;
      end
      // A drained start keeps sb_busy high until the controller's running
      // flag is seen, or for the three cycles of bist_wait if it refused.
      bist_launched <= bist_launch | (bist_launched & ~bist_running_in & (bist_wait != 2'd1));
      if ((want_bist & ~take_bist) | bist_launch) begin
        bist_wait <= 2'd3;
      end else if (bist_wait != 2'd0) begin
        bist_wait <= bist_wait - 2'd1;
      end
      if (quiet_condition & ~quiet_reached) begin
        quiet <= quiet + 3'd1;
      end else begin
        quiet <= 3'd0;
      end
      if (op_launch) begin
        done_flags <= {BANKS{1'b0}};
      end else begin
        done_flags <= done_flags | op_done_in;
      end
      if (flush_start) begin
        closed <= 1'b0;
      end else if (close_done_in) begin
        closed <= 1'b1;
      end
      if (take_resume) begin
        resume_error <= 1'b0;
      end else if ((header_valid & header_bad) | table_error) begin
        resume_error <= 1'b1;
      end
      if (take_any) begin
        command_active <= {take_resume, take_checkpoint, take_end, take_init};
      end else if (finish) begin
        command_active <= 4'd0;
      end
    end
  end

  // STATE-VALID FLAG AND SIDEBAND
  always @(posedge clk) begin
    if (reset) begin
      state_valid <= 1'b0;
      sb_busy <= 1'b0;
      sb_done <= 1'b0;
      accept_enable <= 1'b0;
      command_idle <= 1'b0;
      bist_start <= 1'b0;
      core_in_reset <= 1'b1;
    end else begin
      if (init_start | resume_start | (bist_running_in & ~bist_running_last)) begin
        state_valid <= 1'b0;
      end else if (finish) begin
        state_valid <= command_active[0] | (command_active[3] & ~resume_error);
      end
      sb_busy <= ~idle_state | take_any | pending | defer | bist_launched | bist_running_in;
      if (take_any) begin
        sb_done <= 1'b0;
      end else if (finish & command_active[2]) begin
        sb_done <= 1'b1;
      end
      accept_enable <= state_valid & idle_state & ~take_any & ~take_bist & ~pending & ~bist_busy;
      command_idle <= (command_active == 4'd0) & ~take_any & ~bist_draining_next;
      bist_start <= (want_bist & ~take_bist) | bist_launch;
      core_in_reset <= 1'b0;
    end
  end

  // EVENTS
  // An event set in the cycle of its clear stays set.
  wire [5:0] event_set;

  assign event_set[0] = finish;
  assign event_set[1] = write_error_in;
  assign event_set[2] = (header_valid & header_bad) | table_error;
  assign event_set[3] = |overflow_in;
  assign event_set[4] = ignored;
  assign event_set[5] = bist_running_last & ~bist_running_in;

  always @(posedge clk) begin
    if (reset) begin
      events <= 6'd0;
      sb_error <= 1'b0;
      sb_irq <= 1'b0;
    end else begin
      events <= (events & ~clear_edge) | event_set;
      sb_error <= events[1] | events[2];
      sb_irq <= |(events & irq_enable);
    end
  end

  // CAPTURED CONFIGURATION
  // The registers are sampled when the command is taken, and the frame
  // values replace the current ones only after the drain, because writes of
  // the old state may still be in flight until then.
  reg  [39:12] taken_heap_base;
  reg  [15:0]  taken_heap_share;
  reg  [39:12] taken_block_base;
  reg  [6:0]   taken_grid_width;
  reg  [5:0]   taken_grid_height;
  wire taken_clk;
  wire frame_clk;
  wire base_clk;
  wire grid_clk;

  clock_gate u_taken_gate (
    .clk         (clk),
    .enable      (take_init | take_resume),
    .test_enable (scan_en),
    .gated_clk   (taken_clk)
  );

  always @(posedge taken_clk) begin
    taken_heap_base <= register_heap_base;
    taken_heap_share <= register_heap_share;
    taken_block_base <= register_block_base;
    taken_grid_width <= register_grid_width;
    taken_grid_height <= register_grid_height;
  end

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (reset | init_start | resume_start),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (reset | take_init | take_resume),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always @(posedge frame_clk) begin
    if (reset) begin
      heap_base <= 28'd0;
      heap_share <= 16'd0;
      block_base <= 28'd0;
    end else begin
      heap_base <= taken_heap_base;
      heap_share <= taken_heap_share;
      block_base <= taken_block_base;
    end
  end

  always @(posedge base_clk) begin
    if (reset) begin
      checkpoint_base <= 28'd0;
    end else begin
      checkpoint_base <= register_checkpoint_base;
    end
  end

  // A resume takes its grid from the header beat.
  clock_gate u_grid_gate (
    .clk         (clk),
    .enable      (reset | init_start | header_valid),
    .test_enable (scan_en),
    .gated_clk   (grid_clk)
  );

  always @(posedge grid_clk) begin
    if (reset) begin
      grid_width <= 7'd0;
      grid_height <= 6'd0;
    end else if (init_start) begin
      grid_width <= taken_grid_width;
      grid_height <= taken_grid_height;
    end else begin
      grid_width <= read_data[230:224];
      grid_height <= read_data[237:232];
    end
  end

  // HEADER FIELDS
  // The same registers carry the header out at a checkpoint and back in at
  // a resume, where they restore the builder and the banks. A checkpoint
  // keeps the open primitive block open, so the builder's block number and
  // word count after the close are those of that block.
  wire header_clk;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (save_start | header_valid),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always @(posedge header_clk) begin
    if (header_valid) begin
      header_block <= read_data[55:32];
      header_words <= read_data[71:64];
    end else begin
      header_block <= block_number;
      header_words <= block_words;
    end
  end

  genvar b;
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : gen_taken
      always @(posedge header_clk) begin
        if (header_valid) begin
          header_taken[b*16 +: 16] <= read_data[(3+b)*32 +: 16];
        end else begin
          header_taken[b*16 +: 16] <= taken_blocks[b*16 +: 16];
        end
      end
    end
  endgenerate

  assign close_keep = command_active[2];
  assign restore_block = header_block;
  assign restore_words = header_words;
  assign restore_taken = header_taken;

  wire [127:0] header_taken_words;

  generate
    for (b = 0; b < 4; b = b + 1) begin : gen_header_word
      if (b < BANKS) begin : gen_bank_word
        assign header_taken_words[b*32 +: 32] = {16'd0, header_taken[b*16 +: 16]};
      end else begin : gen_empty_word
        assign header_taken_words[b*32 +: 32] = 32'd0;
      end
    end
  endgenerate

  wire [255:0] header_beat = {18'd0, grid_height, 1'b0, grid_width, header_taken_words, 24'd0, header_words,
                              8'd0, header_block, HEADER_MAGIC};

  // BURST ADDRESSES
  // Table bursts 0 to 31 lie at 512-byte steps from the base and the header
  // burst (index 32) at 16,384. A resume reads the header first.
  wire        resuming = command_active[3];
  wire        address_step = table_burst_grant | read_request;
  wire        address_load = address_step | save_start | take_resume;
  wire [5:0]  index_next = (resuming & burst_index[5]) ? 6'd0 : burst_index + 6'd1;
  wire [5:0]  index_load = address_step ? index_next : {take_resume, 5'd0};
  wire [39:12] address_base = take_resume ? register_checkpoint_base : checkpoint_base;
  wire        address_clk;

  always @(posedge clk) begin
    if (reset) begin
      burst_index <= 6'd0;
    end else if (address_load) begin
      burst_index <= index_load;
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always @(posedge address_clk) begin
    burst_address <= {address_base + {25'd0, index_load[5:3]}, index_load[2:0]};
  end

  // TABLE ASSEMBLY
  // Every bank streams its entries of each table beat, LANES of them, into
  // its own landing entries. A table beat takes one landing entry from each
  // bank, and entry k of bank b's group sits in lane k*BANKS + b.
  wire [BANKS-1:0] bank_has_beat;
  wire [255:0] table_assembled;
  wire         table_entries_pop = table_beat_pop & ~header_phase;

  generate
    for (b = 0; b < BANKS; b = b + 1) begin : gen_save
      reg  [SCW-1:0] count;
      reg  [SCW-1:0] credits_owed;
      reg            credit;
      wire [(SAVE_SLOTS+1)*GROUP-1:0] entries;
      wire [SCW-1:0] count_left = count - (table_entries_pop ? BEAT_ENTRIES : {SCW{1'b0}});
      wire [SCW-1:0] credits_due = credits_owed + (table_entries_pop ? BEAT_ENTRIES : {SCW{1'b0}});
      wire           credit_now = credits_due != {SCW{1'b0}};

      // The landing entries shift towards entry 0 as beats leave, so the
      // lanes of the next beat are always those of entry 0.
      genvar e;
      for (e = 0; e < SAVE_SLOTS; e = e + 1) begin : gen_entry
        reg  [GROUP-1:0] entry;
        wire        entry_clk;
        wire        entry_write = save_valid[b] & (count_left == e);

        clock_gate u_entry_gate (
          .clk         (clk),
          .enable      (entry_write | table_entries_pop),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always @(posedge entry_clk) begin
          entry <= entry_write ? save_entry[b*GROUP +: GROUP] : entries[(e+1)*GROUP +: GROUP];
        end

        assign entries[e*GROUP +: GROUP] = entry;
      end

      assign entries[SAVE_SLOTS*GROUP +: GROUP] = {GROUP{1'b0}};

      genvar k;
      for (k = 0; k < LANES; k = k + 1) begin : gen_lane
        assign table_assembled[(k*BANKS+b)*64 +: 64] = entries[k*64 +: 64];
      end

      assign bank_has_beat[b] = count >= BEAT_ENTRIES;
      assign save_credit[b] = credit;

      always @(posedge clk) begin
        if (reset) begin
          count <= {SCW{1'b0}};
          credits_owed <= {SCW{1'b0}};
          credit <= 1'b0;
        end else begin
          count <= count_left + {{(SCW-1){1'b0}}, save_valid[b]};
          credits_owed <= credits_due - {{(SCW-1){1'b0}}, credit_now};
          credit <= credit_now;
        end
      end

      always @(posedge clk) begin
        if (!reset) begin
          assert (!(save_valid[b] && count_left == SAVE_SLOTS));
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      table_beats <= 10'd0;
      header_sent <= 1'b0;
    end else if (save_start) begin
      table_beats <= 10'd0;
      header_sent <= 1'b0;
    end else if (table_beat_pop & header_phase) begin
      header_sent <= 1'b1;
    end else if (table_beat_pop) begin
      table_beats <= table_beats + 10'd1;
    end
  end

  // The memory port is the only writer while the table goes out, so a table
  // burst is granted before all its beats are in and they follow at the
  // rate of the save streams.
  assign table_burst_valid = (state == S_SAVE) & ~(burst_index[5] & burst_index[0]);
  assign table_burst_address = burst_address;
  assign table_burst_single = burst_index[5];
  assign table_beat_valid = (state == S_SAVE) & (header_phase ? ~header_sent : &bank_has_beat);
  assign table_beat_data = header_phase ? header_beat : table_assembled;

  // RESUME READS AND LOADS
  // At two banks a beat is handed on over two cycles, while the memory port
  // holds the read data.
  reg  [1:0]   load_phase;
  wire         load_step = (state == S_READ) & (read_valid | (load_phase != 2'd0));
  wire [1:0]   load_lane = load_phase;

  assign read_request = read_request_ready & (((state == S_HEADER) & ~header_requested) | ((state == S_READ) & ~burst_index[5]));
  assign read_address = burst_address;
  assign read_single = burst_index[5];
  assign load_complete = load_beats[9] & (load_phase == 2'd0);

  always @(posedge clk) begin
    if (reset) begin
      header_requested <= 1'b0;
      load_beats <= 10'd0;
      load_phase <= 2'd0;
      load_valid <= {BANKS{1'b0}};
    end else begin
      if (take_resume) begin
        header_requested <= 1'b0;
      end else if (read_request) begin
        header_requested <= 1'b1;
      end
      if (take_resume) begin
        load_beats <= 10'd0;
      end else if (read_valid & (state == S_READ)) begin
        load_beats <= load_beats + 10'd1;
      end
      if (load_step) begin
        load_phase <= (load_phase == LAST_LANE) ? 2'd0 : load_phase + 2'd1;
      end
      load_valid <= {BANKS{load_step}};
    end
  end

  generate
    for (b = 0; b < BANKS; b = b + 1) begin : gen_load
      reg  [63:0] entry;
      wire        entry_clk;

      clock_gate u_load_gate (
        .clk         (clk),
        .enable      (load_step),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= read_data[(load_lane*BANKS+b)*64 +: 64];
      end

      assign load_entry[b*64 +: 64] = entry;
    end
  endgenerate

endmodule
