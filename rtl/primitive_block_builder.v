// Packs vertex words into double-buffered 4 KB primitive blocks and stages their write bursts.
module primitive_block_builder (
  input              clk,
  input              reset,
  input              scan_en,

  input              word_valid,
  input  [127:0]     word_data,
  output reg         word_ready,

  input  [39:12]     block_base,
  input              init,
  input              close_start,
  input              close_keep,       // with close_start: the block stays open
  input              restore_load,
  input  [23:0]      restore_block,
  input  [7:0]       restore_words,
  output reg         close_done,
  output reg         idle,
  output reg [23:0]  block_number,
  output reg [7:0]   block_words,

  output             burst_valid,
  output [39:5]      burst_address,
  output [1:0]       burst_length,     // beats less one
  output [255:0]     beat_data,
  output             beat_low_strobe,  // 0: the beat's lower word is not written
  input              burst_grant,
  input              beat_pop,

  input  [7:0]       bist_control,
  output [1:0]       bist_done,
  output [1:0]       bist_fail
);

  // DECLARATIONS
  reg          open_buffer;
  reg          pending;                // a full buffer waits for the drain engine
  reg          close_wait;
  reg          closing;
  reg          keep_block;
  reg  [7:0]   first_word;             // first word of the open block that this context writes
  reg          block_empty;            // no word since first_word

  reg          drain_active;
  reg          drain_buffer;
  reg  [23:0]  drain_block;
  reg  [7:0]   drain_index;
  reg  [7:0]   drain_last;

  reg          read_valid;             // macro data of a drain read are out
  reg          read_buffer;
  reg          read_slot;
  reg  [2:0]   read_word;
  reg          read_final;

  reg  [1:0]   staged;
  reg          fill_slot;
  reg  [2:0]   fill_word;
  reg  [2:0]   fill_start;             // group offset of the burst's first word
  reg          grant_slot;
  reg          pop_slot;
  reg  [1:0]   pop_beat;
  wire [5:0]   slot_last;              // last word index of each staged burst
  wire [69:0]  slot_address;
  wire [1:0]   slot_low_off;

  wire [255:0] macro_rdata;
  wire [1:0]   pop_length;

  // FILL AND SWAP
  // A buffer swaps as soon as its 256th word is written. The drain then
  // reads the full buffer once a cycle, which equals the fill rate, so the
  // other buffer is free again by the time it fills. A block restored by a
  // resume starts at its first word. The checkpoint has written the words
  // below it, and the buffer no longer holds them, so they are never drained.
  wire word_fire = word_valid & word_ready;
  wire block_full = word_fire & (block_words == 8'd255);

  wire read_fire = drain_active & ~staged[fill_slot];
  wire drain_end = read_fire & (drain_index == drain_last);
  wire drain_free = ~drain_active | drain_end;

  wire staging_empty = ~read_valid & (staged == 2'b00);
  wire close_ready = close_wait & ~drain_active & ~pending & staging_empty;
  wire close_empty = close_ready & block_empty;
  wire close_drain = close_ready & ~block_empty;
  wire close_finish = closing & ~drain_active & staging_empty;
  wire block_close = (close_empty | close_finish) & ~keep_block;
  wire block_step = block_full | (block_close & (block_words != 8'd0));

  wire full_start = drain_free & (block_full | pending);
  wire drain_start = full_start | close_drain;

  wire open_buffer_next = block_full ? ~open_buffer : open_buffer;
  wire drain_active_next = drain_start | (drain_active & ~drain_end);
  wire drain_buffer_next = full_start ? (open_buffer ^ pending) : (close_drain ? open_buffer : drain_buffer);
  wire close_wait_next = (close_wait & ~close_ready) | close_start;
  wire closing_next = (closing & ~close_finish) | close_drain;
  wire blocked_next = (drain_active_next & (drain_buffer_next == open_buffer_next)) | close_wait_next | closing_next;

  always @(posedge clk) begin
    if (reset) begin
      open_buffer <= 1'b0;
      pending <= 1'b0;
      close_wait <= 1'b0;
      closing <= 1'b0;
      keep_block <= 1'b0;
      close_done <= 1'b0;
      drain_active <= 1'b0;
      word_ready <= 1'b0;
      block_number <= 24'd0;
      block_words <= 8'd0;
      first_word <= 8'd0;
      block_empty <= 1'b1;
    end else begin
      open_buffer <= open_buffer_next;
      pending <= (block_full | pending) & ~drain_free & ~init & ~restore_load;
      close_wait <= close_wait_next;
      closing <= closing_next;
      if (close_start) begin
        keep_block <= close_keep;
      end
      close_done <= close_empty | close_finish;
      drain_active <= drain_active_next;
      word_ready <= ~blocked_next;
      if (init) begin
        block_number <= 24'd0;
      end else if (restore_load) begin
        block_number <= restore_block;
      end else if (block_step) begin
        block_number <= block_number + 24'd1;
      end
      if (init | block_close) begin
        block_words <= 8'd0;
      end else if (restore_load) begin
        block_words <= restore_words;
      end else if (word_fire) begin
        block_words <= block_words + 8'd1;
      end
      if (init | block_full | block_close) begin
        first_word <= 8'd0;
      end else if (restore_load) begin
        first_word <= restore_words;
      end
      if (init | restore_load | block_full | block_close) begin
        block_empty <= 1'b1;
      end else if (word_fire) begin
        block_empty <= 1'b0;
      end
    end
  end

  // DRAIN ENGINE
  // A pending buffer was filled before the last block number step, so its
  // block is one below the current one. Its first word is 0, because only
  // the block restored by a resume starts higher, and that one fills while
  // the drain engine is free. first_word therefore holds the start of every
  // block that a drain begins.
  always @(posedge clk) begin
    if (drain_start) begin
      drain_buffer <= drain_buffer_next;
      drain_index <= first_word;
      drain_last <= close_drain ? block_words - 8'd1 : 8'd255;
    end else if (read_fire) begin
      drain_index <= drain_index + 8'd1;
    end
    if (close_drain | (full_start & ~pending)) begin
      drain_block <= block_number;
    end else if (full_start) begin
      drain_block <= block_number - 24'd1;
    end
  end

  // STAGING FIFO
  // Two bursts of four beats, each within one aligned group of eight words.
  // A burst is offered once its last word is in. The first burst of a drain
  // starts at the beat that holds the first word, which sits in the upper
  // half of that beat when its index is odd, and the last burst of a closed
  // block may be short.
  wire burst_final = read_fire & ((drain_index[2:0] == 3'd7) | drain_end);
  wire [39:12] block_high = block_base + {4'd0, drain_block};

  always @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      staged <= 2'b00;
      fill_slot <= 1'b0;
      fill_word <= 3'd0;
      fill_start <= 3'd0;
      grant_slot <= 1'b0;
      pop_slot <= 1'b0;
      pop_beat <= 2'd0;
    end else begin
      read_valid <= read_fire;
      if (read_valid & read_final) begin
        staged[read_slot] <= 1'b1;
      end
      if (beat_pop & (pop_beat == pop_length)) begin
        staged[pop_slot] <= 1'b0;
        pop_slot <= ~pop_slot;
        pop_beat <= 2'd0;
      end else if (beat_pop) begin
        pop_beat <= pop_beat + 2'd1;
      end
      if (burst_final) begin
        fill_slot <= ~fill_slot;
      end
      if (drain_start) begin
        fill_word <= {2'd0, first_word[0]};
        fill_start <= first_word[2:0];
      end else if (burst_final) begin
        fill_word <= 3'd0;
        fill_start <= 3'd0;
      end else if (read_fire) begin
        fill_word <= fill_word + 3'd1;
      end
      if (burst_grant) begin
        grant_slot <= ~grant_slot;
      end
    end
  end

  always @(posedge clk) begin
    read_buffer <= drain_buffer;
    read_slot <= fill_slot;
    read_word <= fill_word;
    read_final <= burst_final;
  end

  genvar s;
  generate
    for (s = 0; s < 2; s = s + 1) begin : gen_slot
      reg  [2:0]  last;
      reg  [39:5] address;
      reg         low_off;
      wire        tag_clk;

      clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (burst_final & (fill_slot == s)),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
      );

      always @(posedge tag_clk) begin
        last <= fill_word;
        address <= {block_high, drain_index[7:3], fill_start[2:1]};
        low_off <= fill_start[0];
      end

      assign slot_last[s*3 +: 3] = last;
      assign slot_address[s*35 +: 35] = address;
      assign slot_low_off[s] = low_off;
    end
  endgenerate

  wire [127:0] drain_word = read_buffer ? macro_rdata[255:128] : macro_rdata[127:0];
  wire [16*128-1:0] stage_flat;

  genvar w;
  generate
    for (w = 0; w < 16; w = w + 1) begin : gen_stage
      reg  [127:0] word;
      wire         word_clk;

      clock_gate u_word_gate (
        .clk         (clk),
        .enable      (read_valid & ({read_slot, read_word} == w)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always @(posedge word_clk) begin
        word <= drain_word;
      end

      assign stage_flat[w*128 +: 128] = word;
    end
  endgenerate

  // BURST OFFER
  // A half-filled last beat carries zero in its upper word. A first beat that
  // starts on an odd word has its lower strobes off.
  wire [2:0]   pop_last = slot_last[pop_slot*3 +: 3];
  assign pop_length = pop_last[2:1];
  wire [3:0]   low_index = {pop_slot, pop_beat, 1'b0};
  wire [3:0]   high_index = {pop_slot, pop_beat, 1'b1};
  wire [127:0] beat_low = stage_flat[low_index*128 +: 128];
  wire [127:0] beat_high = stage_flat[high_index*128 +: 128];
  wire         high_valid = (pop_beat != pop_length) | pop_last[0];

  assign burst_valid = staged[grant_slot];
  assign burst_address = slot_address[grant_slot*35 +: 35];
  assign burst_length = slot_last[grant_slot*3+1 +: 2];
  assign beat_data = {beat_high & {128{high_valid}}, beat_low};
  assign beat_low_strobe = ~(slot_low_off[pop_slot] & (pop_beat == 2'd0));

  // BUFFER MACROS
  wire [1:0]  buffer_write;
  wire [1:0]  buffer_read;
  wire [1:0]  buffer_ce;
  wire [15:0] buffer_addr;

  genvar m;
  generate
    for (m = 0; m < 2; m = m + 1) begin : gen_port
      assign buffer_write[m] = word_fire & (open_buffer == m);
      assign buffer_read[m] = read_fire & (drain_buffer == m);
      assign buffer_ce[m] = buffer_write[m] | buffer_read[m];
      assign buffer_addr[m*8 +: 8] = buffer_write[m] ? block_words : drain_index;
    end
  endgenerate

  sram_256x128 u_block_sram [1:0] (
    .clk          (clk),
    .reset        (reset),
    .ce           (buffer_ce),
    .we           (buffer_write),
    .addr         (buffer_addr),
    .wdata        (word_data),
    .rdata        (macro_rdata),
    .bist_control (bist_control),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // STATUS
  always @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= ~drain_active & ~pending & staging_empty & ~close_wait & ~closing;
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(word_fire && drain_active && drain_buffer == open_buffer));
      assert (!(block_full && pending));
      assert (!(block_full && !drain_free && first_word != 8'd0));
      assert (!(word_fire && block_words < first_word));
      assert (!(burst_grant && !burst_valid));
    end
  end

endmodule
