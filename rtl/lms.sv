// ==========================================================================
// lms.sv : LMS coefficient update, gain trim and broadcast
// ==========================================================================

module lms #(
  parameter int FFE_TAPS = 3
) (
  input  logic                    clk_c,
  input  logic                    rst_c,
  input  logic [7:0]              rst_side,
  input  logic [383:0]            eq_data,
  input  logic [7:0]              eq_side,
  input  logic [46+FFE_TAPS:0]    eq_sign,
  input  logic [159:0]            bank_coef,
  input  logic [15:0]             bank_mu,
  input  logic [27:0]             bank_tgt,
  input  logic [3:0]              bank_lms_en,
  input  logic [31:0]             bank_trim,
  output logic [10*FFE_TAPS-1:0]  coef_load
);

  localparam int MAIN  = (FFE_TAPS >= 3) ? 1 : 0;
  localparam int VALID = 0;
  localparam int SOB   = 1;
  localparam int MARK  = 6;

  function automatic logic [9:0] saturate10(logic signed [14:0] value);
    if (value > 15'sd511) begin
      return 10'h1FF;
    end else if (value < -15'sd512) begin
      return 10'h200;
    end else begin
      return value[9:0];
    end
  endfunction

  // ------------------------------------------------------------------------
  // Gradients
  // ------------------------------------------------------------------------

  logic [14*FFE_TAPS-1:0] gradient;
  logic [7:0]             gradient_side;

  lms_gradient #(
    .FFE_TAPS (FFE_TAPS)
  ) u_gradient (
    .clk           (clk_c),
    .rst           (rst_c),
    .eq_data       (eq_data),
    .eq_side       (eq_side),
    .eq_sign       (eq_sign),
    .bank_tgt      (bank_tgt),
    .gradient      (gradient),
    .gradient_side (gradient_side)
  );

  // ------------------------------------------------------------------------
  // Burst start and gain-trim marker at the unit input
  // ------------------------------------------------------------------------

  logic       start;
  logic       mark;
  logic [1:0] start_number;
  logic [1:0] burst_number;

  assign start        = rst_side[VALID] & rst_side[SOB];
  assign mark         = rst_side[VALID] & rst_side[MARK];
  assign start_number = rst_side[5:4];

  always_ff @(posedge clk_c) begin
    if (rst_c) begin
      burst_number <= '0;
    end else if (start) begin
      burst_number <= start_number;
    end
  end

  // ------------------------------------------------------------------------
  // Gradient step
  // ------------------------------------------------------------------------

  // Only gradients of the burst that owns the coefficients are applied.
  logic [1:0]  gradient_number;
  logic        step;
  logic [3:0]  mu;
  logic [13:0] delta   [FFE_TAPS];
  logic [9:0]  stepped [FFE_TAPS];
  logic [9:0]  state   [FFE_TAPS];
  logic [9:0]  initial_coef [FFE_TAPS];

  assign gradient_number = gradient_side[5:4];
  assign step = gradient_side[VALID] && gradient_number == burst_number && bank_lms_en[gradient_number];
  assign mu   = bank_mu[4*gradient_number +: 4];

  for (genvar k = 0; k < FFE_TAPS; k++) begin : g_step
    assign initial_coef[k] = bank_coef[10*(4*start_number+k) +: 10];
    assign delta[k]        = $signed(gradient[14*k +: 14]) >>> mu;
    assign stepped[k]      = saturate10(15'(signed'(state[k])) - 15'(signed'(delta[k])));
  end

  // ------------------------------------------------------------------------
  // Coefficient state and the first broadcast stage
  // ------------------------------------------------------------------------

  logic [9:0] broadcast [FFE_TAPS];

  always_ff @(posedge clk_c) begin
    for (int k = 0; k < FFE_TAPS; k++) begin
      if (start) begin
        state[k]     <= initial_coef[k];
        broadcast[k] <= initial_coef[k];
      end else begin
        if (step) begin
          state[k] <= stepped[k];
        end
        broadcast[k] <= state[k];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Gain trim of the main tap
  // ------------------------------------------------------------------------

  // The trimmed main tap takes three cycles from the state register, one
  // more than the broadcast stages, so the product goes straight into the
  // second broadcast stage and the main tap's later steps are taken there.
  logic [7:0]         trim;
  logic signed [13:0] trim_low;
  logic signed [13:0] trim_high;
  logic signed [17:0] trim_product;
  logic signed [14:0] trim_scaled;
  logic [9:0]         trimmed_coef;

  assign trim = bank_trim[8*burst_number +: 8];

  always_ff @(posedge clk_c) begin
    logic signed [13:0] low;
    logic signed [13:0] high;
    low  = '0;
    high = '0;
    for (int b = 0; b < 4; b++) begin
      if (trim[b]) begin
        low = low + (14'(signed'(state[MAIN])) <<< b);
      end
      if (trim[b+4]) begin
        high = high + (14'(signed'(state[MAIN])) <<< b);
      end
    end
    trim_low  <= low;
    trim_high <= high;
  end

  assign trim_product = 18'(trim_low) + (18'(trim_high) <<< 4);
  assign trim_scaled  = 15'(trim_product >>> 6);
  assign trimmed_coef = saturate10(trim_scaled);

  // ------------------------------------------------------------------------
  // Main-tap step after the trim, two cycles behind the state register
  // ------------------------------------------------------------------------

  logic        trimmed;
  logic [13:0] delta_delay [2];
  logic        step_delay  [2];
  logic [9:0]  main_coef;
  logic [9:0]  main_stepped;

  always_ff @(posedge clk_c) begin
    delta_delay[0] <= delta[MAIN];
    delta_delay[1] <= delta_delay[0];
  end

  always_ff @(posedge clk_c) begin
    if (rst_c) begin
      step_delay[0] <= 1'b0;
      step_delay[1] <= 1'b0;
      trimmed       <= 1'b0;
    end else begin
      step_delay[0] <= step;
      step_delay[1] <= step_delay[0];
      if (start) begin
        trimmed <= 1'b0;
      end else if (mark) begin
        trimmed <= 1'b1;
      end
    end
  end

  assign main_stepped = saturate10(15'(signed'(main_coef)) - 15'(signed'(delta_delay[1])));

  // ------------------------------------------------------------------------
  // Input of the second broadcast stage
  // ------------------------------------------------------------------------

  // The FFE holds one copy of the second stage per lane group; main_coef is
  // this unit's own copy of the main tap, kept apart so that its step loop
  // stays local.
  always_comb begin
    for (int k = 0; k < FFE_TAPS; k++) begin
      if (start) begin
        coef_load[10*k +: 10] = initial_coef[k];
      end else if (k != MAIN) begin
        coef_load[10*k +: 10] = broadcast[k];
      end else if (mark) begin
        coef_load[10*k +: 10] = trimmed_coef;
      end else if (!trimmed) begin
        coef_load[10*k +: 10] = broadcast[k];
      end else if (step_delay[1]) begin
        coef_load[10*k +: 10] = main_stepped;
      end else begin
        coef_load[10*k +: 10] = main_coef;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk_c) begin
    main_coef <= coef_load[10*MAIN +: 10];
  end

endmodule
