`timescale 1ns/1ps
// ==========================================================================
// bwr_tb.sv : self-checking top-level testbench for bwr
// ==========================================================================

module bwr_tb;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int  MAX_CYCLES   = 16384;
  localparam int  MAX_WORDS    = 1024;
  localparam int  MAX_PRINT    = 10;
  localparam int  LN_RESET_MIN  = 32;
  localparam int  MAC_RESET_MIN = 8;
  localparam int  SETTLE        = 64;
  localparam int  IDLE_GAP      = 64;
  localparam int  DRAIN_MIN     = 64;
  localparam int  DRAIN_MAX     = 4000;
  localparam int  FAIL_GRACE    = 200;
  localparam int  REGISTER_RUN  = 8000;
  localparam int  DIRECTED_RUN  = 40000;
  localparam int  LANES         = 48;
  localparam int  START_SPACING = 8;
  localparam real MAC_PERIOD    = 3.215;
  localparam real MAC_OFFSET    = 0.37;

  // register offsets
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_GAIN_WINDOW   = 12'h004;
  localparam logic [11:0] REG_GAIN_TARGET   = 12'h008;
  localparam logic [11:0] REG_LMS_CTRL      = 12'h00C;
  localparam logic [11:0] REG_COEF0         = 12'h010;
  localparam logic [11:0] REG_COEF1         = 12'h014;
  localparam logic [11:0] REG_COEF2         = 12'h018;
  localparam logic [11:0] REG_COEF3         = 12'h01C;
  localparam logic [11:0] REG_SOFT_THRESH   = 12'h020;
  localparam logic [11:0] REG_BURST_COUNT   = 12'h030;
  localparam logic [11:0] REG_NODESC_COUNT  = 12'h034;
  localparam logic [11:0] REG_NOBURST_COUNT = 12'h038;
  localparam logic [11:0] REG_STATUS_DROP   = 12'h03C;
  localparam logic [11:0] REG_LAST_GAIN     = 12'h040;
  localparam logic [11:0] REG_DESC_DROP     = 12'h044;

  localparam logic [31:0] ID_VALUE          = 32'h4257_5201;
  localparam logic [1:0]  RESP_OKAY         = 2'd0;
  localparam logic [1:0]  RESP_SLVERR       = 2'd2;

  // status word fields that a reset word or a "no burst" word leaves open
  localparam logic [31:0] STATUS_ALL        = 32'hFFFF_FFFF;
  localparam logic [31:0] STATUS_NO_BURST   = 32'hFFFF_F8FF;
  localparam logic [31:0] STATUS_RESET      = 32'hFFFF_F8F9;

  // ==========================================================================
  // Ports of the block
  // ==========================================================================

  logic          clk_ln           = 1'b0;
  logic          rst_ln_n         = 1'b0;
  logic [287:0]  adc_data         = '0;
  logic          adc_valid        = 1'b0;
  logic [5:0]    vga_code;
  logic          vga_update;
  logic [47:0]   fec_hard;
  logic [143:0]  fec_soft;
  logic          fec_valid;
  logic          fec_sob;
  logic          fec_eob;
  logic          fec_rate25;
  logic          cfg_sync         = 1'b0;
  logic          clk_mac          = 1'b0;
  logic          rst_mac_n        = 1'b0;
  logic [31:0]   mac_desc_data    = '0;
  logic          mac_desc_valid   = 1'b0;
  logic          mac_desc_ready;
  logic [31:0]   mac_status_data;
  logic          mac_status_valid;
  logic [11:0]   axi_awaddr       = '0;
  logic          axi_awvalid      = 1'b0;
  logic          axi_awready;
  logic [31:0]   axi_wdata        = '0;
  logic [3:0]    axi_wstrb        = '0;
  logic          axi_wvalid       = 1'b0;
  logic          axi_wready;
  logic [1:0]    axi_bresp;
  logic          axi_bvalid;
  logic          axi_bready       = 1'b1;
  logic [11:0]   axi_araddr       = '0;
  logic          axi_arvalid      = 1'b0;
  logic          axi_arready;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;
  logic          axi_rvalid;
  logic          axi_rready       = 1'b1;
  logic          clk_shift        = 1'b0;
  logic          test_mode        = 1'b0;
  logic          scan_en          = 1'b0;
  logic [15:0]   scan_in          = '0;
  logic [15:0]   scan_out;

  bwr dut (
    .clk_ln           (clk_ln),
    .rst_ln_n         (rst_ln_n),
    .adc_data         (adc_data),
    .adc_valid        (adc_valid),
    .vga_code         (vga_code),
    .vga_update       (vga_update),
    .fec_hard         (fec_hard),
    .fec_soft         (fec_soft),
    .fec_valid        (fec_valid),
    .fec_sob          (fec_sob),
    .fec_eob          (fec_eob),
    .fec_rate25       (fec_rate25),
    .cfg_sync         (cfg_sync),
    .clk_mac          (clk_mac),
    .rst_mac_n        (rst_mac_n),
    .mac_desc_data    (mac_desc_data),
    .mac_desc_valid   (mac_desc_valid),
    .mac_desc_ready   (mac_desc_ready),
    .mac_status_data  (mac_status_data),
    .mac_status_valid (mac_status_valid),
    .axi_awaddr       (axi_awaddr),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_araddr       (axi_araddr),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .clk_shift        (clk_shift),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Run selection and vectors
  // ==========================================================================

  string test_name;
  string case_dir;
  string then_list       = "";
  bit    vectors_used    = 1'b1;
  bit    register_checks = 1'b0;
  bit    register_phase  = 1'b0;
  bit    directed_bursts = 1'b0;
  int    cases_loaded    = 0;

  // the top bit of each entry stays set where a file holds no line
  logic [292:0] adc_mem    [MAX_CYCLES];
  logic [200:0] fec_mem    [MAX_CYCLES];
  logic [12:0]  vga_mem    [MAX_CYCLES];
  logic [48:0]  mac_mem    [MAX_WORDS];
  logic [64:0]  axi_mem    [MAX_WORDS];
  logic [32:0]  status_mem [MAX_WORDS];
  logic [48:0]  rst_mem    [MAX_WORDS];
  logic [32:0]  meta_mem   [1];

  localparam string VECTOR_FILES [8] = '{"adc.hex", "fec.hex", "vga.hex", "mac.hex", "axi.hex",
                                          "status.hex", "rst.hex", "meta.hex"};

  int n_cycles  = 0;
  int axi_total = 0;
  int axi_done  = 0;
  int rst_total = 0;

  // descriptor words to offer, from mac.hex or from the register checks
  logic [31:0] mac_word [MAX_WORDS];
  int          mac_when [MAX_WORDS];
  int          mac_total = 0;
  int          mac_next  = 0;

  // expected status words, in order; an optional word may be lost
  logic [31:0] status_expect   [MAX_WORDS];
  logic [31:0] status_mask     [MAX_WORDS];
  bit          status_optional [MAX_WORDS];
  int          status_total   = 0;
  int          status_seen    = 0;
  int          status_matched = 0;
  logic [31:0] status_last    = '0;

  // ==========================================================================
  // Cycle count and clk_cfg phase
  // ==========================================================================

  // Every clk_ln-side stimulus and check runs at the falling edge, half a
  // cycle away from the edges of the gated clocks inside the block.
  event tick;
  int   port_cycle     = -1;
  int   clock_count    = 0;
  int   watchdog_limit = 1000000;
  bit   running        = 1'b0;

  // Phase flop as the block keeps it: toggles every cycle, set by the cfg_sync
  // rise, no reset. cfg_phase is 1 in a cycle whose closing edge is a clk_cfg edge.
  bit   cfg_sync_seen   = 1'b0;
  bit   cfg_phase       = 1'b0;
  bit   cfg_known       = 1'b0;
  bit   cfg_edge_passed = 1'b0;
  bit   cfg_edge_valid  = 1'b0;
  int   line_time       = 0;

  always @(posedge clk_ln) begin
    line_time       <= (cfg_sync && !cfg_sync_seen) ? 1 : line_time + 1;
    cfg_edge_passed <= cfg_phase;
    cfg_edge_valid  <= cfg_known;
    cfg_sync_seen   <= cfg_sync;
    if (cfg_sync && !cfg_sync_seen) begin
      cfg_phase <= 1'b1;
      cfg_known <= 1'b1;
    end
    else begin
      cfg_phase <= !cfg_phase;
    end
  end

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int errors            = 0;
  int first_error_cycle = -1;

  function automatic void fail(string text);
    if (errors < MAX_PRINT)
      $display("BENCH FAIL cycle %0d %s", port_cycle, text);
    if (errors == 0)
      first_error_cycle = port_cycle;
    errors++;
  endfunction

  function automatic void fail_field(string field, logic [191:0] expected, logic [191:0] actual);
    fail($sformatf("%s expected 0x%0h actual 0x%0h", field, expected, actual));
  endfunction

  task automatic finish_run();
    if (errors != 0) begin
      $display("BENCH FAIL %0d mismatches in run %s, first at cycle %0d", errors, test_name, first_error_cycle);
      $error("BENCH FAIL run %s", test_name);
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns = 0.9645;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9645;
    clk_ln = 1'b0;
    forever #(period_ns / 2.0) clk_ln = ~clk_ln;
  end

  initial begin
    clk_mac = 1'b0;
    #(MAC_OFFSET);
    forever #(MAC_PERIOD / 2.0) clk_mac = ~clk_mac;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  int ln_reset_edges    = 0;
  int mac_reset_edges   = 0;
  int mac_release_edges = 1000;

  always @(posedge clk_ln) begin
    if (!rst_ln_n)
      ln_reset_edges <= ln_reset_edges + 1;
    else
      ln_reset_edges <= 0;
  end

  always @(posedge clk_mac) begin
    if (!rst_ln_n || !rst_mac_n) begin
      mac_reset_edges   <= mac_reset_edges + 1;
      mac_release_edges <= 0;
    end
    else begin
      mac_reset_edges   <= 0;
      mac_release_edges <= mac_release_edges + 1;
    end
  end

  // ==========================================================================
  // Per-cycle stimulus and output checks
  // ==========================================================================

  logic [199:0] fec_line         = '0;
  logic [11:0]  vga_line         = '0;
  logic [40:0]  axi_outputs      = '0;
  logic [40:0]  axi_outputs_last = '0;
  bit           axi_outputs_held = 1'b0;
  int           idle_cycles      = IDLE_GAP;
  bit           burst_seen       = 1'b0;
  int           valid_lanes      = 0;
  int           burst_span       = 0;
  int           span_start       = -1;
  int           span_lanes       = 0;
  int           sob_cycles [$];

  always @(negedge clk_ln) begin
    clock_count++;
    if (running)
      port_cycle++;
    if (clock_count > watchdog_limit) begin
      fail($sformatf("watchdog: run still going after %0d clk_ln cycles (status %0d of %0d, writes %0d of %0d)",
                     clock_count, status_seen, status_total, axi_done, axi_total));
      finish_run();
    end

    if (running && vectors_used && !register_phase && port_cycle < n_cycles) begin
      adc_data  = adc_mem[port_cycle][287:0];
      adc_valid = adc_mem[port_cycle][288];
      cfg_sync  = adc_mem[port_cycle][289];
    end
    else if (running && vectors_used && !register_phase) begin
      adc_data  = '0;
      adc_valid = 1'b0;
      cfg_sync  = 1'b0;
    end

    if (port_cycle >= 0) begin
      check_fec_zero();
      check_in_reset();
      check_axi_timing();
      count_throughput();
      check_start_spacing();
      if (port_cycle == 0)
        check_first_cycle();
      if (vectors_used && port_cycle < n_cycles)
        check_vectors(port_cycle);
      if (register_phase && !directed_bursts && fec_valid)
        fail("fec_valid is 1 while no descriptor can start a burst");
    end

    if (errors >= MAX_PRINT || (errors != 0 && port_cycle > first_error_cycle + FAIL_GRACE))
      finish_run();

    -> tick;
  end

  function automatic void check_fec_zero();
    if (!fec_valid && (fec_hard != '0 || fec_soft != '0 || fec_sob || fec_eob || fec_rate25))
      fail($sformatf("fec outputs not 0 while fec_valid is 0: hard 0x%0h soft 0x%0h sob %0d eob %0d rate25 %0d",
                     fec_hard, fec_soft, fec_sob, fec_eob, fec_rate25));
  endfunction

  // The reset reaches registers through a synchronizer and a reset pipeline
  // stage, so outputs are checked from the third cycle of an rst_ln_n.
  function automatic void check_in_reset();
    if (ln_reset_edges >= 2) begin
      if (fec_valid)
        fail("fec_valid is 1 during rst_ln_n");
      if (vga_code != 6'd32 || vga_update)
        fail($sformatf("vga_code during rst_ln_n expected 32 actual %0d (update %0d)", vga_code, vga_update));
    end
  endfunction

  function automatic void check_first_cycle();
    if (vga_code != 6'd32)
      fail_field("vga_code after reset", 192'd32, 192'(vga_code));
    if (vga_update)
      fail("vga_update is 1 before any descriptor");
    if (fec_valid)
      fail("fec_valid is 1 before any burst");
  endfunction

  // AXI outputs are registered on clk_cfg, so they change only on its edges.
  function automatic void check_axi_timing();
    axi_outputs = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready,
                   axi_rvalid, axi_rresp, axi_rdata};
    if (axi_outputs_held && cfg_edge_valid && !cfg_edge_passed && axi_outputs != axi_outputs_last)
      fail($sformatf("AXI outputs changed on a clk_ln edge that is not a clk_cfg edge: 0x%0h to 0x%0h",
                     axi_outputs_last, axi_outputs));
    axi_outputs_last = axi_outputs;
    axi_outputs_held = cfg_edge_valid;
  endfunction

  // Bursts start at least START_SPACING cycles apart, and the fixed latency
  // keeps that spacing at the fec port.
  function automatic void check_start_spacing();
    if (!(fec_valid && fec_sob))
      return;
    if (sob_cycles.size() > 0 && port_cycle - sob_cycles[$] < START_SPACING)
      fail($sformatf("fec_sob %0d cycles after the previous one, at least %0d expected",
                     port_cycle - sob_cycles[$], START_SPACING));
    sob_cycles.push_back(port_cycle);
  endfunction

  // lanes delivered per cycle from fec_sob to fec_eob, over whole bursts only
  function automatic void count_throughput();
    if (fec_valid && fec_sob) begin
      span_start = port_cycle;
      span_lanes = 0;
    end
    if (fec_valid)
      span_lanes += LANES;
    if (fec_valid && fec_eob && span_start >= 0) begin
      valid_lanes += span_lanes;
      burst_span  += port_cycle - span_start + 1;
      span_start   = -1;
    end
  endfunction

  function automatic void check_vectors(int k);
    bit care_fec;
    bit care_vga;
    fec_line = fec_mem[k][199:0];
    vga_line = vga_mem[k][11:0];
    care_fec = fec_line[196];
    care_vga = vga_line[8];

    // fec fields
    if (care_fec) begin
      if (fec_valid != fec_line[192])
        fail_field("fec_valid", 192'(fec_line[192]), 192'(fec_valid));
      if (fec_sob != fec_line[193])
        fail_field("fec_sob", 192'(fec_line[193]), 192'(fec_sob));
      if (fec_eob != fec_line[194])
        fail_field("fec_eob", 192'(fec_line[194]), 192'(fec_eob));
      if (fec_rate25 != fec_line[195])
        fail_field("fec_rate25", 192'(fec_line[195]), 192'(fec_rate25));
      if (fec_hard != fec_line[47:0])
        fail_field("fec_hard", 192'(fec_line[47:0]), 192'(fec_hard));
      if (fec_soft != fec_line[191:48])
        fail_field("fec_soft", 192'(fec_line[191:48]), 192'(fec_soft));
    end

    // first burst after an idle gap: whole first cycle with its start flag
    if (care_fec && fec_line[192] && fec_line[193] && (idle_cycles >= IDLE_GAP || !burst_seen)) begin
      assert (fec_valid && fec_sob && fec_hard == fec_line[47:0] && fec_soft == fec_line[191:48])
      else fail("first cycle of a burst after an idle gap is not delivered whole with fec_sob");
    end
    if (fec_line[192]) begin
      idle_cycles = 0;
      burst_seen  = 1'b1;
    end
    else begin
      idle_cycles++;
    end

    // vga fields
    if (care_vga) begin
      if (vga_update != vga_line[7])
        fail_field("vga_update", 192'(vga_line[7]), 192'(vga_update));
      if (vga_code != vga_line[5:0])
        fail_field("vga_code", 192'(vga_line[5:0]), 192'(vga_code));
    end

    // an expected update stands 12 cycles after its window's last sample
    if (care_vga && vga_line[7]) begin
      assert (vga_update && vga_code == vga_line[5:0])
      else fail($sformatf("VGA code %0d not at vga_code by 12 cycles after the window's last sample", vga_line[5:0]));
    end
  endfunction

  // ==========================================================================
  // MAC port
  // ==========================================================================

  bit mac_take     = 1'b0;
  bit mac_withdraw = 1'b0;

  // back-pressure seen outside resets, and words taken before it first came
  bit expect_fifo_full = 1'b0;
  int mac_refusals     = 0;
  int mac_taken_early  = 0;

  always @(negedge clk_mac) begin
    if (mac_take) begin
      mac_next++;
      mac_desc_valid = 1'b0;
      mac_take       = 1'b0;
    end
    if (mac_withdraw) begin
      mac_total      = mac_next;
      mac_desc_valid = 1'b0;
    end
    if (!rst_mac_n) begin
      mac_desc_valid = 1'b0;
    end
    else if (!mac_desc_valid && mac_next < mac_total && port_cycle >= mac_when[mac_next]) begin
      mac_desc_data  = mac_word[mac_next];
      mac_desc_valid = 1'b1;
    end
    mac_take = mac_desc_valid && mac_desc_ready;
    if (mac_desc_valid && !mac_desc_ready && rst_ln_n && rst_mac_n && mac_release_edges > 16) begin
      if (mac_refusals == 0)
        mac_taken_early = mac_next;
      mac_refusals++;
    end
  end

  // Handshake outputs stay low while either reset is held and in the first
  // clk_mac cycles after both are released. A registered port behind a reset
  // synchronizer and a reset stage needs two clk_mac edges for rst_mac_n and
  // three for rst_ln_n, which crosses from the other clock, so those edges
  // are not judged. The initial reset is low from time 0 without a falling
  // edge, so its synchronizers act only on the first clock edge.
  int initial_grace = 1;

  always @(negedge clk_mac) begin
    if (clock_count > 0) begin
      if ((!rst_mac_n && mac_reset_edges >= 2 + initial_grace) || (!rst_ln_n && mac_reset_edges >= 3 + initial_grace) ||
          (rst_ln_n && rst_mac_n && mac_release_edges < 2)) begin
        if (mac_desc_ready || mac_status_valid)
          fail($sformatf("mac_desc_ready %0d mac_status_valid %0d with rst_ln_n %0d rst_mac_n %0d, %0d clk_mac edges in reset, %0d since release",
                         mac_desc_ready, mac_status_valid, rst_ln_n, rst_mac_n, mac_reset_edges, mac_release_edges));
      end
    end
  end

  // Status words, compared in order. A pulse while a reset is held is not
  // a word: before the reset has acted it is left from the start state, and
  // after that the check above reports it.
  always @(negedge clk_mac) begin
    if (mac_status_valid && rst_ln_n && rst_mac_n) begin
      while (status_seen < status_total && status_optional[status_seen] && !status_match(status_seen, mac_status_data))
        status_seen++;
      if (status_seen >= status_total) begin
        if (status_seen > 0 && mac_status_data == status_last)
          fail($sformatf("status word 0x%08h appears twice", mac_status_data));
        else
          fail($sformatf("status word %0d unexpected: 0x%08h", status_seen, mac_status_data));
        status_seen++;
      end
      else begin
        if (!status_match(status_seen, mac_status_data)) begin
          if (status_seen > 0 && mac_status_data == status_last)
            fail($sformatf("status word 0x%08h appears twice", mac_status_data));
          else
            fail($sformatf("status word %0d expected 0x%08h (mask 0x%08h) actual 0x%08h",
                           status_seen, status_expect[status_seen], status_mask[status_seen], mac_status_data));
        end
        else begin
          status_matched++;
        end
        status_seen++;
      end
      status_last = mac_status_data;
    end
  end

  function automatic bit status_match(int index, logic [31:0] word);
    return (word & status_mask[index]) == (status_expect[index] & status_mask[index]);
  endfunction

  // required words not yet received
  function automatic int status_missing();
    int count = 0;
    for (int i = status_seen; i < status_total; i++)
      if (!status_optional[i])
        count++;
    return count;
  endfunction

  // ==========================================================================
  // AXI4-Lite master on the bench's own clk_cfg
  // ==========================================================================

  // Tasks start at a falling edge right after a clk_cfg edge and sample the
  // block's outputs at the falling edge right before the next one.
  task automatic cfg_align();
    while (!(cfg_edge_valid && cfg_edge_passed))
      @(tick);
  endtask

  task automatic cfg_sample();
    while (!cfg_phase)
      @(tick);
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output bit done, output int accept_cycle);
    done = 1'b0;
    resp = RESP_OKAY;
    cfg_align();
    axi_awaddr  = addr;
    axi_wdata   = data;
    axi_wstrb   = strb;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;

    // address and data together
    forever begin
      cfg_sample();
      if (!rst_ln_n) begin
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        return;
      end
      if (axi_awready != axi_wready)
        fail($sformatf("axi_awready %0d and axi_wready %0d differ", axi_awready, axi_wready));
      if (axi_awready && axi_wready)
        break;
      @(tick);
    end
    accept_cycle = port_cycle;
    @(tick);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;

    // response in the next clk_cfg cycle
    cfg_sample();
    if (!axi_bvalid && rst_ln_n)
      fail($sformatf("axi_bvalid not set in the cycle after the write to 0x%03h was accepted", addr));
    while (!(axi_bvalid && axi_bready)) begin
      if (!rst_ln_n)
        return;
      @(tick);
      cfg_sample();
    end
    resp = axi_bresp;
    done = 1'b1;
    @(tick);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit done, output int accept_cycle);
    done = 1'b0;
    data = '0;
    resp = RESP_OKAY;
    cfg_align();
    axi_araddr  = addr;
    axi_arvalid = 1'b1;

    forever begin
      cfg_sample();
      if (!rst_ln_n) begin
        axi_arvalid = 1'b0;
        return;
      end
      if (axi_arready)
        break;
      @(tick);
    end
    accept_cycle = port_cycle;
    @(tick);
    axi_arvalid = 1'b0;

    cfg_sample();
    if (!axi_rvalid && rst_ln_n)
      fail($sformatf("axi_rvalid not set in the cycle after the read of 0x%03h was accepted", addr));
    while (!(axi_rvalid && axi_rready)) begin
      if (!rst_ln_n)
        return;
      @(tick);
      cfg_sample();
    end
    data = axi_rdata;
    resp = axi_rresp;
    done = 1'b1;
    @(tick);
  endtask

  // Taps beyond FFE_TAPS answer SLVERR, and a write to a read-only register
  // has no stated response, so neither is judged here.
  function automatic bit write_response_known(logic [11:0] addr);
    int index = int'(addr[11:2]);
    return !(index == 0 || index == 6 || index == 7 || (index >= 12 && index <= 17 && index != 13));
  endfunction

  function automatic logic [1:0] write_response(logic [11:0] addr);
    int index = int'(addr[11:2]);
    return (index <= 8 || (index >= 12 && index <= 17)) ? RESP_OKAY : RESP_SLVERR;
  endfunction

  // vector writes, each started at its cycle or after the one before

  initial begin : axi_vectors
    logic [1:0] resp;
    bit         done;
    int         accepted;
    int         served = 0;
    forever begin
      wait (cases_loaded > served);
      served = cases_loaded;
      for (int i = 0; i < axi_total; i++) begin
        while (port_cycle < int'(axi_mem[i][63:48]) || !rst_ln_n)
          @(tick);
        axi_write(axi_mem[i][43:32], axi_mem[i][31:0], 4'hF, resp, done, accepted);
        if (done && write_response_known(axi_mem[i][43:32]) && resp != write_response(axi_mem[i][43:32]))
          fail($sformatf("write %0d to 0x%03h answered %0d", i, axi_mem[i][43:32], resp));
        axi_done++;
      end
    end
  end

  // ==========================================================================
  // Reset events from rst.hex
  // ==========================================================================

  // Events may overlap, so each reset is held while any event asks for it.
  int ln_holds  = 0;
  int mac_holds = 0;

  initial begin : reset_vectors
    int start;
    int last_start;
    int served = 0;
    forever begin
      wait (cases_loaded > served);
      served = cases_loaded;
      last_start = 0;
      for (int i = 0; i < rst_total; i++) begin
        start = int'(rst_mem[i][47:32]);
        if (start < last_start)
          fail($sformatf("reset event %0d at cycle %0d is listed after one at %0d", i, start, last_start));
        last_start = start;
        while (port_cycle < start)
          @(tick);
        if (rst_mem[i][0])
          hold_line_reset(int'(rst_mem[i][31:16]));
        if (rst_mem[i][1])
          hold_mac_reset(int'(rst_mem[i][31:16]));
      end
    end
  end

  task automatic hold_line_reset(input int length);
    ln_holds++;
    rst_ln_n = 1'b0;
    fork
      begin
        repeat (length) @(tick);
        ln_holds--;
        if (ln_holds == 0)
          rst_ln_n = 1'b1;
      end
    join_none
  endtask

  task automatic hold_mac_reset(input int length);
    mac_holds++;
    rst_mac_n = 1'b0;
    fork
      begin
        repeat (length) @(posedge clk_mac);
        @(negedge clk_mac);
        mac_holds--;
        if (mac_holds == 0)
          rst_mac_n = 1'b1;
      end
    join_none
  endtask

  // ==========================================================================
  // Loading
  // ==========================================================================

  task automatic load_vectors();
    for (int i = 0; i < MAX_CYCLES; i++) begin
      adc_mem[i] = {1'b1, 292'd0};
      fec_mem[i] = {1'b1, 200'd0};
      vga_mem[i] = {1'b1, 12'd0};
    end
    for (int i = 0; i < MAX_WORDS; i++) begin
      mac_mem[i]    = {1'b1, 48'd0};
      axi_mem[i]    = {1'b1, 64'd0};
      status_mem[i] = {1'b1, 32'd0};
      rst_mem[i]    = {1'b1, 48'd0};
    end
    meta_mem[0] = {1'b1, 32'd0};

    foreach (VECTOR_FILES[i])
      check_file({case_dir, "/", VECTOR_FILES[i]});
    if (errors != 0)
      finish_run();

    $readmemh({case_dir, "/meta.hex"}, meta_mem);
    $readmemh({case_dir, "/adc.hex"}, adc_mem);
    $readmemh({case_dir, "/fec.hex"}, fec_mem);
    $readmemh({case_dir, "/vga.hex"}, vga_mem);
    $readmemh({case_dir, "/mac.hex"}, mac_mem);
    $readmemh({case_dir, "/axi.hex"}, axi_mem);
    $readmemh({case_dir, "/status.hex"}, status_mem);
    $readmemh({case_dir, "/rst.hex"}, rst_mem);

    if (meta_mem[0][32]) begin
      fail($sformatf("no run length in %s/meta.hex", case_dir));
      finish_run();
    end
    n_cycles = int'(meta_mem[0][31:0]);
    if (n_cycles <= 0 || n_cycles > MAX_CYCLES) begin
      fail($sformatf("run length %0d outside 1..%0d", n_cycles, MAX_CYCLES));
      finish_run();
    end
    if (count_lines_adc() != n_cycles || count_lines_fec() != n_cycles || count_lines_vga() != n_cycles) begin
      fail($sformatf("vector files hold %0d/%0d/%0d lines (adc/fec/vga), meta gives %0d",
                     count_lines_adc(), count_lines_fec(), count_lines_vga(), n_cycles));
      finish_run();
    end
    if (!adc_mem[0][289])
      fail("line 0 of adc.hex does not carry cfg_sync");

    mac_total = 0;
    while (mac_total < MAX_WORDS && !mac_mem[mac_total][48]) begin
      mac_word[mac_total] = mac_mem[mac_total][31:0];
      mac_when[mac_total] = int'(mac_mem[mac_total][47:32]);
      mac_total++;
    end
    axi_total = 0;
    while (axi_total < MAX_WORDS && !axi_mem[axi_total][64])
      axi_total++;
    rst_total = 0;
    while (rst_total < MAX_WORDS && !rst_mem[rst_total][48])
      rst_total++;
    status_total = 0;
    while (status_total < MAX_WORDS && !status_mem[status_total][32]) begin
      status_expect[status_total] = status_mem[status_total][31:0];
      status_mask[status_total]     = STATUS_ALL;
      status_optional[status_total] = 1'b0;
      status_total++;
    end
    watchdog_limit += LN_RESET_MIN + SETTLE + n_cycles + DRAIN_MAX;
    if (has_directed_phase())
      watchdog_limit += DIRECTED_RUN;
    expect_fifo_full = (test_name == "fifo_full");
  endtask

  // bookkeeping of the case before
  task automatic clear_case();
    axi_done        = 0;
    mac_next        = 0;
    status_seen     = 0;
    status_matched  = 0;
    status_last     = '0;
    idle_cycles     = IDLE_GAP;
    burst_seen      = 1'b0;
    span_start      = -1;
    mac_refusals    = 0;
    mac_taken_early = 0;
    sob_cycles.delete();
  endtask

  // an empty file still holds its comment line, so every file must exist
  task automatic check_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("vector file %s missing", path));
    else
      $fclose(fd);
  endtask

  function automatic int count_lines_adc();
    int n = 0;
    while (n < MAX_CYCLES && !adc_mem[n][292])
      n++;
    return n;
  endfunction

  function automatic int count_lines_fec();
    int n = 0;
    while (n < MAX_CYCLES && !fec_mem[n][200])
      n++;
    return n;
  endfunction

  function automatic int count_lines_vga();
    int n = 0;
    while (n < MAX_CYCLES && !vga_mem[n][12])
      n++;
    return n;
  endfunction

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    rst_ln_n       = 1'b0;
    rst_mac_n      = 1'b0;
    adc_data       = '0;
    adc_valid      = 1'b0;
    cfg_sync       = 1'b0;
    mac_desc_data  = '0;
    mac_desc_valid = 1'b0;
    axi_awaddr     = '0;
    axi_awvalid    = 1'b0;
    axi_wdata      = '0;
    axi_wstrb      = '0;
    axi_wvalid     = 1'b0;
    axi_bready     = 1'b1;
    axi_araddr     = '0;
    axi_arvalid    = 1'b0;
    axi_rready     = 1'b1;
    clk_shift      = 1'b0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $error("BENCH FAIL no run selected");
      $finish;
    end
    case_dir        = {"tests/cases/", test_name};
    vectors_used    = (test_name != "registers");
    register_checks = !vectors_used || $test$plusargs("registers");
    watchdog_limit  = 0;
    if (vectors_used)
      load_vectors();
    else
      expect_status(32'h0000_0008, STATUS_RESET);
    if (register_checks)
      watchdog_limit += REGISTER_RUN;
    cases_loaded++;

    // initial reset of both sides at their minimum lengths, then settle
    fork
      begin
        repeat (LN_RESET_MIN) @(tick);
        rst_ln_n = 1'b1;
      end
      begin
        repeat (MAC_RESET_MIN) @(posedge clk_mac);
        @(negedge clk_mac);
        rst_mac_n = 1'b1;
      end
    join
    initial_grace = 0;
    repeat (SETTLE - 1) @(tick);
    running = 1'b1;
    @(tick);

    if (vectors_used)
      run_vectors();
    if (has_directed_phase())
      run_directed();
    if (vectors_used && $value$plusargs("then=%s", then_list))
      run_chain();
    if (register_checks)
      run_registers();

    $display("FIGURE cycles %0d", clock_count);
    if (burst_span > 0)
      $display("FIGURE samples_per_cycle %0d", valid_lanes / burst_span);
    finish_run();
  end

  // +then=NAME,NAME runs more cases after the first, in order
  task automatic run_chain();
    string name = "";
    for (int i = 0; i <= then_list.len(); i++) begin
      if (i < then_list.len() && then_list[i] != ",") begin
        name = {name, string'(then_list[i])};
      end
      else if (name != "") begin
        run_next_case(name);
        name = "";
      end
    end
  endtask

  // A chained case starts as the first one does: both resets at their
  // minimum lengths, then the settling time. Words the case before left
  // on the MAC port are withdrawn during the resets.
  task automatic run_next_case(input string name);
    $display("case %s done, next case %s", test_name, name);
    running         = 1'b0;
    port_cycle      = -1;
    register_phase  = 1'b0;
    directed_bursts = 1'b0;
    axi_outputs_held = 1'b0;
    adc_data        = '0;
    adc_valid       = 1'b0;
    cfg_sync        = 1'b0;
    mac_withdraw    = 1'b1;
    rst_ln_n        = 1'b0;
    rst_mac_n       = 1'b0;
    fork
      begin
        repeat (LN_RESET_MIN) @(tick);
        rst_ln_n = 1'b1;
      end
      begin
        repeat (MAC_RESET_MIN) @(posedge clk_mac);
        @(negedge clk_mac);
        rst_mac_n = 1'b1;
      end
    join
    mac_withdraw = 1'b0;

    test_name = name;
    case_dir  = {"tests/cases/", name};
    clear_case();
    load_vectors();
    cases_loaded++;
    repeat (SETTLE - 1) @(tick);
    running = 1'b1;
    @(tick);

    run_vectors();
    if (has_directed_phase())
      run_directed();
  endtask

  task automatic run_vectors();
    int drained;
    while (port_cycle < n_cycles)
      @(tick);

    // let status words and writes finish, then look for stray words
    drained = 0;
    while (drained < DRAIN_MIN || status_missing() != 0 || axi_done < axi_total) begin
      @(tick);
      drained++;
    end
    if (status_missing() != 0)
      fail($sformatf("%0d expected status words missing", status_missing()));
    if (expect_fifo_full && (mac_refusals == 0 || mac_taken_early < 4))
      fail($sformatf("descriptor FIFO did not fill: %0d words taken before mac_desc_ready first fell (%0d refusals)",
                     mac_taken_early, mac_refusals));
    if (rst_total == 0)
      check_counters();
  endtask

  // Without a reset in the run, the counters follow from the status words,
  // and no status word is lost while the bench takes every word.
  task automatic check_counters();
    int bursts;
    int no_bursts;
    int last_burst;
    logic [31:0] value;
    bursts     = 0;
    no_bursts  = 0;
    last_burst = -1;
    for (int i = 0; i < status_total; i++) begin
      if (status_expect[i][0]) begin
        no_bursts++;
      end
      else if (!status_expect[i][3]) begin
        bursts++;
        last_burst = i;
      end
    end
    expect_register(REG_BURST_COUNT, 32'(bursts), RESP_OKAY);
    expect_register(REG_NOBURST_COUNT, 32'(no_bursts), RESP_OKAY);
    expect_register(REG_STATUS_DROP, 32'd0, RESP_OKAY);
    if (status_total > 0 && last_burst == status_total - 1) begin
      read_register(REG_LAST_GAIN, value);
      if (value[5:0] != status_expect[last_burst][24:19] || value[15:8] != status_expect[last_burst][18:11])
        fail($sformatf("LAST_GAIN expected code %0d trim %0d actual 0x%08h",
                       status_expect[last_burst][24:19], status_expect[last_burst][18:11], value));
    end
  endtask


  // ==========================================================================
  // Directed phases after the vectors
  // ==========================================================================

  localparam int RESET_LINE        = 1;
  localparam int RESET_MAC         = 2;
  localparam int RESET_BOTH        = 3;
  localparam int SWEEP_STEPS       = 32;
  localparam int FIRST_SAMPLES     = 16;
  localparam int BACKLOG_EPISODES  = 3;
  localparam int BACKLOG_PERIOD    = 1000;
  localparam int LOSS_EPISODES     = 3;

  // fields that the bench cannot predict without the model: VGA code, trim, nodesc
  localparam logic [31:0] STATUS_BURST       = 32'hFE00_07FB;
  localparam logic [31:0] STATUS_NO_BURST_ND = 32'hFFFF_F8FB;

  function automatic bit has_directed_phase();
    return test_name inside {"guards", "fifo_full", "ln_reset", "mac_reset", "both_resets", "late_head",
                             "stale_chain", "timeout_head"};
  endfunction

  function automatic logic [31:0] burst_word(logic [6:0] tag, logic [1:0] number, bit short_start);
    return {tag, 6'd0, 8'd0, 1'b0, number, 4'd0, 1'b0, 1'b0, short_start, 1'b0};
  endfunction

  task automatic run_directed();
    register_phase = 1'b1;
    case (test_name)
      "guards":       minimum_spacing();
      "fifo_full":    status_backlog();
      "ln_reset":     reset_phase(RESET_LINE);
      "mac_reset":    reset_phase(RESET_MAC);
      "both_resets":  reset_phase(RESET_BOTH);
      "late_head":    late_head_rounds();
      "stale_chain":  stale_chain_rounds();
      "timeout_head": timeout_head_rounds();
      default:        ;
    endcase
    if (status_missing() != 0)
      fail($sformatf("%0d expected status words missing after the directed phase", status_missing()));
  endtask

  // Two bursts at the minimum start spacing: a 3-cycle burst, 5 samples
  // without a descriptor, and the next burst START_SPACING cycles after the
  // first. Both heads are armed before the samples arrive.
  task automatic minimum_spacing();
    logic [31:0] bursts;
    logic [31:0] nodesc_before;
    logic [31:0] nodesc_after;
    int          sobs;
    read_register(REG_BURST_COUNT, bursts);
    read_register(REG_NODESC_COUNT, nodesc_before);
    offer_descriptor(7'h60, 6'd30, 1'b0, 17'd3, time_ahead(400), 11'd300);
    offer_descriptor(7'h61, 6'd34, 1'b0, 17'd40, time_ahead(400), 11'd300);
    expect_status(burst_word(7'h60, bursts[1:0], 1'b0), STATUS_BURST);
    expect_status(burst_word(7'h61, bursts[1:0] + 2'd1, 1'b1), STATUS_BURST);
    idle(250);

    directed_bursts = 1'b1;
    sobs = sob_cycles.size();
    send_samples(START_SPACING + 40);
    idle(400);
    wait_status("two bursts at the minimum spacing");
    directed_bursts = 1'b0;

    if (sob_cycles.size() != sobs + 2)
      fail($sformatf("%0d bursts delivered at the minimum spacing, 2 expected", sob_cycles.size() - sobs));
    else if (sob_cycles[sobs + 1] - sob_cycles[sobs] != START_SPACING)
      fail($sformatf("second burst started %0d cycles after the first, so the minimum spacing of %0d was not reached",
                     sob_cycles[sobs + 1] - sob_cycles[sobs], START_SPACING));
    read_register(REG_NODESC_COUNT, nodesc_after);
    if (nodesc_after - nodesc_before != 32'(START_SPACING - 3))
      fail($sformatf("NODESC_COUNT grew by %0d between bursts at the minimum spacing, %0d expected",
                     nodesc_after - nodesc_before, START_SPACING - 3));
    expect_register(REG_BURST_COUNT, bursts + 32'd2, RESP_OKAY);
  endtask

  // A 4-cycle burst waits for its gain result while four expired descriptors
  // queue behind it. The five words then become ready back to back, faster
  // than clk_mac drains the status FIFO, and each must still be delivered
  // in order with STATUS_DROP unchanged. The third episode starts one cycle
  // later in its period than the second, so that the words fall on cycles
  // of both parities.
  task automatic status_backlog();
    logic [31:0] bursts;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    logic [6:0]  tag;
    int          matched;
    int          delivered;
    int          first_start;
    int          start;
    first_start = port_cycle + 400;
    for (int episode = 0; episode < BACKLOG_EPISODES; episode++) begin
      start = first_start + episode * BACKLOG_PERIOD + (episode == 2);
      tag   = 7'h70 + 7'(8 * episode);
      read_register(REG_BURST_COUNT, bursts);
      read_register(REG_STATUS_DROP, drops_before);
      matched = status_matched;
      offer_descriptor(tag, 6'd30, 1'b0, 17'd4, time_ahead(start - port_cycle + 100), 11'd300);
      expect_status(burst_word(tag, bursts[1:0], 1'b0), STATUS_BURST);
      for (int i = 1; i <= 4; i++) begin
        offer_descriptor(tag + 7'(i), 6'(20 + i), 1'b0, 17'd100, time_ahead(-5000), 11'd10);
        expect_status(no_burst_word(tag + 7'(i), 6'(20 + i), 1'b0), STATUS_NO_BURST_ND);
      end
      while (port_cycle < start)
        @(tick);

      directed_bursts = 1'b1;
      send_samples(4);
      idle(600);
      directed_bursts = 1'b0;

      delivered = status_matched - matched;
      read_register(REG_STATUS_DROP, drops_after);
      if (delivered != 5 || drops_after != drops_before)
        fail($sformatf("episode %0d: %0d of 5 status words delivered, STATUS_DROP grew by %0d",
                       episode, delivered, drops_after - drops_before));
    end
  endtask

  // Resets of kind at their minimum lengths: accesses on every port in the
  // first cycle after the release, then a sweep over a descriptor's way
  // through both FIFOs, and for rst_mac_n alone the words it loses.
  task automatic reset_phase(input int kind);
    first_cycle_access(kind);
    reset_sweep(kind);
    if (kind == RESET_MAC)
      status_loss();
  endtask

  // Asserts the resets at this falling clk_ln edge and releases each after
  // its minimum length, rst_mac_n at the falling clk_ln edge after its
  // eighth clk_mac edge. Returns at the last release. Words not yet taken
  // are withdrawn.
  task automatic apply_reset(input int kind);
    mac_withdraw = 1'b1;
    if (kind & RESET_LINE)
      rst_ln_n = 1'b0;
    if (kind & RESET_MAC)
      rst_mac_n = 1'b0;
    fork
      begin
        if (kind & RESET_LINE) begin
          repeat (LN_RESET_MIN) @(tick);
          rst_ln_n = 1'b1;
        end
      end
      begin
        if (kind & RESET_MAC) begin
          repeat (MAC_RESET_MIN) @(posedge clk_mac);
          @(tick);
          rst_mac_n = 1'b1;
        end
      end
    join
    mac_withdraw = 1'b0;
  endtask

  // ADC samples, a descriptor word, an AXI write and an AXI read, all
  // offered in the first cycle after the release.
  task automatic first_cycle_access(input int kind);
    logic [31:0] nodesc_before;
    logic [31:0] nodesc_after;
    logic [31:0] window_value;
    logic [31:0] window_expected;
    logic [1:0]  resp;
    logic [1:0]  read_resp;
    bit          done;
    bit          read_done;
    int          write_cycle;
    int          read_cycle;
    bit          line;
    line = (kind & RESET_LINE) != 0;

    write_register(REG_GAIN_WINDOW, 32'h0000_0155, 4'hF, RESP_OKAY, 1'b1);
    read_register(REG_NODESC_COUNT, nodesc_before);
    window_expected = line ? 32'd64 : 32'h0000_0155;
    if (line) begin
      nodesc_before = '0;
      expect_status(32'h0000_0008, STATUS_RESET);
    end

    apply_reset(kind);
    offer_descriptor(7'h3A, 6'd27, 1'b0, 17'd100, time_ahead(-5000), 11'd10);
    expect_status(no_burst_word(7'h3A, 6'd27, 1'b0), STATUS_NO_BURST_ND);
    mac_desc_data  = mac_word[mac_next];
    mac_desc_valid = 1'b1;
    fork
      send_samples(FIRST_SAMPLES);
      axi_write(REG_SOFT_THRESH, 32'h0060_3018, 4'hF, resp, done, write_cycle);
      axi_read(REG_GAIN_WINDOW, window_value, read_resp, read_done, read_cycle);
    join
    wait_status($sformatf("accesses in the first cycle after reset %0d", kind));

    if (!done || resp != RESP_OKAY)
      fail($sformatf("write in the first cycle after reset %0d: done %0d resp %0d", kind, done, resp));
    if (!read_done || read_resp != RESP_OKAY || window_value != window_expected)
      fail($sformatf("read in the first cycle after reset %0d expected 0x%08h actual 0x%08h (done %0d resp %0d)",
                     kind, window_expected, window_value, read_done, read_resp));
    expect_register(REG_SOFT_THRESH, 32'h0060_3018, RESP_OKAY);

    // Samples that meet the three cycles of internal reset after an
    // rst_ln_n release may be lost.
    read_register(REG_NODESC_COUNT, nodesc_after);
    if (line ? (nodesc_after > FIRST_SAMPLES || nodesc_after < FIRST_SAMPLES - 3)
             : (nodesc_after - nodesc_before != FIRST_SAMPLES))
      fail($sformatf("NODESC_COUNT after %0d samples from the first cycle after reset %0d: %0d, from %0d",
                     FIRST_SAMPLES, kind, nodesc_after, nodesc_before));
  endtask

  // One reset a step, its start moved one clk_ln cycle a step from the offer
  // of a descriptor's first word until after its status word has left the
  // port, which takes about 27 cycles. That word may come or be lost, never
  // twice, and a descriptor offered after the reset gets exactly its own word.
  task automatic reset_sweep(input int kind);
    int         taken;
    logic [6:0] swept;
    logic [6:0] fresh;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      swept = 7'h40 + 7'(step);
      fresh = 7'(step);
      taken = mac_next;
      offer_descriptor(swept, 6'd24, 1'b0, 17'd100, time_ahead(-5000), 11'd10);
      expect_status_optional(no_burst_word(swept, 6'd24, 1'b0), STATUS_NO_BURST);
      while (mac_next == taken && !mac_desc_valid)
        @(tick);
      idle(step);
      if (kind & RESET_LINE)
        expect_status(32'h0000_0008, STATUS_RESET);
      apply_reset(kind);
      offer_descriptor(fresh, 6'd25, 1'b0, 17'd100, time_ahead(-5000), 11'd10);
      expect_status(no_burst_word(fresh, 6'd25, 1'b0), STATUS_NO_BURST);
      wait_status($sformatf("reset %0d, %0d cycles after a descriptor word was offered", kind, step));
    end
  endtask

  // A 4-cycle burst, and rst_mac_n at its minimum length from the burst's
  // third cycle. The burst completes, and its status word, pushed about 18
  // cycles after the start while the MAC side is still in reset, is lost.
  // Each episode must add exactly one to STATUS_DROP and one to BURST_COUNT.
  // Each episode starts one cycle later in its clk_cfg period than the one
  // before, so that the counted words fall on cycles of both parities.
  task automatic status_loss();
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    logic [31:0] bursts_before;
    logic [31:0] bursts_after;
    logic [6:0]  tag;
    read_register(REG_STATUS_DROP, drops_before);
    read_register(REG_BURST_COUNT, bursts_before);
    for (int episode = 0; episode < LOSS_EPISODES; episode++) begin
      tag = 7'h78 + 7'(episode);
      offer_descriptor(tag, 6'd30, 1'b0, 17'd4, time_ahead(400), 11'd300);
      idle(250 + episode);

      directed_bursts = 1'b1;
      fork
        send_samples(4);
        begin
          idle(2);
          apply_reset(RESET_MAC);
        end
      join
      idle(400);
      directed_bursts = 1'b0;

      read_register(REG_STATUS_DROP, drops_after);
      read_register(REG_BURST_COUNT, bursts_after);
      if (drops_after - drops_before != 32'(episode + 1) || bursts_after - bursts_before != 32'(episode + 1))
        fail($sformatf("status word of burst tag 0x%02h lost to rst_mac_n: STATUS_DROP grew by %0d and BURST_COUNT by %0d, %0d expected",
                       tag, drops_after - drops_before, bursts_after - bursts_before, episode + 1));
    end
  endtask

  // ==========================================================================
  // Heads that arrive with their S + W reached
  // ==========================================================================

  localparam int  LATE_ROUNDS     = 7;
  localparam int  LATE_LENGTH     = 60;
  localparam int  BEHIND_LENGTH   = 36;
  localparam int  LATE_SAMPLES    = 4;
  localparam int  LAT             = 276;
  localparam int  VGA_LATENCY     = 12;
  localparam int  ARRIVAL_EDGES   = 8;
  localparam int  PLAN_AHEAD      = 200;
  localparam real EDGE_CLEARANCE  = 0.1;

  // The late head's second word is taken LATE_LEAD cycles before the
  // burst's last cycle ke, and its S + W is ke + LATE_REACH, so S + W is
  // reached when the head arrives after 8 or after 9 clk_ln edges. The
  // last round moves S + W to ke + 1, where a lead of 7 lets the head
  // arrive in ke + 1.
  localparam int LATE_LEAD  [LATE_ROUNDS] = '{6, 4, 4, 4, 5, 5, 7};
  localparam int LATE_REACH [LATE_ROUNDS] = '{2, 2, 3, 4, 2, 3, 1};

  // clock edges
  realtime ln_edge_time    = 0.0;
  realtime ln_edge_period  = 0.0;
  realtime mac_edge_time   = 0.0;
  realtime mac_edge_period = 0.0;
  int      mac_taken_time [MAX_WORDS];

  always @(posedge clk_ln) begin
    ln_edge_period = $realtime - ln_edge_time;
    ln_edge_time   = $realtime;
  end

  always @(posedge clk_mac) begin
    mac_edge_period = $realtime - mac_edge_time;
    mac_edge_time   = $realtime;
    if (mac_take)
      mac_taken_time[mac_next] = line_time;
  end

  // round in progress
  bit         late_watch       = 1'b0;
  bit         late_behind      = 1'b0;
  logic [6:0] late_tag         = '0;
  logic [5:0] late_code        = '0;
  logic [5:0] behind_code      = '0;
  int         late_end         = 0;
  int         behind_end       = 0;
  bit         behind_shown     = 1'b0;
  int         late_update_time [$];
  int         late_start_time  [$];

  // After ke the gain results come 12 cycles after each burst's last
  // cycle, and the only starting code shown is that of the descriptor
  // behind the late head.
  always @(tick) begin
    if (late_watch && fec_valid && fec_sob)
      late_start_time.push_back(line_time - LAT);
    if (late_watch && vga_update && line_time > late_end) begin
      late_update_time.push_back(line_time);
      if (line_time != late_end + VGA_LATENCY && !(late_behind && line_time == behind_end + VGA_LATENCY)) begin
        if (vga_code == late_code)
          fail($sformatf("vga_update shows starting code %0d of head tag 0x%02h in T %0d (ke + %0d), but a head retired at once is not armed",
                         vga_code, late_tag, line_time, line_time - late_end));
        else if (late_behind && vga_code == behind_code && !behind_shown)
          behind_shown = 1'b1;
        else
          fail($sformatf("vga_update with code %0d in T %0d (ke + %0d) is no gain result due and no starting code of a head armed after ke",
                         vga_code, line_time, line_time - late_end));
      end
    end
  end

  function automatic bit update_seen(int time_value);
    foreach (late_update_time[i])
      if (late_update_time[i] == time_value)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic late_head_rounds();
    for (int form = 0; form < 2; form++)
      for (int round = 0; round < LATE_ROUNDS; round++)
        late_head_round(round, form == 0);
  endtask

  // Burst A of LATE_LENGTH cycles, then the late head B, whose ONU sends
  // nothing, with descriptor C behind it (behind = 1) or alone with
  // samples in T = S + W (behind = 0). B must be retired at once as "no
  // burst" without an arm. C arrives two clk_mac cycles after B, and its
  // window of half width 1 opens in the first cycle in which it can be
  // armed, so it starts there or one cycle later, as the second-word
  // figure allows. A head retired only at S + W + 8 leaves C no window.
  task automatic late_head_round(input int round, input bit behind);
    logic [31:0] bursts;
    logic [31:0] no_bursts;
    logic [31:0] nodesc_before;
    logic [31:0] nodesc_after;
    logic [6:0]  tag;
    string       step;
    string       starts;
    int          edges;
    int          taken_time;
    int          behind_time;
    int          end_time;
    int          reach_time;
    int          window_open;
    int          behind_start;
    int          nodesc_expected;
    int          words;

    step = $sformatf("%s, round %0d (second word in ke - %0d, S + W = ke + %0d)",
                     behind ? "late head with a burst behind" : "late head with samples in S + W",
                     round, LATE_LEAD[round], LATE_REACH[round]);
    tag         = 7'h20 + 7'(4 * (round + (behind ? 0 : LATE_ROUNDS)));
    late_tag    = tag + 7'd1;
    late_code   = 6'(16 + round + (behind ? 0 : 8));
    behind_code = 6'd44;

    read_register(REG_BURST_COUNT, bursts);
    read_register(REG_NOBURST_COUNT, no_bursts);
    read_register(REG_NODESC_COUNT, nodesc_before);

    // burst A, armed well ahead of its samples
    offer_descriptor(tag, 6'd30, 1'b0, 17'(LATE_LENGTH), time_ahead(300), 11'd200);
    expect_status(burst_word(tag, bursts[1:0], 1'b0), STATUS_BURST);
    expect_status(no_burst_word(late_tag, late_code, 1'b0), STATUS_NO_BURST_ND);
    if (behind)
      expect_status(burst_word(tag + 7'd2, bursts[1:0] + 2'd1, 1'b1), STATUS_BURST);

    // edge for B's second word, and A's last cycle from it
    plan_mac_edge(PLAN_AHEAD, (round == 0 && behind) ? 6 : 0, edges, taken_time, behind_time);
    end_time    = taken_time + LATE_LEAD[round];
    reach_time  = end_time + LATE_REACH[round];
    window_open = behind_time + ARRIVAL_EDGES;

    late_end    = end_time;
    behind_end  = window_open + BEHIND_LENGTH - 1;
    late_behind = behind;
    behind_shown = 1'b0;
    late_update_time.delete();
    late_start_time.delete();
    late_watch      = 1'b1;
    directed_bursts = 1'b1;

    fork
      begin
        wait_line(end_time - LATE_LENGTH + 1, step);
        send_samples(LATE_LENGTH);
        if (behind) begin
          wait_line(window_open, step);
          send_samples(BEHIND_LENGTH);
        end
        else begin
          wait_line(reach_time, step);
          send_samples(LATE_SAMPLES);
        end
      end
      begin
        repeat (edges - 2) @(posedge clk_mac);
        if (mac_desc_valid || mac_next != mac_total)
          fail($sformatf("%s: descriptor words still waiting when B is offered", step));
        words = mac_total;
        offer_descriptor(late_tag, late_code, 1'b0, 17'd200, 20'(reach_time - (behind ? 2 : 0)),
                         behind ? 11'd2 : 11'd0);
        if (behind)
          offer_descriptor(tag + 7'd2, behind_code, 1'b0, 17'(BEHIND_LENGTH), 20'(window_open + 1), 11'd1);
      end
    join
    idle(LAT + 40);
    wait_status(step);
    late_watch      = 1'b0;
    directed_bursts = 1'b0;

    // second words on the planned edges
    if (mac_next < words + 2 || mac_taken_time[words + 1] != taken_time)
      fail($sformatf("%s: B's second word taken in T %0d, planned for T %0d", step,
                     mac_taken_time[words + 1], taken_time));
    if (behind && (mac_next < words + 4 || mac_taken_time[words + 3] != behind_time))
      fail($sformatf("%s: C's second word taken in T %0d, planned for T %0d", step,
                     mac_taken_time[words + 3], behind_time));

    // bursts delivered: A, and C from its window's first or second cycle
    starts = "";
    foreach (late_start_time[i])
      starts = {starts, $sformatf(" %0d", late_start_time[i])};
    behind_start = -1;
    if (late_start_time.size() == 0 || late_start_time[0] != end_time - LATE_LENGTH + 1)
      fail($sformatf("%s: burst A from T %0d not delivered first; bursts delivered from T%s",
                     step, end_time - LATE_LENGTH + 1, starts));
    else if (!behind && late_start_time.size() != 1)
      fail($sformatf("%s: bursts delivered from T%s, only A's expected, since B is retired at once and its samples in T %0d count without a descriptor",
                     step, starts, reach_time));
    else if (behind && (late_start_time.size() != 2 || (late_start_time[1] != window_open && late_start_time[1] != window_open + 1)))
      fail($sformatf("%s: bursts delivered from T%s, C's expected from T %0d or %0d, the first cycles of its window in which it can be armed",
                     step, starts, window_open, window_open + 1));
    else if (behind)
      behind_start = late_start_time[1];

    // gain results and C's starting code
    if (!update_seen(end_time + VGA_LATENCY))
      fail($sformatf("%s: no vga_update for A's gain result in T %0d", step, end_time + VGA_LATENCY));
    if (behind && behind_start >= 0 && !behind_shown)
      fail($sformatf("%s: starting code %0d of C not shown after ke", step, behind_code));
    if (behind && behind_start >= 0 && !update_seen(behind_end + VGA_LATENCY))
      fail($sformatf("%s: no vga_update for C's gain result in T %0d", step, behind_end + VGA_LATENCY));

    // counters
    nodesc_expected = behind ? (behind_start >= 0 ? behind_start - window_open : 0) : LATE_SAMPLES;
    read_register(REG_NODESC_COUNT, nodesc_after);
    if (nodesc_after - nodesc_before != 32'(nodesc_expected))
      fail($sformatf("%s: NODESC_COUNT grew by %0d, %0d expected", step,
                     nodesc_after - nodesc_before, nodesc_expected));
    expect_register(REG_BURST_COUNT, bursts + (behind ? 32'd2 : 32'd1), RESP_OKAY);
    expect_register(REG_NOBURST_COUNT, no_bursts + 32'd1, RESP_OKAY);
  endtask

  // First clk_mac rising edge at least ahead cycles from now that lies, as
  // does the rising edge two after it, clear of every clk_ln edge, and with
  // a gap other than 0, gap cycles before that edge. Returns the count of
  // rising edges up to it and the line times of both edges. Both periods
  // are measured, because the half periods are rounded to the 1 ps
  // precision and the clocks then drift against the 10 to 3 ratio.
  function automatic void plan_mac_edge(input int ahead, input int gap, output int edges,
                                        output int first_time, output int second_time);
    real position;
    real fraction;
    int  cycle [2];
    bit  clear;
    edges       = 0;
    first_time  = 0;
    second_time = 0;
    for (int n = 1; n < 1000 && edges == 0; n++) begin
      clear = 1'b1;
      for (int i = 0; i < 2; i++) begin
        position = (mac_edge_time + real'(n + 2 * i) * mac_edge_period - ln_edge_time) / ln_edge_period;
        fraction = position - $floor(position);
        cycle[i] = line_time + int'($floor(position));
        if (fraction < EDGE_CLEARANCE || fraction > 1.0 - EDGE_CLEARANCE)
          clear = 1'b0;
      end
      if (clear && cycle[0] >= line_time + ahead && (gap == 0 || cycle[1] - cycle[0] == gap)) begin
        edges       = n;
        first_time  = cycle[0];
        second_time = cycle[1];
      end
    end
    if (edges < 3)
      fail($sformatf("no clk_mac edge to place a descriptor word on from T %0d", line_time));
  endfunction

  task automatic wait_line(input int time_value, input string step);
    if (line_time > time_value)
      fail($sformatf("%s: bench at T %0d, past T %0d", step, line_time, time_value));
    while (line_time < time_value)
      @(tick);
  endtask

  // ==========================================================================
  // Chains of heads retired at once behind a burst
  // ==========================================================================

  localparam int         CHAIN_ROUNDS    = 8;
  localparam int         CHAIN_STALE_MAX = 2;
  localparam int         CHAIN_AHEAD     = 400;
  localparam int         CHAIN_QUEUED    = 100;
  localparam logic [5:0] CHAIN_A_CODE    = 6'd30;
  localparam logic [5:0] CHAIN_C_CODE    = 6'd44;

  // Per round: stale heads, the first one's S + W against ke, its half
  // window, the lengths of A and C, C's half window, and how many cycles
  // C's S + W lies before the first cycle from which it can start.
  localparam int CHAIN_STALE    [CHAIN_ROUNDS] = '{1, 1, 1, 2, 2, 2, 1, 2};
  localparam int CHAIN_REACH    [CHAIN_ROUNDS] = '{-1, 0, 1, 1, -1, 0, 1, 1};
  localparam int CHAIN_B_HALF   [CHAIN_ROUNDS] = '{3, 3, 3, 1, 1, 2, 3, 1};
  localparam int CHAIN_A_LENGTH [CHAIN_ROUNDS] = '{46, 46, 46, 80, 60, 60, 46, 80};
  localparam int CHAIN_C_LENGTH [CHAIN_ROUNDS] = '{54, 54, 54, 25, 30, 30, 54, 25};
  localparam int CHAIN_C_HALF   [CHAIN_ROUNDS] = '{1, 1, 1, 3, 2, 2, 1, 2};
  localparam int CHAIN_EARLY    [CHAIN_ROUNDS] = '{0, 0, 0, 0, 0, 0, 1, 1};

  // second stale head
  localparam int CHAIN_LATER_REACH = -18;
  localparam int CHAIN_LATER_HALF  = 2;

  bit         chain_watch       = 1'b0;
  int         chain_window      = 64;
  int         chain_start_time  [$];
  int         chain_end_time    [$];
  int         chain_update_time [$];
  logic [5:0] chain_update_code [$];

  always @(tick) begin
    if (chain_watch && fec_valid && fec_sob)
      chain_start_time.push_back(line_time - LAT);
    if (chain_watch && fec_valid && fec_eob)
      chain_end_time.push_back(line_time - LAT);
    if (chain_watch && vga_update) begin
      chain_update_time.push_back(line_time);
      chain_update_code.push_back(vga_code);
    end
  end

  task automatic stale_chain_rounds();
    logic [31:0] window;
    read_register(REG_GAIN_WINDOW, window);
    chain_window = (window[9:0] < 10'd16) ? 16 : int'(window[9:0]);
    for (int round = 0; round < CHAIN_ROUNDS; round++)
      stale_chain_round(round);
  endtask

  // Burst A with every descriptor of the round queued behind it long before
  // its samples: one or two stale heads, whose ONUs are silent, then C. The
  // first stale head's S + W is T_K, and the second one's lies well before
  // ke. C's S + W is the first cycle from which it can start, and its
  // samples begin in its window's first cycle, so its burst must start in
  // the window's last cycle. In the last two rounds C's S + W is one cycle
  // earlier, and C must be retired at once with all its samples counted
  // without a descriptor.
  //
  // The block takes four descriptors while A is the head, so a round has
  // at most two stale heads, and each round checks that every word was
  // taken. K stays within a cycle of ke. With an earlier K both stale heads
  // can be retired while A runs, which leaves C's first cycle undefined.
  task automatic stale_chain_round(input int round);
    logic [31:0] bursts;
    logic [31:0] no_bursts;
    logic [31:0] nodesc_before;
    logic [31:0] nodesc_after;
    logic [6:0]  tag;
    logic [6:0]  c_tag;
    logic [5:0]  stale_code [CHAIN_STALE_MAX];
    logic [5:0]  code;
    string       step;
    string       starts;
    string       ends;
    int          stale;
    int          reach;
    int          half;
    int          a_start;
    int          a_end;
    int          first;
    int          c_reach;
    int          c_half;
    int          c_open;
    int          c_end;
    int          a_result;
    int          c_result;
    int          update;
    int          nodesc_expected;
    bit          c_starts;
    bit          c_shown;
    bit          known;

    stale    = CHAIN_STALE[round];
    c_starts = CHAIN_EARLY[round] == 0;
    tag      = 7'h40 + 7'(6 * round);
    c_tag    = tag + 7'(stale + 1);
    a_start  = line_time + CHAIN_AHEAD;
    a_end    = a_start + CHAIN_A_LENGTH[round] - 1;
    reach    = a_end + CHAIN_REACH[round];
    first    = (reach + 4 > a_end + 1 ? reach + 4 : a_end + 1) + 2 * (stale - 1);
    c_reach  = first - CHAIN_EARLY[round];
    c_half   = CHAIN_C_HALF[round];
    c_open   = c_reach - 2 * c_half;
    c_end    = c_open + CHAIN_C_LENGTH[round] - 1;
    a_result = (a_start + chain_window - 1 < a_end ? a_start + chain_window - 1 : a_end) + VGA_LATENCY;
    c_result = (first + chain_window - 1 < c_end ? first + chain_window - 1 : c_end) + VGA_LATENCY;
    step = $sformatf("stale chain, round %0d (%0d stale, K = ke %s %0d, C's S + W = ke + %0d, first allowed ke + %0d)",
                     round, stale, CHAIN_REACH[round] < 0 ? "-" : "+",
                     CHAIN_REACH[round] < 0 ? -CHAIN_REACH[round] : CHAIN_REACH[round],
                     c_reach - a_end, first - a_end);

    $display("%s: A from T %0d to %0d, C's window T %0d to %0d", step, a_start, a_end, c_open, c_reach);
    read_register(REG_BURST_COUNT, bursts);
    read_register(REG_NOBURST_COUNT, no_bursts);
    read_register(REG_NODESC_COUNT, nodesc_before);

    // descriptors and their status words
    offer_descriptor(tag, CHAIN_A_CODE, 1'b0, 17'(CHAIN_A_LENGTH[round]), 20'(a_start), 11'd2);
    expect_status(burst_word(tag, bursts[1:0], 1'b0), STATUS_BURST);
    for (int i = 0; i < stale; i++) begin
      stale_code[i] = 6'(16 + i);
      half = (i == 0) ? CHAIN_B_HALF[round] : CHAIN_LATER_HALF;
      offer_descriptor(tag + 7'(i + 1), stale_code[i], 1'b0, 17'd200,
                       20'((i == 0 ? reach : a_end + CHAIN_LATER_REACH) - half), 11'(half));
      expect_status(no_burst_word(tag + 7'(i + 1), stale_code[i], 1'b0), STATUS_NO_BURST_ND);
    end
    offer_descriptor(c_tag, CHAIN_C_CODE, 1'b0, 17'(CHAIN_C_LENGTH[round]), 20'(c_reach - c_half), 11'(c_half));
    if (c_starts)
      expect_status(burst_word(c_tag, bursts[1:0] + 2'd1, 1'b1), STATUS_BURST);
    else
      expect_status(no_burst_word(c_tag, CHAIN_C_CODE, 1'b0), STATUS_NO_BURST_ND);

    chain_start_time.delete();
    chain_end_time.delete();
    chain_update_time.delete();
    chain_update_code.delete();
    directed_bursts = 1'b1;

    // every word in the block before A's samples
    wait_line(a_start - CHAIN_QUEUED, step);
    if (mac_desc_valid || mac_next != mac_total)
      fail($sformatf("%s: %0d descriptor words not yet taken %0d cycles before A's start",
                     step, mac_total - mac_next, CHAIN_QUEUED));

    // samples of A, then C's from its window's first cycle
    chain_watch = 1'b1;
    wait_line(a_start, step);
    send_samples(CHAIN_A_LENGTH[round]);
    wait_line(c_open, step);
    send_samples(CHAIN_C_LENGTH[round]);
    idle(LAT + 40);
    wait_status(step);
    chain_watch     = 1'b0;
    directed_bursts = 1'b0;

    // bursts delivered
    starts = "";
    foreach (chain_start_time[i])
      starts = {starts, $sformatf(" %0d", chain_start_time[i])};
    ends = "";
    foreach (chain_end_time[i])
      ends = {ends, $sformatf(" %0d", chain_end_time[i])};
    if (chain_start_time.size() == 0 || chain_start_time[0] != a_start)
      fail($sformatf("%s: burst A from T %0d not delivered first; bursts delivered from T%s",
                     step, a_start, starts));
    else if (c_starts && (chain_start_time.size() != 2 || chain_start_time[1] != first))
      fail($sformatf("%s: bursts delivered from T%s, C's expected from T %0d, the last cycle of its window T %0d to %0d",
                     step, starts, first, c_open, c_reach));
    else if (!c_starts && chain_start_time.size() != 1)
      fail($sformatf("%s: bursts delivered from T%s, only A's expected, since C's S + W T %0d comes before T %0d",
                     step, starts, c_reach, first));
    if (chain_end_time.size() != chain_start_time.size() || chain_end_time.size() == 0 || chain_end_time[0] != a_end ||
        (c_starts && chain_end_time.size() == 2 && chain_end_time[1] != c_end))
      fail($sformatf("%s: bursts delivered up to T%s, A's last cycle T %0d%s expected", step, ends, a_end,
                     c_starts ? $sformatf(" and C's T %0d", c_end) : ""));

    // VGA updates after A's burst: gain results and C's starting code only
    c_shown = 1'b0;
    foreach (chain_update_time[i]) begin
      update = chain_update_time[i];
      code   = chain_update_code[i];
      known  = 1'b0;
      if (update <= a_end || update == a_result || (c_starts && update == c_result))
        known = 1'b1;
      else if (c_starts && !c_shown && code == CHAIN_C_CODE && update < c_result) begin
        c_shown = 1'b1;
        known   = 1'b1;
      end
      for (int s = 0; s < stale && !known; s++)
        if (code == stale_code[s]) begin
          fail($sformatf("%s: vga_update shows starting code %0d of stale head tag 0x%02h in T %0d (ke + %0d), but a head retired at once is not armed",
                         step, code, tag + 7'(s + 1), update, update - a_end));
          known = 1'b1;
        end
      if (!known)
        fail($sformatf("%s: vga_update with code %0d in T %0d (ke + %0d) is neither a gain result due nor C's starting code",
                       step, code, update, update - a_end));
    end
    if (a_result > a_end && !chain_update_seen(a_result))
      fail($sformatf("%s: no vga_update for A's gain result in T %0d", step, a_result));
    if (c_starts && !c_shown)
      fail($sformatf("%s: starting code %0d of C not shown between ke and T %0d", step, CHAIN_C_CODE, c_result));
    if (c_starts && !chain_update_seen(c_result))
      fail($sformatf("%s: no vga_update for C's gain result in T %0d", step, c_result));

    // counters
    nodesc_expected = c_starts ? first - c_open : CHAIN_C_LENGTH[round];
    read_register(REG_NODESC_COUNT, nodesc_after);
    if (nodesc_after - nodesc_before != 32'(nodesc_expected))
      fail($sformatf("%s: NODESC_COUNT grew by %0d, %0d expected", step,
                     nodesc_after - nodesc_before, nodesc_expected));
    expect_register(REG_BURST_COUNT, bursts + (c_starts ? 32'd2 : 32'd1), RESP_OKAY);
    expect_register(REG_NOBURST_COUNT, no_bursts + 32'(stale) + (c_starts ? 32'd0 : 32'd1), RESP_OKAY);
  endtask

  function automatic bit chain_update_seen(int time_value);
    foreach (chain_update_time[i])
      if (chain_update_time[i] == time_value)
        return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Heads behind a head that times out
  // ==========================================================================

  localparam int         TIMEOUT_ROUNDS      = 7;
  localparam int         TIMEOUT_AHEAD       = 400;
  localparam int         TIMEOUT_QUEUED      = 100;
  localparam int         TIMEOUT_A_LENGTH    = 20;
  localparam int         TIMEOUT_STALE_REACH = -30;
  localparam int         TIMEOUT_STALE_HALF  = 2;
  localparam logic [5:0] TIMEOUT_A_CODE      = 6'd30;
  localparam logic [5:0] TIMEOUT_STALE_CODE  = 6'd17;
  localparam logic [5:0] TIMEOUT_B_CODE      = 6'd59;
  localparam logic [5:0] TIMEOUT_C_CODE      = 6'd44;

  // Per round, with T_to the cycle in which A's S + W + 8 is reached: A's
  // half window, stale heads between A and B, B's S + W against T_to, B's
  // half window and length, B's samples and their first cycle against
  // T_to, C's first window cycle against T_to, and C's half window and
  // length. Round 4 is the control in which B's S + W comes one cycle
  // after T_to. In round 5 C's S + W is the cycle in which C becomes the
  // head, and in round 6 the cycle after it.
  localparam int TIMEOUT_A_HALF   [TIMEOUT_ROUNDS] = '{0, 0, 1, 1, 0, 1, 1};
  localparam int TIMEOUT_STALE    [TIMEOUT_ROUNDS] = '{0, 0, 1, 1, 0, 1, 1};
  localparam int TIMEOUT_B_REACH  [TIMEOUT_ROUNDS] = '{0, 0, 0, 0, 1, 0, 0};
  localparam int TIMEOUT_B_HALF   [TIMEOUT_ROUNDS] = '{2, 2, 1, 1, 2, 1, 1};
  localparam int TIMEOUT_B_LENGTH [TIMEOUT_ROUNDS] = '{200, 200, 200, 200, 30, 200, 200};
  localparam int TIMEOUT_B_SENT   [TIMEOUT_ROUNDS] = '{0, 3, 0, 4, 30, 0, 0};
  localparam int TIMEOUT_B_FROM   [TIMEOUT_ROUNDS] = '{0, 0, 0, 0, 1, 0, 0};
  localparam int TIMEOUT_C_OPEN   [TIMEOUT_ROUNDS] = '{4, 4, 4, 4, 51, 2, 3};
  localparam int TIMEOUT_C_HALF   [TIMEOUT_ROUNDS] = '{2, 2, 1, 1, 2, 1, 1};
  localparam int TIMEOUT_C_LENGTH [TIMEOUT_ROUNDS] = '{21, 21, 25, 25, 21, 25, 25};

  bit         timeout_watch        = 1'b0;
  bit         timeout_b_at_once    = 1'b0;
  bit         timeout_c_at_once    = 1'b0;
  bit         timeout_stale_queued = 1'b0;
  logic [6:0] timeout_b_tag        = '0;
  logic [6:0] timeout_c_tag        = '0;
  logic [6:0] timeout_stale_tag    = '0;
  int         timeout_time         = 0;
  int         timeout_c_result     = 0;
  int         timeout_window       = 64;
  int         timeout_start_time  [$];
  int         timeout_end_time    [$];
  int         timeout_update_time [$];
  logic [5:0] timeout_update_code [$];

  // The starting code of a head retired at once is reported when it shows,
  // ahead of the status words. Gain results come only from the bursts of B
  // and C here, and a round in which C is retired at once has none.
  always @(tick) begin
    if (timeout_watch && fec_valid && fec_sob)
      timeout_start_time.push_back(line_time - LAT);
    if (timeout_watch && fec_valid && fec_eob)
      timeout_end_time.push_back(line_time - LAT);
    if (timeout_watch && vga_update) begin
      timeout_update_time.push_back(line_time);
      timeout_update_code.push_back(vga_code);
      if ((timeout_c_at_once || line_time < timeout_c_result) && timeout_b_at_once && vga_code == TIMEOUT_B_CODE)
        fail($sformatf("vga_update shows starting code %0d of head tag 0x%02h in T %0d (T_to + %0d), but a head retired at once is not armed",
                       vga_code, timeout_b_tag, line_time, line_time - timeout_time));
      if ((timeout_c_at_once || line_time < timeout_c_result) && timeout_stale_queued && vga_code == TIMEOUT_STALE_CODE)
        fail($sformatf("vga_update shows starting code %0d of stale head tag 0x%02h in T %0d (T_to + %0d), but a head retired at once is not armed",
                       vga_code, timeout_stale_tag, line_time, line_time - timeout_time));
      if (timeout_c_at_once && vga_code == TIMEOUT_C_CODE)
        fail($sformatf("vga_update shows starting code %0d of head tag 0x%02h in T %0d (T_to + %0d), but C becomes the head in its S + W and is retired at once",
                       vga_code, timeout_c_tag, line_time, line_time - timeout_time));
    end
  end

  task automatic timeout_head_rounds();
    logic [31:0] window;
    read_register(REG_GAIN_WINDOW, window);
    timeout_window = (window[9:0] < 10'd16) ? 16 : int'(window[9:0]);
    for (int round = 0; round < TIMEOUT_ROUNDS; round++)
      timeout_head_round(round);
  endtask

  // Descriptor A, armed with its ONU silent, times out in T_to, its
  // S + W + 8. Behind it wait a stale head in some rounds, then B, then C,
  // all queued long before. The descriptor behind A becomes the head in
  // T_to, and each head retired at once behind A moves the next one's
  // first cycle as the head on by two cycles. So B becomes the head in
  // T_to, or in T_to + 2 behind the stale head, and C two cycles after B.
  // With its S + W in T_to B is retired at once, so its starting code is
  // never shown and it starts no burst, even with samples from T_to. C's
  // samples begin in its window's first cycle, and while C's S + W lies
  // after the cycle in which it becomes the head its burst must start in
  // the first window cycle from then on and take every later sample.
  // In round 4 B's S + W is T_to + 1, so B is armed in T_to and starts
  // its burst from samples in T_to + 1, its window's last cycle, and C
  // follows B's burst as usual. In round 5 C becomes the head in its own
  // S + W, so C is retired at once and all its samples are counted
  // without a descriptor. In round 6 C becomes the head one cycle before
  // its S + W, inside its window, so its first sample is counted without a
  // descriptor and its burst starts in the next cycle.
  task automatic timeout_head_round(input int round);
    logic [31:0] bursts;
    logic [31:0] no_bursts;
    logic [31:0] nodesc_before;
    logic [31:0] nodesc_after;
    logic [6:0]  tag;
    logic [6:0]  b_tag;
    logic [6:0]  c_tag;
    logic [5:0]  code;
    string       step;
    string       starts;
    string       ends;
    string       starts_expected;
    string       ends_expected;
    int          stale;
    int          a_half;
    int          a_start;
    int          a_arm;
    int          b_reach;
    int          b_half;
    int          b_sent;
    int          b_first;
    int          b_end;
    int          b_result;
    int          c_open;
    int          c_half;
    int          c_reach;
    int          c_head;
    int          c_first;
    int          c_end;
    int          c_result;
    int          update;
    int          nodesc_expected;
    int          start_expected [$];
    int          end_expected   [$];
    bit          b_starts;
    bit          c_starts;
    bit          a_shown;
    bit          b_shown;
    bit          c_shown;
    bit          known;
    bit          mismatch;

    stale        = TIMEOUT_STALE[round];
    a_half       = TIMEOUT_A_HALF[round];
    b_half       = TIMEOUT_B_HALF[round];
    b_sent       = TIMEOUT_B_SENT[round];
    c_half       = TIMEOUT_C_HALF[round];
    b_starts     = TIMEOUT_B_REACH[round] > 0;
    tag          = 7'h50 + 7'(4 * round);
    b_tag        = tag + 7'(stale + 1);
    c_tag        = b_tag + 7'd1;
    timeout_time = line_time + TIMEOUT_AHEAD;
    a_start      = timeout_time - 8 - 2 * a_half;
    a_arm        = a_start - 4;
    b_reach      = timeout_time + TIMEOUT_B_REACH[round];
    b_first      = timeout_time + TIMEOUT_B_FROM[round];
    b_end        = b_first + b_sent - 1;
    b_result     = (b_first + timeout_window - 1 < b_end ? b_first + timeout_window - 1 : b_end) + VGA_LATENCY;
    c_open       = timeout_time + TIMEOUT_C_OPEN[round];
    c_reach      = c_open + 2 * c_half;
    c_end        = c_open + TIMEOUT_C_LENGTH[round] - 1;

    // C behind B's burst, or the head two cycles after B
    c_head   = timeout_time + 2 * (stale + 1);
    c_starts = b_starts || c_reach > c_head;
    c_first  = (!b_starts && c_head > c_open) ? c_head : c_open;
    c_result = (c_first + timeout_window - 1 < c_end ? c_first + timeout_window - 1 : c_end) + VGA_LATENCY;
    step = $sformatf("time-out head, round %0d (%0d stale, B's S + W = T_to + %0d, %0d samples of B from T_to + %0d, C's window T_to + %0d to T_to + %0d)",
                     round, stale, TIMEOUT_B_REACH[round], b_sent, TIMEOUT_B_FROM[round], TIMEOUT_C_OPEN[round],
                     c_reach - timeout_time);

    $display("%s: A times out in T_to = %0d, C's window T %0d to %0d", step, timeout_time, c_open, c_reach);
    read_register(REG_BURST_COUNT, bursts);
    read_register(REG_NOBURST_COUNT, no_bursts);
    read_register(REG_NODESC_COUNT, nodesc_before);

    // descriptors and their status words
    offer_descriptor(tag, TIMEOUT_A_CODE, 1'b0, 17'(TIMEOUT_A_LENGTH), 20'(a_start + a_half), 11'(a_half));
    expect_status(no_burst_word(tag, TIMEOUT_A_CODE, 1'b0), STATUS_NO_BURST_ND);
    if (stale > 0) begin
      offer_descriptor(tag + 7'd1, TIMEOUT_STALE_CODE, 1'b0, 17'd200,
                       20'(timeout_time + TIMEOUT_STALE_REACH - TIMEOUT_STALE_HALF), 11'(TIMEOUT_STALE_HALF));
      expect_status(no_burst_word(tag + 7'd1, TIMEOUT_STALE_CODE, 1'b0), STATUS_NO_BURST_ND);
    end
    offer_descriptor(b_tag, TIMEOUT_B_CODE, 1'b0, 17'(TIMEOUT_B_LENGTH[round]), 20'(b_reach - b_half), 11'(b_half));
    if (b_starts)
      expect_status(burst_word(b_tag, bursts[1:0], 1'b0), STATUS_BURST);
    else
      expect_status(no_burst_word(b_tag, TIMEOUT_B_CODE, 1'b0), STATUS_NO_BURST_ND);
    offer_descriptor(c_tag, TIMEOUT_C_CODE, 1'b0, 17'(TIMEOUT_C_LENGTH[round]), 20'(c_reach - c_half), 11'(c_half));
    if (c_starts)
      expect_status(burst_word(c_tag, bursts[1:0] + 2'(b_starts), b_starts), STATUS_BURST);
    else
      expect_status(no_burst_word(c_tag, TIMEOUT_C_CODE, 1'b0), STATUS_NO_BURST_ND);

    timeout_start_time.delete();
    timeout_end_time.delete();
    timeout_update_time.delete();
    timeout_update_code.delete();
    timeout_b_tag        = b_tag;
    timeout_c_tag        = c_tag;
    timeout_stale_tag    = tag + 7'd1;
    timeout_b_at_once    = !b_starts;
    timeout_c_at_once    = !c_starts;
    timeout_stale_queued = stale > 0;
    timeout_c_result     = c_result;
    directed_bursts      = 1'b1;

    // every word in the block well before A's arm
    wait_line(timeout_time - TIMEOUT_QUEUED, step);
    if (mac_desc_valid || mac_next != mac_total)
      fail($sformatf("%s: %0d descriptor words not yet taken %0d cycles before T_to",
                     step, mac_total - mac_next, TIMEOUT_QUEUED));

    // B's samples, if any, then C's from its window's first cycle
    timeout_watch = 1'b1;
    if (b_sent > 0) begin
      wait_line(b_first, step);
      send_samples(b_sent);
    end
    wait_line(c_open, step);
    send_samples(TIMEOUT_C_LENGTH[round]);
    idle(LAT + 40);
    wait_status(step);
    timeout_watch     = 1'b0;
    timeout_c_at_once = 1'b0;
    directed_bursts   = 1'b0;

    // bursts delivered
    if (b_starts) begin
      start_expected.push_back(b_first);
      end_expected.push_back(b_end);
    end
    if (c_starts) begin
      start_expected.push_back(c_first);
      end_expected.push_back(c_end);
    end
    starts = (timeout_start_time.size() == 0) ? " none" : "";
    foreach (timeout_start_time[i])
      starts = {starts, $sformatf(" T %0d", timeout_start_time[i])};
    ends = (timeout_end_time.size() == 0) ? " none" : "";
    foreach (timeout_end_time[i])
      ends = {ends, $sformatf(" T %0d", timeout_end_time[i])};
    if (b_starts)
      starts_expected = $sformatf("B's from T %0d, its window's last cycle, and C's from T %0d", b_first, c_first);
    else if (c_starts)
      starts_expected = $sformatf("only C's, from T %0d, its first window cycle from T_to + %0d, in which it becomes the head",
                                  c_first, c_head - timeout_time);
    else
      starts_expected = $sformatf("none, since C becomes the head in T %0d, its S + W", c_head);
    if (b_starts)
      ends_expected = $sformatf("B's to T %0d and C's to T %0d", b_end, c_end);
    else if (c_starts)
      ends_expected = $sformatf("C's to T %0d", c_end);
    else
      ends_expected = "none";
    mismatch = timeout_start_time.size() != start_expected.size();
    foreach (start_expected[i])
      if (!mismatch && timeout_start_time[i] != start_expected[i])
        mismatch = 1'b1;
    if (mismatch)
      fail($sformatf("%s: bursts delivered from%s, expected %s", step, starts, starts_expected));
    mismatch = timeout_end_time.size() != end_expected.size();
    foreach (end_expected[i])
      if (!mismatch && timeout_end_time[i] != end_expected[i])
        mismatch = 1'b1;
    if (mismatch)
      fail($sformatf("%s: bursts delivered up to%s, expected %s", step, ends, ends_expected));

    // VGA updates: A's starting code, the gain results and the starting
    // codes of B in round 4 and of C when it starts
    a_shown = 1'b0;
    b_shown = 1'b0;
    c_shown = 1'b0;
    foreach (timeout_update_time[i]) begin
      update = timeout_update_time[i];
      code   = timeout_update_code[i];
      known  = 1'b0;
      if ((c_starts && update == c_result) || (b_starts && update == b_result))
        known = 1'b1;
      else if (!a_shown && code == TIMEOUT_A_CODE && update > a_arm && update < timeout_time) begin
        a_shown = 1'b1;
        known   = 1'b1;
      end
      else if (b_starts && !b_shown && code == TIMEOUT_B_CODE && update > timeout_time && update < b_result) begin
        b_shown = 1'b1;
        known   = 1'b1;
      end
      else if (c_starts && !c_shown && code == TIMEOUT_C_CODE && update > timeout_time && update < c_result) begin
        c_shown = 1'b1;
        known   = 1'b1;
      end
      else if ((!c_starts || update < c_result) &&
               ((!b_starts && code == TIMEOUT_B_CODE) || (stale > 0 && code == TIMEOUT_STALE_CODE) ||
                (!c_starts && code == TIMEOUT_C_CODE)))
        known = 1'b1;
      if (!known)
        fail($sformatf("%s: vga_update with code %0d in T %0d (T_to %s %0d) is neither a starting code of an armed head nor a gain result due",
                       step, code, update, update < timeout_time ? "-" : "+",
                       update < timeout_time ? timeout_time - update : update - timeout_time));
    end
    if (!a_shown)
      fail($sformatf("%s: starting code %0d of A not shown between its arm in T %0d and T_to", step, TIMEOUT_A_CODE, a_arm));
    if (b_starts && !b_shown)
      fail($sformatf("%s: starting code %0d of B not shown after T_to, though B's S + W is T_to + 1", step, TIMEOUT_B_CODE));
    if (b_starts && !timeout_update_seen(b_result))
      fail($sformatf("%s: no vga_update for B's gain result in T %0d", step, b_result));
    if (c_starts && !c_shown)
      fail($sformatf("%s: starting code %0d of C not shown between T_to and T %0d", step, TIMEOUT_C_CODE, c_result));
    if (c_starts && !timeout_update_seen(c_result))
      fail($sformatf("%s: no vga_update for C's gain result in T %0d", step, c_result));

    // counters
    nodesc_expected = (b_starts ? 0 : b_sent) + (c_starts ? c_first - c_open : TIMEOUT_C_LENGTH[round]);
    read_register(REG_NODESC_COUNT, nodesc_after);
    if (nodesc_after - nodesc_before != 32'(nodesc_expected))
      fail($sformatf("%s: NODESC_COUNT grew by %0d, %0d expected", step,
                     nodesc_after - nodesc_before, nodesc_expected));
    expect_register(REG_BURST_COUNT, bursts + 32'(b_starts) + 32'(c_starts), RESP_OKAY);
    expect_register(REG_NOBURST_COUNT, no_bursts + 32'(1 + stale) + 32'(!b_starts) + 32'(!c_starts), RESP_OKAY);
  endtask

  function automatic bit timeout_update_seen(int time_value);
    foreach (timeout_update_time[i])
      if (timeout_update_time[i] == time_value)
        return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Register helpers
  // ==========================================================================

  task automatic read_register(input logic [11:0] addr, output logic [31:0] value);
    logic [1:0] resp;
    bit         done;
    int         accepted;
    axi_read(addr, value, resp, done, accepted);
    if (!done)
      fail($sformatf("read of 0x%03h lost", addr));
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] value, input logic [1:0] resp_expected);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    int          accepted;
    axi_read(addr, data, resp, done, accepted);
    if (!done)
      fail($sformatf("read of 0x%03h lost", addr));
    else if (data != value || resp != resp_expected)
      fail($sformatf("read 0x%03h expected 0x%08h resp %0d actual 0x%08h resp %0d",
                     addr, value, resp_expected, data, resp));
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] value, input logic [3:0] strb,
                                input logic [1:0] resp_expected, input bit check_resp);
    logic [1:0] resp;
    bit         done;
    int         accepted;
    axi_write(addr, value, strb, resp, done, accepted);
    if (!done)
      fail($sformatf("write of 0x%03h lost", addr));
    else if (check_resp && resp != resp_expected)
      fail($sformatf("write 0x%03h expected resp %0d actual %0d", addr, resp_expected, resp));
  endtask

  // ==========================================================================
  // Register checks: AXI map, counters, framing, FIFOs and resets
  // ==========================================================================

  logic [31:0] shadow [18];
  logic [31:0] field  [18];
  int          taps = 3;

  function automatic logic [31:0] strobe_merge(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++)
      merged[8*b +: 8] = strb[b] ? data[8*b +: 8] : old[8*b +: 8];
    return merged;
  endfunction

  task automatic write_shadow(input logic [11:0] addr, input logic [31:0] value, input logic [3:0] strb);
    int index = int'(addr[11:2]);
    write_register(addr, value, strb, RESP_OKAY, 1'b1);
    shadow[index] = strobe_merge(shadow[index], value, strb) & field[index];
  endtask

  task automatic check_shadow(input logic [11:0] addr);
    expect_register(addr, shadow[int'(addr[11:2])], RESP_OKAY);
  endtask

  task automatic reset_shadow();
    for (int i = 0; i < 18; i++) begin
      shadow[i] = '0;
      field[i]  = '0;
    end
    shadow[0]  = ID_VALUE;
    shadow[1]  = 32'd64;
    shadow[2]  = 32'h0008_18E6;
    shadow[3]  = 32'h0000_40A1;
    shadow[4]  = (taps == 2) ? 32'd256 : 32'd0;
    shadow[5]  = (taps == 2) ? 32'd0 : 32'd256;
    shadow[8]  = 32'h0040_2010;
    field[1]   = 32'h0000_03FF;
    field[2]   = 32'h003F_1FFF;
    field[3]   = 32'h0000_7FF1;
    for (int k = 0; k < taps; k++)
      field[4 + k] = 32'h0000_03FF;
    field[8]   = 32'h00FF_FFFF;
  endtask

  task automatic idle(input int count);
    repeat (count) @(tick);
  endtask

  task automatic send_samples(input int count);
    for (int i = 0; i < count; i++) begin
      for (int w = 0; w < 9; w++)
        adc_data[32*w +: 32] = $urandom;
      adc_valid = 1'b1;
      @(tick);
    end
    adc_data  = '0;
    adc_valid = 1'b0;
  endtask

  task automatic offer_descriptor(input logic [6:0] tag, input logic [5:0] code, input bit rate25,
                                  input logic [16:0] length, input logic [19:0] start, input logic [10:0] window);
    offer_word({1'b1, length, rate25, code, tag});
    offer_word({1'b0, start, window});
  endtask

  task automatic offer_word(input logic [31:0] word);
    mac_word[mac_total] = word;
    mac_when[mac_total] = 0;
    mac_total++;
  endtask

  task automatic expect_status(input logic [31:0] word, input logic [31:0] mask);
    status_expect[status_total]   = word;
    status_mask[status_total]     = mask;
    status_optional[status_total] = 1'b0;
    status_total++;
  endtask

  task automatic expect_status_optional(input logic [31:0] word, input logic [31:0] mask);
    expect_status(word, mask);
    status_optional[status_total - 1] = 1'b1;
  endtask

  function automatic logic [31:0] no_burst_word(logic [6:0] tag, logic [5:0] code, bit nodesc);
    return {tag, code, 8'd64, 3'd0, 4'd0, 1'b0, nodesc, 1'b0, 1'b1};
  endfunction

  task automatic wait_status(input string step);
    int waited = 0;
    while (status_missing() != 0 && waited < 2000) begin
      @(tick);
      waited++;
    end
    if (status_missing() != 0)
      fail($sformatf("%s: %0d status words missing", step, status_missing()));
  endtask

  // line time a given number of cycles from now
  function automatic logic [19:0] time_ahead(int cycles);
    return 20'(line_time + cycles);
  endfunction

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] read_value;
    logic [1:0]  resp;
    logic [1:0]  read_resp;
    bit          done;
    bit          read_done;
    int          write_cycle;
    int          read_cycle;
    int          accepted;
    int          stream_start;
    int          count;

    register_phase = 1'b1;
    if (!vectors_used) begin
      cfg_sync = 1'b1;
      @(tick);
      cfg_sync = 1'b0;
      idle(4);
    end

    // rst_ln_n moving the clk_cfg phase, the first access after it, the reset word
    reset_line(40, 1'b1);
    fork
      expect_register(REG_ID, ID_VALUE, RESP_OKAY);
      expect_status(32'h0000_0008, STATUS_RESET);
    join
    wait_status("reset word after rst_ln_n");

    // identifier, address bits [1:0] ignored
    expect_register(12'h003, ID_VALUE, RESP_OKAY);

    // tap count from the coefficient registers that answer
    axi_read(REG_COEF3, value, resp, done, accepted);
    if (resp == RESP_OKAY) begin
      taps = 4;
    end
    else begin
      axi_read(REG_COEF2, value, resp, done, accepted);
      taps = (resp == RESP_OKAY) ? 3 : 2;
    end
    $display("registers: coefficient registers answer for %0d taps", taps);
    reset_shadow();

    // reset values of the whole map
    for (int a = 0; a < 20; a++) begin
      if (a < 9 && (a < 4 || a == 8 || a - 4 < taps))
        expect_register(12'(4 * a), shadow[a], RESP_OKAY);
      else if (a >= 12 && a <= 17)
        expect_register(12'(4 * a), 32'd0, RESP_OKAY);
      else
        expect_register(12'(4 * a), 32'd0, RESP_SLVERR);
    end
    expect_register(12'h100, 32'd0, RESP_SLVERR);
    expect_register(12'hFFC, 32'd0, RESP_SLVERR);

    // writes outside the map and to read-only registers
    write_register(12'h024, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, 1'b1);
    write_register(12'h800, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, 1'b1);
    expect_register(12'h024, 32'd0, RESP_SLVERR);
    if (taps < 4) begin
      write_register(REG_COEF3, 32'h0000_03FF, 4'hF, RESP_SLVERR, 1'b0);
      expect_register(REG_COEF3, 32'd0, RESP_SLVERR);
    end
    write_register(REG_ID, 32'd0, 4'hF, RESP_OKAY, 1'b0);
    write_register(REG_BURST_COUNT, 32'd5, 4'hF, RESP_OKAY, 1'b0);
    expect_register(REG_ID, ID_VALUE, RESP_OKAY);
    expect_register(REG_BURST_COUNT, 32'd0, RESP_OKAY);

    // full writes, reserved bits read 0
    write_shadow(REG_GAIN_WINDOW, 32'hFFFF_FFFF, 4'hF);
    check_shadow(REG_GAIN_WINDOW);
    write_shadow(REG_LMS_CTRL, 32'hFFFF_FFFF, 4'hF);
    check_shadow(REG_LMS_CTRL);
    for (int k = 0; k < taps; k++) begin
      write_shadow(12'(REG_COEF0 + 4 * k), 32'h0000_0155 << k, 4'hF);
      check_shadow(12'(REG_COEF0 + 4 * k));
    end

    // byte strobes
    write_shadow(REG_GAIN_WINDOW, 32'h0000_02A5, 4'b0001);
    check_shadow(REG_GAIN_WINDOW);
    write_shadow(REG_GAIN_TARGET, 32'hA5C3_5A3C, 4'b0001);
    check_shadow(REG_GAIN_TARGET);
    write_shadow(REG_GAIN_TARGET, 32'h0000_1500, 4'b0010);
    check_shadow(REG_GAIN_TARGET);
    write_shadow(REG_GAIN_TARGET, 32'h0027_0000, 4'b0100);
    check_shadow(REG_GAIN_TARGET);
    write_shadow(REG_GAIN_TARGET, 32'hFFFF_FFFF, 4'b0000);
    check_shadow(REG_GAIN_TARGET);
    write_shadow(REG_SOFT_THRESH, 32'h1122_3344, 4'b1010);
    check_shadow(REG_SOFT_THRESH);
    write_shadow(REG_SOFT_THRESH, 32'h0055_0000, 4'b0100);
    check_shadow(REG_SOFT_THRESH);

    // read and write of one register accepted together: the read sees the old value
    value = shadow[1];
    fork
      axi_write(REG_GAIN_WINDOW, 32'h0000_0155, 4'hF, resp, done, write_cycle);
      axi_read(REG_GAIN_WINDOW, read_value, read_resp, read_done, read_cycle);
    join
    shadow[1] = 32'h0000_0155;
    if (write_cycle != read_cycle)
      fail($sformatf("read and write offered together accepted in cycles %0d and %0d", read_cycle, write_cycle));
    if (read_value != value)
      fail_field("GAIN_WINDOW read with a write in the same cycle", 192'(value), 192'(read_value));
    check_shadow(REG_GAIN_WINDOW);

    check_response_hold();

    // samples without a descriptor
    send_samples(37);
    idle(40);
    expect_register(REG_NODESC_COUNT, 32'd37, RESP_OKAY);
    expect_register(REG_NODESC_COUNT, 32'd37, RESP_OKAY);
    write_register(REG_NODESC_COUNT, 32'h0000_1234, 4'hF, RESP_OKAY, 1'b1);
    expect_register(REG_NODESC_COUNT, 32'd0, RESP_OKAY);

    // descriptor already past its window: "no burst" at once, nodesc flagged
    offer_descriptor(7'h11, 6'd20, 1'b0, 17'd100, time_ahead(-5000), 11'd10);
    expect_status(no_burst_word(7'h11, 6'd20, 1'b1), STATUS_NO_BURST);
    wait_status("no-burst descriptor");
    expect_register(REG_NOBURST_COUNT, 32'd1, RESP_OKAY);

    // framing: a first word followed by a first word, and an orphan second word
    offer_word({1'b1, 17'd100, 1'b0, 6'd21, 7'h12});
    offer_descriptor(7'h13, 6'd22, 1'b0, 17'd100, time_ahead(-5000), 11'd10);
    expect_status(no_burst_word(7'h13, 6'd22, 1'b0), STATUS_NO_BURST);
    wait_status("first word after a first word");
    offer_word({1'b0, time_ahead(-5000), 11'd10});
    offer_descriptor(7'h14, 6'd40, 1'b1, 17'd300, time_ahead(-4000), 11'd20);
    expect_status(no_burst_word(7'h14, 6'd40, 1'b0), STATUS_NO_BURST);
    wait_status("orphan second word");
    idle(20);
    expect_register(REG_DESC_DROP, 32'd2, RESP_OKAY);
    expect_register(REG_NOBURST_COUNT, 32'd3, RESP_OKAY);
    expect_register(REG_BURST_COUNT, 32'd0, RESP_OKAY);

    // a clearing write during a stream of samples: only later samples count
    stream_start = port_cycle;
    fork
      send_samples(200);
      begin
        idle(100);
        axi_write(REG_NODESC_COUNT, 32'd0, 4'hF, resp, done, write_cycle);
      end
    join
    idle(40);
    read_register(REG_NODESC_COUNT, value);
    count = stream_start + 200 - write_cycle;
    if (int'(value) < count - 16 || int'(value) > count + 16)
      fail($sformatf("NODESC_COUNT after a clear in mid-stream expected about %0d actual %0d", count, value));

    // descriptor FIFO fills while the head waits for its start time
    accepted = mac_next;
    for (int i = 0; i < 12; i++)
      offer_descriptor(7'h20 + 7'(i), 6'd30, 1'b0, 17'd100, time_ahead(300000), 11'd10);
    idle(400);
    accepted = mac_next - accepted;
    $display("registers: %0d descriptor words taken before mac_desc_ready fell", accepted);
    if (accepted < 4 || accepted >= 24 || mac_desc_ready)
      fail($sformatf("descriptor FIFO did not fill: %0d of 24 words taken, ready %0d", accepted, mac_desc_ready));

    // rst_ln_n at its minimum length with the FIFO full, a word offered right after
    reset_line(32, 1'b0);
    fork
      expect_register(REG_ID, ID_VALUE, RESP_OKAY);
      begin
        offer_descriptor(7'h31, 6'd33, 1'b0, 17'd50, time_ahead(-3000), 11'd10);
        expect_status(32'h0000_0008, STATUS_RESET);
        expect_status(no_burst_word(7'h31, 6'd33, 1'b0), STATUS_NO_BURST);
      end
    join
    wait_status("after rst_ln_n with the FIFO full");
    reset_shadow();
    for (int a = 1; a < 9; a++)
      if (a < 4 || a == 8 || a - 4 < taps)
        check_shadow(12'(4 * a));
    expect_register(REG_NODESC_COUNT, 32'd0, RESP_OKAY);
    expect_register(REG_DESC_DROP, 32'd0, RESP_OKAY);
    expect_register(REG_NOBURST_COUNT, 32'd1, RESP_OKAY);
    expect_register(REG_BURST_COUNT, 32'd0, RESP_OKAY);

    reset_mac_with_fifo_full();

    idle(100);
    expect_register(REG_STATUS_DROP, 32'd0, RESP_OKAY);
    expect_register(REG_BURST_COUNT, 32'd0, RESP_OKAY);
  endtask

  // A response waits for its ready, and no second transfer is accepted meanwhile.
  task automatic check_response_hold();
    logic [31:0] data;
    cfg_align();
    axi_bready  = 1'b0;
    axi_awaddr  = REG_LMS_CTRL;
    axi_wdata   = 32'h0000_3F51;
    axi_wstrb   = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    forever begin
      cfg_sample();
      if (axi_awready && axi_wready)
        break;
      @(tick);
    end
    @(tick);
    shadow[3]  = 32'h0000_3F51;
    axi_awaddr = REG_SOFT_THRESH;
    axi_wdata  = 32'h0033_2211;
    for (int i = 0; i < 4; i++) begin
      cfg_sample();
      if (!axi_bvalid || axi_bresp != RESP_OKAY)
        fail($sformatf("axi_bvalid %0d bresp %0d not held while axi_bready is 0", axi_bvalid, axi_bresp));
      if (axi_awready || axi_wready)
        fail("second write accepted while a write response is pending");
      @(tick);
    end
    axi_bready = 1'b1;
    forever begin
      cfg_sample();
      if (axi_awready && axi_wready)
        break;
      @(tick);
    end
    @(tick);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    shadow[8]   = 32'h0033_2211;
    cfg_sample();
    if (!axi_bvalid)
      fail("axi_bvalid not set for the second write");
    @(tick);
    check_shadow(REG_LMS_CTRL);
    check_shadow(REG_SOFT_THRESH);

    cfg_align();
    axi_rready  = 1'b0;
    axi_araddr  = REG_ID;
    axi_arvalid = 1'b1;
    forever begin
      cfg_sample();
      if (axi_arready)
        break;
      @(tick);
    end
    @(tick);
    axi_araddr = REG_GAIN_TARGET;
    for (int i = 0; i < 4; i++) begin
      cfg_sample();
      if (!axi_rvalid || axi_rdata != ID_VALUE || axi_rresp != RESP_OKAY)
        fail($sformatf("read response not held while axi_rready is 0: rvalid %0d rdata 0x%08h", axi_rvalid, axi_rdata));
      if (axi_arready)
        fail("second read accepted while a read response is pending");
      @(tick);
    end
    axi_rready = 1'b1;
    forever begin
      cfg_sample();
      if (axi_arready)
        break;
      @(tick);
    end
    @(tick);
    axi_arvalid = 1'b0;
    cfg_sample();
    data = axi_rdata;
    if (!axi_rvalid || data != shadow[2])
      fail($sformatf("second read expected 0x%08h actual 0x%08h (rvalid %0d)", shadow[2], data, axi_rvalid));
    @(tick);
  endtask

  // rst_ln_n with offered descriptor words withdrawn. With move_phase, a
  // cfg_sync rise inside the reset shifts the clk_cfg phase by one clk_ln
  // cycle, and the AXI outputs must follow the new phase after the reset.
  task automatic reset_line(input int length, input bit move_phase);
    int held;
    rst_ln_n     = 1'b0;
    mac_withdraw = 1'b1;
    held         = 0;
    if (move_phase) begin
      idle(10);
      while (!cfg_phase) begin
        @(tick);
        held++;
      end
      cfg_sync = 1'b1;
      @(tick);
      cfg_sync = 1'b0;
      held += 11;
    end
    idle(length - held);
    mac_withdraw = 1'b0;
    rst_ln_n     = 1'b1;
  endtask

  // rst_mac_n alone at its minimum length clears the full descriptor FIFO.
  task automatic reset_mac_with_fifo_full();
    int taken;
    for (int i = 0; i < 12; i++)
      offer_descriptor(7'h40 + 7'(i), 6'd30, 1'b0, 17'd100, time_ahead(300000), 11'd10);
    idle(400);
    if (mac_desc_ready)
      fail("descriptor FIFO not full before rst_mac_n");
    @(negedge clk_mac);
    rst_mac_n    = 1'b0;
    mac_withdraw = 1'b1;
    repeat (8) @(posedge clk_mac);
    @(negedge clk_mac);
    rst_mac_n    = 1'b1;
    mac_withdraw = 1'b0;

    taken = mac_next;
    for (int i = 0; i < 4; i++)
      offer_descriptor(7'h50 + 7'(i), 6'd30, 1'b0, 17'd100, time_ahead(300000), 11'd10);
    idle(400);
    if (mac_next - taken < 4)
      fail($sformatf("descriptor FIFO not cleared by rst_mac_n: %0d words taken after it", mac_next - taken));
  endtask

endmodule
