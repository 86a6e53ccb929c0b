// ==========================================================================
// slicer.sv : 50G and 25G decisions, soft values, FEC port registers
// ==========================================================================

module slicer (
  input  logic          clk_d,
  input  logic          rst_d,
  input  logic [383:0]  eq_data,
  input  logic [7:0]    eq_side,
  input  logic [95:0]   bank_thresh,
  input  logic [3:0]    bank_phase,
  output logic [47:0]   fec_hard,
  output logic [143:0]  fec_soft,
  output logic          fec_valid,
  output logic          fec_sob,
  output logic          fec_eob,
  output logic          fec_rate25
);

  localparam int LANES  = 48;
  localparam int PAIRS  = LANES / 2;
  localparam int VALID  = 0;
  localparam int SOB    = 1;
  localparam int EOB    = 2;
  localparam int RATE25 = 3;

  // ------------------------------------------------------------------------
  // Stage 1: every decision that stays inside the cycle
  // ------------------------------------------------------------------------

  // Even quantizer 2j takes lane 2j alone in 50G, the pair (2j, 2j+1) in
  // phase 0 and the pair (2j-1, 2j) in phase 1. Odd quantizers serve 50G
  // only. Lane 47 in phase 1 pairs with the next cycle and is decided in
  // stage 2.
  logic [7:0]   y [LANES];
  logic [1:0]   number;
  logic         rate25;
  logic         phase;
  logic [23:0]  thresholds;
  logic [7:0]   last_lane;
  logic [2:0]   even_decision [PAIRS];
  logic [2:0]   odd_decision  [PAIRS];
  logic [143:0] in_cycle;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign y[i] = eq_data[8*i +: 8];
  end

  assign number     = eq_side[5:4];
  assign rate25     = eq_side[RATE25];
  assign phase      = bank_phase[number];
  assign thresholds = bank_thresh[24*number +: 24];

  for (genvar j = 0; j < PAIRS; j++) begin : g_pair
    logic [7:0] partner;
    logic [7:0] previous;
    logic [8:0] even_value;
    logic [8:0] odd_value;

    if (j == 0) begin : g_first
      assign previous = last_lane;
    end else begin : g_rest
      assign previous = y[2*j-1];
    end

    always_comb begin
      if (!rate25) begin
        partner = y[2*j];
      end else if (phase) begin
        partner = previous;
      end else begin
        partner = y[2*j+1];
      end
    end

    assign even_value = 9'(signed'(y[2*j])) + 9'(signed'(partner));
    assign odd_value  = {y[2*j+1], 1'b0};

    soft_quantizer u_even (
      .value      (even_value),
      .thresholds (thresholds),
      .decision   (even_decision[j])
    );

    soft_quantizer u_odd (
      .value      (odd_value),
      .thresholds (thresholds),
      .decision   (odd_decision[j])
    );

    assign in_cycle[6*j +: 3] = even_decision[j];
  end

  for (genvar j = 0; j < PAIRS; j++) begin : g_odd_lane
    always_comb begin
      if (!rate25) begin
        in_cycle[6*j+3 +: 3] = odd_decision[j];
      end else if (!phase) begin
        in_cycle[6*j+3 +: 3] = even_decision[j];
      end else if (j < PAIRS - 1) begin
        in_cycle[6*j+3 +: 3] = even_decision[j+1];
      end else begin
        in_cycle[6*j+3 +: 3] = odd_decision[j];
      end
    end
  end

  logic [143:0] in_cycle_q;
  logic [7:0]   side_q;

  always_ff @(posedge clk_d) begin
    in_cycle_q <= in_cycle;
  end

  // Lane 47 is kept as 0 for a cycle that is not valid, since it is the
  // partner of the next cycle's lane 0 and of this cycle's boundary pair.
  always_ff @(posedge clk_d) begin
    if (eq_side[VALID]) begin
      last_lane <= y[LANES-1];
    end else begin
      last_lane <= '0;
    end
  end

  always_ff @(posedge clk_d) begin
    if (rst_d) begin
      side_q <= '0;
    end else begin
      side_q <= eq_side;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 2: lane 47 with lane 0 of the next cycle
  // ------------------------------------------------------------------------

  logic [7:0]   next_first;
  logic [8:0]   boundary_value;
  logic [2:0]   boundary_decision;
  logic [1:0]   held_number;
  logic [143:0] decided;

  assign held_number    = side_q[5:4];
  assign next_first     = eq_side[VALID] ? y[0] : 8'd0;
  assign boundary_value = 9'(signed'(last_lane)) + 9'(signed'(next_first));

  soft_quantizer u_boundary (
    .value      (boundary_value),
    .thresholds (bank_thresh[24*held_number +: 24]),
    .decision   (boundary_decision)
  );

  always_comb begin
    decided = in_cycle_q;
    if (side_q[RATE25] && bank_phase[held_number]) begin
      decided[3*(LANES-1) +: 3] = boundary_decision;
    end
  end

  // ------------------------------------------------------------------------
  // FEC port registers
  // ------------------------------------------------------------------------

  logic present;

  assign present = side_q[VALID] & ~rst_d;

  always_ff @(posedge clk_d) begin
    if (present) begin
      fec_soft <= decided;
    end else begin
      fec_soft <= '0;
    end
  end

  always_ff @(posedge clk_d) begin
    fec_valid  <= present;
    fec_sob    <= present & side_q[SOB];
    fec_eob    <= present & side_q[EOB];
    fec_rate25 <= present & side_q[RATE25];
  end

  for (genvar i = 0; i < LANES; i++) begin : g_hard
    assign fec_hard[i] = fec_soft[3*i+2];
  end

endmodule
