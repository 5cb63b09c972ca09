module pbc_l2_model
  import pbc_reference_pkg::*;
(
  input  logic         clk,
  input  logic         aresetn,

  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,

  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,

  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,

  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  // SETTINGS
  int unsigned latency = 32;             // cycles from a burst's last beat, or its AR, to the response
  int unsigned aw_ready_percent = 100;
  int unsigned w_ready_percent = 100;
  int unsigned ar_ready_percent = 100;
  int unsigned b_valid_percent = 100;
  int unsigned r_valid_percent = 100;
  longint write_error_at = -1;           // index of the write response that returns SLVERR
  longint read_error_at = -1;            // index of the read beat that returns SLVERR

  // what the bench expects of the block at the moment
  int frame = 0;
  bit writes_allowed = 0;
  bit reads_allowed = 0;
  bit zero_strobe_allowed = 0;           // set from a core reset until the next frame init
  bit table_armed = 0;
  bit protocol_checks = 1;               // off while scan shift clocks the block
  bit held_address = 0;                  // an AW request held valid when the core reset came
  bit held_beat = 0;                     // a W beat held valid when the core reset came
  longint half_beat = -1;                // beat of a resumed block written on its upper half alone
  int unsigned reset_edges = 0;
  longint unsigned table_base = 0;
  int unsigned table_bursts = 0;

  memory_image memory;

  // STATE
  typedef struct {
    longint unsigned address;
    int unsigned     length;
    int unsigned     done;
  } burst_t;

  typedef struct {
    bit [255:0] data;
    bit [31:0]  strobe;
    bit         last;
  } beat_t;

  typedef struct {
    longint unsigned due;
    bit              error;
  } response_t;

  typedef struct {
    longint unsigned address;
    int unsigned     length;
    int unsigned     done;
    longint unsigned due;
  } read_t;

  burst_t    write_bursts [$];
  beat_t     write_beats [$];
  response_t responses [$];
  read_t     reads [$];
  bit        zero_burst;                 // the open burst has had a zero-strobe beat

  longint unsigned cycle = 0;
  longint unsigned response_count = 0;
  longint unsigned read_beat_count = 0;
  longint unsigned beat_count = 0;       // W beats taken
  longint unsigned burst_count = 0;      // AW requests taken
  int unsigned     read_beats [longint unsigned];

  bit reset_seen = 1;                    // m_axi_aresetn as the last rising edge saw it
  bit aw_fire = 0, w_fire = 0, b_fire = 0, ar_fire = 0, r_fire = 0;
  bit aw_waiting = 0, w_waiting = 0, ar_waiting = 0;
  bit b_offer = 0, r_offer = 0;          // BVALID or RVALID may rise this cycle
  logic [39:0]  held_awaddr;
  logic [7:0]   held_awlen;
  logic [255:0] held_wdata;
  logic [31:0]  held_wstrb;
  logic         held_wlast;
  logic [39:0]  held_araddr;
  logic [7:0]   held_arlen;

  // QUERIES
  function automatic int unsigned outstanding();
    return write_bursts.size() + responses.size() + reads.size();
  endfunction

  function automatic bit idle();
    return outstanding() == 0 && write_beats.size() == 0;
  endfunction

  function automatic bit burst_open();
    return (write_bursts.size() > 0 && write_bursts[0].done > 0) ||
           (write_bursts.size() == 0 && write_beats.size() > 0);
  endfunction

  // During a core reset every burst whose AW has been issued is closed with
  // zero strobes. The core units enter reset at the third or fourth edge
  // after the pin falls, so an AW request or a W beat taken up to the fifth
  // edge, or held valid then, is still taken as it is.
  function automatic void core_reset_begin();
    writes_allowed = 0;
    zero_strobe_allowed = 1;
    held_address = awvalid;
    held_beat = wvalid;
    reset_edges = 5;
  endfunction

  function automatic void clear_reads();
    read_beats.delete();
  endfunction

  // Draws on every call, so that each build of the bench draws as often,
  // whichever terms of a condition it evaluates.
  function automatic bit chance(int unsigned percent);
    int unsigned draw;
    draw = $urandom % 100;
    return draw < percent;
  endfunction

  // BURST CHECKS
  function automatic void check_burst(string channel, logic [3:0] id, logic [39:0] address, logic [7:0] length,
                                      logic [2:0] size, logic [1:0] burst);
    if (id != 0)
      report_error($sformatf("L2: %s ID %0d, expected 0", channel, id));
    if (size != 5)
      report_error($sformatf("L2: %s size %0d, expected 5", channel, size));
    if (burst != 1)
      report_error($sformatf("L2: %s burst type %0d, expected INCR", channel, burst));
    if (address[4:0] != 0)
      report_error($sformatf("L2: %s address 0x%010h is not 32-byte aligned", channel, address));
    if ({1'b0, address[11:0]} + 32 * ({5'd0, length} + 1) > 4096)
      report_error($sformatf("L2: %s burst at 0x%010h of %0d beats crosses 4 KB", channel, address, length + 1));
    if (!(length inside {0, 1, 2, 3, 15}))
      report_error($sformatf("L2: %s burst length %0d beats is not one the block uses", channel, length + 1));
    if (length inside {1, 2, 3} && address[6:5] + length > 3)
      report_error($sformatf("L2: %s burst at 0x%010h of %0d beats leaves its 128-byte group", channel, address,
                             length + 1));
  endfunction

  // Pairs W beats with AW requests in order. A beat may come before its AW.
  function automatic void match_beats();
    while (write_bursts.size() > 0 && write_beats.size() > 0) begin
      beat_t beat;
      longint unsigned address;
      beat = write_beats.pop_front();
      address = write_bursts[0].address + 32 * write_bursts[0].done;
      if (beat.last != (write_bursts[0].done == write_bursts[0].length))
        report_error($sformatf("L2: WLAST %0d on beat %0d of a %0d-beat burst at 0x%010h", beat.last,
                               write_bursts[0].done, write_bursts[0].length + 1, write_bursts[0].address));
      if (beat.strobe != ((address >> 5) == half_beat ? 32'hFFFF0000 : 32'hFFFFFFFF) &&
          !(beat.strobe == 0 && zero_strobe_allowed))
        report_error($sformatf("L2: WSTRB 0x%08h at 0x%010h%s", beat.strobe, address,
                               (address >> 5) == half_beat ? ", expected the upper half alone" : ""));
      if (beat.strobe == 0)
        zero_burst = 1;
      else if (zero_burst)
        report_error($sformatf("L2: a written beat at 0x%010h follows a zero-strobe beat of the same burst", address));
      memory.write(address >> 5, beat.data, beat.strobe, frame);
      write_bursts[0].done++;
      if (write_bursts[0].done > write_bursts[0].length) begin
        response_t response;
        response.due = cycle + latency;
        response.error = 0;
        responses.push_back(response);
        void'(write_bursts.pop_front());
        zero_burst = 0;
      end
    end
  endfunction

  // LINK RESET
  function automatic void reset_link();
    write_bursts.delete();
    write_beats.delete();
    responses.delete();
    reads.delete();
    zero_burst = 0;
    aw_waiting = 0;
    w_waiting = 0;
    ar_waiting = 0;
    table_armed = 0;
  endfunction

  initial begin
    awready = 0;
    wready = 0;
    bid = 0;
    bresp = 0;
    bvalid = 0;
    arready = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    rvalid = 0;
    zero_burst = 0;
    forever begin
      @(negedge clk);

      // DRIVE
      if (b_fire)
        bvalid = 0;
      if (r_fire)
        rvalid = 0;
      if (!reset_seen) begin
        awready = 0;
        wready = 0;
        arready = 0;
        bvalid = 0;
        rvalid = 0;
      end else begin
        awready = chance(aw_ready_percent);
        wready = chance(w_ready_percent);
        arready = chance(ar_ready_percent);
        b_offer = chance(b_valid_percent);
        r_offer = chance(r_valid_percent);
        if (!bvalid && responses.size() > 0 && responses[0].due <= cycle && b_offer) begin
          bvalid = 1;
          bresp = response_count == write_error_at ? 2'd2 : 2'd0;
        end
        if (!rvalid && reads.size() > 0 && reads[0].due <= cycle && r_offer) begin
          longint unsigned address;
          address = reads[0].address + 32 * reads[0].done;
          rvalid = 1;
          rdata = memory.read(address >> 5);
          rlast = reads[0].done == reads[0].length;
          rresp = read_beat_count == read_error_at ? 2'd2 : 2'd0;
        end
      end

      #0.1;

      // SAMPLE
      cycle++;
      aw_fire = 0;
      w_fire = 0;
      b_fire = 0;
      ar_fire = 0;
      r_fire = 0;

      // valid held until ready, with its payload
      if (reset_seen && aresetn) begin
        if (aw_waiting && (!awvalid || awaddr != held_awaddr || awlen != held_awlen))
          report_error("L2: AWVALID or its payload changed before AWREADY");
        if (w_waiting && (!wvalid || wdata != held_wdata || wstrb != held_wstrb || wlast != held_wlast))
          report_error("L2: WVALID or its payload changed before WREADY");
        if (ar_waiting && (!arvalid || araddr != held_araddr || arlen != held_arlen))
          report_error("L2: ARVALID or its payload changed before ARREADY");
      end

      if (protocol_checks && !reset_seen && (awvalid || wvalid || arvalid))
        report_error($sformatf("L2: AWVALID %0d, WVALID %0d, ARVALID %0d while m_axi_aresetn is low",
                               awvalid, wvalid, arvalid));

      if (!aresetn || !reset_seen) begin
        // no transfer while the link is in reset
        if (!aresetn)
          reset_link();
      end else begin
        aw_fire = awvalid && awready;
        w_fire = wvalid && wready;
        b_fire = bvalid && bready;
        ar_fire = arvalid && arready;
        r_fire = rvalid && rready;

        if (aw_fire) begin
          burst_t burst;
          check_burst("AW", awid, awaddr, awlen, awsize, awburst);
          if (!writes_allowed && !(zero_strobe_allowed && (held_address || reset_edges > 0 || write_beats.size() > 0)))
            report_error($sformatf("L2: write burst at 0x%010h when the block must not write", awaddr));
          held_address = 0;
          if (table_armed && awaddr == table_base && (write_bursts.size() > 0 || responses.size() > 0 || bvalid))
            report_error($sformatf("L2: pointer table written with %0d writes still unanswered",
                                   write_bursts.size() + responses.size()));
          if (table_armed && awaddr >= table_base && awaddr < table_base + 16384)
            table_bursts++;
          if (table_armed && awaddr == table_base + 16384 && table_bursts != 32)
            report_error($sformatf("L2: checkpoint header written after %0d of 32 table bursts", table_bursts));
          burst.address = awaddr;
          burst.length = awlen;
          burst.done = 0;
          write_bursts.push_back(burst);
          burst_count++;
        end
        if (w_fire) begin
          beat_t beat;
          if (!writes_allowed && !zero_strobe_allowed)
            report_error("L2: W beat when the block must not write");
          if (zero_strobe_allowed && !writes_allowed && wstrb != 0 && !held_beat && reset_edges == 0)
            report_error($sformatf("L2: W beat with WSTRB 0x%08h during a core reset", wstrb));
          held_beat = 0;
          beat.data = wdata;
          beat.strobe = wstrb;
          beat.last = wlast;
          write_beats.push_back(beat);
          beat_count++;
        end
        match_beats();

        if (b_fire) begin
          void'(responses.pop_front());
          response_count++;
        end

        if (ar_fire) begin
          read_t request;
          check_burst("AR", arid, araddr, arlen, arsize, arburst);
          if (!reads_allowed)
            report_error($sformatf("L2: read at 0x%010h when the block must not read", araddr));
          request.address = araddr;
          request.length = arlen;
          request.done = 0;
          request.due = cycle + latency;
          reads.push_back(request);
        end
        if (r_fire) begin
          longint unsigned key;
          key = (reads[0].address >> 5) + reads[0].done;
          if (read_beats.exists(key))
            read_beats[key]++;
          else
            read_beats[key] = 1;
          read_beat_count++;
          reads[0].done++;
          if (reads[0].done > reads[0].length)
            void'(reads.pop_front());
        end
      end

      if (reset_edges > 0) begin
        reset_edges--;
        if (awvalid && !aw_fire)
          held_address = 1;
        if (wvalid && !w_fire)
          held_beat = 1;
      end

      aw_waiting = aresetn && awvalid && !aw_fire;
      w_waiting = aresetn && wvalid && !w_fire;
      ar_waiting = aresetn && arvalid && !ar_fire;
      held_awaddr = awaddr;
      held_awlen = awlen;
      held_wdata = wdata;
      held_wstrb = wstrb;
      held_wlast = wlast;
      held_araddr = araddr;
      held_arlen = arlen;
      reset_seen = aresetn;
    end
  end

endmodule
