package pbc_reference_pkg;

  // ERROR COUNT
  int unsigned error_count = 0;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0t ps: %s", $time, message);
  endfunction

  // TILE GEOMETRY
  // The bank count of the design under test, 4 unless +banks=2 says
  // otherwise. At two banks the bank is x[0] and the row bit y[0] joins the
  // bank-local index.
  int unsigned bank_count = 4;

  function automatic int unsigned tile_bank(int unsigned tile);
    if (bank_count == 2)
      return tile & 1;
    return (((tile >> 6) & 1) << 1) | (tile & 1);
  endfunction

  function automatic int unsigned tile_local(int unsigned tile);
    if (bank_count == 2)
      return (((tile >> 6) & 31) << 5) | ((tile >> 1) & 31);
    return (((tile >> 7) & 15) << 5) | ((tile >> 1) & 31);
  endfunction

  // A table beat holds 4 / bank_count entries of each bank; entry k of a
  // bank's group lies in lane k * bank_count + bank.
  function automatic int unsigned table_beat(int unsigned tile);
    return tile_local(tile) / (4 / bank_count);
  endfunction

  function automatic int unsigned table_lane(int unsigned tile);
    return (tile_local(tile) % (4 / bank_count)) * bank_count + tile_bank(tile);
  endfunction

  // MEMORY IMAGE
  // Sparse L2 contents in 32-byte beats, keyed by address bits 39:5. Each
  // written beat remembers the frame that wrote it last, so that the image
  // check of one frame can find writes that no list, block or buffer explains.
  class memory_image;
    bit [255:0] beats [longint unsigned];
    int writer [longint unsigned];

    function bit [255:0] read(longint unsigned key);
      if (beats.exists(key))
        return beats[key];
      return '0;
    endfunction

    function bit written_by(longint unsigned key, int frame);
      return writer.exists(key) && writer[key] == frame;
    endfunction

    function void write(longint unsigned key, bit [255:0] data, bit [31:0] strobe, int frame);
      bit [255:0] merged;
      if (strobe == 0)
        return;
      merged = read(key);
      for (int b = 0; b < 32; b++)
        if (strobe[b])
          merged[8*b +: 8] = data[8*b +: 8];
      beats[key] = merged;
      writer[key] = frame;
    endfunction

    function void poke_word(longint unsigned address, int word, bit [31:0] value);
      bit [255:0] beat;
      beat = read(address >> 5);
      beat[32*word +: 32] = value;
      beats[address >> 5] = beat;
    endfunction
  endclass

  // REFERENCE MODEL
  // One frame of binning: the tile lists, the primitive blocks and the
  // checkpoint buffers it wrote. Lists are kept as their entries and the
  // sizes of their data lines in list order; block numbers of overflow
  // blocks are not predicted, only their bank, range and single use.
  class pbc_reference;
    int frame;

    // configuration taken by frame init or resume
    int unsigned grid_width;
    int unsigned grid_height;
    int unsigned heap_share;
    longint unsigned heap_base;
    longint unsigned block_base;

    // tiles
    int unsigned count [2048];
    bit overflowed [2048];
    bit [31:0] stored [2048][$];
    int unsigned line_size [2048][$];

    // combining lines of each bank, direct-mapped by bank-local index bits 5:0
    int line_owner [4][64];
    bit line_full [4][64];                // seven entries, may still be held (parked)
    int unsigned taken [4];

    // primitive blocks
    // The open block keeps every word it has taken. Words below first_word
    // were written before a checkpoint, and no later write may touch them.
    // block_beats holds the beats that the frame must have written, with
    // the halves of each beat that its writes defined.
    int unsigned block_number;
    int unsigned first_word;
    bit [127:0] open_words [$];
    int unsigned blocks_closed;
    bit [255:0] block_beats [longint unsigned];
    bit [1:0] block_halves [longint unsigned];

    // checkpoint buffers written in this frame
    longint unsigned buffer_bases [$];

    // traffic counts
    longint unsigned records;
    longint unsigned tile_updates;
    longint unsigned words;
    longint unsigned full_lines;
    longint unsigned evicted_lines;
    longint unsigned link_lines;
    longint unsigned overflow_events;

    function new(int frame_number);
      frame = frame_number;
    endfunction

    // FRAME INIT
    function void frame_init(int unsigned width, int unsigned height, longint unsigned heap,
                             int unsigned share, longint unsigned blocks);
      grid_width = width;
      grid_height = height;
      heap_base = heap;
      heap_share = share;
      block_base = blocks;
      for (int t = 0; t < 2048; t++) begin
        count[t] = 0;
        overflowed[t] = 0;
        stored[t].delete();
        line_size[t].delete();
      end
      for (int b = 0; b < 4; b++) begin
        taken[b] = 0;
        for (int l = 0; l < 64; l++) begin
          line_owner[b][l] = -1;
          line_full[b][l] = 0;
        end
      end
      block_number = 0;
      first_word = 0;
      open_words.delete();
      blocks_closed = 0;
      block_beats.delete();
      block_halves.delete();
      buffer_bases.delete();
      records = 0;
      tile_updates = 0;
      words = 0;
      full_lines = 0;
      evicted_lines = 0;
      link_lines = 0;
      overflow_events = 0;
    endfunction

    // TILE UPDATES
    function void update_tile(int unsigned tile, bit [31:0] entry);
      int unsigned bank;
      int unsigned line;
      int owner;
      int unsigned index;
      bank = tile_bank(tile);
      line = tile_local(tile) & 63;
      owner = line_owner[bank][line];
      count[tile]++;
      tile_updates++;

      // hit on the tile's own line, unless it is full
      if (owner == int'(tile) && !line_full[bank][line]) begin
        index = line_size[tile].size() - 1;
        stored[tile].push_back(entry);
        line_size[tile][index] = line_size[tile][index] + 1;
        if (line_size[tile][index] == 7) begin
          line_full[bank][line] = 1;
          full_lines++;
        end
        return;
      end

      // An overflowed tile has no line to open, so it leaves the combining
      // line to its owner and the entry is only counted. A full line that
      // the tile holds itself stays held.
      if (overflowed[tile])
        return;

      if (owner >= 0 && !line_full[bank][line])
        evicted_lines++;

      // open a line at the tail; taking the last data slot of a block takes
      // the next block at once, or marks the list overflowed
      index = line_size[tile].size();
      line_size[tile].push_back(1);
      stored[tile].push_back(entry);
      line_owner[bank][line] = tile;
      line_full[bank][line] = 0;
      if (index % 15 == 14) begin
        if (taken[bank] < heap_share) begin
          taken[bank]++;
          link_lines++;
        end else begin
          overflowed[tile] = 1;
          overflow_events++;
        end
      end
    endfunction

    function void accept_record(bit [127:0] record);
      int unsigned x;
      int unsigned y;
      int unsigned width;
      int unsigned height;
      x = record[37:32];
      y = record[42:38];
      width = record[43] ? 2 : 1;
      height = record[44] ? 2 : 1;
      records++;
      for (int dy = 0; dy < height; dy++)
        for (int dx = 0; dx < width; dx++)
          if (x + dx < grid_width && y + dy < grid_height)
            update_tile(64 * (y + dy) + x + dx, record[31:0]);
    endfunction

    // VERTEX WORDS
    // Writes words first_word to the last taken of the open block. A beat
    // whose lower word lies below first_word is written on its upper half
    // alone, and a half-filled last beat carries a zero upper word.
    function void write_open_words();
      int unsigned size;
      size = open_words.size();
      if (size <= first_word)
        return;
      for (int i = first_word / 2; i < (size + 1) / 2; i++) begin
        longint unsigned key;
        bit [255:0] beat;
        bit [1:0] halves;
        key = (block_base + 4096 * longint'(block_number) + 32 * i) >> 5;
        beat = block_beats.exists(key) ? block_beats[key] : '0;
        halves = block_halves.exists(key) ? block_halves[key] : 2'b00;
        if (2 * i >= first_word) begin
          beat[127:0] = open_words[2 * i];
          halves[0] = 1;
        end
        beat[255:128] = 2 * i + 1 < size ? open_words[2 * i + 1] : 128'd0;
        halves[1] = 1;
        block_beats[key] = beat;
        block_halves[key] = halves;
      end
      first_word = size;
    endfunction

    function void close_block();
      write_open_words();
      open_words.delete();
      first_word = 0;
      blocks_closed++;
      block_number++;
    endfunction

    function void accept_word(bit [127:0] word);
      words++;
      open_words.push_back(word);
      if (open_words.size() == 256)
        close_block();
    endfunction

    function void release_lines();
      for (int b = 0; b < 4; b++)
        for (int l = 0; l < 64; l++) begin
          line_owner[b][l] = -1;
          line_full[b][l] = 0;
        end
    endfunction

    // Data lines of a tile that must have been written by now: all but the
    // one that the tile still holds. A held full line has been written as
    // well if no other line of its bank waited when it filled.
    function int unsigned lines_written(int unsigned tile);
      int unsigned lines;
      lines = line_size[tile].size();
      if (lines > 0 && line_owner[tile_bank(tile)][tile_local(tile) & 63] == int'(tile))
        lines--;
      return lines;
    endfunction

    // FRAME END AND CHECKPOINT
    // Both write every held line. A frame end closes the open block, and a
    // checkpoint writes its words but keeps it open for the resume.
    function void frame_end();
      release_lines();
      if (open_words.size() > 0)
        close_block();
    endfunction

    function void checkpoint();
      release_lines();
      write_open_words();
    endfunction

    // The resumed block goes on at the word after the last one saved, in
    // the primitive block base that the resume took.
    function void resume(longint unsigned heap, int unsigned share, longint unsigned blocks);
      heap_base = heap;
      heap_share = share;
      block_base = blocks;
      release_lines();
      first_word = open_words.size();
    endfunction

    // Beat of the resumed block whose lower word was saved before, or -1.
    function longint resumed_half_beat();
      if (first_word % 2 == 0)
        return -1;
      return (block_base + 4096 * longint'(block_number) + 32 * (first_word / 2)) >> 5;
    endfunction

    function int unsigned stored_entries();
      int unsigned total = 0;
      for (int t = 0; t < 2048; t++)
        total += stored[t].size();
      return total;
    endfunction

    // LIST CHECK
    // Walks the list of every tile of the grid from line 0 of its first
    // block, and returns the slot of its terminator, which the pointer table
    // must hold. A tile with no entry must have a terminator in line 0.
    function int unsigned check_lists(memory_image memory, ref bit claimed [longint unsigned],
                                      ref int unsigned tail [2048]);
      int unsigned failures = 0;
      bit used [int unsigned];
      for (int t = 0; t < 2048; t++) begin
        tail[t] = 16 * t;
        if (t % 64 < grid_width && t / 64 < grid_height) begin
          if (!walk_list(memory, t, claimed, used, tail[t]))
            failures++;
        end else if (count[t] != 0) begin
          failures++;
          report_error($sformatf("frame %0d tile %0d outside the grid has %0d entries", frame, t, count[t]));
        end
      end
      return failures;
    endfunction

    function bit walk_list(memory_image memory, int unsigned tile, ref bit claimed [longint unsigned],
                           ref bit used [int unsigned], ref int unsigned tail);
      int unsigned bank;
      int unsigned tag;
      int unsigned slot;
      int unsigned line;
      int unsigned entry;
      int unsigned steps;
      longint unsigned key;
      bit [255:0] beat;
      int unsigned kind;
      int unsigned size;
      string where;
      bank = tile_bank(tile);
      tag = tile_local(tile) >> 6;
      slot = 16 * tile;
      line = 0;
      entry = 0;
      steps = 0;
      forever begin
        key = (heap_base >> 5) + slot;
        beat = memory.read(key);
        kind = beat[31:30];
        where = $sformatf("frame %0d tile %0d (x %0d, y %0d) slot 0x%0h", frame, tile, tile % 64, tile / 64, slot);
        if (!memory.written_by(key, frame)) begin
          if (line_size[tile].size() == 0)
            report_error($sformatf("%s: no terminator in line 0 of a tile with no entry", where));
          else
            report_error($sformatf("%s: line %0d of the list was never written", where, line));
          return 0;
        end
        claimed[key] = 1;
        if (++steps > 4096) begin
          report_error($sformatf("%s: the list does not end", where));
          return 0;
        end

        // link slot: a link line, or the terminator of an overflowed list
        if (slot % 16 == 15 && !(line == line_size[tile].size() && overflowed[tile])) begin
          int unsigned next;
          int unsigned block;
          next = beat[23:0];
          block = next / 16;
          if (kind != 2 || beat[29:27] != 0 || beat[255:32] != 0) begin
            report_error($sformatf("%s: link line expected, found header 0x%08h", where, beat[31:0]));
            return 0;
          end
          if (next % 16 != 0 || block < 2048 || (block - 2048) % bank_count != bank ||
              (block - 2048) / bank_count >= heap_share) begin
            report_error($sformatf("%s: link to block %0d, outside the share of bank %0d", where, block, bank));
            return 0;
          end
          if (used.exists(block)) begin
            report_error($sformatf("%s: link to block %0d, which another list already uses", where, block));
            return 0;
          end
          used[block] = 1;
          slot = next;
          continue;
        end

        // terminator after the last data line
        if (line == line_size[tile].size()) begin
          if (beat[31:0] != {2'd3, 3'd0, tag[2:0], slot[23:0]} || beat[255:32] != 0) begin
            report_error($sformatf("%s: terminator 0x%08h expected after %0d lines, found header 0x%08h",
                                   where, {2'd3, 3'd0, tag[2:0], slot[23:0]}, line, beat[31:0]));
            return 0;
          end
          tail = slot;
          return 1;
        end

        // data line
        size = line_size[tile][line];
        if (beat[31:0] != {2'd1, size[2:0], tag[2:0], slot[23:0]}) begin
          report_error($sformatf("%s: data line %0d header 0x%08h expected, found 0x%08h",
                                 where, line, {2'd1, size[2:0], tag[2:0], slot[23:0]}, beat[31:0]));
          return 0;
        end
        for (int w = 1; w < 8; w++) begin
          bit [31:0] expected;
          expected = w <= size ? stored[tile][entry + w - 1] : 32'd0;
          if (beat[32*w +: 32] != expected) begin
            report_error($sformatf("%s: data line %0d word %0d is 0x%08h, expected 0x%08h",
                                   where, line, w, beat[32*w +: 32], expected));
            return 0;
          end
        end
        entry += size;
        line++;
        slot++;
      end
    endfunction

    // PRIMITIVE BLOCK CHECK
    function int unsigned check_blocks(memory_image memory, ref bit claimed [longint unsigned]);
      int unsigned failures = 0;
      foreach (block_beats[key]) begin
        bit [255:0] found;
        bit [255:0] mask;
        found = memory.read(key);
        mask = {{128{block_halves[key][1]}}, {128{block_halves[key][0]}}};
        claimed[key] = 1;
        if (!memory.written_by(key, frame) || (found & mask) != (block_beats[key] & mask)) begin
          failures++;
          if (failures <= 8)
            report_error($sformatf("frame %0d primitive block beat at 0x%010h: %s%s", frame, key << 5,
                                   !memory.written_by(key, frame) ? "never written" :
                                   (found[127:0] & mask[127:0]) != (block_beats[key][127:0] & mask[127:0]) ?
                                   "wrong lower word" : "wrong upper word",
                                   block_halves[key] == 2'b10 ? " (upper half written alone)" : ""));
        end
      end
      return failures;
    endfunction

    // CHECKPOINT BUFFER CHECK
    function int unsigned check_buffer(memory_image memory, longint unsigned base, ref bit claimed [longint unsigned],
                                       ref int unsigned tail [2048]);
      int unsigned failures = 0;
      bit [255:0] header;
      bit [255:0] expected;
      for (int t = 0; t < 2048; t++) begin
        longint unsigned key;
        bit [63:0] entry;
        bit [63:0] want;
        key = (base >> 5) + table_beat(t);
        entry = memory.read(key) >> (64 * table_lane(t));
        want = {count[t], 7'd0, overflowed[t], tail[t][23:0]};
        if (!memory.written_by(key, frame) || entry != want) begin
          failures++;
          report_error($sformatf("frame %0d pointer entry of tile %0d (x %0d, y %0d): 0x%016h, expected 0x%016h (count %0d, overflowed %0d, tail 0x%0h)",
                                 frame, t, t % 64, t / 64, entry, want, count[t], overflowed[t], tail[t]));
        end
      end
      for (int j = 0; j < 512; j++)
        claimed[(base >> 5) + j] = 1;
      claimed[(base >> 5) + 512] = 1;
      header = memory.read((base >> 5) + 512);
      expected = '0;
      expected[31:0] = 32'h50424331;
      expected[63:32] = block_number;
      expected[95:64] = open_words.size();
      for (int b = 0; b < 4; b++)
        expected[32 * (3 + b) +: 32] = taken[b];
      expected[255:224] = {18'd0, grid_height[5:0], 1'b0, grid_width[6:0]};
      if (!memory.written_by((base >> 5) + 512, frame) || header != expected) begin
        failures++;
        report_error($sformatf("frame %0d checkpoint header at 0x%010h: %064h, expected %064h", frame, base + 16384,
                               header, expected));
      end
      return failures;
    endfunction

    // STRAY WRITES
    function int unsigned check_strays(memory_image memory, ref bit claimed [longint unsigned]);
      int unsigned failures = 0;
      foreach (memory.writer[key])
        if (memory.writer[key] == frame && !claimed.exists(key)) begin
          failures++;
          if (failures <= 8)
            report_error($sformatf("frame %0d wrote 0x%010h, which no list, block or checkpoint buffer holds",
                                   frame, key << 5));
        end
      return failures;
    endfunction

    // WHOLE IMAGE
    // After frame end, and after a checkpoint with the buffer it just wrote.
    function int unsigned check_image(memory_image memory, bit with_buffer, longint unsigned buffer_base);
      bit claimed [longint unsigned];
      int unsigned tail [2048];
      int unsigned failures;
      failures = check_lists(memory, claimed, tail);
      failures += check_blocks(memory, claimed);
      if (with_buffer) begin
        failures += check_buffer(memory, buffer_base, claimed, tail);
        buffer_bases.push_back(buffer_base);
      end
      foreach (buffer_bases[i])
        for (int j = 0; j <= 512; j++)
          claimed[(buffer_bases[i] >> 5) + j] = 1;
      failures += check_strays(memory, claimed);
      return failures;
    endfunction
  endclass

endpackage
