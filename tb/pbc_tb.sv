module pbc_tb;
  import pbc_reference_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ID                 = 12'h000;
  localparam logic [11:0] COMMAND            = 12'h004;
  localparam logic [11:0] STATUS             = 12'h008;
  localparam logic [11:0] EVENTS             = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE         = 12'h010;
  localparam logic [11:0] TILE_GRID          = 12'h014;
  localparam logic [11:0] HEAP_BASE_LO       = 12'h018;
  localparam logic [11:0] HEAP_BASE_HI       = 12'h01C;
  localparam logic [11:0] HEAP_SHARE         = 12'h020;
  localparam logic [11:0] BLOCK_BASE_LO      = 12'h024;
  localparam logic [11:0] BLOCK_BASE_HI      = 12'h028;
  localparam logic [11:0] CHECKPOINT_BASE_LO = 12'h02C;
  localparam logic [11:0] CHECKPOINT_BASE_HI = 12'h030;
  localparam logic [11:0] BLOCK_STATUS       = 12'h034;
  localparam logic [11:0] BIST_CONTROL       = 12'h040;
  localparam logic [11:0] BIST_STATUS        = 12'h044;

  localparam logic [31:0] ID_VALUE = 32'h50424331;

  localparam int FRAME_INIT = 0;
  localparam int FRAME_END  = 1;
  localparam int CHECKPOINT = 2;
  localparam int RESUME     = 3;

  localparam int COMMAND_DONE = 0;
  localparam int WRITE_ERROR  = 1;
  localparam int READ_ERROR   = 2;
  localparam int OVERFLOW     = 3;
  localparam int IGNORED      = 4;
  localparam int BIST_DONE    = 5;

  localparam int STATE_VALID  = 0;
  localparam int BUSY         = 1;
  localparam int CORE_RESET   = 2;
  localparam int BIST_RUNNING = 3;
  localparam int DONE         = 4;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // PINS
  logic         core_clk;
  logic         cfg_clk;
  logic         scan_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         m_axi_aresetn;

  logic         prim_valid;
  logic         prim_ready;
  logic [127:0] prim_data;
  logic         vtx_valid;
  logic         vtx_ready;
  logic [127:0] vtx_data;

  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;

  logic         sb_preempt;
  logic         sb_busy;
  logic         sb_done;
  logic         sb_error;
  logic         sb_irq;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         mbist_mode;

  // DESIGN
  pbc dut (
    .core_clk           (core_clk),
    .cfg_clk            (cfg_clk),
    .scan_clk           (scan_clk),
    .core_rst_n         (core_rst_n),
    .cfg_rst_n          (cfg_rst_n),
    .m_axi_aresetn      (m_axi_aresetn),
    .prim_valid         (prim_valid),
    .prim_ready         (prim_ready),
    .prim_data          (prim_data),
    .vtx_valid          (vtx_valid),
    .vtx_ready          (vtx_ready),
    .vtx_data           (vtx_data),
    .m_axi_awid         (m_axi_awid),
    .m_axi_awaddr       (m_axi_awaddr),
    .m_axi_awlen        (m_axi_awlen),
    .m_axi_awsize       (m_axi_awsize),
    .m_axi_awburst      (m_axi_awburst),
    .m_axi_awvalid      (m_axi_awvalid),
    .m_axi_awready      (m_axi_awready),
    .m_axi_wdata        (m_axi_wdata),
    .m_axi_wstrb        (m_axi_wstrb),
    .m_axi_wlast        (m_axi_wlast),
    .m_axi_wvalid       (m_axi_wvalid),
    .m_axi_wready       (m_axi_wready),
    .m_axi_bid          (m_axi_bid),
    .m_axi_bresp        (m_axi_bresp),
    .m_axi_bvalid       (m_axi_bvalid),
    .m_axi_bready       (m_axi_bready),
    .m_axi_arid         (m_axi_arid),
    .m_axi_araddr       (m_axi_araddr),
    .m_axi_arlen        (m_axi_arlen),
    .m_axi_arsize       (m_axi_arsize),
    .m_axi_arburst      (m_axi_arburst),
    .m_axi_arvalid      (m_axi_arvalid),
    .m_axi_arready      (m_axi_arready),
    .m_axi_rid          (m_axi_rid),
    .m_axi_rdata        (m_axi_rdata),
    .m_axi_rresp        (m_axi_rresp),
    .m_axi_rlast        (m_axi_rlast),
    .m_axi_rvalid       (m_axi_rvalid),
    .m_axi_rready       (m_axi_rready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .sb_preempt         (sb_preempt),
    .sb_busy            (sb_busy),
    .sb_done            (sb_done),
    .sb_error           (sb_error),
    .sb_irq             (sb_irq),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .mbist_mode         (mbist_mode)
  );

  // L2
  pbc_l2_model u_l2 (
    .clk     (core_clk),
    .aresetn (m_axi_aresetn),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  // RUN SETTINGS
  string           test_name;
  int unsigned     seed;
  real             period_ns;
  real             high_ns;
  real             low_ns;
  longint unsigned cycle = 0;
  longint unsigned cycle_limit = 400000;

  // CLOCKS
  // Every agent drives at the falling edge of core_clk and samples 0.1 ns
  // later; the test sequence acts 0.05 ns after the falling edge. The design
  // thus never sees an input change at a rising edge.
  bit scan_clock_on = 0;

  initial begin
    core_clk = 0;
    cfg_clk = 0;
    period_ns = 0.937;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      core_clk = 1;
      cfg_clk = ~cfg_clk;
      cycle++;
      #(high_ns);
      core_clk = 0;
    end
  end

  initial begin
    scan_clk = 0;
    forever begin
      #5.0;
      if (scan_clock_on)
        scan_clk = ~scan_clk;
      else
        scan_clk = 0;
    end
  end

  // TILER DRIVER
  bit [127:0]      record_queue [$];
  int unsigned     record_gap = 0;        // idle cycles after each accepted record
  int unsigned     record_gap_random = 0; // plus up to this many more
  int unsigned     record_wait = 0;
  bit              record_fire = 0;
  longint unsigned records_accepted = 0;
  longint unsigned record_cycles [$];     // acceptance cycle of each record, while logged
  bit              log_records = 0;
  longint unsigned words_to_send = 0;
  int unsigned     word_gap = 0;
  int unsigned     word_gap_random = 0;
  int unsigned     word_wait = 0;
  bit              word_fire = 0;
  longint unsigned words_accepted = 0;
  pbc_reference    model;

  // Every $urandom of the bench stands in a statement of its own. Verilator
  // may evaluate a draw inside &&, || or ?: eagerly or merge two alike, and
  // the coverage build does neither, so a seed would give each build its
  // own stimulus. The values for one call are drawn last argument first, the
  // order in which Verilator took them, so that each seed keeps its stimulus.
  function automatic int unsigned gap_length(int unsigned fixed, int unsigned random);
    int unsigned extra = 0;
    if (random > 0)
      extra = $urandom % (random + 1);
    return fixed + extra;
  endfunction

  initial begin
    prim_valid = 0;
    prim_data = 0;
    vtx_valid = 0;
    vtx_data = 0;
    forever begin
      @(negedge core_clk);
      if (record_fire) begin
        prim_valid = 0;
        record_wait = gap_length(record_gap, record_gap_random);
      end
      if (!prim_valid) begin
        if (record_wait > 0)
          record_wait--;
        else if (record_queue.size() > 0) begin
          prim_valid = 1;
          prim_data = record_queue.pop_front();
        end
      end
      if (word_fire) begin
        vtx_valid = 0;
        word_wait = gap_length(word_gap, word_gap_random);
      end
      if (!vtx_valid) begin
        if (word_wait > 0)
          word_wait--;
        else if (words_to_send > 0) begin
          vtx_valid = 1;
          for (int i = 0; i < 4; i++)
            vtx_data[32*i +: 32] = $urandom;
          words_to_send--;
        end
      end

      #0.1;
      record_fire = prim_valid && prim_ready;
      word_fire = vtx_valid && vtx_ready;
      if (record_fire) begin
        records_accepted++;
        if (log_records)
          record_cycles.push_back(cycle);
        if (model == null)
          report_error($sformatf("record %032h accepted with no frame", prim_data));
        else
          model.accept_record(prim_data);
      end
      if (word_fire) begin
        words_accepted++;
        if (model == null)
          report_error("vertex word accepted with no frame");
        else
          model.accept_word(vtx_data);
      end
    end
  end

  function automatic bit tiler_idle();
    return record_queue.size() == 0 && words_to_send == 0 && !prim_valid && !vtx_valid;
  endfunction

  // CONFIGURATION MASTER
  bit          cfg_pending = 0;
  bit          cfg_active = 0;
  bit          cfg_write = 0;
  int unsigned cfg_order = 0;             // 0 address and data together, 1 address first, 2 data first
  logic [11:0] cfg_address = 0;
  logic [31:0] cfg_wdata = 0;
  logic [3:0]  cfg_wstrb = 0;
  bit          cfg_done = 0;
  logic [1:0]  cfg_response = 0;
  logic [31:0] cfg_rdata = 0;
  bit          cfg_aw_fire = 0;
  bit          cfg_w_fire = 0;
  bit          cfg_ar_fire = 0;
  bit          cfg_aw_sent = 0;
  bit          cfg_w_sent = 0;
  bit          cfg_reset_checking = 0;
  bit          shift_phase = 0;           // scan shift: the port is not in use
  int unsigned cfg_delay = 0;
  int unsigned cfg_ready_percent = 100;   // BREADY and RREADY
  int unsigned cfg_draw = 0;
  bit          cfg_b_waiting = 0;
  bit          cfg_r_waiting = 0;
  logic [1:0]  cfg_held_bresp = 0;
  logic [1:0]  cfg_held_rresp = 0;
  logic [31:0] cfg_held_rdata = 0;
  // The configuration reset reaches the registers at the second or third
  // cfg_clk edge after the pin falls. Until then, at power-up, the port's
  // outputs are not yet defined and are not checked.
  int unsigned cfg_reset_edges = 0;
  bit          cfg_port_known = 0;

  initial begin
    s_axil_awaddr = 0;
    s_axil_awvalid = 0;
    s_axil_wdata = 0;
    s_axil_wstrb = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 1;
    s_axil_araddr = 0;
    s_axil_arvalid = 0;
    s_axil_rready = 1;
    forever begin
      @(negedge core_clk);

      // first half of a cfg_clk cycle: drive
      if (cfg_clk) begin
        cfg_draw = $urandom % 100;
        s_axil_bready = cfg_draw < cfg_ready_percent;
        cfg_draw = $urandom % 100;
        s_axil_rready = cfg_draw < cfg_ready_percent;
        if (cfg_aw_fire)
          s_axil_awvalid = 0;
        if (cfg_w_fire)
          s_axil_wvalid = 0;
        if (cfg_ar_fire)
          s_axil_arvalid = 0;
        // the second half of a split write follows after a delay, never
        // after the first half's ready, which a slave may withhold
        if (cfg_active && cfg_write && cfg_delay > 0) begin
          cfg_delay--;
          if (cfg_delay == 0) begin
            if (!cfg_w_sent)
              s_axil_wvalid = 1;
            if (!cfg_aw_sent)
              s_axil_awvalid = 1;
            cfg_aw_sent = 1;
            cfg_w_sent = 1;
          end
        end
        if (cfg_pending && !cfg_active) begin
          cfg_active = 1;
          cfg_pending = 0;
          if (cfg_write) begin
            s_axil_awaddr = cfg_address;
            s_axil_wdata = cfg_wdata;
            s_axil_wstrb = cfg_wstrb;
            cfg_aw_sent = cfg_order != 2;
            cfg_w_sent = cfg_order != 1;
            cfg_delay = 0;
            if (cfg_order != 0)
              cfg_delay = 1 + $urandom % 3;
            s_axil_awvalid = cfg_aw_sent;
            s_axil_wvalid = cfg_w_sent;
          end else begin
            s_axil_araddr = cfg_address;
            s_axil_arvalid = 1;
          end
        end
      end

      #0.1;

      // second half: sample what the next rising edge of cfg_clk takes
      if (!cfg_clk && !cfg_rst_n && !cfg_port_known) begin
        cfg_reset_edges++;
        cfg_port_known = cfg_reset_edges >= 4;
      end
      if (!cfg_clk && !shift_phase && cfg_port_known) begin
        cfg_aw_fire = s_axil_awvalid && s_axil_awready;
        cfg_w_fire = s_axil_wvalid && s_axil_wready;
        cfg_ar_fire = s_axil_arvalid && s_axil_arready;
        if (cfg_reset_checking && (s_axil_awready || s_axil_wready || s_axil_arready))
          report_error("AXI4-Lite ready high during the configuration reset");
        if (cfg_b_waiting && (!s_axil_bvalid || s_axil_bresp != cfg_held_bresp))
          report_error("AXI4-Lite BVALID or BRESP changed before BREADY");
        if (cfg_r_waiting && (!s_axil_rvalid || s_axil_rresp != cfg_held_rresp || s_axil_rdata != cfg_held_rdata))
          report_error("AXI4-Lite RVALID or its payload changed before RREADY");
        cfg_b_waiting = s_axil_bvalid && !s_axil_bready && cfg_rst_n;
        cfg_r_waiting = s_axil_rvalid && !s_axil_rready && cfg_rst_n;
        cfg_held_bresp = s_axil_bresp;
        cfg_held_rresp = s_axil_rresp;
        cfg_held_rdata = s_axil_rdata;
        if (s_axil_bvalid && s_axil_bready) begin
          if (!cfg_active || !cfg_write || s_axil_awvalid || s_axil_wvalid || !cfg_aw_sent || !cfg_w_sent)
            report_error("AXI4-Lite write response with no complete write outstanding");
          cfg_response = s_axil_bresp;
          cfg_done = 1;
          cfg_active = 0;
        end
        if (s_axil_rvalid && s_axil_rready) begin
          if (!cfg_active || cfg_write || s_axil_arvalid)
            report_error("AXI4-Lite read data with no read outstanding");
          cfg_response = s_axil_rresp;
          cfg_rdata = s_axil_rdata;
          cfg_done = 1;
          cfg_active = 0;
        end
      end
    end
  end

  // SIDEBAND MONITOR
  longint unsigned done_rises = 0;
  longint unsigned done_rise_cycle = 0;
  bit              done_seen = 0;
  longint unsigned busy_rises = 0;
  bit              busy_seen = 0;
  bit              ingress_closed = 0;   // prim_ready and vtx_ready must be low
  bit              window_open = 0;      // prim_ready and vtx_ready must be high
  longint unsigned prim_low_cycles = 0;
  longint unsigned vtx_low_cycles = 0;

  initial begin
    forever begin
      @(negedge core_clk);
      #0.1;
      if (sb_done && !done_seen) begin
        done_rises++;
        done_rise_cycle = cycle;
      end
      done_seen = sb_done;
      if (sb_busy && !busy_seen)
        busy_rises++;
      busy_seen = sb_busy;
      if (ingress_closed && (prim_ready || vtx_ready))
        report_error($sformatf("prim_ready %0d, vtx_ready %0d while the tiler must be held off", prim_ready, vtx_ready));
      if (window_open) begin
        prim_low_cycles += !prim_ready;
        vtx_low_cycles += !vtx_ready;
      end
    end
  end

  // STEPS
  task automatic step(int unsigned count = 1);
    repeat (count) begin
      @(negedge core_clk);
      #0.05;
    end
  endtask

  // REGISTER ACCESS
  // An access can be started and finished apart, so that the test can act
  // while the port is busy with it.
  function automatic void start_register_access(bit write, logic [11:0] address, logic [31:0] data,
                                                logic [3:0] strobe, int unsigned order);
    cfg_write = write;
    cfg_address = address;
    cfg_wdata = data;
    cfg_wstrb = strobe;
    cfg_order = order;
    cfg_done = 0;
    cfg_pending = 1;
  endfunction

  task automatic finish_register_access(output logic [1:0] response, output logic [31:0] value);
    longint unsigned start;
    start = cycle;
    while (!cfg_done && cycle - start < 200)
      step();
    if (!cfg_done) begin
      report_error($sformatf("AXI4-Lite %s of 0x%03h got no response (AW %0d W %0d AR %0d sent, order %0d)",
                             cfg_write ? "write access" : "read access", cfg_address, cfg_aw_sent, cfg_w_sent,
                             s_axil_arvalid, cfg_order));
      cfg_pending = 0;
      cfg_active = 0;
      s_axil_awvalid = 0;
      s_axil_wvalid = 0;
      s_axil_arvalid = 0;
      response = 2'bxx;
      value = 0;
      return;
    end
    cfg_done = 0;
    response = cfg_response;
    value = cfg_rdata;
  endtask

  task automatic register_access(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                 int unsigned order, output logic [1:0] response, output logic [31:0] value);
    start_register_access(write, address, data, strobe, order);
    finish_register_access(response, value);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [1:0] expected = OKAY,
                                logic [3:0] strobe = 4'hF, int unsigned order = 0);
    logic [1:0] response;
    logic [31:0] ignored;
    register_access(1, address, data, strobe, order, response, ignored);
    if (response !== expected)
      report_error($sformatf("write of 0x%08h to 0x%03h: response %0d, expected %0d", data, address, response, expected));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    register_access(0, address, 0, 0, 0, response, value);
    if (response !== expected)
      report_error($sformatf("read of 0x%03h: response %0d, expected %0d", address, response, expected));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFFFFFF,
                                 string what = "");
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask))
      report_error($sformatf("register 0x%03h%s reads 0x%08h, expected 0x%08h under mask 0x%08h",
                             address, what, value, expected, mask));
  endtask

  task automatic expect_events(logic [5:0] set, logic [5:0] clear, string what);
    logic [31:0] value;
    read_register(EVENTS, value);
    if ((value[5:0] & set) != set || (value[5:0] & clear) != 0)
      report_error($sformatf("%s: EVENTS 0x%02h, expected bits 0x%02h set and 0x%02h clear", what, value[5:0], set, clear));
  endtask

  task automatic clear_events();
    write_register(EVENTS, 32'h3F);
  endtask

  task automatic expect_status(int bit_index, bit expected, string what);
    logic [31:0] value;
    read_register(STATUS, value);
    if (value[bit_index] !== expected)
      report_error($sformatf("%s: STATUS 0x%08h, bit %0d expected %0d", what, value, bit_index, expected));
  endtask

  // CONFIGURATION
  int unsigned     grid_width = 64;
  int unsigned     grid_height = 32;
  longint unsigned heap_base = 0;
  int unsigned     heap_share = 0;
  longint unsigned block_base = 0;
  longint unsigned checkpoint_base = 0;
  longint unsigned buffer_base = 0;       // checkpoint buffer that the core took at frame init or resume

  task automatic write_grid(int unsigned width, int unsigned height);
    write_register(TILE_GRID, {18'd0, height[5:0], 1'b0, width[6:0]});
    grid_width = width;
    grid_height = height;
  endtask

  task automatic write_heap(longint unsigned base, int unsigned share);
    write_register(HEAP_BASE_LO, {base[31:12], 12'd0});
    write_register(HEAP_BASE_HI, {24'd0, base[39:32]});
    write_register(HEAP_SHARE, {16'd0, share[15:0]});
    heap_base = base;
    heap_share = share;
  endtask

  task automatic write_block_base(longint unsigned base);
    write_register(BLOCK_BASE_LO, {base[31:12], 12'd0});
    write_register(BLOCK_BASE_HI, {24'd0, base[39:32]});
    block_base = base;
  endtask

  task automatic write_checkpoint_base(longint unsigned base);
    write_register(CHECKPOINT_BASE_LO, {base[31:12], 12'd0});
    write_register(CHECKPOINT_BASE_HI, {24'd0, base[39:32]});
    checkpoint_base = base;
  endtask

  task automatic configure(int unsigned width, int unsigned height, longint unsigned heap, int unsigned share,
                           longint unsigned blocks, longint unsigned buffer);
    write_grid(width, height);
    write_heap(heap, share);
    write_block_base(blocks);
    write_checkpoint_base(buffer);
  endtask

  // A 4 KB aligned region of 40-bit memory; each run spreads its regions
  // over distinct 16 MB windows so that no two of them can overlap.
  function automatic longint unsigned region(int unsigned window);
    longint unsigned base;
    base = longint'($urandom % 256) << 32;
    base |= longint'(window & 255) << 24;
    base |= longint'($urandom % 16) << 12;
    return base;
  endfunction

  // COMMANDS
  int              frame_count = 0;
  pbc_reference    saved [longint unsigned];

  task automatic issue_command(int command);
    write_register(COMMAND, 32'd1 << command);
  endtask

  // Waits for sb_busy to rise and fall around a command.
  task automatic wait_command(string what, int unsigned limit);
    longint unsigned start;
    start = cycle;
    while (!sb_busy && cycle - start < 64)
      step();
    if (!sb_busy) begin
      report_error($sformatf("%s: sb_busy never rose", what));
      return;
    end
    while (sb_busy && cycle - start < limit)
      step();
    if (sb_busy)
      report_error($sformatf("%s: still busy after %0d cycles", what, limit));
  endtask

  task automatic wait_done(string what, longint unsigned rises, int unsigned limit);
    longint unsigned start;
    start = cycle;
    while (done_rises == rises && cycle - start < limit)
      step();
    if (done_rises == rises)
      report_error($sformatf("%s: sb_done did not rise within %0d cycles", what, limit));
  endtask

  task automatic wait_link_idle(string what, int unsigned limit);
    longint unsigned start;
    start = cycle;
    while (!u_l2.idle() && cycle - start < limit)
      step();
    if (!u_l2.idle())
      report_error($sformatf("%s: %0d writes or reads still open after %0d cycles", what, u_l2.outstanding(), limit));
  endtask

  // A new frame in the model, from the configuration in the registers.
  task automatic start_frame_init();
    frame_count++;
    model = new(frame_count);
    model.frame_init(grid_width, grid_height, heap_base, heap_share, block_base);
    buffer_base = checkpoint_base;
    u_l2.frame = frame_count;
    u_l2.writes_allowed = 0;
    u_l2.reads_allowed = 0;
    u_l2.zero_strobe_allowed = 0;
    u_l2.half_beat = -1;
    issue_command(FRAME_INIT);
  endtask

  task automatic frame_init();
    start_frame_init();
    wait_command("frame init", 2000);
    u_l2.writes_allowed = 1;
    expect_status(STATE_VALID, 1, "after frame init");
    expect_events(6'b000001, 6'b000000, "after frame init");
    clear_events();
  endtask

  task automatic check_image(string what, bit with_buffer);
    int unsigned failures;
    failures = model.check_image(u_l2.memory, with_buffer, buffer_base);
    $display("check %s: frame %0d, %0d records, %0d tile updates, %0d entries stored, %0d words, %0d blocks closed: %0d failures",
             what, model.frame, model.records, model.tile_updates, model.stored_entries(), model.words,
             model.blocks_closed, failures);
  endtask

  // A disturbed frame end gets a preempt in the first cycle of sb_busy,
  // which waits for the frame end and then completes at once with no write,
  // since the frame end clears the state-valid flag. preempt_cycles counts
  // from the preempt edge to sb_done.
  longint unsigned preempt_cycles = 0;

  task automatic frame_end(bit disturb = 0);
    longint unsigned rises;
    longint unsigned start;
    rises = done_rises;
    if (disturb) begin
      logic [1:0] response;
      logic [31:0] ignored;
      start_register_access(1, COMMAND, 32'd1 << FRAME_END, 4'hF, 0);
      start = cycle;
      while (!sb_busy && cycle - start < 64)
        step();
      sb_preempt = 1;
      start = cycle + 1;
      step(2);
      sb_preempt = 0;
      finish_register_access(response, ignored);
      if (response !== OKAY)
        report_error($sformatf("frame end command: response %0d", response));
    end else
      issue_command(FRAME_END);
    wait_command("frame end", 40000);
    u_l2.writes_allowed = 0;
    if (disturb) begin
      wait_done("preempt during a frame end", rises, 32);
      preempt_cycles = done_rise_cycle - start;
    end else if (done_rises != rises)
      report_error("sb_done rose during a frame end");
    if (!u_l2.idle())
      report_error($sformatf("frame end finished with %0d writes unanswered", u_l2.outstanding()));
    model.frame_end();
    expect_status(STATE_VALID, 0, "after frame end");
    expect_events(6'b000001, 6'b010000, "after frame end");
    clear_events();
    check_image("after frame end", 0);
  endtask

  // Checkpoint from a preempt edge; returns the cycles from the edge that
  // the block takes to sb_done. A disturbed checkpoint gets a second preempt
  // and a frame init command while it runs, which are both ignored.
  task automatic checkpoint(output longint unsigned cycles, input bit disturb = 0, input logic [5:0] events = 6'b000001);
    longint unsigned rises;
    longint unsigned start;
    u_l2.table_armed = 1;
    u_l2.table_base = buffer_base;
    u_l2.table_bursts = 0;
    rises = done_rises;
    sb_preempt = 1;
    start = cycle + 1;
    step(2);
    sb_preempt = 0;
    if (disturb) begin
      step(8);
      sb_preempt = 1;
      step(2);
      sb_preempt = 0;
      issue_command(FRAME_INIT);
      events |= 6'b010000;
    end
    wait_done("checkpoint", rises, 100000);
    cycles = done_rise_cycle - start;
    if (!u_l2.idle())
      report_error($sformatf("sb_done rose with %0d writes unanswered", u_l2.outstanding()));
    u_l2.writes_allowed = 0;
    u_l2.table_armed = 0;
    model.checkpoint();
    check_image("after checkpoint", 1);
    saved[buffer_base] = model;
    model = new saved[buffer_base];
    expect_status(STATE_VALID, 0, "after checkpoint");
    expect_status(DONE, 1, "after checkpoint");
    expect_events(events, 6'b000000, "after checkpoint");
    clear_events();
  endtask

  // The resumed frame takes the bases in the registers, and its open block
  // goes on at the word after the saved ones.
  function automatic void resume_model();
    model.resume(heap_base, heap_share, block_base);
    u_l2.half_beat = model.resumed_half_beat();
  endfunction

  // Resume from the checkpoint buffer base in the registers. The model of
  // the frame saved there continues.
  task automatic resume(bit expect_valid);
    u_l2.clear_reads();
    u_l2.writes_allowed = 0;
    u_l2.reads_allowed = 1;
    if (saved.exists(checkpoint_base)) begin
      model = new saved[checkpoint_base];
      u_l2.frame = model.frame;
    end else
      model = null;
    buffer_base = checkpoint_base;
    issue_command(RESUME);
    wait_command("resume", 6000);
    wait_link_idle("resume", 2000);
    u_l2.reads_allowed = 0;
    if (expect_valid) begin
      for (int j = 0; j <= 512; j++) begin
        longint unsigned key;
        key = (checkpoint_base >> 5) + j;
        if (!u_l2.read_beats.exists(key) || u_l2.read_beats[key] != 1)
          report_error($sformatf("resume read beat %0d of the checkpoint buffer %0d times", j,
                                 u_l2.read_beats.exists(key) ? u_l2.read_beats[key] : 0));
      end
      if (u_l2.read_beats.size() != 513)
        report_error($sformatf("resume read %0d distinct beats, expected 513", u_l2.read_beats.size()));
      if (model == null)
        report_error("resume from a buffer that no checkpoint wrote");
      else
        resume_model();
      u_l2.writes_allowed = 1;
      expect_status(STATE_VALID, 1, "after resume");
      expect_events(6'b000001, 6'b000100, "after resume");
      clear_events();
    end else begin
      model = null;
      expect_status(STATE_VALID, 0, "after a failed resume");
      expect_events(6'b000101, 6'b000000, "after a failed resume");
    end
  endtask

  // TRAFFIC
  function automatic bit [127:0] make_record(int unsigned x, int unsigned y, bit wide, bit tall);
    bit [127:0] record;
    for (int i = 0; i < 4; i++)
      record[32*i +: 32] = $urandom;
    record[37:32] = x;
    record[42:38] = y;
    record[43] = wide;
    record[44] = tall;
    return record;
  endfunction

  function automatic void push_random_records(int unsigned count, int unsigned x_low, int unsigned x_high,
                                              int unsigned y_low, int unsigned y_high);
    repeat (count) begin
      int unsigned x;
      int unsigned y;
      bit          wide;
      bit          tall;
      tall = $urandom % 2;
      wide = $urandom % 2;
      y = y_low + $urandom % (y_high - y_low + 1);
      x = x_low + $urandom % (x_high - x_low + 1);
      record_queue.push_back(make_record(x, y, wide, tall));
    end
  endfunction

  // Mixed records: whole-grid rectangles, repeats of one tile back to back,
  // pairs of tiles that share a combining line, and a local window.
  function automatic void push_mixed_records(int unsigned count);
    int unsigned hot_x;
    int unsigned hot_y;
    hot_x = $urandom % 64;
    hot_y = $urandom % 32;
    while (count > 0) begin
      int unsigned kind;
      int unsigned length;
      int unsigned move;
      kind = $urandom % 10;
      length = 1 + $urandom % 8;
      if (length > count)
        length = count;
      count -= length;
      case (kind)
        0, 1, 2:
          push_random_records(length, 0, 63, 0, 31);
        3, 4:
          repeat (length) begin
            bit wide;
            bit tall;
            tall = $urandom % 4 == 0;
            wide = $urandom % 4 == 0;
            record_queue.push_back(make_record(hot_x, hot_y, wide, tall));
          end
        5, 6: begin
          int unsigned x;
          int unsigned y;
          x = $urandom % 64;
          y = $urandom % 28;
          repeat (length) begin
            record_queue.push_back(make_record(x, y, 0, 0));
            record_queue.push_back(make_record(x, y + 4, 0, 0));
          end
        end
        default:
          push_random_records(length, hot_x & 32, (hot_x & 32) + 31, hot_y & 28, (hot_y & 28) + 3);
      endcase
      move = $urandom % 16;
      if (move == 0) begin
        hot_x = $urandom % 64;
        hot_y = $urandom % 32;
      end
    end
  endfunction

  // The same 2x2 rectangle, often enough that its four tiles, one in each
  // bank, take an overflow block at the same record.
  function automatic void push_block_crossing(int unsigned x, int unsigned y, int unsigned count);
    repeat (count)
      record_queue.push_back(make_record(x, y, 1, 1));
  endfunction

  task automatic wait_tiler(string what, int unsigned limit);
    longint unsigned start;
    start = cycle;
    while (!tiler_idle() && cycle - start < limit)
      step();
    if (!tiler_idle())
      report_error($sformatf("%s: %0d records and %0d words not taken after %0d cycles", what,
                             record_queue.size() + prim_valid, words_to_send + vtx_valid, limit));
    step(4);
  endtask

  task automatic traffic(int unsigned records, int unsigned words, int unsigned limit);
    push_mixed_records(records);
    words_to_send += words;
    wait_tiler("traffic", limit);
  endtask

  task automatic expect_block_status();
    expect_register(BLOCK_STATUS, {8'(model.open_words.size()), 24'(model.block_number)}, 32'hFFFFFFFF, " (BLOCK_STATUS)");
  endtask

  task automatic set_link(int unsigned latency, int unsigned ready_percent);
    u_l2.latency = latency;
    u_l2.aw_ready_percent = ready_percent;
    u_l2.w_ready_percent = ready_percent;
    u_l2.ar_ready_percent = ready_percent;
    u_l2.b_valid_percent = ready_percent;
    u_l2.r_valid_percent = ready_percent;
  endtask

  // RESET
  task automatic reset_all();
    core_rst_n = 0;
    cfg_rst_n = 0;
    m_axi_aresetn = 0;
    step(16);
    m_axi_aresetn = 1;
    core_rst_n = 1;
    cfg_rst_n = 1;
    step(16);
  endtask

  // TESTS
  `include "pbc_tb_tests.svh"

  // SEQUENCE
  initial begin
    sb_preempt = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    mbist_mode = 0;
    core_rst_n = 0;
    cfg_rst_n = 0;
    m_axi_aresetn = 0;
    model = null;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("banks=%d", bank_count));
    void'($urandom(seed));
    u_l2.memory = new;
    $display("test %s, seed %0d, core clock %0.3f ns, %0d banks", test_name, seed, period_ns, bank_count);
    case (test_name)
      "workload":   test_workload();
      "random":     test_random();
      "frame_end":  test_frame_end();
      "checkpoint": test_checkpoint();
      "checkpoint_limit": test_checkpoint_limit();
      "preempt":    test_preempt();
      "core_reset": begin
        test_core_reset();
        test_reset_entry();
      end
      "cfg_reset":  test_cfg_reset();
      "link_reset": begin
        test_link_reset();
        test_write_limit();
      end
      "errors":     test_errors();
      "registers":  test_registers();
      "bist": begin
        test_bist();
        test_bist_start();
      end
      default:      report_error($sformatf("unknown test %s", test_name));
    endcase
    step(8);
    finish();
  end

  // VERDICT
  function automatic void finish();
    $display("%0d cycles, %0d records, %0d words, %0d write bursts, %0d read beats", cycle, records_accepted,
             words_accepted, u_l2.burst_count, u_l2.read_beat_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  // Stops a run soon after its first error, and any run that hangs.
  initial begin
    forever begin
      step();
      if (error_count > 0) begin
        step(20);
        finish();
      end
      if (cycle > cycle_limit) begin
        report_error($sformatf("watchdog: no verdict after %0d cycles", cycle_limit));
        finish();
      end
    end
  end

endmodule
