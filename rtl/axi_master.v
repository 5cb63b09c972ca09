// AXI4 memory port with the write burst arbiter, the pin registers and the link tracker.
module axi_master #(
  parameter BANKS = 4,
  parameter PORT_LINE_SLOTS = 2
) (
  input                    clk,
  input                    reset,
  input                    scan_en,

  input                    m_axi_aresetn,
  output reg               link_reset,
  output reg               link_idle,

  output [3:0]             m_axi_awid,
  output [39:0]            m_axi_awaddr,
  output [7:0]             m_axi_awlen,
  output [2:0]             m_axi_awsize,
  output [1:0]             m_axi_awburst,
  output                   m_axi_awvalid,
  input                    m_axi_awready,
  output [255:0]           m_axi_wdata,
  output [31:0]            m_axi_wstrb,
  output                   m_axi_wlast,
  output                   m_axi_wvalid,
  input                    m_axi_wready,
  input  [1:0]             m_axi_bresp,
  input                    m_axi_bvalid,
  output                   m_axi_bready,
  output [3:0]             m_axi_arid,
  output [39:0]            m_axi_araddr,
  output [7:0]             m_axi_arlen,
  output [2:0]             m_axi_arsize,
  output [1:0]             m_axi_arburst,
  output                   m_axi_arvalid,
  input                    m_axi_arready,
  input  [255:0]           m_axi_rdata,
  input  [1:0]             m_axi_rresp,
  input                    m_axi_rvalid,
  output                   m_axi_rready,

  input  [39:12]           heap_base,

  input                    builder_burst_valid,
  input  [39:5]            builder_burst_address,
  input  [1:0]             builder_burst_length,  // beats less one
  input  [255:0]           builder_beat_data,
  input                    builder_beat_low_strobe,
  output                   builder_burst_grant,
  output                   builder_beat_pop,

  input  [BANKS-1:0]       line_valid,
  input  [BANKS*24-1:0]    line_slot,
  input  [BANKS*256-1:0]   line_data,
  output [BANKS-1:0]       line_credit,
  input  [BANKS*4-1:0]     line_backlog,

  input                    table_burst_valid,
  input  [39:9]            table_burst_address,
  input                    table_burst_single,    // header beat
  input                    table_beat_valid,
  input  [255:0]           table_beat_data,
  output                   table_burst_grant,
  output                   table_beat_pop,

  input                    read_request,
  input  [39:9]            read_address,
  input                    read_single,
  output                   read_request_ready,
  output                   read_valid,
  output [255:0]           read_data,
  output                   read_error,

  output reg               outstanding_zero,
  output reg               write_error,
  output reg               idle
);

  localparam PW = (PORT_LINE_SLOTS > 1) ? $clog2(PORT_LINE_SLOTS) : 1;
  localparam integer LAST_SLOT = PORT_LINE_SLOTS - 1;
  localparam [PW-1:0] LAST_ENTRY = LAST_SLOT[PW-1:0];
  localparam BW = $clog2(BANKS);
  localparam SW = $clog2(BANKS + 2);
  localparam [SW-1:0] SOURCE_BUILDER = 0;
  localparam [SW-1:0] SOURCE_TABLE = 1;

  // LINK RESET
  // The pin register resets the link tracker. The valid outputs also take
  // the pin itself, so that they are low from the first edge of a link reset.
  always @(posedge clk) begin
    link_reset <= ~m_axi_aresetn;
  end

  wire link_down = link_reset | ~m_axi_aresetn;

  // DECLARATIONS
  reg          aw_main_valid;
  reg          aw_skid_valid;
  reg  [39:5]  aw_main_address;
  reg  [3:0]   aw_main_length;
  reg  [39:5]  aw_skid_address;
  reg  [3:0]   aw_skid_length;

  reg          w_main_valid;
  reg          w_skid_valid;
  reg  [255:0] w_main_data;
  reg  [1:0]   w_main_strobe;            // upper, lower 16 bytes
  reg          w_main_last;
  reg  [255:0] w_skid_data;
  reg  [1:0]   w_skid_strobe;
  reg          w_skid_last;
  reg  [4:0]   w_owed;                   // beats still owed for the granted burst
  reg  [SW-1:0] w_source;

  reg          ar_valid;
  reg  [39:9]  ar_address;
  reg          ar_single;

  reg          aw_accepted;
  reg          ar_accepted;
  reg          ar_accepted_single;
  reg  [11:0]  write_count;
  reg  [9:0]   read_count;
  reg          b_valid;
  reg          b_error;
  reg          r_valid;
  reg          r_error;
  reg  [255:0] r_data;
  reg          b_ready;
  reg          r_ready;

  reg  [BW-1:0] round_robin;
  reg  [BANKS*4-1:0] backlog;             // each bank's write-out lines, two cycles old

  wire [BANKS-1:0]     bank_candidate;
  wire [BANKS*35-1:0]  bank_address;
  wire [BANKS*256-1:0] bank_head_data;
  wire [BANKS-1:0]     bank_pop;
  wire [BANKS-1:0]     landing_busy;

  // ARBITER
  // A burst is granted only when its AW fits in the AW stage and the W
  // streamer is free in the next cycle, so W beats follow the AW order and
  // back-to-back bursts leave no gap on the W channel.
  wire         w_push;
  wire         streamer_free = (w_owed == 5'd0) | ((w_owed == 5'd1) & w_push);
  // No burst is granted once write_count reaches 4,092. A grant needs the AW
  // skid register empty, so with the pin register, the accepted register and
  // the new grant at most three AWs are not yet counted, and the count never
  // goes beyond 4,094: it cannot wrap, however long the L2 holds its responses.
  reg          write_count_high;
  wire         grant_open = ~reset & ~aw_skid_valid & streamer_free & ~write_count_high;

  assign builder_burst_grant = grant_open & builder_burst_valid;
  assign table_burst_grant = grant_open & ~builder_burst_valid & table_burst_valid;

  wire         bank_turn = grant_open & ~builder_burst_valid & ~table_burst_valid;

  // Banks with the longest backlog go first, in turn among equals. In round
  // robin alone one bank could fill while the others still had room.
  always @(posedge clk) begin
    if (reset) begin
      backlog <= {(BANKS*4){1'b0}};
    end else begin
      backlog <= line_backlog;
    end
  end

  reg  [3:0]   longest;
  integer      n;

  always @(*) begin
    longest = 4'd0;
    for (n = 0; n < BANKS; n = n + 1) begin
      if (bank_candidate[n] & (backlog[n*4 +: 4] > longest)) begin
        longest = backlog[n*4 +: 4];
      end
    end
  end

  reg  [BANKS-1:0] bank_grant;
  reg              bank_found;
  reg  [BW-1:0]    bank_index;
  integer          i;

  always @(*) begin
    bank_grant = {BANKS{1'b0}};
    bank_found = 1'b0;
    for (i = 1; i <= BANKS; i = i + 1) begin
      bank_index = round_robin + i[BW-1:0];
      if (~bank_found & bank_candidate[bank_index] & (backlog[bank_index*4 +: 4] == longest)) begin
        bank_grant[bank_index] = bank_turn;
        bank_found = 1'b1;
      end
    end
  end

  wire         aw_push = builder_burst_grant | table_burst_grant | (|bank_grant);

  reg  [39:5]  granted_bank_address;
  reg  [BW-1:0] granted_bank;
  integer      j;

  always @(*) begin
    granted_bank_address = bank_address[34:0];
    granted_bank = {BW{1'b0}};
    for (j = 1; j < BANKS; j = j + 1) begin
      if (bank_grant[j]) begin
        granted_bank_address = bank_address[j*35 +: 35];
        granted_bank = j[BW-1:0];
      end
    end
  end

  reg  [39:5]  aw_in_address;
  reg  [3:0]   aw_in_length;
  reg  [SW-1:0] grant_source;

  always @(*) begin
    if (builder_burst_valid) begin
      aw_in_address = builder_burst_address;
      aw_in_length = {2'd0, builder_burst_length};
      grant_source = SOURCE_BUILDER;
    end else if (table_burst_valid) begin
      aw_in_address = {table_burst_address, 4'd0};
      aw_in_length = table_burst_single ? 4'd0 : 4'd15;
      grant_source = SOURCE_TABLE;
    end else begin
      aw_in_address = granted_bank_address;
      aw_in_length = 4'd0;
      grant_source = {{(SW-BW){1'b0}}, granted_bank} + 2'd2;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      round_robin <= {BW{1'b0}};
      w_source <= SOURCE_BUILDER;
    end else begin
      if (|bank_grant) begin
        round_robin <= granted_bank;
      end
      if (aw_push) begin
        w_source <= grant_source;
      end
    end
  end

  // W STREAMER
  // During a core reset the owed beats of an open burst go out with WSTRB
  // low, since their source has been reset. A beat already waiting in the
  // skid register loses its strobes too; the pin register keeps its beat,
  // because it may not change while WVALID is high. The beats of a burst
  // wait while its AW is in the AW skid register, so that a core reset can
  // still withdraw that burst whole. Only the builder clears a lower strobe.
  reg  [255:0] w_in_data;
  reg          w_in_low;
  reg          source_ready;
  integer      k;

  always @(*) begin
    w_in_data = builder_beat_data;
    w_in_low = builder_beat_low_strobe;
    source_ready = 1'b1;
    if (w_source == SOURCE_TABLE) begin
      w_in_data = table_beat_data;
      w_in_low = 1'b1;
      source_ready = table_beat_valid;
    end
    for (k = 0; k < BANKS; k = k + 1) begin
      if (w_source == k[SW-1:0] + 2) begin
        w_in_data = bank_head_data[k*256 +: 256];
        w_in_low = 1'b1;
      end
    end
  end

  assign w_push = (w_owed != 5'd0) & ~w_skid_valid & ~aw_skid_valid & (reset | source_ready);

  wire         beat_taken = w_push & ~reset;
  wire         w_in_last = w_owed == 5'd1;

  assign builder_beat_pop = beat_taken & (w_source == SOURCE_BUILDER);
  assign table_beat_pop = beat_taken & (w_source == SOURCE_TABLE);

  wire         aw_withdraw = reset & aw_skid_valid;

  always @(posedge clk) begin
    if (link_reset) begin
      w_owed <= 5'd0;
    end else if (aw_push) begin
      w_owed <= {1'b0, aw_in_length} + 5'd1;
    end else if (aw_withdraw) begin
      w_owed <= 5'd0;
    end else if (w_push) begin
      w_owed <= w_owed - 5'd1;
    end
  end

  // LANDING ENTRIES
  // Each bank's lines land in its own entries. The address is added one
  // cycle after landing, and the entry is offered to the arbiter after that.
  genvar b;
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : gen_landing
      reg  [PORT_LINE_SLOTS-1:0] entry_valid;
      reg  [PORT_LINE_SLOTS-1:0] entry_ready;
      reg  [PW-1:0]  write_pointer;
      reg  [PW-1:0]  read_pointer;
      reg  [PW-1:0]  grant_pointer;
      reg            fresh;
      reg  [PW-1:0]  fresh_pointer;
      reg            credit;
      wire [PORT_LINE_SLOTS*256-1:0] entry_data;
      wire [PORT_LINE_SLOTS*24-1:0]  entry_slot;
      wire [PORT_LINE_SLOTS*28-1:0]  entry_high;

      wire [16:0] fresh_block = entry_slot[fresh_pointer*24+7 +: 17];
      wire [39:12] fresh_high = heap_base + {11'd0, fresh_block};

      genvar e;
      for (e = 0; e < PORT_LINE_SLOTS; e = e + 1) begin : gen_entry
        reg  [255:0] data;
        reg  [23:0]  slot;
        reg  [39:12] high;
        wire         line_clk;
        wire         high_clk;

        clock_gate u_line_gate (
          .clk         (clk),
          .enable      (line_valid[b] & (write_pointer == e)),
          .test_enable (scan_en),
          .gated_clk   (line_clk)
        );

        clock_gate u_high_gate (
          .clk         (clk),
          .enable      (fresh & (fresh_pointer == e)),
          .test_enable (scan_en),
          .gated_clk   (high_clk)
        );

        always @(posedge line_clk) begin
          data <= line_data[b*256 +: 256];
          slot <= line_slot[b*24 +: 24];
        end

        always @(posedge high_clk) begin
          high <= fresh_high;
        end

        assign entry_data[e*256 +: 256] = data;
        assign entry_slot[e*24 +: 24] = slot;
        assign entry_high[e*28 +: 28] = high;
      end

      wire [6:0]  grant_line = entry_slot[grant_pointer*24 +: 7];

      assign bank_candidate[b] = entry_valid[grant_pointer] & entry_ready[grant_pointer];
      assign bank_address[b*35 +: 35] = {entry_high[grant_pointer*28 +: 28], grant_line};
      assign bank_head_data[b*256 +: 256] = entry_data[read_pointer*256 +: 256];
      assign bank_pop[b] = beat_taken & (w_source == b + 2);
      assign line_credit[b] = credit;
      assign landing_busy[b] = |entry_valid;

      always @(posedge clk) begin
        if (reset) begin
          entry_valid <= {PORT_LINE_SLOTS{1'b0}};
          entry_ready <= {PORT_LINE_SLOTS{1'b0}};
          write_pointer <= {PW{1'b0}};
          read_pointer <= {PW{1'b0}};
          grant_pointer <= {PW{1'b0}};
          fresh <= 1'b0;
          credit <= 1'b0;
        end else begin
          if (line_valid[b]) begin
            entry_valid[write_pointer] <= 1'b1;
            entry_ready[write_pointer] <= 1'b0;
            write_pointer <= (write_pointer == LAST_ENTRY) ? {PW{1'b0}} : write_pointer + 1'b1;
          end
          if (fresh) begin
            entry_ready[fresh_pointer] <= 1'b1;
          end
          if (bank_pop[b]) begin
            entry_valid[read_pointer] <= 1'b0;
            read_pointer <= (read_pointer == LAST_ENTRY) ? {PW{1'b0}} : read_pointer + 1'b1;
          end
          if (bank_grant[b]) begin
            grant_pointer <= (grant_pointer == LAST_ENTRY) ? {PW{1'b0}} : grant_pointer + 1'b1;
          end
          fresh <= line_valid[b];
          fresh_pointer <= write_pointer;
          credit <= bank_pop[b];
        end
      end

      always @(posedge clk) begin
        if (!reset) begin
          assert (!(line_valid[b] && entry_valid[write_pointer]));
        end
      end
    end
  endgenerate

  // AW STAGE
  // A two-entry skid stage: awready only enables the pin register, and the
  // arbiter sees the registered skid state. A core reset withdraws the skid
  // entry instead of moving it to the pins, since it has not been issued,
  // and none of its W beats has left the streamer.
  wire aw_main_free = ~aw_main_valid | m_axi_awready;
  wire aw_skid_move = aw_skid_valid & ~reset;
  wire aw_main_load = aw_main_free & (aw_push | aw_skid_move);
  wire aw_skid_load = aw_push & ~aw_main_free;
  wire aw_main_clk;
  wire aw_skid_clk;

  always @(posedge clk) begin
    if (link_down) begin
      aw_main_valid <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else begin
      aw_main_valid <= ~aw_main_free | aw_push | aw_skid_move;
      aw_skid_valid <= aw_skid_valid ? ~aw_main_free & ~reset : aw_skid_load;
    end
  end

  clock_gate u_aw_main_gate (
    .clk         (clk),
    .enable      (aw_main_load),
    .test_enable (scan_en),
    .gated_clk   (aw_main_clk)
  );

  clock_gate u_aw_skid_gate (
    .clk         (clk),
    .enable      (aw_skid_load),
    .test_enable (scan_en),
    .gated_clk   (aw_skid_clk)
  );

  always @(posedge aw_main_clk) begin
    aw_main_address <= aw_skid_valid ? aw_skid_address : aw_in_address;
  end

  always @(posedge aw_skid_clk) begin
    aw_skid_address <= aw_in_address;
  end

  // The control fields have a reset, so that no AXI4 control output is
  // unknown after a link reset.
  always @(posedge clk) begin
    if (link_reset) begin
      aw_main_length <= 4'd0;
      aw_skid_length <= 4'd0;
    end else begin
      if (aw_main_load) begin
        aw_main_length <= aw_skid_valid ? aw_skid_length : aw_in_length;
      end
      if (aw_skid_load) begin
        aw_skid_length <= aw_in_length;
      end
    end
  end

  assign m_axi_awid = 4'd0;
  assign m_axi_awaddr = {aw_main_address, 5'd0};
  assign m_axi_awlen = {4'd0, aw_main_length};
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'd1;
  assign m_axi_awvalid = aw_main_valid;

  // W STAGE
  wire w_main_free = ~w_main_valid | m_axi_wready;
  wire w_main_load = w_main_free & (w_push | w_skid_valid);
  wire w_skid_load = w_push & ~w_main_free;
  wire [1:0] w_in_strobe = {~reset, ~reset & w_in_low};
  wire w_main_clk;
  wire w_skid_clk;

  always @(posedge clk) begin
    if (link_down) begin
      w_main_valid <= 1'b0;
      w_skid_valid <= 1'b0;
    end else begin
      w_main_valid <= ~w_main_free | w_push | w_skid_valid;
      w_skid_valid <= w_skid_valid ? ~w_main_free : w_skid_load;
    end
  end

  clock_gate u_w_main_gate (
    .clk         (clk),
    .enable      (w_main_load),
    .test_enable (scan_en),
    .gated_clk   (w_main_clk)
  );

  clock_gate u_w_skid_gate (
    .clk         (clk),
    .enable      (w_skid_load),
    .test_enable (scan_en),
    .gated_clk   (w_skid_clk)
  );

  always @(posedge w_main_clk) begin
    w_main_data <= w_skid_valid ? w_skid_data : w_in_data;
  end

  always @(posedge w_skid_clk) begin
    w_skid_data <= w_in_data;
  end

  always @(posedge clk) begin
    if (link_reset) begin
      w_main_strobe <= 2'b00;
      w_main_last <= 1'b0;
      w_skid_strobe <= 2'b00;
      w_skid_last <= 1'b0;
    end else begin
      if (w_main_load) begin
        w_main_strobe <= w_skid_valid ? w_skid_strobe : w_in_strobe;
        w_main_last <= w_skid_valid ? w_skid_last : w_in_last;
      end
      if (w_skid_load) begin
        w_skid_strobe <= w_in_strobe;
        w_skid_last <= w_in_last;
      end else if (reset) begin
        w_skid_strobe <= 2'b00;
      end
    end
  end

  assign m_axi_wdata = w_main_data;
  assign m_axi_wstrb = {{16{w_main_strobe[1]}}, {16{w_main_strobe[0]}}};
  assign m_axi_wlast = w_main_last;
  assign m_axi_wvalid = w_main_valid;

  // AR STAGE
  // Reads are issued one request at a time, so a single register serves. The
  // sequencer's request can still be high in the first cycle of a core reset.
  wire ar_load = read_request & ~reset;
  wire ar_clk;

  always @(posedge clk) begin
    if (link_down) begin
      ar_valid <= 1'b0;
    end else begin
      ar_valid <= ar_load | (ar_valid & ~m_axi_arready);
    end
  end

  clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (ar_load),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always @(posedge ar_clk) begin
    ar_address <= read_address;
  end

  always @(posedge clk) begin
    if (link_reset) begin
      ar_single <= 1'b0;
    end else if (ar_load) begin
      ar_single <= read_single;
    end
  end

  assign read_request_ready = ~ar_valid;
  assign m_axi_arid = 4'd0;
  assign m_axi_araddr = {ar_address, 9'd0};
  assign m_axi_arlen = ar_single ? 8'd0 : 8'd15;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'd1;
  assign m_axi_arvalid = ar_valid;

  // RESPONSE PIN REGISTERS
  // At two banks a read beat carries two entries for each bank, so rready
  // rests for a cycle after each beat while the sequencer hands them on.
  wire r_take = m_axi_rvalid & r_ready;
  wire r_clk;

  always @(posedge clk) begin
    if (link_down) begin
      b_ready <= 1'b0;
      r_ready <= 1'b0;
    end else begin
      b_ready <= 1'b1;
      r_ready <= (BANKS == 4) | reset | ~r_take;
    end
  end

  always @(posedge clk) begin
    if (link_reset) begin
      b_valid <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      b_valid <= m_axi_bvalid & b_ready;
      r_valid <= r_take;
    end
  end

  always @(posedge clk) begin
    b_error <= m_axi_bresp != 2'd0;
  end

  clock_gate u_r_gate (
    .clk         (clk),
    .enable      (r_take),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always @(posedge r_clk) begin
    r_data <= m_axi_rdata;
    r_error <= m_axi_rresp != 2'd0;
  end

  assign m_axi_bready = b_ready;
  assign m_axi_rready = r_ready;
  assign read_valid = r_valid;
  assign read_data = r_data;
  assign read_error = r_valid & r_error;

  // LINK TRACKER
  wire [11:0] write_count_next = write_count + {11'd0, aw_accepted} - {11'd0, b_valid};

  always @(posedge clk) begin
    if (link_reset) begin
      aw_accepted <= 1'b0;
      ar_accepted <= 1'b0;
      write_count <= 12'd0;
      write_count_high <= 1'b0;
      read_count <= 10'd0;
      outstanding_zero <= 1'b1;
      write_error <= 1'b0;
      link_idle <= 1'b0;
    end else begin
      aw_accepted <= aw_main_valid & m_axi_awready;
      ar_accepted <= ar_valid & m_axi_arready;
      write_count <= write_count_next;
      write_count_high <= write_count_next[11:2] == 10'h3ff;
      if (ar_accepted) begin
        read_count <= read_count + (ar_accepted_single ? 10'd1 : 10'd16) - {9'd0, r_valid};
      end else begin
        read_count <= read_count - {9'd0, r_valid};
      end
      outstanding_zero <= write_count_next == 12'd0;
      write_error <= b_valid & b_error;
      link_idle <= ~aw_main_valid & ~aw_skid_valid & ~w_main_valid & ~w_skid_valid & (w_owed == 5'd0) &
                   ~ar_valid & ~aw_accepted & ~ar_accepted & (write_count == 12'd0) & (read_count == 10'd0);
    end
  end

  always @(posedge clk) begin
    ar_accepted_single <= ar_single;
  end

  // WRITE PATH STATUS
  always @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= ~(|landing_busy) & ~aw_main_valid & ~aw_skid_valid & ~w_main_valid & ~w_skid_valid & (w_owed == 5'd0);
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (!link_reset) begin
      assert (!(write_count == 12'hfff && aw_accepted && !b_valid));
      assert (!(write_count == 12'd0 && b_valid && !aw_accepted));
      assert (!(read_count == 10'd0 && r_valid && !ar_accepted));
    end
  end

endmodule
