// ==========================================================================
// timer_counters.sv : burst statistics registers
// ==========================================================================

module timer_counters (
  input  logic        clk_free,
  input  logic        rst_east,
  input  logic        burst_started,
  input  logic        noburst_retired,
  input  logic        status_drop,
  input  logic        framing_drop,
  input  logic        nodesc,
  input  logic        nodesc_clear,
  input  logic        result_valid,
  input  logic [5:0]  result_vga,
  input  logic [7:0]  result_trim,
  input  logic        phase_valid,
  input  logic        phase_bit,
  output logic [31:0] stat_burst_count,
  output logic [31:0] stat_nodesc_count,
  output logic [31:0] stat_noburst_count,
  output logic [31:0] stat_status_drop,
  output logic [31:0] stat_desc_drop,
  output logic [16:0] stat_last_gain
);

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  event_counter u_burst_count (
    .clk   (clk_free),
    .reset (rst_east),
    .clear (1'b0),
    .count (burst_started),
    .value (stat_burst_count)
  );

  event_counter u_noburst_count (
    .clk   (clk_free),
    .reset (rst_east),
    .clear (1'b0),
    .count (noburst_retired),
    .value (stat_noburst_count)
  );

  event_counter u_status_drop (
    .clk   (clk_free),
    .reset (rst_east),
    .clear (1'b0),
    .count (status_drop),
    .value (stat_status_drop)
  );

  event_counter u_desc_drop (
    .clk   (clk_free),
    .reset (rst_east),
    .clear (1'b0),
    .count (framing_drop),
    .value (stat_desc_drop)
  );

  // nodesc_clear lasts one clk_cfg cycle, two clk_ln cycles, and an
  // increment in either of them is lost.
  event_counter #(
    .SATURATE (1'b1)
  ) u_nodesc_count (
    .clk   (clk_free),
    .reset (rst_east),
    .clear (nodesc_clear),
    .count (nodesc),
    .value (stat_nodesc_count)
  );

  // --------------------------------------------------------------------------
  // Last gain result
  // --------------------------------------------------------------------------

  logic [5:0] last_vga;
  logic [7:0] last_trim;
  logic       last_phase;

  always_ff @(posedge clk_free) begin
    if (rst_east) begin
      last_vga   <= 6'd0;
      last_trim  <= 8'd0;
      last_phase <= 1'b0;
    end else begin
      if (result_valid) begin
        last_vga  <= result_vga;
        last_trim <= result_trim;
      end
      if (phase_valid) begin
        last_phase <= phase_bit;
      end
    end
  end

  assign stat_last_gain = {last_phase, last_trim, 2'b00, last_vga};

endmodule
