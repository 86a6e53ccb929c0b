// ==========================================================================
// clock_reset.sv : clock muxes, gates, clk_cfg phase and resets
// ==========================================================================

module clock_reset (
  input  logic       clk_ln,
  input  logic       clk_shift,
  input  logic       clk_mac,
  input  logic       test_mode,
  input  logic       rst_ln_n,
  input  logic       cfg_sync,
  input  logic [3:0] region_enable,
  output logic       clk_free,
  output logic       clk_a,
  output logic       clk_b,
  output logic       clk_c,
  output logic       clk_d,
  output logic       clk_cfg,
  output logic       clk_mac_root,
  output logic       cfg_sync_rise,
  output logic       rst_east,
  output logic       rst_a,
  output logic       rst_b,
  output logic       rst_c,
  output logic       rst_d,
  output logic       rst_cfg
);

  // --------------------------------------------------------------------------
  // Root and test muxes
  // --------------------------------------------------------------------------

  clock_mux u_root_mux (
    .clk_0   (clk_ln),
    .clk_1   (clk_shift),
    .select  (test_mode),
    .clk_out (clk_free)
  );

  clock_mux u_mac_mux (
    .clk_0   (clk_mac),
    .clk_1   (clk_free),
    .select  (test_mode),
    .clk_out (clk_mac_root)
  );

  // --------------------------------------------------------------------------
  // Reset synchronizer and reset pipeline
  // --------------------------------------------------------------------------

  logic rst_ln_sync;

  reset_sync u_ln_reset_sync (
    .clk       (clk_free),
    .reset_n   (rst_ln_n),
    .reset_out (rst_ln_sync)
  );

  // One stage per region, placed at its gate. The keep attribute stops
  // synthesis from merging the six equal flops into one.
  logic rst_east_stage;
  logic rst_a_stage;
  logic rst_b_stage;
  logic rst_c_stage;
  logic rst_d_stage;
  logic rst_cfg_stage;

  (* keep *) always_ff @(posedge clk_free) rst_east_stage <= rst_ln_sync;
  (* keep *) always_ff @(posedge clk_free) rst_a_stage    <= rst_ln_sync;
  (* keep *) always_ff @(posedge clk_free) rst_b_stage    <= rst_ln_sync;
  (* keep *) always_ff @(posedge clk_free) rst_c_stage    <= rst_ln_sync;
  (* keep *) always_ff @(posedge clk_free) rst_d_stage    <= rst_ln_sync;
  (* keep *) always_ff @(posedge clk_free) rst_cfg_stage  <= rst_ln_sync;

  assign rst_east = rst_east_stage;
  assign rst_a    = rst_a_stage;
  assign rst_b    = rst_b_stage;
  assign rst_c    = rst_c_stage;
  assign rst_d    = rst_d_stage;
  assign rst_cfg  = rst_cfg_stage;

  // --------------------------------------------------------------------------
  // Regional clock gates
  // --------------------------------------------------------------------------

  // A region's gate stays open while its reset stage is asserted, so the
  // synchronous resets behind it see clock edges.
  logic enable_a;
  logic enable_b;
  logic enable_c;
  logic enable_d;

  assign enable_a = region_enable[0] | rst_a_stage;
  assign enable_b = region_enable[1] | rst_b_stage;
  assign enable_c = region_enable[2] | rst_c_stage;
  assign enable_d = region_enable[3] | rst_d_stage;

  clock_gate u_gate_a (
    .clk         (clk_free),
    .enable      (enable_a),
    .test_enable (test_mode),
    .gated_clk   (clk_a)
  );

  clock_gate u_gate_b (
    .clk         (clk_free),
    .enable      (enable_b),
    .test_enable (test_mode),
    .gated_clk   (clk_b)
  );

  clock_gate u_gate_c (
    .clk         (clk_free),
    .enable      (enable_c),
    .test_enable (test_mode),
    .gated_clk   (clk_c)
  );

  clock_gate u_gate_d (
    .clk         (clk_free),
    .enable      (enable_d),
    .test_enable (test_mode),
    .gated_clk   (clk_d)
  );

  // --------------------------------------------------------------------------
  // clk_cfg phase and gate
  // --------------------------------------------------------------------------

  logic cfg_sync_port;
  logic cfg_sync_edge;
  logic cfg_sync_rise_q;
  logic cfg_phase;

  // The phase flop samples the pin's rising edge directly, so that clk_cfg
  // passes the very next clk_ln edge. It has no reset because a reset must
  // never move the phase that cfg_sync set.
  assign cfg_sync_edge = cfg_sync & ~cfg_sync_port;

  always_ff @(posedge clk_free) begin
    cfg_sync_port   <= cfg_sync;
    cfg_sync_rise_q <= cfg_sync_edge;
    cfg_phase       <= cfg_sync_edge | ~cfg_phase;
  end

  assign cfg_sync_rise = cfg_sync_rise_q;

  clock_gate u_gate_cfg (
    .clk         (clk_free),
    .enable      (cfg_phase),
    .test_enable (test_mode),
    .gated_clk   (clk_cfg)
  );

endmodule
