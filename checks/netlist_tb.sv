`timescale 1ns/1ps
module netlist_tb;

localparam real CORE_PERIOD = 0.937;
localparam real SCAN_PERIOD = 10.0;
localparam integer CHAINS = 16;
localparam integer MAX_LENGTH = 4096;
localparam integer PATTERN_BITS = 256;
localparam integer RESET_CYCLES = 16;
localparam integer AFTER_RESET_CYCLES = 64;

// PORTS
reg          core_clk = 0;
reg          cfg_clk = 0;
reg          scan_clk = 0;
reg          core_rst_n = 1;
reg          cfg_rst_n = 1;
reg          m_axi_aresetn = 1;
reg          prim_valid = 0;
reg  [127:0] prim_data = 0;
reg          vtx_valid = 0;
reg  [127:0] vtx_data = 0;
reg          m_axi_awready = 1;
reg          m_axi_wready = 1;
reg  [3:0]   m_axi_bid = 0;
reg  [1:0]   m_axi_bresp = 0;
reg          m_axi_bvalid = 0;
reg          m_axi_arready = 1;
reg  [3:0]   m_axi_rid = 0;
reg  [255:0] m_axi_rdata = 0;
reg  [1:0]   m_axi_rresp = 0;
reg          m_axi_rlast = 0;
reg          m_axi_rvalid = 0;
reg  [11:0]  s_axil_awaddr = 0;
reg          s_axil_awvalid = 0;
reg  [31:0]  s_axil_wdata = 0;
reg  [3:0]   s_axil_wstrb = 0;
reg          s_axil_wvalid = 0;
reg          s_axil_bready = 1;
reg  [11:0]  s_axil_araddr = 0;
reg          s_axil_arvalid = 0;
reg          s_axil_rready = 1;
reg          sb_preempt = 0;
reg          test_mode = 0;
reg          scan_en = 0;
reg  [15:0]  scan_in = 0;
reg          mbist_mode = 0;

wire         prim_ready;
wire         vtx_ready;
wire [3:0]   m_axi_awid;
wire [39:0]  m_axi_awaddr;
wire [7:0]   m_axi_awlen;
wire [2:0]   m_axi_awsize;
wire [1:0]   m_axi_awburst;
wire         m_axi_awvalid;
wire [255:0] m_axi_wdata;
wire [31:0]  m_axi_wstrb;
wire         m_axi_wlast;
wire         m_axi_wvalid;
wire         m_axi_bready;
wire [3:0]   m_axi_arid;
wire [39:0]  m_axi_araddr;
wire [7:0]   m_axi_arlen;
wire [2:0]   m_axi_arsize;
wire [1:0]   m_axi_arburst;
wire         m_axi_arvalid;
wire         m_axi_rready;
wire         s_axil_awready;
wire         s_axil_wready;
wire [1:0]   s_axil_bresp;
wire         s_axil_bvalid;
wire         s_axil_arready;
wire [31:0]  s_axil_rdata;
wire [1:0]   s_axil_rresp;
wire         s_axil_rvalid;
wire         sb_busy;
wire         sb_done;
wire         sb_error;
wire         sb_irq;
wire [15:0]  scan_out;

pbc dut (
  .core_clk       (core_clk),
  .cfg_clk        (cfg_clk),
  .scan_clk       (scan_clk),
  .core_rst_n     (core_rst_n),
  .cfg_rst_n      (cfg_rst_n),
  .m_axi_aresetn  (m_axi_aresetn),
  .prim_valid     (prim_valid),
  .prim_ready     (prim_ready),
  .prim_data      (prim_data),
  .vtx_valid      (vtx_valid),
  .vtx_ready      (vtx_ready),
  .vtx_data       (vtx_data),
  .m_axi_awid     (m_axi_awid),
  .m_axi_awaddr   (m_axi_awaddr),
  .m_axi_awlen    (m_axi_awlen),
  .m_axi_awsize   (m_axi_awsize),
  .m_axi_awburst  (m_axi_awburst),
  .m_axi_awvalid  (m_axi_awvalid),
  .m_axi_awready  (m_axi_awready),
  .m_axi_wdata    (m_axi_wdata),
  .m_axi_wstrb    (m_axi_wstrb),
  .m_axi_wlast    (m_axi_wlast),
  .m_axi_wvalid   (m_axi_wvalid),
  .m_axi_wready   (m_axi_wready),
  .m_axi_bid      (m_axi_bid),
  .m_axi_bresp    (m_axi_bresp),
  .m_axi_bvalid   (m_axi_bvalid),
  .m_axi_bready   (m_axi_bready),
  .m_axi_arid     (m_axi_arid),
  .m_axi_araddr   (m_axi_araddr),
  .m_axi_arlen    (m_axi_arlen),
  .m_axi_arsize   (m_axi_arsize),
  .m_axi_arburst  (m_axi_arburst),
  .m_axi_arvalid  (m_axi_arvalid),
  .m_axi_arready  (m_axi_arready),
  .m_axi_rid      (m_axi_rid),
  .m_axi_rdata    (m_axi_rdata),
  .m_axi_rresp    (m_axi_rresp),
  .m_axi_rlast    (m_axi_rlast),
  .m_axi_rvalid   (m_axi_rvalid),
  .m_axi_rready   (m_axi_rready),
  .s_axil_awaddr  (s_axil_awaddr),
  .s_axil_awvalid (s_axil_awvalid),
  .s_axil_awready (s_axil_awready),
  .s_axil_wdata   (s_axil_wdata),
  .s_axil_wstrb   (s_axil_wstrb),
  .s_axil_wvalid  (s_axil_wvalid),
  .s_axil_wready  (s_axil_wready),
  .s_axil_bresp   (s_axil_bresp),
  .s_axil_bvalid  (s_axil_bvalid),
  .s_axil_bready  (s_axil_bready),
  .s_axil_araddr  (s_axil_araddr),
  .s_axil_arvalid (s_axil_arvalid),
  .s_axil_arready (s_axil_arready),
  .s_axil_rdata   (s_axil_rdata),
  .s_axil_rresp   (s_axil_rresp),
  .s_axil_rvalid  (s_axil_rvalid),
  .s_axil_rready  (s_axil_rready),
  .sb_preempt     (sb_preempt),
  .sb_busy        (sb_busy),
  .sb_done        (sb_done),
  .sb_error       (sb_error),
  .sb_irq         (sb_irq),
  .test_mode      (test_mode),
  .scan_en        (scan_en),
  .scan_in        (scan_in),
  .scan_out       (scan_out),
  .mbist_mode     (mbist_mode)
);

// CHAINS FROM THE NETLIST
integer chain_length [0:CHAINS-1];
integer chain_inverting [0:CHAINS-1];
initial begin
`include "chains.vh"
end

// CONTROL OUTPUTS
// Handshakes, responses and the sideband. Payloads (addresses, data, IDs,
// lengths, strobes, WLAST) count only with their valid, and scan_out only in
// shift.
localparam integer CONTROLS = 20;
wire [CONTROLS-1:0] control = {
  prim_ready, vtx_ready,
  m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready,
  s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
  s_axil_arready, s_axil_rvalid, s_axil_rresp,
  sb_busy, sb_done, sb_error, sb_irq
};
string control_name [CONTROLS] = '{
  "prim_ready", "vtx_ready",
  "m_axi_awvalid", "m_axi_wvalid", "m_axi_bready", "m_axi_arvalid", "m_axi_rready",
  "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp[1]", "s_axil_bresp[0]",
  "s_axil_arready", "s_axil_rvalid", "s_axil_rresp[1]", "s_axil_rresp[0]",
  "sb_busy", "sb_done", "sb_error", "sb_irq"
};

// SCAN SHIFT
// scan_in changes and scan_out is sampled at the falling edge of scan_clk.
// Every flop starts unknown, so a chain of L flops shows its first known bit
// after exactly L rising edges, and that bit is the first one shifted in.
reg [15:0] applied [1:MAX_LENGTH + PATTERN_BITS];
reg [15:0] observed [1:MAX_LENGTH + PATTERN_BITS];

task automatic scan_shift;
  integer longest;
  integer cycles;
  integer edge_count;
  integer chain;
  integer measured;
  integer polarity;
  integer mismatches;
  integer failed;
  integer k;
  reg [31:0] seed;
  begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (chain_length[chain] > longest) longest = chain_length[chain];
    end
    if (longest == 0 || longest > MAX_LENGTH) begin
      $display("FAIL: longest chain %0d flops is outside 1 to %0d", longest, MAX_LENGTH);
      $finish;
    end
    cycles = longest + PATTERN_BITS;

    test_mode = 1;
    scan_en = 1;
    seed = 32'h5ca1_ab1e;
    for (edge_count = 1; edge_count <= cycles; edge_count = edge_count + 1) begin
      scan_in = $random(seed);
      applied[edge_count] = scan_in;
      #(SCAN_PERIOD / 2) scan_clk = 1;
      #(SCAN_PERIOD / 2) scan_clk = 0;
      observed[edge_count] = scan_out;
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      measured = 0;
      for (k = 1; k <= cycles && measured == 0; k = k + 1) begin
        if (observed[k][chain] !== 1'bx) measured = k;
      end
      polarity = (measured > 0) ? (observed[measured][chain] ^ applied[1][chain]) : -1;
      mismatches = 0;
      if (measured > 0) begin
        for (k = measured; k <= cycles; k = k + 1) begin
          if (observed[k][chain] !== (applied[k - measured + 1][chain] ^ polarity[0])) mismatches = mismatches + 1;
        end
      end
      if (measured == chain_length[chain] && polarity == chain_inverting[chain] && mismatches == 0) begin
        $display("chain %2d  length %4d  %s  %0d bits shifted through  PASS", chain, measured,
                 polarity ? "inverting" : "in phase ", cycles - measured + 1);
      end else begin
        failed = failed + 1;
        $display("chain %2d  length %4d (netlist %4d)  polarity %0d (netlist %0d)  %0d of %0d bits wrong  FAIL",
                 chain, measured, chain_length[chain], polarity, chain_inverting[chain],
                 mismatches, cycles - measured + 1);
      end
    end
    $display("SCAN SHIFT %s: %0d of %0d chains", failed ? "FAIL" : "PASS", CHAINS - failed, CHAINS);
  end
endtask

// FOUR-STATE RESET
// All three resets are held low for RESET_CYCLES core cycles with both clocks
// running, then released together at the falling edge that starts cycle
// RESET_CYCLES + 1. Every control output must be known in the last cycle of
// reset and in every cycle after it.
reg run_clocks = 0;
always #(CORE_PERIOD / 2) if (run_clocks) core_clk = ~core_clk;
always @(posedge core_clk) cfg_clk <= ~cfg_clk;

task automatic reset_run;
  integer cycle;
  integer i;
  integer unknown_at_start;
  integer failed;
  integer first_unknown [CONTROLS];
  begin
    unknown_at_start = 0;
    for (i = 0; i < CONTROLS; i = i + 1) begin
      first_unknown[i] = 0;
    end
    core_rst_n = 0;
    cfg_rst_n = 0;
    m_axi_aresetn = 0;
    #(CORE_PERIOD / 4);
    for (i = 0; i < CONTROLS; i = i + 1) begin
      if (control[i] === 1'bx || control[i] === 1'bz) unknown_at_start = unknown_at_start + 1;
    end
    $display("%0d of %0d control outputs unknown before the first clock edge", unknown_at_start, CONTROLS);

    run_clocks = 1;
    for (cycle = 1; cycle <= RESET_CYCLES + AFTER_RESET_CYCLES; cycle = cycle + 1) begin
      @(negedge core_clk);
      if (cycle == RESET_CYCLES + 1) begin
        core_rst_n = 1;
        cfg_rst_n = 1;
        m_axi_aresetn = 1;
      end
      #0.1;
      if (cycle >= RESET_CYCLES) begin
        for (i = 0; i < CONTROLS; i = i + 1) begin
          if ((control[i] === 1'bx || control[i] === 1'bz) && first_unknown[i] == 0) first_unknown[i] = cycle;
        end
      end
    end

    failed = 0;
    for (i = CONTROLS - 1; i >= 0; i = i - 1) begin
      if (first_unknown[i] != 0) begin
        failed = failed + 1;
        $display("%-16s unknown in cycle %0d  FAIL", control_name[CONTROLS - 1 - i], first_unknown[i]);
      end else begin
        $display("%-16s known  PASS", control_name[CONTROLS - 1 - i]);
      end
    end
    $display("RESET X %s: %0d of %0d control outputs known from the last reset cycle on",
             failed ? "FAIL" : "PASS", CONTROLS - failed, CONTROLS);
  end
endtask

initial begin
  if ($test$plusargs("scan")) begin
    scan_shift;
  end else if ($test$plusargs("reset")) begin
    reset_run;
  end else begin
    $display("FAIL: give +scan or +reset");
  end
  $finish;
end

endmodule
