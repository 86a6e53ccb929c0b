// ==========================================================================
// bwr_fourstate_tb.sv : four-state reset check of every output
// ==========================================================================

`timescale 1ns/1ps

module bwr_fourstate_tb;

  // ------------------------------------------------------------------------
  // Clocks and pins
  // ------------------------------------------------------------------------

  reg clk_ln    = 1'b0;
  reg clk_mac   = 1'b0;
  reg clk_shift = 1'b0;
  reg rst_ln_n  = 1'b1;
  reg rst_mac_n = 1'b1;
  reg cfg_sync  = 1'b0;

  always #0.482 clk_ln  = ~clk_ln;
  always #1.607 clk_mac = ~clk_mac;

  wire [5:0]   vga_code;
  wire         vga_update;
  wire [47:0]  fec_hard;
  wire [143:0] fec_soft;
  wire         fec_valid;
  wire         fec_sob;
  wire         fec_eob;
  wire         fec_rate25;
  wire         mac_desc_ready;
  wire [31:0]  mac_status_data;
  wire         mac_status_valid;
  wire         axi_awready;
  wire         axi_wready;
  wire [1:0]   axi_bresp;
  wire         axi_bvalid;
  wire         axi_arready;
  wire [31:0]  axi_rdata;
  wire [1:0]   axi_rresp;
  wire         axi_rvalid;
  wire [15:0]  scan_out;

  // Data inputs stay unknown; handshake inputs are idle.
  bwr dut (
    .clk_ln           (clk_ln),
    .rst_ln_n         (rst_ln_n),
    .adc_data         (288'bx),
    .adc_valid        (1'b0),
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
    .mac_desc_data    (32'bx),
    .mac_desc_valid   (1'b0),
    .mac_desc_ready   (mac_desc_ready),
    .mac_status_data  (mac_status_data),
    .mac_status_valid (mac_status_valid),
    .axi_awaddr       (12'bx),
    .axi_awvalid      (1'b0),
    .axi_awready      (axi_awready),
    .axi_wdata        (32'bx),
    .axi_wstrb        (4'bx),
    .axi_wvalid       (1'b0),
    .axi_wready       (axi_wready),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (1'b1),
    .axi_araddr       (12'bx),
    .axi_arvalid      (1'b0),
    .axi_arready      (axi_arready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (1'b1),
    .clk_shift        (clk_shift),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  wire [370:0] outputs = {vga_code, vga_update, fec_hard, fec_soft, fec_valid, fec_sob, fec_eob,
                          fec_rate25, mac_desc_ready, mac_status_data, mac_status_valid,
                          axi_awready, axi_wready, axi_bresp, axi_bvalid, axi_arready, axi_rdata,
                          axi_rresp, axi_rvalid, scan_out};

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  // +skip_reset leaves both resets high, which must fail.
  integer cycle;
  integer unknown_cycles;

  initial begin
    unknown_cycles = 0;
    #2.0;
    if (!$test$plusargs("skip_reset")) begin
      rst_ln_n  = 1'b0;
      rst_mac_n = 1'b0;
    end

    // cfg_sync rises inside the reset, since the phase flop has none
    repeat (8) @(posedge clk_ln);
    cfg_sync = 1'b1;
    @(posedge clk_ln);
    cfg_sync = 1'b0;
    repeat (40) @(posedge clk_ln);
    rst_ln_n  = 1'b1;
    rst_mac_n = 1'b1;

    // Outputs settle within the synchronizers' release
    repeat (64) @(posedge clk_ln);
    for (cycle = 0; cycle < 600; cycle = cycle + 1) begin
      @(negedge clk_ln);
      if (^outputs === 1'bx) begin
        if (unknown_cycles < 4)
          $display("FOURSTATE unknown output at cycle %0d: %b", cycle, outputs);
        unknown_cycles = unknown_cycles + 1;
      end
    end

    if (unknown_cycles == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL %0d cycles with an unknown output", unknown_cycles);
    $finish;
  end

endmodule
