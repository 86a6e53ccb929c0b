// ==========================================================================
// axi_regs.sv : AXI4-Lite register slave on clk_cfg
// ==========================================================================

module axi_regs #(
  parameter int FFE_TAPS = 3
) (
  input  logic        clk_cfg,
  input  logic        rst_cfg,
  input  logic [11:2] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:2] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [9:0]  cfg_window,
  output logic [7:0]  cfg_percentile,
  output logic [4:0]  cfg_target,
  output logic [5:0]  cfg_afe_delay,
  output logic        cfg_lms_en,
  output logic [3:0]  cfg_mu,
  output logic [6:0]  cfg_tgt,
  output logic [39:0] cfg_coef,
  output logic [23:0] cfg_thresh,
  output logic        nodesc_clear,
  input  logic [31:0] stat_burst_count,
  input  logic [31:0] stat_nodesc_count,
  input  logic [31:0] stat_noburst_count,
  input  logic [31:0] stat_status_drop,
  input  logic [31:0] stat_desc_drop,
  input  logic [16:0] stat_last_gain
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [9:0]  INDEX_ID            = 10'd0;
  localparam logic [9:0]  INDEX_GAIN_WINDOW   = 10'd1;
  localparam logic [9:0]  INDEX_GAIN_TARGET   = 10'd2;
  localparam logic [9:0]  INDEX_LMS_CTRL      = 10'd3;
  localparam logic [9:0]  INDEX_COEF0         = 10'd4;
  localparam logic [9:0]  INDEX_COEF1         = 10'd5;
  localparam logic [9:0]  INDEX_COEF2         = 10'd6;
  localparam logic [9:0]  INDEX_COEF3         = 10'd7;
  localparam logic [9:0]  INDEX_SOFT_THRESH   = 10'd8;
  localparam logic [9:0]  INDEX_BURST_COUNT   = 10'd12;
  localparam logic [9:0]  INDEX_NODESC_COUNT  = 10'd13;
  localparam logic [9:0]  INDEX_NOBURST_COUNT = 10'd14;
  localparam logic [9:0]  INDEX_STATUS_DROP   = 10'd15;
  localparam logic [9:0]  INDEX_LAST_GAIN     = 10'd16;
  localparam logic [9:0]  INDEX_DESC_DROP     = 10'd17;

  localparam logic [31:0] BLOCK_ID            = 32'h4257_5201;
  localparam logic [1:0]  RESP_OKAY           = 2'b00;
  localparam logic [1:0]  RESP_SLVERR         = 2'b10;
  localparam int          MAIN_TAP            = (FFE_TAPS >= 3) ? 1 : 0;

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  // Address and data are taken from the pins in the cycle before ready. The
  // protocol holds them stable until the handshake, which then always
  // completes in the ready cycle. No register has a field in byte 3.
  logic [9:0]  write_index;
  logic [23:0] write_data;
  logic [2:0]  write_strobe;
  logic        write_ready;
  logic        write_error;
  logic [1:0]  bresp;
  logic        bvalid;

  always_ff @(posedge clk_cfg) begin
    if (!write_ready) begin
      write_index  <= axi_awaddr;
      write_data   <= axi_wdata[23:0];
      write_strobe <= axi_wstrb[2:0];
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      write_ready <= 1'b0;
      bvalid      <= 1'b0;
      bresp       <= RESP_OKAY;
    end else begin
      write_ready <= axi_awvalid & axi_wvalid & ~write_ready & ~bvalid;
      bvalid      <= write_ready | (bvalid & ~axi_bready);
      if (write_ready) begin
        bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

  assign axi_awready = write_ready;
  assign axi_wready  = write_ready;
  assign axi_bvalid  = bvalid;
  assign axi_bresp   = bresp;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic [9:0]  gain_window;
  logic [7:0]  percentile;
  logic [4:0]  target_bin;
  logic [5:0]  afe_delay;
  logic        lms_enable;
  logic [3:0]  step_shift;
  logic [6:0]  target_level;
  logic [23:0] soft_thresh;
  logic [39:0] coef;

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      gain_window <= 10'd64;
    end else if (write_ready && write_index == INDEX_GAIN_WINDOW) begin
      if (write_strobe[0]) begin
        gain_window[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        gain_window[9:8] <= write_data[9:8];
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      percentile <= 8'd230;
      target_bin <= 5'd24;
      afe_delay  <= 6'd8;
    end else if (write_ready && write_index == INDEX_GAIN_TARGET) begin
      if (write_strobe[0]) begin
        percentile <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        target_bin <= write_data[12:8];
      end
      if (write_strobe[2]) begin
        afe_delay <= write_data[21:16];
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      lms_enable   <= 1'b1;
      step_shift   <= 4'd10;
      target_level <= 7'd64;
    end else if (write_ready && write_index == INDEX_LMS_CTRL) begin
      if (write_strobe[0]) begin
        lms_enable <= write_data[0];
        step_shift <= write_data[7:4];
      end
      if (write_strobe[1]) begin
        target_level <= write_data[14:8];
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      soft_thresh <= 24'h40_2010;
    end else if (write_ready && write_index == INDEX_SOFT_THRESH) begin
      for (int b = 0; b < 3; b++) begin
        if (write_strobe[b]) begin
          soft_thresh[b*8 +: 8] <= write_data[b*8 +: 8];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient registers
  // --------------------------------------------------------------------------

  // Taps beyond FFE_TAPS have no register, read 0 and answer SLVERR.
  for (genvar k = 0; k < 4; k++) begin : g_coef
    if (k < FFE_TAPS) begin : g_tap
      localparam logic [9:0] COEF_RESET = (k == MAIN_TAP) ? 10'd256 : 10'd0;

      logic [9:0] coef_value;

      always_ff @(posedge clk_cfg) begin
        if (rst_cfg) begin
          coef_value <= COEF_RESET;
        end else if (write_ready && write_index == INDEX_COEF0 + 10'(k)) begin
          if (write_strobe[0]) begin
            coef_value[7:0] <= write_data[7:0];
          end
          if (write_strobe[1]) begin
            coef_value[9:8] <= write_data[9:8];
          end
        end
      end

      assign coef[k*10 +: 10] = coef_value;
    end else begin : g_absent
      assign coef[k*10 +: 10] = 10'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  function automatic logic in_map(input logic [9:0] index);
    case (index)
      INDEX_ID            : return 1'b1;
      INDEX_GAIN_WINDOW   : return 1'b1;
      INDEX_GAIN_TARGET   : return 1'b1;
      INDEX_LMS_CTRL      : return 1'b1;
      INDEX_COEF0         : return FFE_TAPS > 0;
      INDEX_COEF1         : return FFE_TAPS > 1;
      INDEX_COEF2         : return FFE_TAPS > 2;
      INDEX_COEF3         : return FFE_TAPS > 3;
      INDEX_SOFT_THRESH   : return 1'b1;
      INDEX_BURST_COUNT   : return 1'b1;
      INDEX_NODESC_COUNT  : return 1'b1;
      INDEX_NOBURST_COUNT : return 1'b1;
      INDEX_STATUS_DROP   : return 1'b1;
      INDEX_LAST_GAIN     : return 1'b1;
      INDEX_DESC_DROP     : return 1'b1;
      default             : return 1'b0;
    endcase
  endfunction

  assign write_error = ~in_map(write_index);

  // --------------------------------------------------------------------------
  // NODESC_COUNT clear
  // --------------------------------------------------------------------------

  // The counter sits in clk_ln. The clear is raised after the write's
  // handshake edge, so a read accepted with the write still sees the old count.
  logic nodesc_clear_q;

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      nodesc_clear_q <= 1'b0;
    end else begin
      nodesc_clear_q <= write_ready & (write_index == INDEX_NODESC_COUNT);
    end
  end

  assign nodesc_clear = nodesc_clear_q;

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic [9:0]  read_index;
  logic        read_ready;
  logic [31:0] read_value;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;

  always_ff @(posedge clk_cfg) begin
    if (!read_ready) begin
      read_index <= axi_araddr;
    end
  end

  always_comb begin
    case (read_index)
      INDEX_ID            : read_value = BLOCK_ID;
      INDEX_GAIN_WINDOW   : read_value = {22'd0, gain_window};
      INDEX_GAIN_TARGET   : read_value = {10'd0, afe_delay, 3'd0, target_bin, percentile};
      INDEX_LMS_CTRL      : read_value = {17'd0, target_level, step_shift, 3'd0, lms_enable};
      INDEX_COEF0         : read_value = {22'd0, coef[9:0]};
      INDEX_COEF1         : read_value = {22'd0, coef[19:10]};
      INDEX_COEF2         : read_value = {22'd0, coef[29:20]};
      INDEX_COEF3         : read_value = {22'd0, coef[39:30]};
      INDEX_SOFT_THRESH   : read_value = {8'd0, soft_thresh};
      INDEX_BURST_COUNT   : read_value = stat_burst_count;
      INDEX_NODESC_COUNT  : read_value = stat_nodesc_count;
      INDEX_NOBURST_COUNT : read_value = stat_noburst_count;
      INDEX_STATUS_DROP   : read_value = stat_status_drop;
      INDEX_LAST_GAIN     : read_value = {15'd0, stat_last_gain};
      INDEX_DESC_DROP     : read_value = stat_desc_drop;
      default             : read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      read_ready <= 1'b0;
      rvalid     <= 1'b0;
      rdata      <= 32'd0;
      rresp      <= RESP_OKAY;
    end else begin
      read_ready <= axi_arvalid & ~read_ready & ~rvalid;
      rvalid     <= read_ready | (rvalid & ~axi_rready);
      if (read_ready) begin
        rdata <= read_value;
        rresp <= in_map(read_index) ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  assign axi_arready = read_ready;
  assign axi_rvalid  = rvalid;
  assign axi_rdata   = rdata;
  assign axi_rresp   = rresp;

  // --------------------------------------------------------------------------
  // Configuration outputs
  // --------------------------------------------------------------------------

  assign cfg_coef       = coef;
  assign cfg_window     = gain_window;
  assign cfg_percentile = percentile;
  assign cfg_target     = target_bin;
  assign cfg_afe_delay  = afe_delay;
  assign cfg_lms_en     = lms_enable;
  assign cfg_mu         = step_shift;
  assign cfg_tgt        = target_level;
  assign cfg_thresh     = soft_thresh;

endmodule
