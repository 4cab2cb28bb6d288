// ==========================================================================
// tce_tb.sv -- self-checking top-level testbench
// ==========================================================================

module tce_tb;
  import tce_tb_pkg::*;

  // ========================================================================
  // Clocks and resets
  // ========================================================================

  real core_period = 0.64;
  real cfg_period  = 5.0;

  logic core_clk   = 0;
  logic cfg_clk    = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n  = 0;

  longint core_reset_cycles = 0;
  longint cfg_reset_cycles  = 0;
  longint core_release      = 0;

  // CTRL.clock_on as the core domain holds it, known once no write to CTRL
  // is open. A write abandoned by a register port reset leaves it unknown.
  bit     ctrl_clock_on     = 0;
  int     ctrl_open         = 0;
  longint ctrl_written      = 0;
  bit     checks_on         = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  // The register clock starts off phase so that its edges seldom meet the
  // core clock's.
  initial begin
    #1.37;
    forever begin
      #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
    end
  end

  always @(negedge core_clk) begin
    cycle++;
  end

  always @(core_rst_n) begin
    core_in_reset = !core_rst_n;
    if (!core_rst_n) begin
      scoreboard_clear();
      ctrl_clock_on = 0;
    end else begin
      core_release = cycle;
      ctrl_written = cycle;
    end
  end

  // ========================================================================
  // Design under test
  // ========================================================================

  logic          scan_en = 0;
  logic [39:0]   scan_in = 0;
  logic [39:0]   scan_out;

  logic          desc_valid;
  logic [1:0]    desc_port;
  logic [255:0]  desc_data;
  logic          desc_last;
  logic [3:0]    desc_ready;

  logic          cpl_valid;
  logic          cpl_ready;
  logic [31:0]   cpl_data;

  logic          reg_req;
  logic          reg_write;
  logic [11:0]   reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;

  logic          axi_arvalid [4];
  logic          axi_arready [4];
  logic [56:0]   axi_araddr  [4];
  logic          axi_rvalid  [4];
  logic          axi_rready  [4];
  logic [1023:0] axi_rdata   [4];
  logic [1:0]    axi_rresp   [4];

  logic          flit_valid  [4];
  logic          flit_ready  [4];
  logic [511:0]  flit_data   [4];
  logic          flit_last   [4];
  logic [5:0]    flit_bytes  [4];
  logic [15:0]   flit_tag    [4];

  tce_top dut (
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .desc_valid   (desc_valid),
    .desc_port    (desc_port),
    .desc_data    (desc_data),
    .desc_last    (desc_last),
    .desc_ready   (desc_ready),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .cpl_data     (cpl_data),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .axi0_arvalid (axi_arvalid[0]),
    .axi0_arready (axi_arready[0]),
    .axi0_araddr  (axi_araddr[0]),
    .axi0_rvalid  (axi_rvalid[0]),
    .axi0_rready  (axi_rready[0]),
    .axi0_rdata   (axi_rdata[0]),
    .axi0_rresp   (axi_rresp[0]),
    .axi1_arvalid (axi_arvalid[1]),
    .axi1_arready (axi_arready[1]),
    .axi1_araddr  (axi_araddr[1]),
    .axi1_rvalid  (axi_rvalid[1]),
    .axi1_rready  (axi_rready[1]),
    .axi1_rdata   (axi_rdata[1]),
    .axi1_rresp   (axi_rresp[1]),
    .axi2_arvalid (axi_arvalid[2]),
    .axi2_arready (axi_arready[2]),
    .axi2_araddr  (axi_araddr[2]),
    .axi2_rvalid  (axi_rvalid[2]),
    .axi2_rready  (axi_rready[2]),
    .axi2_rdata   (axi_rdata[2]),
    .axi2_rresp   (axi_rresp[2]),
    .axi3_arvalid (axi_arvalid[3]),
    .axi3_arready (axi_arready[3]),
    .axi3_araddr  (axi_araddr[3]),
    .axi3_rvalid  (axi_rvalid[3]),
    .axi3_rready  (axi_rready[3]),
    .axi3_rdata   (axi_rdata[3]),
    .axi3_rresp   (axi_rresp[3]),
    .flit0_valid  (flit_valid[0]),
    .flit0_ready  (flit_ready[0]),
    .flit0_data   (flit_data[0]),
    .flit0_last   (flit_last[0]),
    .flit0_bytes  (flit_bytes[0]),
    .flit0_tag    (flit_tag[0]),
    .flit1_valid  (flit_valid[1]),
    .flit1_ready  (flit_ready[1]),
    .flit1_data   (flit_data[1]),
    .flit1_last   (flit_last[1]),
    .flit1_bytes  (flit_bytes[1]),
    .flit1_tag    (flit_tag[1]),
    .flit2_valid  (flit_valid[2]),
    .flit2_ready  (flit_ready[2]),
    .flit2_data   (flit_data[2]),
    .flit2_last   (flit_last[2]),
    .flit2_bytes  (flit_bytes[2]),
    .flit2_tag    (flit_tag[2]),
    .flit3_valid  (flit_valid[3]),
    .flit3_ready  (flit_ready[3]),
    .flit3_data   (flit_data[3]),
    .flit3_last   (flit_last[3]),
    .flit3_bytes  (flit_bytes[3]),
    .flit3_tag    (flit_tag[3])
  );

  // ========================================================================
  // Bench components
  // ========================================================================

  tce_desc_driver u_desc (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .desc_valid (desc_valid),
    .desc_port  (desc_port),
    .desc_data  (desc_data),
    .desc_last  (desc_last),
    .desc_ready (desc_ready)
  );

  tce_cpl_sink u_cpl (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .valid      (cpl_valid),
    .ready      (cpl_ready),
    .data       (cpl_data)
  );

  for (genvar p = 0; p < 4; p++) begin : g_port
    tce_axi_slave #(.PORT(p)) u_axi (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .arvalid    (axi_arvalid[p]),
      .arready    (axi_arready[p]),
      .araddr     (axi_araddr[p]),
      .rvalid     (axi_rvalid[p]),
      .rready     (axi_rready[p]),
      .rdata      (axi_rdata[p]),
      .rresp      (axi_rresp[p])
    );

    tce_flit_sink #(.PORT(p)) u_flit (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .valid      (flit_valid[p]),
      .ready      (flit_ready[p]),
      .data       (flit_data[p]),
      .last       (flit_last[p]),
      .bytes      (flit_bytes[p]),
      .tag        (flit_tag[p])
    );
  end

  // ========================================================================
  // Port checks
  // ========================================================================

  // Functional mode
  // The functional constraints leave the scan paths untimed, which holds
  // only while scan_en is 0, so every run fails on any other value.
  always @(scan_en) begin
    if (scan_en !== 1'b0) fail($sformatf("scan_en is %b in a functional run", scan_en));
  end

  always @(posedge core_clk or posedge cfg_clk) begin
    if (scan_en !== 1'b0) fail($sformatf("scan_en is %b in a functional run", scan_en));
  end

  // Scan inputs are ignored in functional operation, so they are driven at
  // random. A generator of their own leaves the test's random sequence as it
  // is.
  bit [63:0] scan_state = 64'h9E37_79B9_7F4A_7C15;

  always @(negedge core_clk) begin
    scan_state = scan_state ^ (scan_state << 13);
    scan_state = scan_state ^ (scan_state >> 7);
    scan_state = scan_state ^ (scan_state << 17);
    scan_in   <= scan_state[63:24];
  end

  // Reset entry takes at most 8 cycles of the reset's clock, so outputs are
  // judged from the ninth cycle of a reset on.
  always @(posedge core_clk) begin
    core_reset_cycles <= core_rst_n ? 0 : core_reset_cycles + 1;
    if (!core_rst_n && core_reset_cycles >= 8) begin
      if (desc_ready != 0 || cpl_valid) begin
        fail($sformatf("core reset: desc_ready %b cpl_valid %b", desc_ready, cpl_valid));
      end
      for (int p = 0; p < 4; p++) begin
        if (axi_arvalid[p] || axi_rready[p] || flit_valid[p]) begin
          fail($sformatf("core reset: port %0d arvalid %b rready %b flit_valid %b",
                         p, axi_arvalid[p], axi_rready[p], flit_valid[p]));
        end
      end
      checks_on <= 1;
    end
    if (checks_on) begin
      if ($isunknown({desc_ready, cpl_valid})) begin
        fail($sformatf("unknown control output: desc_ready %b cpl_valid %b", desc_ready, cpl_valid));
      end
      for (int p = 0; p < 4; p++) begin
        if ($isunknown({axi_arvalid[p], axi_rready[p], flit_valid[p], flit_last[p]})) begin
          fail($sformatf("port %0d: unknown control output", p));
        end
      end
    end
  end

  always @(posedge cfg_clk) begin
    cfg_reset_cycles <= cfg_rst_n ? 0 : cfg_reset_cycles + 1;
    if (!cfg_rst_n && cfg_reset_cycles >= 8 && reg_ack !== 1'b0) begin
      fail($sformatf("register port reset: reg_ack %b", reg_ack));
    end
  end

  // ------------------------------------------------------------------------
  // Root clock gates
  // ------------------------------------------------------------------------

`ifdef TCE_PROBES

  // Judged from the gated edges that the probes count and from the state at
  // the ports. A slice's gate must pass every edge while the slice has a
  // read outstanding or a flit offered. A partition is quiet while no work
  // of its own is in flight at the ports, CTRL.clock_on is known to be 0 and
  // reset is long over, and its gate must pass no edge from the GATE_QUIET
  // cycle of a quiet spell on. Each edge is judged at the falling edge
  // after it, from the state sampled one falling edge earlier.
  localparam int GATE_QUIET = 8;

  bit     gates_armed       = 0;
  longint gate_cycle        = 0;
  longint gate_judged [5]   = '{0, 0, 0, 0, 0};
  longint quiet_since [5]   = '{-1, -1, -1, -1, -1};
  bit     quiet_last  [5]   = '{0, 0, 0, 0, 0};
  bit     open_last   [4]   = '{0, 0, 0, 0};
  int     gate_closing [5]  = '{0, 0, 0, 0, 0};

  function automatic bit port_quiet(int p);
    return expected_cpl[p].size() == 0 && expected_flits[p].size() == 0
           && expected_reads[p].size() == 0 && axi_backlog[p] == 0 && !axi_rvalid[p]
           && !flit_valid[p];
  endfunction

  always @(negedge core_clk) begin
    bit settled;
    bit passed;
    bit quiet [5];
    gate_cycle++;

    settled = gates_armed && !core_in_reset && cycle - core_release > 40 && ctrl_open == 0
              && !ctrl_clock_on && cycle - ctrl_written > 8;
    quiet[4] = settled && !desc_busy && !desc_valid;
    for (int p = 0; p < 4; p++) begin
      quiet[p] = settled && port_quiet(p);
      quiet[4] = quiet[4] && port_quiet(p) && expected_invalid[p].num() == 0;
    end

    for (int part = 0; part < 5; part++) begin
      passed = root_gate_edges[part] != gate_judged[part];
      gate_judged[part] = root_gate_edges[part];

      if (part < 4 && gates_armed && open_last[part] && !passed) begin
        fail($sformatf("root gate of slice %0d closed while a read was outstanding or a flit offered", part));
      end
      if (quiet_last[part] && quiet_since[part] >= 0 && passed) begin
        if (gate_cycle - quiet_since[part] > longint'(gate_closing[part])) begin
          gate_closing[part] = int'(gate_cycle - quiet_since[part]);
        end
        if (gate_cycle - quiet_since[part] >= GATE_QUIET) begin
          fail($sformatf("root gate of %s passed an edge %0d cycles into a quiet spell",
                         part < 4 ? $sformatf("slice %0d", part) : "the clip", gate_cycle - quiet_since[part]));
        end
      end

      if (!quiet[part]) quiet_since[part] = -1;
      else if (quiet_since[part] < 0) quiet_since[part] = gate_cycle;
      quiet_last[part] = quiet[part];
      if (part < 4) open_last[part] = axi_backlog[part] != 0 || (flit_valid[part] === 1'b1);
    end
  end
`endif

  // ------------------------------------------------------------------------
  // Register handshake
  // ------------------------------------------------------------------------

  logic        reg_ack_q    = 0;
  logic        reg_req_q    = 0;
  longint      reg_ack_rise = 0;
  logic [31:0] reg_rdata_q  = 0;
  bit          reg_reading  = 0;

  always @(posedge cfg_clk) begin
    if (cfg_rst_n && cfg_reset_cycles == 0 && checks_on) begin
      if ($isunknown(reg_ack)) begin
        fail("unknown reg_ack");
      end
      if (!reg_ack_q && reg_ack && !reg_req_q) begin
        fail("reg_ack rose without a request");
      end
      if (reg_ack_q && !reg_ack && reg_req_q) begin
        fail("reg_ack fell while the request was held");
      end
      if (reg_ack_q && reg_ack && reg_reading && reg_rdata != reg_rdata_q) begin
        fail($sformatf("reg_rdata changed while reg_ack was 1 (%h to %h)", reg_rdata_q, reg_rdata));
      end
    end
    if (!reg_ack_q && reg_ack === 1'b1) begin
      reg_ack_rise <= cycle;
    end
    reg_ack_q   <= reg_ack;
    reg_req_q   <= reg_req;
    reg_rdata_q <= reg_rdata;
  end

  // ========================================================================
  // Register master
  // ========================================================================

  // The master drives and samples on the falling edge, half a cycle away
  // from the engine's. With at_once the request is raised at the call.
  // The access is abandoned, with done at 0, by a register port reset.
  task automatic reg_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit done, input bit at_once = 0);
    int waited;
    bit control = write && addr[11:2] == REG_CTRL[11:2];
    done  = 0;
    rdata = 0;
    if (control) ctrl_open++;

    if (!at_once) begin
      @(negedge cfg_clk);
      waited = 0;
      while (reg_ack !== 1'b0 || !cfg_rst_n) begin
        @(negedge cfg_clk);
        waited++;
        if (waited > 4000) fail("register port stuck before a request");
      end
      reg_write = write;
      reg_addr  = addr;
      reg_wdata = wdata;
      @(negedge cfg_clk);
    end
    reg_write   = write;
    reg_addr    = addr;
    reg_wdata   = wdata;
    reg_req     = 1;
    reg_reading = !write;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 4000) fail($sformatf("no reg_ack for address %h", addr));
    end while (reg_ack !== 1'b1 && cfg_rst_n);
    if (!cfg_rst_n) begin
      reg_req = 0;
      return;
    end
    rdata   = reg_rdata;
    reg_req = 0;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 4000) fail($sformatf("reg_ack held for address %h", addr));
    end while (reg_ack !== 1'b0 && cfg_rst_n);
    reg_reading = 0;
    done = 1;
    if (control) begin
      ctrl_open--;
      ctrl_clock_on = wdata[8];
      ctrl_written  = cycle;
    end
  endtask

  task automatic reg_write_word(input bit [11:0] addr, input bit [31:0] wdata);
    bit [31:0] unused;
    bit        done;
    reg_access(1, addr, wdata, unused, done);
    if (!done) fail($sformatf("register write to %h abandoned", addr));
  endtask

  task automatic reg_read_word(input bit [11:0] addr, output bit [31:0] rdata);
    bit done;
    reg_access(0, addr, 0, rdata, done);
    if (!done) fail($sformatf("register read of %h abandoned", addr));
  endtask

  task automatic reg_expect(input bit [11:0] addr, input bit [31:0] expected, input string what);
    bit [31:0] seen;
    reg_read_word(addr, seen);
    if (seen !== expected) begin
      fail($sformatf("register %h (%s): expected %h, seen %h", addr, what, expected, seen));
    end
  endtask

  // Access that runs beside the test sequence
  bit        background_running = 0;
  bit        background_done    = 0;

  task automatic background_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata);
    background_running = 1;
    background_done    = 0;
    fork
      begin
        bit [31:0] rdata;
        bit        done;
        reg_access(write, addr, wdata, rdata, done);
        background_done    = done;
        background_running = 0;
      end
    join_none
  endtask

  task automatic wait_background();
    int waited = 0;
    while (background_running) begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 4000) fail("background register access did not end");
    end
  endtask

  localparam bit [11:0] REG_ID      = 12'h000;
  localparam bit [11:0] REG_CTRL    = 12'h004;
  localparam bit [11:0] REG_STATUS  = 12'h008;
  localparam bit [11:0] REG_SCRATCH = 12'h00C;
  localparam bit [11:0] REG_DONE0   = 12'h010;
  localparam bit [11:0] REG_ERRORS  = 12'h020;

  task automatic check_counters();
    for (int p = 0; p < 4; p++) begin
      reg_expect(REG_DONE0 + 12'(4 * p), 32'(done_count[p]), $sformatf("DONE%0d", p));
    end
    reg_expect(REG_ERRORS, 32'(error_count), "ERRORS");
  endtask

  // ========================================================================
  // Sequencing tasks
  // ========================================================================

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic void post(int port, tce_desc desc);
    desc_pending[port].push_back(desc.pack());
  endfunction

  function automatic bit all_idle();
    return pending_all() == 0 && desc_queued() == 0 && !desc_busy;
  endfunction

  task automatic wait_idle(input int limit, input string what);
    int waited = 0;
    while (!all_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        for (int p = 0; p < 4; p++) begin
          $display("  port %0d: %0d flits, %0d reads, %0d completions, %0d invalid, %0d queued to post",
                   p, expected_flits[p].size(), expected_reads[p].size(),
                   expected_cpl[p].size(), expected_invalid[p].num(), desc_pending[p].size());
        end
        fail($sformatf("%s: not finished after %0d cycles", what, limit));
      end
    end
    cycles(20);
  endtask

  task automatic wait_posted(input int port, input longint count, input int limit);
    int waited = 0;
    while (u_desc.posted[port] < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) fail($sformatf("port %0d: descriptor not taken after %0d cycles", port, limit));
    end
  endtask

  task automatic wait_flits_sent(input int port, input int limit);
    int waited = 0;
    while (expected_flits[port].size() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) fail($sformatf("port %0d: flits not sent after %0d cycles", port, limit));
    end
  endtask

  task automatic wait_refused(input int port, input int quiet, input int limit);
    int waited = 0;
    int low    = 0;
    while (low < quiet) begin
      @(posedge core_clk);
      low = desc_ready[port] ? 0 : low + 1;
      waited++;
      if (waited > limit) fail($sformatf("port %0d: desc_ready still 1 after %0d cycles", port, limit));
    end
  endtask

  task automatic wait_first_flits(input bit [3:0] ports, input int limit);
    int     waited = 0;
    longint first [4];
    for (int p = 0; p < 4; p++) begin
      first[p] = flits_seen[p];
    end
    while (1) begin
      bit ready = 1;
      for (int p = 0; p < 4; p++) begin
        if (ports[p] && flits_seen[p] == first[p]) ready = 0;
      end
      if (ready) break;
      @(posedge core_clk);
      waited++;
      if (waited > limit) fail("no flits at the start of a throughput window");
    end
  endtask

  // Payload rate of each port over a window, in Gb/s. The window needs work
  // queued on every measured port to its end.
  task automatic measure(input bit [3:0] ports, input int window, output real lowest);
    longint first [4];
    real    gbps;
    @(negedge core_clk);
    for (int p = 0; p < 4; p++) begin
      first[p] = bytes_seen[p];
    end
    repeat (window) @(negedge core_clk);
    lowest = 1.0e9;
    for (int p = 0; p < 4; p++) begin
      if (ports[p]) begin
        gbps = real'(bytes_seen[p] - first[p]) * 8.0 / (real'(window) * core_period);
        $display("  port %0d: %0.1f Gb/s", p, gbps);
        if (gbps < lowest) lowest = gbps;
        if (desc_pending[p].size() == 0) begin
          fail($sformatf("port %0d ran out of queued descriptors inside the window", p));
        end
      end
    end
  endtask

  task automatic drop_queued();
    for (int p = 0; p < 4; p++) begin
      desc_pending[p].delete();
    end
  endtask

  task automatic core_reset(input int length);
    @(posedge core_clk);
    #0.05 core_rst_n = 0;
    cycles(length);
    #0.05 core_rst_n = 1;
  endtask

  // ========================================================================
  // Descriptor generators
  // ========================================================================

  function automatic int gcd(int a, int b);
    while (b != 0) begin
      int t = a % b;
      a = b;
      b = t;
    end
    return a;
  endfunction

  // Contiguous rows of at least 64 bytes, sector-unaligned, a whole number
  // of flits and at least min_bytes long.
  function automatic tce_desc workload_desc(bit [56:0] region, int min_bytes, int max_bytes);
    int        row_choices [9] = '{64, 80, 96, 112, 128, 160, 192, 256, 320};
    int        size_code;
    longint    size;
    longint    row_bytes;
    longint    rows_step;
    longint    rows;
    int        offset;
    tce_desc   desc;
    bit [56:0] base;

    size_code = urange(0, 2);
    size      = 1 << size_code;
    row_bytes = longint'(row_choices[urange(0, 8)]);
    rows_step = longint'(64 / gcd(int'(row_bytes), 64));
    rows      = rows_step * ((longint'(min_bytes) + row_bytes * rows_step - 1) / (row_bytes * rows_step));
    while (rows * row_bytes + row_bytes * rows_step <= longint'(max_bytes) && chance(50)) begin
      rows += rows_step;
    end
    do begin
      offset = int'(size) * urange(0, 127 / int'(size));
    end while (offset % 32 == 0);
    base = region + 57'(128 * urange(0, 4095)) + 57'(offset);

    desc = new();
    desc.base       = base;
    desc.size_code  = 2'(size_code);
    desc.limit_code = 6'(urange(7, 63));
    desc.tag        = take_tag();
    desc.fill       = rand32();
    desc.set_dim(0, 0, row_bytes / size, row_bytes / size + longint'(urange(0, 3)), 1);
    if (rows % 4 == 0 && chance(40)) begin
      desc.set_dim(1, 0, 4, 4, row_bytes / size);
      desc.set_dim(2, 0, rows / 4, rows / 4, 4 * row_bytes / size);
    end else begin
      desc.set_dim(1, 0, rows, rows + longint'(urange(0, 2)), row_bytes / size);
    end
    return desc;
  endfunction

  // Sector-aligned rows of 64 bytes or more over one to five dimensions, in
  // descriptors of 1 to 4 KB that are a whole number of flits. Rows are
  // contiguous or strided, with any element size, and start at any 32-byte
  // offset of a window. A draw that breaks the line-rate conditions is
  // drawn again, so strided rows of 64 or 96 bytes keep to offsets at which
  // they touch one window. Each port keeps one payload limit.
  function automatic tce_desc aligned_desc(bit [56:0] region, int port);
    tce_desc desc;
    int      tries = 0;
    do begin
      desc = aligned_draw(region, port);
      tries++;
      if (tries > 1000) fail("no sector-aligned descriptor drawn in 1000 tries");
    end while (!meets_row_conditions(desc.pack()));
    return desc;
  endfunction

  // Plusargs that pin one feature of the draw, for runs that take the mix
  // apart: +aligned_form (0 one long row, 1 contiguous rows, 2 strided
  // rows), +aligned_row_bytes, +aligned_pitch (bytes), +aligned_offset (in
  // sectors), +aligned_dims, +aligned_size (size code), +aligned_limit, and
  // +aligned_any_limit, which draws the limit afresh for each descriptor.
  int aligned_form      = -1;
  int aligned_row_bytes = -1;
  int aligned_pitch     = -1;
  int aligned_offset    = -1;
  int aligned_dims      = -1;
  int aligned_size      = -1;
  int aligned_limit     = -1;
  bit aligned_any_limit = 0;

  initial begin
    void'($value$plusargs("aligned_form=%d", aligned_form));
    void'($value$plusargs("aligned_row_bytes=%d", aligned_row_bytes));
    void'($value$plusargs("aligned_pitch=%d", aligned_pitch));
    void'($value$plusargs("aligned_offset=%d", aligned_offset));
    void'($value$plusargs("aligned_dims=%d", aligned_dims));
    void'($value$plusargs("aligned_size=%d", aligned_size));
    void'($value$plusargs("aligned_limit=%d", aligned_limit));
    aligned_any_limit = $test$plusargs("aligned_any_limit");
  end

  function automatic tce_desc aligned_draw(bit [56:0] region, int port);
    int        lengths [10] = '{64, 96, 128, 160, 192, 224, 256, 320, 384, 512};
    int        limits  [4]  = '{63, 31, 15, 7};
    tce_desc   desc = new();
    longint    size;
    longint    row_bytes;
    longint    rows;
    longint    rows_step;
    longint    rows_low;
    longint    rows_high;
    longint    left;
    longint    pitch;
    longint    offset;
    longint    first;
    int        form;
    int        dims;
    int        sector;

    desc.size_code  = 2'(aligned_size >= 0 ? aligned_size : urange(0, 2));
    size            = longint'(desc.size());
    desc.limit_code = 6'(aligned_limit >= 0 ? aligned_limit : limits[port]);
    if (aligned_any_limit) desc.limit_code = 6'(urange(0, 63));
    desc.tag        = take_tag();
    desc.fill       = rand32();
    form            = aligned_form >= 0 ? aligned_form : (chance(10) ? 0 : urange(1, 2));
    sector          = aligned_offset >= 0 ? aligned_offset : urange(0, 3);

    // One long row
    if (form == 0) begin
      row_bytes = aligned_row_bytes > 0 ? longint'(aligned_row_bytes) : 64 * longint'(urange(16, 64));
      first     = longint'(urange(0, 1023));
      desc.set_dim(0, first, row_bytes / size, first + row_bytes / size + longint'(urange(0, 9)), 1);
      desc.base = region + 57'(128 * urange(0, 4095) + 32 * sector) - 57'(size * first);
      return desc;
    end

    // Rows of the descriptor, a whole number of flits from 1 to 4 KB
    row_bytes = aligned_row_bytes > 0 ? longint'(aligned_row_bytes) : longint'(lengths[urange(0, 9)]);
    rows_step = (row_bytes % 64 == 0) ? 1 : 2;
    rows_low  = rows_step * ((1024 + row_bytes * rows_step - 1) / (row_bytes * rows_step));
    rows_high = rows_step * (4096 / (row_bytes * rows_step));
    rows      = rows_low + rows_step * longint'(urange(0, int'((rows_high - rows_low) / rows_step)));

    // Contiguous rows, or rows at a pitch of whole sectors
    pitch = row_bytes;
    if (form == 2) begin
      pitch = row_bytes + 32 * longint'(urange(1, 12));
      if (row_bytes < 128 && chance(50)) pitch = 128 * longint'(urange(1, 4));
      if (aligned_pitch > 0) pitch = longint'(aligned_pitch);
    end

    first = longint'(urange(0, 7));
    desc.set_dim(0, first, row_bytes / size, first + row_bytes / size + longint'(urange(0, 5)), 1);
    offset = size * first;

    // Outer dimensions, the last one taking what the others leave. Those
    // after the first step over whole blocks of rows, and strided rows
    // leave gaps between the blocks and step backwards at times.
    dims = aligned_dims > 0 ? aligned_dims : urange(2, 5);
    left = rows;
    for (int d = 1; d < dims; d++) begin
      longint extent = left;
      longint start  = longint'(urange(0, 3));
      longint stride;
      if (d < dims - 1) begin
        do extent = longint'(urange(1, 6)); while (left % extent != 0);
      end
      if (d == 1) begin
        stride = pitch / size;
      end else begin
        stride = desc.stride[d - 1] * desc.extent[d - 1];
        if (form == 2) begin
          stride += (32 / size) * longint'(urange(0, 8));
          if (chance(25)) stride = -stride;
        end
      end
      desc.set_dim(d, start, extent, start + extent + longint'(urange(0, 3)), stride);
      offset += size * start * stride;
      left   /= extent;
    end

    // The first row starts at a whole sector of a window in the middle of
    // the region, so that backward strides stay inside it.
    desc.base = region + 57'h100_0000 + 57'(128 * urange(0, 4095) + 32 * sector) - 57'(offset);
    return desc;
  endfunction

  // Any valid descriptor, clipped at random, no longer than max_bytes.
  function automatic tce_desc random_desc(bit [56:0] region, int max_bytes);
    tce_desc desc = new();
    int      size;
    int      estride;
    int      dims;
    longint  span;

    desc.size_code    = 2'(urange(0, 2));
    size              = desc.size();
    dims              = urange(1, 5);
    estride           = chance(50) ? 1 : urange(1, 8);
    desc.estride_code = 3'(estride - 1);
    desc.limit_code   = chance(30) ? 6'(urange(0, 3)) : 6'(urange(0, 63));
    desc.fill         = rand32();
    desc.tag          = take_tag();
    desc.base         = region + 57'(size * urange(0, 65535));

    desc.extent[0] = chance(70) ? longint'(urange(1, 64)) : longint'(urange(1, 300));
    desc.stride[0] = chance(40) ? 1 : longint'(urange(1, 300));
    desc.bound[0]  = longint'(urange(0, int'(desc.extent[0]) * estride + 8));
    desc.start[0]  = chance(60) ? 0 : longint'(urange(-12, int'(desc.bound[0]) + 4));

    // Fill of more than 128 bytes on either side of a row
    if (chance(15)) begin
      desc.extent[0] = longint'(urange(200, 600));
      desc.start[0]  = -longint'(urange(33, 300));
      desc.bound[0]  = longint'(urange(1, 200));
    end
    desc.dims_code = 3'(dims - 1);
    span = desc.extent[0] * desc.stride[0] * estride;
    for (int d = 1; d < dims; d++) begin
      desc.extent[d] = longint'(urange(1, 4));
      desc.bound[d]  = longint'(urange(1, 5));
      desc.start[d]  = chance(60) ? 0 : longint'(urange(-2, int'(desc.bound[d])));
      case (urange(0, 3))
        0:       desc.stride[d] = span;
        1:       desc.stride[d] = -span;
        2:       desc.stride[d] = longint'(urange(-3000, 3000));
        default: desc.stride[d] = span + longint'(urange(0, 64));
      endcase
      span = span * desc.extent[d];
    end

    while (desc.output_length() > longint'(max_bytes)) begin
      int d = urange(0, dims - 1);
      if (desc.extent[d] > 1) desc.extent[d] = (desc.extent[d] + 1) / 2;
    end

    for (int d = dims; d < 5; d++) begin
      desc.start[d]        = longint'(int'(rand32()));
      desc.extent[d]       = longint'(urange(0, 65535));
      desc.bound[d]        = longint'(rand32());
      desc.stride[d]       = longint'(int'(rand32()));
      desc.dim_reserved[d] = 8'(rand32());
    end
    return desc;
  endfunction

  // One of the invalid forms, chosen by number.
  function automatic tce_desc invalid_desc(int form, bit [56:0] base);
    tce_desc desc = rows_desc(base, 2, 16, 2, 16, 4);
    case (form)
      0:  desc.reserved_low  = 7'h40;
      1:  desc.reserved_low  = 7'h01;
      2:  desc.reserved_mid  = 2'h1;
      3:  desc.reserved_mid  = 2'h2;
      4:  desc.reserved_high = 256'h1;
      5:  desc.reserved_high = {1'b1, 255'h0};
      6:  desc.dim_reserved[0] = 8'h01;
      7:  desc.dim_reserved[1] = 8'h80;
      8:  desc.size_code = 2'd3;
      9:  desc.dims_code = 3'd5;
      10: desc.dims_code = 3'd7;
      11: desc.extent[0] = 0;
      12: desc.extent[1] = 0;
      13: desc.stride[0] = 0;
      14: desc.stride[0] = -1;
      15: desc.stride[0] = -(longint'(1) << 39);
      16: desc.base = base + 57'd2;
      17: begin
        desc.size_code = 2'd1;
        desc.base      = base + 57'd1;
      end
      default: begin
        desc.dims_code = 3'd4;
        desc.extent[4] = 0;
      end
    endcase
    return desc;
  endfunction

  localparam int INVALID_FORMS = 19;

  // Corners that do not depend on the merge width, chosen by number.
  function automatic tce_desc corner_desc(int form, bit [56:0] region);
    tce_desc desc = new();
    int      size;
    int      unit;
    int      count;
    int      target;

    desc.size_code    = 2'(urange(0, 2));
    size              = desc.size();
    unit              = 128 / size;
    desc.limit_code   = chance(40) ? 6'(urange(0, 1)) : 6'(urange(0, 63));
    desc.fill         = rand32();
    desc.tag          = take_tag();
    desc.base         = region + 57'(size * urange(0, 4095));

    case (form)
      // Outer rows that meet a window again, across all-fill rows or not
      0: begin
        int     dims    = urange(2, 5);
        longint strides [5];
        count   = urange(1, 40);
        strides = '{0, 1, -1, longint'(count) / 2, -longint'(count)};
        desc.estride_code = chance(70) ? 3'd0 : 3'(urange(1, 3));
        desc.set_dim(0, longint'(urange(-3, 2)), longint'(count),
                     longint'(urange(count > 2 ? count - 2 : 0, count + 3)), longint'(urange(1, 3)));
        for (int d = 1; d < dims; d++) begin
          int extent = urange(1, 4);
          desc.set_dim(d, longint'(urange(-1, 1)), longint'(extent), longint'(urange(0, extent + 1)),
                       strides[urange(0, 4)]);
        end
      end

      // Leading and trailing fill at 128 bytes, one element either side
      1: begin
        int lead  = chance(70) ? unit + urange(-1, 1) : 0;
        int trail = chance(70) ? unit + urange(-1, 1) : 0;
        count = urange(1, 8);
        desc.set_dim(0, -longint'(lead), longint'(lead) + longint'(count) + longint'(trail),
                     longint'(count), 1);
        desc.set_dim(1, 0, longint'(urange(2, 4)), longint'(urange(1, 4)),
                     chance(50) ? 0 : longint'(count));
        if (chance(40)) desc.set_dim(2, 0, 2, 2, 0);
      end

      // Indexes near the ends of their 32-bit fields, strides near 2^39
      2: begin
        desc.estride_code = 3'(urange(0, 7));
        count = urange(1, 64);
        desc.set_dim(0, longint'(32'h7FFF_FFFF) - longint'(urange(0, 40)), longint'(count),
                     chance(50) ? longint'(32'hFFFF_FFFF) : longint'(32'h8000_0000) + longint'(urange(0, 100)),
                     longint'(urange(1, 4)));
        desc.set_dim(1, longint'(32'h7FFF_FFFF) - longint'(urange(0, 2)), longint'(urange(1, 4)),
                     longint'(32'h8000_0000) + longint'(urange(-1, 1)),
                     (chance(50) ? 1 : -1) * ((longint'(1) << 39) - longint'(urange(1, 1000))));
        if (chance(30)) begin
          desc.start[0] = -longint'(32'h8000_0000) + longint'(urange(0, 10));
          desc.bound[0] = longint'(urange(0, 20));
        end
        if (chance(30)) desc.base = -57'(size * urange(1, 200));
      end

      // Element steps around the window size
      3: begin
        int steps [7] = '{64, 124, 128, 132, 192, 256, 4096};
        int estride   = urange(1, 8);
        int stride;
        target = steps[urange(0, 6)];
        count  = urange(1, 40);
        stride = (target + size * estride - 1) / (size * estride);
        desc.estride_code = 3'(estride - 1);
        desc.set_dim(0, 0, longint'(count), longint'(count * estride), longint'(stride));
        if (chance(50)) desc.set_dim(1, 0, 2, 2, longint'(urange(-4096, 4096)));
      end

      // Outputs of a few bytes, or one byte either side of whole packets
      4: begin
        count = chance(50) ? urange(1, 3)
                           : (64 * (int'(desc.limit_code) + 1) * urange(1, 2)) / size + urange(-1, 1);
        desc.set_dim(0, 0, longint'(count), longint'(count), 1);
      end

      // Large signed starts and strides
      5: begin
        desc = product_desc(region);
      end

      // Many short rows, descending in memory
      default: begin
        count = urange(1, 4);
        desc.set_dim(0, 0, longint'(count), longint'(count), 1);
        desc.set_dim(1, 0, longint'(urange(16, 64)), 64, -longint'(count) * longint'(urange(0, 2)));
        desc.set_dim(2, 0, longint'(urange(1, 4)), longint'(urange(1, 4)), -longint'(urange(0, 300)));
      end
    endcase
    return desc;
  endfunction

  localparam int CORNER_FORMS = 7;

  // Starts anywhere in the positive half of the index range and strides of
  // either sign up to the width of their field, with most rows in bounds,
  // so that the products of starts, extents and strides carry high bits
  // into the addresses that are read.
  function automatic tce_desc product_desc(bit [56:0] region);
    tce_desc   desc = new();
    int        dims;
    int        estride;
    longint    elements;
    longint    start;
    longint    extent;
    longint    bound;
    longint    stride;
    bit [39:0] raw;

    desc.size_code    = 2'(urange(0, 2));
    estride           = urange(1, 8);
    desc.estride_code = 3'(estride - 1);
    desc.limit_code   = 6'(urange(0, 63));
    desc.fill         = rand32();
    desc.tag          = take_tag();
    desc.base         = (region + 57'(rand32())) & ~57'(desc.size() - 1);

    dims     = urange(1, 5);
    elements = 1;
    for (int d = 0; d < dims; d++) begin
      extent = (d == 0) ? longint'(urange(1, 12)) : longint'(urange(1, 4));
      if (elements * extent > 48) extent = 1;
      elements *= extent;
      start  = longint'(rand32() >> 1);
      raw    = {rand32(), 8'(rand32())};
      stride = longint'($signed(raw));
      bound  = longint'(32'hFFFF_FFFF);
      if (d == 0) begin
        stride = longint'(raw[38:0]);
        if (stride == 0) stride = 1;
      end else if (chance(25)) begin
        start = -longint'(urange(0, int'(extent) - 1));
      end
      if (chance(25)) begin
        bound = start + (d == 0 ? longint'(estride) : 1) * longint'(urange(1, int'(extent)));
      end
      desc.set_dim(d, start, extent, bound, stride);
    end
    return desc;
  endfunction

  // Short contiguous rows that would continue each other but for one
  // address bit. When outer dimension d steps, the row moves by the length
  // of a row plus or minus 2^k, k = (first_bit + d - 1) mod 8, with the sign
  // that changes bit k of that distance alone. Only a row that starts in the
  // window where the previous one ends can be joined to it, so bits above 7
  // are not tried.
  function automatic tce_desc near_join_desc(bit [56:0] region, int first_bit);
    tce_desc desc = new();
    longint  size;
    longint  count;
    longint  stride;
    longint  continuing;
    longint  delta;
    longint  pitch;
    longint  travel;
    int      k;

    desc.size_code  = 2'(urange(0, 2));
    size            = longint'(desc.size());
    desc.limit_code = 6'(urange(0, 63));
    desc.fill       = rand32();
    desc.tag        = take_tag();
    desc.base       = (region + 57'(urange(0, 4095))) & ~57'(size - 1);

    count      = longint'(urange(1, 64 / int'(size)));
    continuing = count * size;
    desc.set_dim(0, 0, count, count, 1);

    travel = 0;
    for (int d = 1; d < 5; d++) begin
      k      = (first_bit + d - 1) % 8;
      k      = (k < int'(desc.size_code)) ? int'(desc.size_code) : k;
      delta  = longint'(1) << k;
      pitch  = ((continuing >> k) & 1) != 0 ? continuing - delta : continuing + delta;
      stride = pitch / size + travel;
      desc.set_dim(d, 0, 2, 2, stride);
      travel += stride;
    end
    return desc;
  endfunction

  // Rows of every second or third element at varied lengths and offsets,
  // about 4 KB a descriptor, so that consecutive entries leave different
  // parts of their windows unused.
  function automatic tce_desc sparse_desc(bit [56:0] region);
    tce_desc desc = new();
    longint  count;
    longint  stride;

    desc.base       = region + 57'(4 * urange(0, 1023));
    desc.size_code  = 2'd2;
    desc.limit_code = 6'(urange(0, 63));
    desc.tag        = take_tag();
    desc.fill       = rand32();
    count           = longint'(urange(20, 44));
    stride          = longint'(urange(2, 3));
    desc.set_dim(0, 0, count, count, stride);
    desc.set_dim(1, 0, 4096 / (4 * count), 64, count * stride + longint'(urange(0, 40)));
    return desc;
  endfunction

  // One long outer dimension d over rows of two 1-byte elements, the outer
  // dimensions below it of extent 1. Most rows are all fill, which costs
  // one row a cycle, so a long extent stays short in time.
  function automatic tce_desc outer_desc(bit [56:0] base, int d, longint start, longint extent,
                                         longint bound);
    tce_desc desc = new();

    desc.base       = base;
    desc.size_code  = 2'd0;
    desc.limit_code = 6'(urange(0, 63));
    desc.tag        = take_tag();
    desc.fill       = rand32();
    desc.set_dim(0, 0, 2, 2, 1);
    for (int k = 1; k < d; k++) begin
      desc.set_dim(k, 0, 1, 1, longint'(urange(-4096, 4096)));
    end
    desc.set_dim(d, start, extent, bound, chance(50) ? 2 : -2);
    return desc;
  endfunction

  // ========================================================================
  // Descriptor feeder
  // ========================================================================

  localparam int FEED_OFF       = 0;
  localparam int FEED_UNALIGNED = 1;
  localparam int FEED_ROWS80   = 2;
  localparam int FEED_OFFSET64 = 3;
  localparam int FEED_2K       = 4;
  localparam int FEED_1K       = 5;
  localparam int FEED_CLIPPED  = 6;
  localparam int FEED_STRIDED  = 7;
  localparam int FEED_JOINED64 = 8;
  localparam int FEED_ROWS160  = 9;
  localparam int FEED_ALIGNED  = 10;
  localparam int FEED_PITCH96  = 11;
  localparam int FEED_PITCH160 = 12;
  localparam int FEED_PITCH128 = 13;
  localparam int FEED_START96  = 14;
  localparam int FEED_READS1K  = 15;
  localparam int FEED_PLANES   = 16;
  localparam int FEED_PITCH64  = 17;
  localparam int FEED_CROSS96  = 18;

  int     feed_kind  [4] = '{0, 0, 0, 0};
  longint feed_count [4] = '{0, 0, 0, 0};
  longint fed_count  [4] = '{0, 0, 0, 0};
  longint fed_bytes  [4] = '{0, 0, 0, 0};
  longint fed_cycles [4] = '{0, 0, 0, 0};
  longint fed_steps  [4] = '{0, 0, 0, 0};
  bit     fed_rows_ok [4] = '{1, 1, 1, 1};
  int     first_sector    = 3;

  function automatic tce_desc feed_desc(int kind, int port, longint count);
    bit [56:0] base = 57'h100_0000_0000 * 57'(kind) + 57'h10_0000_0000 * 57'(port)
                      + 57'((count % 2048) * 8192);
    tce_desc   desc;

    // Element size and pitch of the sector-pairing feeds
    int        size_code = int'(count % 3);
    int        size      = 1 << size_code;
    int        wider     = int'(count / 3 % 2);

    case (kind)
      FEED_UNALIGNED: desc = workload_desc(base, 1024, 4096);
      FEED_ALIGNED:  desc = aligned_desc(base, port);
      FEED_ROWS80:   desc = rows_desc(base + 57'd16, 2, 20, 32, 20, 64);
      FEED_OFFSET64: desc = rows_desc(base + 57'd32, 2, 16, 32, 32, 64);
      FEED_JOINED64: desc = rows_desc(base + 57'd32, 2, 16, 16, 16, 64);
      FEED_ROWS160:  desc = rows_desc(base, 2, 40, 16, 40, 64);
      FEED_2K:       desc = rows_desc(base, 2, 32, 16, 32, 64);
      FEED_1K:       desc = rows_desc(base, 2, 16, 16, 16, 16);
      FEED_CLIPPED: begin
        desc = rows_desc(base, 2, 32, 32, 32, 64);
        desc.start[0] = -2;
        desc.bound[0] = 28;
      end
      FEED_PITCH96:  desc = rows_desc(base + 57'(32 * wider), size_code, 96 / size, 16, 128 * (wider + 1) / size, 64);
      FEED_PITCH160: desc = rows_desc(base, size_code, 160 / size, 8, 128 * (wider + 2) / size, 64);
      FEED_PITCH128: desc = rows_desc(base + 57'd32, size_code, 128 / size, 16, 128 * (wider + 2) / size, 64);
      FEED_READS1K:  desc = rows_desc(base + 57'd64, size_code, 128 / size, 8, 128 * (wider + 2) / size, 64);
      FEED_PLANES: begin
        desc = rows_desc(base, 0, 160, 3, 224, 64);
        desc.set_dim(2, 0, 4, 4, 768);
      end
      FEED_START96: begin
        int lengths [4] = '{64, 128, 256, 1024};
        int row_bytes   = lengths[count % 4];
        desc = rows_desc(base + 57'd96, size_code, row_bytes / size, 1024 / row_bytes, row_bytes / size, 16);
      end
      FEED_PITCH64: begin
        int limits [4] = '{64, 32, 16, 8};
        desc = rows_desc(base + 57'(64 * (port % 2)), 0, 64, 16, 128, limits[port]);
      end
      FEED_CROSS96:  desc = rows_desc(base + 57'(32 * first_sector), 0, 64, 16, 64, 16);
      default:       desc = rows_desc(base + 57'd96, 2, 16 + 2 * int'(count % 8), 32, 50, 64);
    endcase
    return desc;
  endfunction

  // Cycles that a port spends on a descriptor at best: a flit, a beat or a
  // sixteenth of the descriptor port's share a cycle, whichever needs the
  // most. With steps, the merge steps that the sustained workload was seen
  // to take count too.
  function automatic longint desc_cycles(tce_desc desc, bit steps);
    flit_t     flits [$];
    bit [56:0] reads [$];
    bit        invalid;
    bit [1:0]  status;
    bit [15:0] tag;
    longint    most = 16;
    model_descriptor(desc.pack(), flits, reads, invalid, status, tag);
    if (longint'(flits.size()) > most) most = longint'(flits.size());
    if (longint'(reads.size()) > most) most = longint'(reads.size());
    if (steps && merge_steps(desc) > most) most = merge_steps(desc);
    return most;
  endfunction

  // Merge steps of a descriptor of dense, sector-aligned rows without fill
  // (0 for any other), as runs of the sustained workload found them at two
  // sectors a cycle. Rows that continue each other pair their sectors
  // across windows, but a first window of one sector takes a step of its
  // own. Strided rows pair only within a window, so a window with an odd
  // number of the row's sectors costs half a step more.
  function automatic longint merge_steps(tce_desc desc);
    longint    size      = longint'(desc.size());
    longint    extent    [5];
    longint    index     [5];
    longint    rows      = 1;
    longint    row_bytes;
    longint    total     = 0;
    longint    apart     = 0;
    longint    lone      = 0;
    longint    sectors;
    bit [63:0] offset;
    bit [56:0] first;
    bit [56:0] previous_end;
    bit        continues = 1;

    if (!meets_row_conditions(desc.pack())) return 0;
    for (int d = 0; d < 5; d++) begin
      extent[d] = (d <= int'(desc.dims_code)) ? desc.extent[d] : 1;
      index[d]  = 0;
      if (d > 0) rows *= extent[d];
    end
    row_bytes = size * extent[0];
    for (longint row = 0; row < rows; row++) begin
      offset = 0;
      for (int d = 0; d < 5; d++) begin
        if (d <= int'(desc.dims_code)) offset += 64'((desc.start[d] + index[d]) * desc.stride[d]);
      end
      first = desc.base + 57'(64'(size) * offset);
      if (row > 0 && first != previous_end) continues = 0;
      if (row == 0 && 128 - longint'(first[6:0]) == 32) lone = 1;
      previous_end = first + 57'(row_bytes);

      // Sectors of the row in each window it touches
      for (longint at = longint'(first[6:0]); at < longint'(first[6:0]) + row_bytes; at += sectors * 32) begin
        sectors = (128 - at % 128) / 32;
        if (sectors * 32 > longint'(first[6:0]) + row_bytes - at) sectors = (longint'(first[6:0]) + row_bytes - at) / 32;
        apart += (sectors + 1) / 2;
      end
      total += row_bytes / 32;

      for (int d = 1; d < 5; d++) begin
        index[d]++;
        if (index[d] < extent[d]) break;
        index[d] = 0;
      end
    end
    return continues ? (total + 1) / 2 + lone : apart;
  endfunction

  // Keeps eight descriptors queued on every fed port.
  always @(negedge core_clk) begin
    tce_desc desc;
    for (int p = 0; p < 4; p++) begin
      if (feed_kind[p] != FEED_OFF && desc_pending[p].size() < 8) begin
        desc = feed_desc(feed_kind[p], p, feed_count[p]);
        post(p, desc);
        feed_count[p]++;
        fed_count[p]++;
        fed_bytes[p] += desc.output_length();
        fed_cycles[p] += desc_cycles(desc, 0);
        fed_steps[p]  += desc_cycles(desc, 1);
        if (!meets_row_conditions(desc.pack())) fed_rows_ok[p] = 0;
      end
    end
  end

  task automatic feed(input bit [3:0] ports, input int kind);
    for (int p = 0; p < 4; p++) begin
      if (ports[p]) begin
        feed_kind[p]   = kind;
        fed_count[p]   = 0;
        fed_bytes[p]   = 0;
        fed_cycles[p]  = 0;
        fed_steps[p]   = 0;
        fed_rows_ok[p] = 1;
      end
    end
  endtask

  task automatic stop_feed();
    for (int p = 0; p < 4; p++) begin
      feed_kind[p] = FEED_OFF;
    end
    drop_queued();
  endtask

  // A steady-state rate on fed ports, with the output always ready.
  task automatic throughput(input bit [3:0] ports, input int kind, input int warmup,
                            input int window, output real lowest);
    feed(ports, kind);
    wait_first_flits(ports, 5000);
    cycles(warmup);
    measure(ports, window, lowest);
    stop_feed();
  endtask

  // Prints a rate and judges it only where the specification claims line
  // rate for the workload. Each call states that claim, and the run fails
  // when the fed workload and the settings do not agree with it, so that a
  // changed generator cannot move a figure between judged and reported. A
  // goal is claimed but judged by sign-off, so the bench only prints it.
  task automatic rate_figure(input string name, input real gbps, input bit claimed,
                             input bit [3:0] ports, input bit goal = 0);
    bit     holds = 1;
    longint count = 0;
    longint bytes = 0;
    for (int p = 0; p < 4; p++) begin
      count += fed_count[p];
      bytes += fed_bytes[p];
      if (ports[p]) begin
        if (fed_count[p] == 0 || !fed_rows_ok[p]) holds = 0;
        if (axi_latency_max[p] > 256 || axi_arready_pct[p] != 100 || axi_rvalid_pct[p] != 100
            || axi_hold_ar[p] || axi_hold_r[p]) holds = 0;
        if (flit_ready_pct[p] != 100 || flit_hold[p]) holds = 0;
      end
    end
    if (count == 0 || bytes < 1024 * count) holds = 0;

    $display("FIGURE %s %0.1f", name, gbps);
    if (holds != claimed) begin
      fail($sformatf("%s: the workload %0s the line-rate conditions, but the bench %0s the figure",
                     name, holds ? "meets" : "does not meet", claimed ? "judges" : "only reports"));
    end
    if (claimed && !goal && gbps < 800.0) begin
      miss($sformatf("%s: %0.1f Gb/s, under the 800 Gb/s claimed for its workload", name, gbps));
    end
  endtask

  // ========================================================================
  // Tests
  // ========================================================================

  real figure;

  // ------------------------------------------------------------------------
  // workload
  // ------------------------------------------------------------------------

  task automatic test_workload();
    real start_ns;
    real formula;
    set_noc(64, 64, 100, 100);
    set_ready(100, 100);
    desc_gap_pct = 0;

    // Contiguous rows that are not sector aligned, reported as the limit of
    // two sectors a cycle. They run first, from the seed's first draw.
    feed(4'hF, FEED_UNALIGNED);
    wait_first_flits(4'hF, 5000);
    cycles(500);
    measure(4'hF, 2000, figure);
    rate_figure("unaligned_gbps", figure, 0, 4'hF);
    stop_feed();
    wait_idle(20000, "unaligned rows");
    check_counters();

    // Sustained workload of sector-aligned rows on all four ports, the
    // full load of the power figures
    feed(4'hF, FEED_ALIGNED);
    wait_first_flits(4'hF, 5000);
    cycles(500);
    start_ns = $realtime;
    measure(4'hF, 2000, figure);
    rate_figure("port_gbps", figure, 1, 4'hF, 1);

    // The line-rate formula must give line rate for what was fed, or the
    // workload has left the conditions of its claim. The merge steps that
    // the RTL was seen to take give the rate that it can reach.
    for (int p = 0; p < 4; p++) begin
      $display("  port %0d: %0.1f Gb/s by the line-rate formula, %0.1f Gb/s with the merge steps seen",
               p, formula_rate(4'(1 << p), 0), formula_rate(4'(1 << p), 1));
    end
    formula = formula_rate(4'hF, 0);
    if (formula < 800.0) begin
      fail($sformatf("port_gbps: the line-rate formula gives %0.1f Gb/s for the fed descriptors", formula));
    end
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    stop_feed();
    wait_idle(20000, "workload");
    check_counters();

    // Idle with clocks running, for the idle share of power
    cycles(200);
    start_ns = $realtime;
    cycles(2000);
    $display("FIGURE idle_start_ns %0.1f", start_ns);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  // Lowest rate of the fed ports that the line-rate formula allows for the
  // descriptors fed so far, or with steps the merge steps seen.
  function automatic real formula_rate(bit [3:0] ports, bit steps);
    real    lowest = 1.0e9;
    real    gbps;
    longint spent;
    for (int p = 0; p < 4; p++) begin
      if (ports[p]) begin
        spent = steps ? fed_steps[p] : fed_cycles[p];
        gbps  = (spent == 0) ? 0.0 : 800.0 * real'(fed_bytes[p]) / (64.0 * real'(spent));
        if (gbps < lowest) lowest = gbps;
      end
    end
    return lowest;
  endfunction

  // ------------------------------------------------------------------------
  // random
  // ------------------------------------------------------------------------

  task automatic test_random();
    bit [56:0] error_region = 57'h3_0000_0000;
    for (int k = 0; k < 24; k++) begin
      window_error[error_region + 57'(128 * urange(0, 511))] = chance(50) ? 2'd2 : 2'd3;
    end

    for (int phase = 0; phase < 6; phase++) begin
      set_noc(urange(1, 150), urange(150, 300), urange(40, 100), urange(40, 100));
      for (int p = 0; p < 4; p++) begin
        flit_ready_pct[p] = urange(30, 100);
      end
      cpl_ready_pct = urange(30, 100);
      desc_gap_pct  = urange(0, 40);
      for (int k = 0; k < 60; k++) begin
        int        port   = urange(0, 3);
        bit [56:0] region = chance(15) ? error_region : 57'(rand32()) << 24;
        case (urange(0, 19))
          0:       post(port, invalid_desc(urange(0, INVALID_FORMS - 1), region));
          1:       post(port, workload_desc(region, 1024, 4096));
          2, 3:    post(port, random_desc(region, 4096));
          default: post(port, random_desc(region, 1024));
        endcase
      end

      // Stalls on one interface of one port
      repeat (2) begin
        int p = urange(0, 3);
        cycles(urange(50, 400));
        case (urange(0, 3))
          0: begin
            flit_hold[p] = 1;
            cycles(urange(200, 800));
            flit_hold[p] = 0;
          end
          1: begin
            axi_hold_ar[p] = 1;
            cycles(urange(200, 800));
            axi_hold_ar[p] = 0;
          end
          2: begin
            axi_hold_r[p] = 1;
            cycles(urange(200, 800));
            axi_hold_r[p] = 0;
          end
          default: begin
            cpl_hold = 1;
            cycles(urange(200, 800));
            cpl_hold = 0;
          end
        endcase
      end
      wait_idle(60000, $sformatf("random phase %0d", phase));
    end

    // Corner phases with register traffic beside the descriptors
    for (int phase = 0; phase < 4; phase++) begin
      set_noc(urange(1, 100), urange(100, 256), urange(50, 100), urange(50, 100));
      for (int p = 0; p < 4; p++) begin
        flit_ready_pct[p] = urange(40, 100);
      end
      cpl_ready_pct = urange(40, 100);
      desc_gap_pct  = urange(0, 30);

      // Invalid descriptors on every port while completions are held, more
      // than the completion link has credits for
      cpl_hold = 1;
      for (int p = 0; p < 4; p++) begin
        repeat (2) post(p, invalid_desc(urange(0, INVALID_FORMS - 1), error_region));
      end
      for (int k = 0; k < 60; k++) begin
        int        port   = urange(0, 3);
        bit [56:0] region = chance(15) ? error_region : 57'(rand32()) << 24;
        if (chance(75)) post(port, corner_desc(urange(0, CORNER_FORMS - 1), region));
        else            post(port, random_desc(region, 2048));
      end
      traffic_stop = 0;
      fork
        register_traffic();
      join_none
      cycles(urange(100, 400));
      cpl_hold = 0;
      cycles(urange(1000, 3000));
      traffic_stop = 1;
      while (traffic_running) cycles(1);
      reg_write_word(REG_CTRL, chance(50) ? 32'h0000_000F : 32'h0000_010F);
      wait_idle(60000, $sformatf("corner phase %0d", phase));
    end
    reg_write_word(REG_CTRL, 32'h0000_000F);
    check_counters();
  endtask

  // Random register accesses while descriptors run. A counter read must
  // lie between the completions taken before its request and those taken
  // by its acknowledge, and a write to a counter is ignored.
  bit traffic_stop    = 0;
  bit traffic_running = 0;

  task automatic register_traffic();
    bit [31:0]  seen;
    bit [31:0]  value;
    bit [11:0]  addr;
    int         port;
    longint     low;
    longint     high;
    traffic_running = 1;
    while (!traffic_stop) begin
      case (urange(0, 4))
        0: begin
          value = rand32();
          reg_write_word(REG_SCRATCH, value);
          reg_expect(REG_SCRATCH, value, "SCRATCH during traffic");
        end
        1, 2: begin
          port = urange(0, 4);
          addr = (port == 4) ? REG_ERRORS : REG_DONE0 + 12'(4 * port);
          if (chance(50)) reg_write_word(addr, rand32());
          low = (port == 4) ? longint'(error_count) : longint'(done_count[port]);
          reg_read_word(addr, seen);
          high = (port == 4) ? longint'(error_count) : longint'(done_count[port]);
          if (longint'(seen) < low || longint'(seen) > high) begin
            fail($sformatf("register %h during traffic: %0d, outside %0d to %0d", addr, seen, low, high));
          end
        end
        3: begin
          value = {23'h0, chance(50), 4'h0, 4'(rand32())};
          reg_write_word(REG_CTRL, value);
          reg_expect(REG_CTRL, value, "CTRL during traffic");
          cycles(urange(20, 300));
        end
        default: begin
          reg_expect(REG_ID, ID_VALUE, "ID during traffic");
        end
      endcase
    end
    traffic_running = 0;
  endtask

  // ------------------------------------------------------------------------
  // boundary
  // ------------------------------------------------------------------------

  task automatic test_boundary();
    tce_desc desc;

    // Packet boundaries inside one beat: 96-byte rows, one row a window
    set_noc(1, 40, 90, 90);
    set_ready(90, 90);
    for (int p = 0; p < 4; p++) begin
      int limits [4] = '{64, 3, 5, 1};
      post(p, rows_desc(57'h20_0000_0000 * 57'(p + 1), 2, 24, 50, 32, limits[p]));
      post(p, rows_desc(57'h20_0000_4000 * 57'(p + 1), 1, 40, 30, 64, limits[(p + 1) % 4]));
    end
    wait_idle(20000, "packet boundaries");

    // One descriptor ending and the next starting in one cycle
    desc_gap_pct = 0;
    set_noc(8, 8, 100, 100);
    set_ready(100, 100);
    for (int k = 0; k < 24; k++) begin
      for (int p = 0; p < 4; p++) begin
        int elements = urange(1, 50);
        desc = rows_desc(57'h21_0000_0000 + 57'(p * 65536 + k * 56), 0, elements, 1, 0, 1);
        if (k % 5 == 3) begin
          desc.start[0] = 1000;
        end
        post(p, desc);
      end
    end
    wait_idle(20000, "back-to-back descriptors");

    // Descriptors whose last window holds one or three sectors, each followed
    // by one that starts at sector 0, 1 or 2 of a window. The read data is
    // held and then let go, so that beats queue at the merge, which can then
    // take the end of one descriptor and the start of the next in one cycle.
    // Every fourth descriptor reads one window more, so that the next beat
    // of a join meets every place of the response buffer.
    for (int p = 0; p < 4; p++) begin
      axi_hold_r[p] = 1;
    end
    for (int k = 0; k < 24; k++) begin
      for (int p = 0; p < 4; p++) begin
        int start = 32 * (k % 3);
        int extra = (k % 4 == 0) ? 32 : 0;
        post(p, rows_desc(57'h22_0000_0000 + 57'(p * 65536 + k * 1024 + start), 2,
                          ((start == 32) ? 48 : 40) + extra, 1, 0, 64));
      end
    end
    cycles(600);
    for (int p = 0; p < 4; p++) begin
      axi_hold_r[p] = 0;
    end
    wait_idle(20000, "joined descriptor ends");

    // Large signed starts and strides on every port
    set_noc(1, 60, 90, 90);
    set_ready(90, 90);
    desc_gap_pct = 10;
    for (int k = 0; k < 24; k++) begin
      for (int p = 0; p < 4; p++) begin
        post(p, product_desc(57'(rand32()) << 25));
      end
    end
    wait_idle(40000, "large starts and strides");

    // Contiguous 80-byte rows, reported because no 80-byte row is sector
    // aligned
    desc_gap_pct = 0;
    set_noc(64, 64, 100, 100);
    set_ready(100, 100);
    throughput(4'hF, FEED_ROWS80, 300, 1000, figure);
    rate_figure("rows80_gbps", figure, 0, 4'hF);
    wait_idle(20000, "80-byte rows");

    // 64-byte rows starting 32 bytes into a window, judged because each
    // row is sector aligned and touches one window for its one 64-byte unit
    throughput(4'hF, FEED_OFFSET64, 300, 1000, figure);
    rate_figure("offset64_gbps", figure, 1, 4'hF);
    wait_idle(20000, "offset rows");

    // Contiguous 160-byte rows from a window boundary, judged because every
    // row is sector aligned and continues the one before. Every fourth row
    // starts on a window boundary and takes the read planner two cycles,
    // which holds the rows behind it for a cycle. A row held that way must
    // still join the row before it in their shared window, or that window
    // costs a merge cycle more.
    throughput(4'hF, FEED_ROWS160, 300, 1000, figure);
    rate_figure("rows160_gbps", figure, 1, 4'hF);
    wait_idle(20000, "160-byte rows");

    // The offset rows joined in memory, row k at bytes 64k + 32 to 64k + 95,
    // in 1 KB descriptors: judged because consecutive rows continue each
    // other and every row is sector aligned
    throughput(4'hF, FEED_JOINED64, 300, 1000, figure);
    rate_figure("joined64_gbps", figure, 1, 4'hF);
    wait_idle(20000, "joined offset rows");

    // Strided rows whose windows hold an odd number of their sectors: 96-byte
    // rows in one window, 160-byte rows from a window boundary and 128-byte
    // rows from sector 1, each touching no more windows than it has 64-byte
    // units. Every row is sector aligned, so line rate is claimed, and each
    // rate is a goal of the top's sign-off, which the merge misses. The
    // 128-byte rows come in 2 KB descriptors, so that their figure does not
    // repeat the miss of reads1k_gbps below.
    pairing_figure("pitch96_gbps", FEED_PITCH96);
    pairing_figure("pitch160_gbps", FEED_PITCH160);
    pairing_figure("pitch128_gbps", FEED_PITCH128);

    // 1 KB descriptors of contiguous rows whose first window holds one sector
    pairing_figure("start96_gbps", FEED_START96);

    // 1 KB descriptors that need a read every cycle: 128-byte rows over two
    // windows from sector 2, so that no window holds an odd number of sectors
    pairing_figure("reads1k_gbps", FEED_READS1K);

    // 1,920-byte descriptors of 160-byte rows, three at a 224-byte pitch in
    // each of four planes at 768 bytes
    pairing_figure("planes_gbps", FEED_PLANES);
    check_counters();
  endtask

  // A short rate of sector-aligned rows on all four ports, claimed at line
  // rate and judged as a goal by sign-off
  task automatic pairing_figure(input string name, input int kind);
    throughput(4'hF, kind, 300, 500, figure);
    rate_figure(name, figure, 1, 4'hF, 1);
    wait_idle(20000, name);
  endtask

  // ------------------------------------------------------------------------
  // stall
  // ------------------------------------------------------------------------

  task automatic test_stall();
    longint held_flits;

    // Staging space of a port that has run nothing since reset
    count_staging_reads(staging_reads_first);

    set_noc(64, 64, 100, 100);
    set_ready(100, 100);
    desc_gap_pct = 0;

    // One port held while the others keep line rate
    flit_hold[0] = 1;
    held_flits   = flits_seen[0];
    feed(4'hF, FEED_2K);
    wait_first_flits(4'hE, 5000);
    wait_refused(0, 50, 8000);
    measure(4'hE, 1000, figure);

    // Judged because ports 1 to 3 read contiguous, sector-aligned 128-byte
    // rows in 2 KB descriptors, and port 0 refuses only its own descriptors
    rate_figure("stall_gbps", figure, 1, 4'hE);
    if (flits_seen[0] != held_flits) begin
      fail("port 0 sent a flit while its output was held");
    end
    stop_feed();
    flit_hold[0] = 0;
    wait_idle(40000, "held port");

    // 1 KB descriptors on every port
    for (int p = 0; p < 4; p++) begin
      flit_hold[p] = 1;
    end
    feed(4'hF, FEED_1K);
    cycles(300);
    for (int p = 0; p < 4; p++) begin
      flit_hold[p] = 0;
    end
    wait_first_flits(4'hF, 5000);
    cycles(50);
    measure(4'hF, 1000, figure);

    // Judged because the rows are contiguous, sector aligned and 64 bytes
    // long, and the descriptors are 1 KB, the smallest average claimed
    rate_figure("desc1k_gbps", figure, 1, 4'hF);
    stop_feed();
    wait_idle(40000, "1 KB descriptors");
    check_counters();

    // Every output held until its staging buffer is full, with sparse rows
    // whose entries reserve more staging space than their data takes
    set_noc(1, 60, 90, 90);
    for (int p = 0; p < 4; p++) begin
      flit_hold[p] = 1;
      for (int k = 0; k < 12; k++) begin
        post(p, sparse_desc(57'h30_0000_0000 * 57'(p + 1) + 57'(k) * 57'h10_0000));
      end
    end
    cycles(4000);
    for (int p = 0; p < 4; p++) begin
      flit_hold[p] = 0;
    end
    wait_idle(40000, "sparse rows after a full staging buffer");
    check_counters();

    // Fill-only descriptors behind a read that the NoC holds, first at its
    // address and then at its data. They need no read, so the port must
    // take as many of them in either case. The number itself depends on
    // the slice's buffers, so only the two counts are compared.
    set_noc(1, 1, 100, 100);
    for (int p = 0; p < 4; p++) begin
      int behind_address;
      int behind_data;
      count_behind_read(p, 1, behind_address);
      count_behind_read(p, 0, behind_data);
      $display("  port %0d: %0d descriptors taken behind a held read address, %0d behind held data",
               p, behind_address, behind_data);
      if (behind_address != behind_data) begin
        fail($sformatf("port %0d took %0d fill-only descriptors behind a held read address, %0d behind held data",
                       p, behind_address, behind_data));
      end
    end
    check_counters();

    // Packets that end descriptors, behind completion back-pressure
    completion_pressure();

    // Staging space after the held outputs
    staging_returned();
  endtask

  // A packet that has started must go on at one flit a cycle however full
  // the completion link is, which the flit sinks judge in every run. Two
  // loads fill the link: short descriptors finishing together on all four
  // ports with the completion port ready, and one port's descriptors
  // behind a completion port held low.
  task automatic completion_pressure();
    longint gaps_before;

    set_noc(1, 1, 100, 100);
    set_ready(100, 100);
    desc_gap_pct = 0;

    // Two-flit descriptors queued behind held outputs, then sent at once
    gaps_before = packet_gaps.sum();
    for (int p = 0; p < 4; p++) begin
      flit_hold[p] = 1;
      for (int k = 0; k < 20; k++) begin
        post(p, rows_desc(57'h70_0000_0000 * 57'(p + 1) + 57'(k) * 57'h10_0000, 0, 64, 2, 64, 64));
      end
    end
    cycles(3000);
    for (int p = 0; p < 4; p++) begin
      flit_hold[p] = 0;
    end
    wait_idle(20000, "two-flit descriptors after held outputs");
    $display("  two-flit descriptors on four ports: %0d cycles without a flit inside a packet",
             packet_gaps.sum() - gaps_before);

    // Eight-flit descriptors on port 1 with the completion port held
    gaps_before = packet_gaps.sum();
    cpl_hold = 1;
    for (int k = 0; k < 12; k++) begin
      post(1, rows_desc(57'h78_0000_0000 + 57'(k) * 57'h10_0000, 0, 64, 8, 64, 64));
    end
    cycles(3000);
    cpl_hold = 0;
    wait_idle(20000, "eight-flit descriptors behind held completions");
    $display("  eight-flit descriptors behind held completions: %0d cycles without a flit inside a packet",
             packet_gaps.sum() - gaps_before);
    check_counters();
  endtask

  // The first descriptor reads exactly two windows, because the slice
  // queues two read addresses ahead of the port and a third read would hold
  // the planner in either case. Only the descriptors taken are counted,
  // since the held read stops the output.
  task automatic count_behind_read(input int port, input bit hold_address, output int taken);
    longint    first = u_desc.posted[port];
    bit [56:0] base  = 57'h38_0000_0000 * 57'(port + 1) + (hold_address ? 57'h0 : 57'h1_0000);
    tce_desc   desc;

    desc_gap_pct = 0;
    axi_hold_ar[port] = hold_address;
    axi_hold_r[port]  = !hold_address;
    post(port, rows_desc(base, 0, 256, 1, 0, 64));
    for (int k = 0; k < 64; k++) begin
      desc = rows_desc(base + 57'h1000 + 57'(k * 256), 0, 64, 1, 0, 1);
      desc.start[0] = 64;
      post(port, desc);
    end
    cycles(1500);
    taken = int'(u_desc.posted[port] - first);
    axi_hold_ar[port] = 0;
    axi_hold_r[port]  = 0;
    drop_queued();
    wait_idle(20000, "fill-only descriptors behind a held read");
  endtask

  // ------------------------------------------------------------------------
  // Staging space returned
  // ------------------------------------------------------------------------

  // With every output held, a port reads a long descriptor of whole
  // windows until the staging space left is reserved. Every entry's space
  // comes back in full once its lines are read out, so after any traffic a
  // port must issue as many of these reads as it did straight after reset,
  // and every port the same number. Space that comes back short or twice
  // moves the count.
  int staging_reads_first [4];

  task automatic staging_returned();
    int reads [4];
    count_staging_reads(reads);
    $display("  reads issued into held staging: %0d %0d %0d %0d after the stalls, %0d %0d %0d %0d after reset",
             reads[0], reads[1], reads[2], reads[3], staging_reads_first[0], staging_reads_first[1],
             staging_reads_first[2], staging_reads_first[3]);
    for (int p = 0; p < 4; p++) begin
      if (reads[p] != staging_reads_first[p] || reads[p] != staging_reads_first[0]) begin
        fail($sformatf("port %0d issued %0d reads into held staging after the stalls, %0d after reset (port 0 %0d)",
                       p, reads[p], staging_reads_first[p], staging_reads_first[0]));
      end
    end
  endtask

  // 384 rows of 128 bytes, one window each, in 4 KB packets. 384 windows
  // are more than staging holds, and the reads stop long before the read
  // planner's 256 outstanding reads.
  localparam int STAGING_ROWS = 384;

  task automatic count_staging_reads(output int reads [4]);
    int settled [4];
    set_noc(40, 40, 100, 100);
    set_ready(100, 100);
    desc_gap_pct = 0;
    for (int p = 0; p < 4; p++) begin
      flit_hold[p] = 1;
      post(p, rows_desc(57'h3C_0000_0000 * 57'(p + 1), 0, 128, STAGING_ROWS, 128, 64));
    end
    cycles(900);
    for (int p = 0; p < 4; p++) begin
      settled[p] = STAGING_ROWS - expected_reads[p].size();
    end
    cycles(100);
    for (int p = 0; p < 4; p++) begin
      reads[p] = STAGING_ROWS - expected_reads[p].size();
      if (reads[p] != settled[p] || reads[p] == 0 || reads[p] * 128 > 32768 || desc_pending[p].size() != 0) begin
        fail($sformatf("port %0d: %0d reads into held staging, %0d a hundred cycles before", p, reads[p], settled[p]));
      end
      flit_hold[p] = 0;
    end
    wait_idle(20000, "reads into held staging");
  endtask

  // ------------------------------------------------------------------------
  // fill
  // ------------------------------------------------------------------------

  task automatic test_fill();
    tce_desc desc;
    set_noc(1, 100, 80, 80);
    set_ready(100, 100);

    // All-fill box of the largest extent
    desc = rows_desc(57'h40_0000_0000, 2, 65535, 1, 0, 64);
    desc.bound[0] = 0;
    post(0, desc);

    // Long leading fill, then a few elements
    desc = rows_desc(57'h41_0000_0000, 2, 10000, 1, 0, 64);
    desc.start[0] = -9990;
    desc.bound[0] = 10;
    post(1, desc);

    // Long trailing fill
    desc = rows_desc(57'h42_0000_0000, 0, 3000, 1, 0, 8);
    desc.bound[0] = 10;
    post(2, desc);

    // Outer rows out of bounds on both sides
    desc = rows_desc(57'h43_0000_0000, 1, 100, 10, 100, 4);
    desc.start[1] = -3;
    desc.bound[1] = 4;
    post(3, desc);

    for (int p = 1; p < 4; p++) begin
      wait_flits_sent(p, 5000);
    end

    // Clipped rows: 8 bytes of fill each side of a 112-byte read
    set_noc(64, 64, 100, 100);
    throughput(4'hE, FEED_CLIPPED, 300, 1000, figure);

    // Reported, because clipped rows carry fill
    rate_figure("clipped_gbps", figure, 0, 4'hE);
    wait_idle(40000, "fill");
    check_counters();

    // Window shared across fill
    set_noc(1, 60, 90, 90);
    set_ready(90, 90);
    for (int size_code = 0; size_code < 3; size_code++) begin
      int size = 1 << size_code;
      int unit = 128 / size;
      bit [56:0] base = 57'h44_0000_0000 + 57'(size_code * 65536);
      shared_window_case(0, shared_window_desc(base + 57'h040, size_code, unit, 2, 0, 3, 0), 1);
      shared_window_case(1, shared_window_desc(base + 57'h140, size_code, unit + 1, 2, 0, 3, 0), 3);
      shared_window_case(2, shared_window_desc(base + 57'h240, size_code, 0, 2, unit, 3, 0), 1);
      shared_window_case(3, shared_window_desc(base + 57'h340, size_code, 0, 2, unit + 1, 3, 0), 3);
      shared_window_case(0, shared_window_desc(base + 57'h440, size_code, unit - 1, 3, unit, 4, 0), 1);
      shared_window_case(1, shared_window_desc(base + 57'h540, size_code, 0, 4, 0, 3, 0), 1);
      shared_window_case(2, shared_window_desc(base + 57'h640, size_code, 0, 4, 0, 3, 1), 3);
      shared_window_case(3, shared_window_desc(base + 57'h740, size_code, 1, 4, 1, 2, 1), 2);
    end
    wait_idle(20000, "windows shared across fill");
    check_counters();

    // Long outer dimensions on every port. In each, a few rows lie in
    // bounds after more than 4,096 fill rows (32,768 in dimension 1), and
    // one dimension a port is in bounds for all of its 4,200 or more rows.
    set_noc(1, 40, 100, 100);
    set_ready(100, 100);
    desc_gap_pct = 0;
    for (int p = 0; p < 4; p++) begin
      bit [56:0] base = 57'h45_0000_0000 + 57'h1_0000_0000 * 57'(p);
      post(p, outer_desc(base, 1, -longint'(32768 + 1000 * p + 7), 32800 + 1000 * p, 5 + p));
      for (int d = 1; d < 5; d++) begin
        post(p, outer_desc(base + 57'h1000_0000 * 57'(d), d, -longint'(4096 + 64 * d + p),
                           4130 + 64 * d, 3 + d));
      end
      post(p, outer_desc(base + 57'h8000_0000, p + 1, 0, 4200 + 16 * p, 70000));
    end
    wait_idle(100000, "long outer extents");
    check_counters();

    // Outer limits with alternating bits
    // Each outer dimension of every port enters and leaves its bounds at
    // indices whose low 11 bits alternate, so that every one of those bits
    // of the walker's enter, leave and end limits is 1 in some descriptor
    // and 0 in another.
    for (int p = 0; p < 4; p++) begin
      bit [56:0] base = 57'h46_0000_0000 + 57'h1_0000_0000 * 57'(p);
      for (int d = 1; d < 5; d++) begin
        post(p, outer_desc(base + 57'h1000_0000 * 57'(d), d, -longint'('h555 + 1), 'hAAA + 2,
                           'hAAA - 'h555));
        post(p, outer_desc(base + 57'h1000_0000 * 57'(d) + 57'h800_0000, d, -longint'('h2AA + 1),
                           'hD55 + 2, 'hD55 - 'h2AA));
      end
    end
    wait_idle(100000, "alternating outer limits");
    check_counters();
  endtask

  // Posts a descriptor after checking that the bench's model gives the
  // hand-worked number of reads for it.
  task automatic shared_window_case(input int port, input tce_desc desc, input int reads_expected);
    flit_t     flits [$];
    bit [56:0] reads [$];
    bit        invalid;
    bit [1:0]  status;
    bit [15:0] tag;
    model_descriptor(desc.pack(), flits, reads, invalid, status, tag);
    if (invalid || reads.size() != reads_expected) begin
      fail($sformatf("bench model gives %0d reads for tag %h, hand-worked %0d",
                     reads.size(), tag, reads_expected));
    end
    post(port, desc);
  endtask

  // ------------------------------------------------------------------------
  // invalid
  // ------------------------------------------------------------------------

  task automatic test_invalid();
    set_noc(1, 60, 80, 80);
    set_ready(80, 80);
    desc_gap_pct = 10;
    for (int form = 0; form < INVALID_FORMS; form++) begin
      int port = form % 4;
      post(port, invalid_desc(form, 57'h50_0000_0000 + 57'(form * 4096)));
      post(port, rows_desc(57'h50_0000_0000 + 57'(form * 4096), 2, 16, 2, 16, 4));
    end

    // Unused dimensions may hold anything
    for (int p = 0; p < 4; p++) begin
      tce_desc desc = rows_desc(57'h51_0000_0000 + 57'(p * 4096), 1, 40, 1, 0, 2);
      for (int d = 1; d < 5; d++) begin
        desc.start[d]        = -7;
        desc.extent[d]       = 0;
        desc.bound[d]        = 0;
        desc.stride[d]       = 12345;
        desc.dim_reserved[d] = 8'hFF;
      end
      post(p, desc);
    end
    wait_idle(20000, "invalid descriptors");
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // core_reset
  // ------------------------------------------------------------------------

  task automatic test_core_reset();
    bit [31:0] seen;
    bit        done;

    // Mid-traffic with reads outstanding
    set_noc(150, 300, 100, 80);
    set_ready(80, 80);
    for (int k = 0; k < 8; k++) begin
      for (int p = 0; p < 4; p++) begin
        post(p, rows_desc(57'h60_0000_0000 * 57'(p + 1) + 57'(k * 4096), 2, 32, 16, 32, 32));
      end
    end
    wait_first_flits(4'hF, 5000);
    for (int p = 0; p < 4; p++) begin
      if (axi_backlog[p] == 0) fail($sformatf("port %0d has no read outstanding at the reset", p));
    end
    reg_write_word(REG_CTRL, 32'h0000_010F);

    @(posedge core_clk);
    #0.05 core_rst_n = 0;
    drop_queued();
    desc_forced_port = 2;
    post(2, rows_desc(57'h61_0000_0000, 2, 32, 4, 32, 64));

    // A request open during the reset is carried out after it
    cycles(4);
    background_access(1, REG_SCRATCH, 32'hA5A5_0001);
    cycles(36);
    #0.05 core_rst_n = 1;

    wait_background();
    if (!background_done) fail("register write open during the core reset was lost");
    if (reg_ack_rise <= core_release) fail("register write acknowledged during the core reset");

    set_noc(1, 100, 90, 90);
    wait_idle(20000, "first descriptor after the core reset");
    desc_forced_port = -1;
    reg_expect(REG_SCRATCH, 32'hA5A5_0001, "write held over the core reset");
    reg_expect(REG_CTRL, 32'h0000_000F, "CTRL after the core reset");

    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 4; p++) begin
        post(p, random_desc(57'h62_0000_0000 * 57'(p + 1), 1024));
      end
    end
    wait_idle(20000, "traffic after the core reset");
    check_counters();

    // Register access in the first cycle after the reset ends
    for (int p = 0; p < 4; p++) begin
      post(p, rows_desc(57'h63_0000_0000 * 57'(p + 1), 2, 32, 16, 32, 32));
    end
    wait_first_flits(4'hF, 5000);
    @(posedge core_clk);
    #0.05 core_rst_n = 0;
    drop_queued();
    cycles(30);
    #0.05 core_rst_n = 1;
    reg_access(0, REG_SCRATCH, 0, seen, done, 1);
    if (!done || seen != 0) fail($sformatf("SCRATCH after the core reset: %h", seen));

    for (int p = 0; p < 4; p++) begin
      post(p, random_desc(57'h64_0000_0000 * 57'(p + 1), 1024));
    end
    wait_idle(20000, "traffic after the second core reset");
    check_counters();

    // Completions held on each port in turn after the resets
    held_completions();
  endtask

  // ------------------------------------------------------------------------
  // Held completions
  // ------------------------------------------------------------------------

  // With the completion port held, a port goes on sending flits until the
  // records of its finished descriptors fill the buffers and credits of its
  // completion link. Every slice has the same link, with 4 initial credits
  // from the top, and a port that runs alone has the top's output stage to
  // itself, so each port must finish the same number of descriptors. A
  // credit lost at a reset leaves its port finishing fewer for good.
  task automatic held_completions();
    int finished [4];
    set_noc(1, 40, 100, 100);
    set_ready(100, 100);
    for (int p = 0; p < 4; p++) begin
      count_held_completions(p, finished[p]);
    end
    $display("  descriptors finished behind a held completion port: %0d %0d %0d %0d",
             finished[0], finished[1], finished[2], finished[3]);
    for (int p = 1; p < 4; p++) begin
      if (finished[p] != finished[0]) begin
        fail($sformatf("port %0d finished %0d descriptors behind a held completion port, port 0 finished %0d",
                       p, finished[p], finished[0]));
      end
    end
    check_counters();
  endtask

  // One-flit descriptors, more than the port can finish while its
  // completions are held
  localparam int HELD_POSTED = 16;

  task automatic count_held_completions(input int port, output int finished);
    cpl_hold = 1;
    for (int k = 0; k < HELD_POSTED; k++) begin
      post(port, rows_desc(57'h66_0000_0000 * 57'(port + 1) + 57'(k * 4096), 0, 64, 1, 0, 1));
    end
    cycles(800);
    finished = 0;
    foreach (expected_cpl[port][k]) begin
      if (flits_seen[port] >= expected_cpl[port][k].flit_end) finished++;
    end
    if (finished == 0 || finished >= HELD_POSTED || desc_pending[port].size() != 0) begin
      fail($sformatf("port %0d: %0d of %0d descriptors finished behind a held completion port, %0d not posted",
                     port, finished, HELD_POSTED, desc_pending[port].size()));
    end
    cpl_hold = 0;
    wait_idle(20000, "held completions");
  endtask

  // ------------------------------------------------------------------------
  // cfg_reset
  // ------------------------------------------------------------------------

  task automatic test_cfg_reset();
    bit [31:0] seen;
    bit        done;

    set_noc(1, 120, 90, 90);
    set_ready(90, 90);
    for (int k = 0; k < 10; k++) begin
      for (int p = 0; p < 4; p++) begin
        post(p, random_desc(57'h70_0000_0000 * 57'(p + 1), 1024));
      end
    end
    reg_write_word(REG_CTRL, 32'h0000_010F);
    reg_write_word(REG_SCRATCH, 32'h1111_1111);

    for (int round = 0; round < 3; round++) begin
      // Reset in the middle of an access
      background_access(1, REG_SCRATCH, 32'h2222_0000 + 32'(round));
      @(posedge cfg_clk);
      while (!reg_req) @(posedge cfg_clk);
      repeat (round) @(posedge cfg_clk);
      #0.1 cfg_rst_n = 0;
      wait_background();
      repeat (20) @(posedge cfg_clk);
      #0.1 cfg_rst_n = 1;

      // First-cycle access after it
      reg_access(0, REG_SCRATCH, 0, seen, done, 1);
      if (!done) fail("first access after the register port reset was lost");
      if (seen != 32'h1111_1111 && seen != 32'h2222_0000 + 32'(round)) begin
        fail($sformatf("SCRATCH after an interrupted write: %h", seen));
      end
      reg_write_word(REG_SCRATCH, 32'h1111_1111);
    end

    reg_expect(REG_ID, ID_VALUE, "ID after the register port reset");
    reg_expect(REG_CTRL, 32'h0000_010F, "CTRL kept over the register port reset");
    wait_idle(40000, "traffic over the register port reset");
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // regs
  // ------------------------------------------------------------------------

  task automatic test_regs();
    bit [11:0] unmapped [8] = '{12'h024, 12'h028, 12'h030, 12'h040, 12'h100, 12'h404, 12'h80C, 12'hFFC};
    bit [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
    longint    moved;
    tce_desc   desc;

    set_noc(1, 60, 90, 90);
    set_ready(100, 100);

    // Reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(12'h001, ID_VALUE, "ID, low address bits ignored");
    reg_expect(12'h003, ID_VALUE, "ID, low address bits ignored");
    reg_expect(REG_CTRL, 32'h0000_000F, "CTRL");
    reg_expect(REG_STATUS, 0, "STATUS");
    reg_expect(REG_SCRATCH, 0, "SCRATCH");
    check_counters();

    // Read-write and unmapped space
    foreach (patterns[k]) begin
      reg_write_word(REG_SCRATCH, patterns[k]);
      reg_expect(REG_SCRATCH, patterns[k], "SCRATCH");
    end
    foreach (unmapped[k]) begin
      reg_write_word(unmapped[k], 32'h0000_0000);
      reg_expect(unmapped[k], 0, "unmapped");
    end
    reg_expect(REG_CTRL, 32'h0000_000F, "CTRL after unmapped writes");
    reg_expect(REG_SCRATCH, patterns[3], "SCRATCH after unmapped writes");
    for (int k = 0; k < 9; k++) begin
      if (k != 1 && k != 3) reg_write_word(12'(4 * k), 32'hFFFF_FFFF);
    end
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_STATUS, 0, "STATUS after a write");
    check_counters();

    // Status and counters
    flit_hold[3] = 1;
    post(3, rows_desc(57'h80_0000_0000, 2, 32, 8, 32, 4));
    wait_posted(3, u_desc.posted[3] + 1, 2000);
    cycles(50);
    reg_expect(REG_STATUS, 32'h8, "STATUS with port 3 held");
    cpl_hold = 1;
    flit_hold[3] = 0;
    wait_flits_sent(3, 5000);
    cycles(100);
    reg_expect(REG_STATUS, 32'h8, "STATUS with the completion held");
    cpl_hold = 0;
    wait_idle(5000, "status descriptor");
    reg_expect(REG_STATUS, 0, "STATUS when idle");

    window_error[57'h81_0000_0080] = 2'd2;
    window_error[57'h81_0000_0200] = 2'd3;
    for (int p = 0; p < 4; p++) begin
      post(p, rows_desc(57'h81_0000_0000 + 57'(p * 128), 0, 64, 2, 128, 64));
      post(p, invalid_desc(8 + p, 57'h81_0001_0000));
      post(p, rows_desc(57'h81_0002_0000, 0, 64, 1, 0, 64));
    end
    wait_idle(5000, "counted descriptors");
    check_counters();

    // Every counter past 256, read while it counts and once it has stopped
    for (int k = 0; k < 264; k++) begin
      for (int p = 0; p < 4; p++) begin
        if ((k + p) % 4 == 0) begin
          post(p, invalid_desc(urange(0, INVALID_FORMS - 1), 57'h86_0000_0000));
        end else begin
          post(p, rows_desc(57'h86_0000_0000 + 57'(p * 65536 + k * 64), 0, urange(1, 64), 1, 0, 1));
        end
      end
    end
    while (!all_idle()) begin
      int        port = urange(0, 4);
      bit [11:0] addr = (port == 4) ? REG_ERRORS : REG_DONE0 + 12'(4 * port);
      longint    low  = (port == 4) ? longint'(error_count) : longint'(done_count[port]);
      longint    high;
      bit [31:0] seen;
      reg_read_word(addr, seen);
      high = (port == 4) ? longint'(error_count) : longint'(done_count[port]);
      if (longint'(seen) < low || longint'(seen) > high) begin
        fail($sformatf("register %h while counting: %0d, outside %0d to %0d", addr, seen, low, high));
      end
    end
    wait_idle(20000, "counters past 256");
    check_counters();

    // A disabled port refuses descriptors
    reg_write_word(REG_CTRL, 32'h0000_000D);
    cycles(20);
    if (desc_ready[1] || desc_ready != 4'b1101) begin
      fail($sformatf("desc_ready %b with port 1 disabled", desc_ready));
    end
    desc_forced_port = 1;
    post(1, rows_desc(57'h82_0000_0000, 2, 16, 1, 0, 64));
    moved = u_desc.beats_moved;
    cycles(300);
    if (u_desc.beats_moved != moved) fail("a disabled port took a descriptor beat");
    reg_write_word(REG_CTRL, 32'h0000_000F);
    wait_idle(5000, "descriptor after the port was enabled");

    // A descriptor in progress completes its beats
    desc_forced_port = 2;
    desc_pause_beat  = 2;
    moved = u_desc.beats_moved;
    post(2, rows_desc(57'h82_0001_0000, 2, 16, 1, 0, 64));
    for (int waited = 0; u_desc.beats_moved != moved + 2; waited++) begin
      if (waited > 2000) fail("port 2: first beats not taken");
      cycles(1);
    end
    reg_write_word(REG_CTRL, 32'h0000_000B);
    desc_pause_beat = -1;
    wait_posted(2, u_desc.posted[2] + 1, 2000);
    post(2, rows_desc(57'h82_0002_0000, 2, 16, 1, 0, 64));
    moved = u_desc.beats_moved;
    cycles(300);
    if (u_desc.beats_moved != moved) fail("a disabled port took a new descriptor");
    reg_write_word(REG_CTRL, 32'h0000_010F);
    reg_expect(REG_CTRL, 32'h0000_010F, "CTRL with clock_on");
    wait_idle(5000, "descriptors with clock_on");
    desc_forced_port = -1;

    for (int p = 0; p < 4; p++) begin
      post(p, random_desc(57'h83_0000_0000 * 57'(p + 1), 1024));
    end
    wait_idle(20000, "traffic with clock_on");
    check_counters();

    gated_wakes();

    // Idle with gated clocks, then a core reset, then traffic
    reg_write_word(REG_CTRL, 32'h0000_000F);
    cycles(500);
    core_reset(24);
    reg_expect(REG_CTRL, 32'h0000_000F, "CTRL after the core reset");
    check_counters();
    for (int p = 0; p < 4; p++) begin
      post(p, random_desc(57'h84_0000_0000 * 57'(p + 1), 2048));
      post(p, rows_desc(57'h85_0000_0000 * 57'(p + 1), 1, 64, 8, 64, 8));
    end
    wait_idle(20000, "traffic after the gated idle reset");
    reg_expect(REG_STATUS, 0, "STATUS at the end");
    check_counters();
  endtask

  // Work that meets a closing root gate. Each round lets one port go idle
  // and brings its next work a number of cycles later, so that over the
  // rounds the work arrives in every cycle around the closing of the gates
  // of the slice and the clip. The scoreboard checks every read, flit and
  // completion.
  task automatic gated_wakes();
    bit [31:0] seen;

    set_noc(24, 24, 100, 100);
    set_ready(100, 100);
    desc_gap_pct = 0;
    reg_write_word(REG_CTRL, 32'h0000_000F);

    for (int delay = 0; delay < 16; delay++) begin
      int        port = delay % 4;
      bit [56:0] base = 57'h88_0000_0000 + 57'h10_0000 * 57'(delay);

      // A descriptor after the last flit of the one before
      post(port, rows_desc(base, 2, 16, 2, 16, 1));
      wait_flits_sent(port, 2000);
      cycles(delay);
      post(port, rows_desc(base + 57'h1000, 0, 40, 1, 0, 1));
      wait_idle(4000, "descriptor as the gate closes");

      // A response that comes back long after the rest of the slice has
      // gone idle
      set_noc(40 + 3 * delay, 40 + 3 * delay, 100, 100);
      post(port, rows_desc(base + 57'h2000 + 57'(4 * delay), 2, 5, 1, 0, 1));
      wait_idle(4000, "response after a long latency");
      set_noc(24, 24, 100, 100);

      // A staged packet whose flit output is held, then released
      flit_hold[port] = 1;
      post(port, rows_desc(base + 57'h3000, 1, 48, 1, 0, 1));
      cycles(80 + delay);
      flit_hold[port] = 0;
      wait_idle(4000, "flit output released");

      // A read address held, then released
      axi_hold_ar[port] = 1;
      post(port, rows_desc(base + 57'h4000, 2, 8, 3, 64, 1));
      cycles(80 + delay);
      axi_hold_ar[port] = 0;
      wait_idle(4000, "read address released");

      // A completion held by the top while the slice goes idle
      cpl_hold = 1;
      post(port, rows_desc(base + 57'h5000, 0, 24, 1, 0, 1));
      wait_flits_sent(port, 2000);
      cycles(delay);
      post(port, rows_desc(base + 57'h6000, 0, 24, 1, 0, 1));
      cycles(40);
      cpl_hold = 0;
      wait_idle(4000, "completions held over a closing gate");
    end

    // clock_on cleared while reads are outstanding, and set and cleared
    // again while idle
    reg_write_word(REG_CTRL, 32'h0000_010F);
    set_noc(150, 150, 100, 100);
    for (int p = 0; p < 4; p++) begin
      post(p, rows_desc(57'h89_0000_0000 + 57'h10_0000 * 57'(p), 2, 32, 4, 32, 2));
    end
    cycles(40);
    reg_write_word(REG_CTRL, 32'h0000_000F);
    wait_idle(4000, "clock_on cleared in flight");
    reg_write_word(REG_CTRL, 32'h0000_010F);
    reg_write_word(REG_CTRL, 32'h0000_000F);
    reg_read_word(REG_STATUS, seen);
    if (seen != 0) fail($sformatf("STATUS %h in a gated idle", seen));
    set_noc(24, 24, 100, 100);
    for (int p = 0; p < 4; p++) begin
      post(p, rows_desc(57'h89_1000_0000 + 57'h10_0000 * 57'(p), 1, 64, 2, 64, 1));
    end
    wait_idle(4000, "descriptors after clock_on was cleared");
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // strided
  // ------------------------------------------------------------------------

  task automatic test_strided();
    set_noc(64, 64, 100, 100);
    set_ready(100, 100);
    desc_gap_pct = 0;
    throughput(4'hF, FEED_STRIDED, 300, 1000, figure);

    // Reported: the rows cross window boundaries and are not sector aligned
    rate_figure("strided_gbps", figure, 0, 4'hF);
    wait_idle(40000, "strided rows");
    check_counters();

    // Rows one address bit away from continuing the previous row, at full
    // speed and with the read channel stalling
    for (int round = 0; round < 4; round++) begin
      if (round % 2 == 0) set_noc(1, 40, 100, 100);
      else                set_noc(1, 80, 50, 60);
      for (int first_bit = 0; first_bit < 8; first_bit++) begin
        for (int p = 0; p < 4; p++) begin
          post(p, near_join_desc(57'(rand32()) << 25, first_bit));
        end
      end
      wait_idle(20000, "rows near a continuation");
    end
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // latency
  // ------------------------------------------------------------------------

  // 64-byte rows at a 128-byte pitch, one read a row, with every beat
  // accepted exactly +latency cycles after its address (255 by default,
  // the longest read latency claimed at line rate).
  task automatic test_latency();
    int latency = 255;
    void'($value$plusargs("latency=%d", latency));
    set_exact_latency(latency);
    set_ready(100, 100);
    desc_gap_pct = 0;
    throughput(4'hF, FEED_PITCH64, 1500, 2000, figure);
    rate_figure("latency_gbps", figure, 1, 4'hF);
    wait_idle(40000, "rows at a long read latency");
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // window
  // ------------------------------------------------------------------------

  // 1 KB descriptors of contiguous 64-byte rows from sector 3, whose first
  // row crosses into the next window, at a read latency of exactly 200
  // cycles. Line rate is claimed for them only at four sectors a cycle, so
  // the run needs the four-sector build. +first_sector moves the first row.
  task automatic test_window();
    void'($value$plusargs("first_sector=%d", first_sector));
`ifdef TCE_SECTORS
    if (dut.u_slice0.SECTORS != 4 || dut.u_slice1.SECTORS != 4 || dut.u_slice2.SECTORS != 4
        || dut.u_slice3.SECTORS != 4) begin
      fail("+test=window needs every slice built at four sectors");
    end
`else
    fail("+test=window runs only on the four-sector build");
`endif
    set_exact_latency(200);
    set_ready(100, 100);
    desc_gap_pct = 0;
    throughput(4'hF, FEED_CROSS96, 1500, 2000, figure);
    rate_figure("cross96_gbps", figure, 1, 4'hF);
    wait_idle(40000, "rows from sector 3");
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // cases
  // ------------------------------------------------------------------------

  bit [1151:0] case_desc  [256];
  bit [543:0]  case_flit  [4096];
  bit [63:0]   case_error [64];

  // Holds every port's AXI read channel, so that the descriptor slots fill,
  // and counts the descriptors each port takes.
  task automatic count_slots(output int taken [4]);
    longint first [4];
    for (int p = 0; p < 4; p++) begin
      axi_hold_ar[p] = 1;
      first[p] = u_desc.posted[p];
      for (int k = 0; k < 64; k++) begin
        post(p, rows_desc(57'hA0_0000_0000 * 57'(p + 1) + 57'(k * 128), 2, 32, 1, 0, 64));
      end
    end
    cycles(1500);
    for (int p = 0; p < 4; p++) begin
      taken[p] = int'(u_desc.posted[p] - first[p]);
      if (taken[p] < 16) fail($sformatf("port %0d took only %0d descriptors", p, taken[p]));
      axi_hold_ar[p] = 0;
    end
    drop_queued();
    wait_idle(20000, "slot count");
  endtask

  task automatic test_cases();
    string     folder = "tests/cases";
    int        flit_index;
    int        count;
    flit_t     flits [$];
    bit [56:0] reads [$];
    bit        invalid;
    bit [1:0]  status;
    bit [15:0] tag;
    bit [31:0] record;
    int        port;
    int        slots_before [4];
    int        slots_after  [4];
    tce_desc   desc;

    void'($value$plusargs("cases=%s", folder));
    foreach (case_desc[k])  case_desc[k]  = 0;
    foreach (case_flit[k])  case_flit[k]  = 0;
    foreach (case_error[k]) case_error[k] = 0;
    $readmemh({folder, "/desc.hex"}, case_desc);
    $readmemh({folder, "/flit.hex"}, case_flit);
    $readmemh({folder, "/errors.hex"}, case_error);

    foreach (case_error[k]) begin
      if (case_error[k][63]) window_error[case_error[k][56:0]] = case_error[k][58:57];
    end

    set_noc(1, 80, 80, 80);
    set_ready(80, 80);
    desc_gap_pct = 20;
    count_slots(slots_before);

    // Generated cases against the bench's model
    flit_index = 0;
    count      = 0;
    for (int k = 0; k < 256 && case_desc[k][1151]; k++) begin
      port = int'(case_desc[k][1025:1024]);
      if (case_desc[k][1032]) begin
        wait_idle(20000, $sformatf("case %0d drain", k));
        mem_salt = case_desc[k][1046:1040];
      end
      flits.delete();
      reads.delete();
      model_descriptor(case_desc[k][1023:0], flits, reads, invalid, status, tag);
      record = {12'h0, status, 2'(port), tag};
      if (record != case_desc[k][1103:1072]) begin
        fail($sformatf("case %0d: bench model completion %h, generated %h",
                       k, record, case_desc[k][1103:1072]));
      end
      if (flits.size() != int'(case_desc[k][1071:1056])) begin
        fail($sformatf("case %0d: bench model gives %0d flits, generated %0d",
                       k, flits.size(), case_desc[k][1071:1056]));
      end
      foreach (flits[f]) begin
        bit [543:0] word = case_flit[flit_index];
        if (!word[543] || word[511:0] != flits[f].data || word[517:512] != flits[f].bytes
            || word[518] != flits[f].last || word[534:519] != flits[f].tag) begin
          fail($sformatf("case %0d flit %0d: bench model and generated flit differ", k, f));
        end
        flit_index++;
      end
      desc_pending[port].push_back(case_desc[k][1023:0]);
      count++;
    end
    if (count == 0) fail($sformatf("no cases read from %s", folder));
    if (case_flit[flit_index][543]) fail("generated flits left over after the last case");
    wait_idle(40000, "generated cases");
    mem_salt = 0;
    $display("  %0d generated cases, %0d flits", count, flit_index);

    // Memory changed between two descriptors of one window
    for (int p = 0; p < 4; p++) begin
      bit [56:0] base = 57'hB0_0000_0000 + 57'(p * 4096);
      post(p, rows_desc(base + 57'd32, 0, 64, 1, 0, 64));
      wait_idle(5000, "first read of a window");
      for (int k = 0; k < 128; k += 3) begin
        mem_overlay[base + 57'(k)] = 8'(rand32());
      end
      post(p, rows_desc(base + 57'd8, 0, 100, 1, 0, 64));
      wait_idle(5000, "second read of a window");
    end

    // Isolated descriptors across long read and completion stalls
    for (int round = 0; round < 4; round++) begin
      desc = random_desc(57'hC0_0000_0000 * 57'(round + 1), 512);
      desc.bound[0] = desc.extent[0] * 8;
      for (int p = 0; p < 4; p++) axi_hold_ar[p] = 1;
      post(round, desc);
      cycles(1200);
      for (int p = 0; p < 4; p++) axi_hold_ar[p] = 0;
      cpl_hold = 1;
      wait_flits_sent(round, 5000);
      cycles(1200);
      cpl_hold = 0;
      wait_idle(5000, "isolated descriptor");
    end

    count_slots(slots_after);
    for (int p = 0; p < 4; p++) begin
      if (slots_after[p] != slots_before[p]) begin
        fail($sformatf("port %0d took %0d descriptors at the start and %0d after idle periods",
                       p, slots_before[p], slots_after[p]));
      end
    end
    check_counters();
  endtask

  // ========================================================================
  // Run
  // ========================================================================

  longint watchdog_cycles = 150000;

  initial begin
    forever begin
      @(negedge core_clk);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      end
    end
  end

  initial begin
    string test;
    int    seed;

    test = "";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    seed_random(seed);
    scoreboard_clear();
    $display("tce_tb: test %s seed %0d core period %0.3f ns", test, seed, core_period);

    // Power-on reset of both domains
    core_rst_n = 0;
    cfg_rst_n  = 0;
    reg_req    = 0;
    reg_write  = 0;
    reg_addr   = 0;
    reg_wdata  = 0;
    #100;
    #0.05 core_rst_n = 1;
    #3.1 cfg_rst_n = 1;
    cycles(20);

    // The probes must have found every root gate and staging bank, or the
    // checks that rest on them cannot run.
`ifdef TCE_PROBES
    for (int part = 0; part < 5; part++) begin
      if (!root_gate_found[part]) fail($sformatf("no root clock gate found for partition %0d", part));
    end
    for (int p = 0; p < 4; p++) begin
      if (staging_banks[p] != 2) fail($sformatf("slice %0d: %0d staging banks found, not 2", p, staging_banks[p]));
    end
    gates_armed = 1;
`else
    $display("  built without the probes in the cells: root gate and read-out checks not run");
`endif

    // Clip link probe
`ifdef TCE_LINK_PROBE
    if (link_probe_found != 1) fail($sformatf("%0d clip link probes found, not 1", link_probe_found));
`endif

    case (test)
      "workload":   test_workload();
      "random":     test_random();
      "boundary":   test_boundary();
      "stall":      test_stall();
      "fill":       test_fill();
      "invalid":    test_invalid();
      "core_reset": test_core_reset();
      "cfg_reset":  test_cfg_reset();
      "regs":       test_regs();
      "strided":    test_strided();
      "cases":      test_cases();
      "latency":    test_latency();
      "window":     test_window();
      default:      fail($sformatf("unknown test '%s'", test));
    endcase

    wait_idle(20000, "end of test");
    for (int p = 0; p < 4; p++) begin
      if (flit_valid[p] || axi_arvalid[p]) fail($sformatf("port %0d not quiet at the end", p));
    end
    if (cpl_valid) fail("completion pending at the end");
    $display("  %0d reads, %0d flits, %0d completions", total_reads, total_flits, total_cpl);
`ifdef TCE_PROBES
    $display("  root gates closed within %0d %0d %0d %0d %0d cycles of a quiet spell",
             gate_closing[0], gate_closing[1], gate_closing[2], gate_closing[3], gate_closing[4]);
    if (readout_max == 0) fail("no packet read-out was measured");
    $display("  read-out of a packet's first line, waits at the output included: at most %0d cycles",
             readout_waits_max);
    $display("FIGURE readout_cycles %0d", readout_max);
`endif
`ifdef TCE_LINK_PROBE
    if (link_words_judged == 0) fail("no clip link word was judged between transfers");
    $display("  clip link words judged between transfers: %0d", link_words_judged);
`endif
    $display("FIGURE cycles %0d", cycle);
    $display("  cycles without a flit inside a packet while flit_ready was 1: %0d %0d %0d %0d",
             packet_gaps[0], packet_gaps[1], packet_gaps[2], packet_gaps[3]);
    if (packet_gaps.sum() != 0) begin
      fail($sformatf("%0d cycles without a flit inside a packet while flit_ready was 1",
                     packet_gaps.sum()));
    end
    if (misses > 0) fail($sformatf("%0d judged rates under 800 Gb/s", misses));
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
