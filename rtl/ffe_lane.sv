// ==========================================================================
// ffe_lane.sv : one equalizer output, Booth products and tap sum
// ==========================================================================

module ffe_lane #(
  parameter int TAPS = 3
) (
  input  logic                 clk,
  input  logic [12*TAPS-1:0]   digits,
  input  logic [10*TAPS-1:0]   coef,
  output logic [7:0]           y
);

  // Rows left after a number of 3:2 counter levels
  function automatic int rows_after_levels(int count, int levels);
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  localparam int WIDTH       = 20;
  localparam int ROWS        = 4 * TAPS + 1;
  // Stage 1 takes three counter levels after the row selection
  localparam int STAGE1_ROWS = rows_after_levels(ROWS, 3);

  // Each Booth row is kept positive by flipping its sign bit, which adds
  // 2^11 at the row's weight; the sum of those offsets is removed here.
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'(-(2048 * 85 * TAPS));

  // ------------------------------------------------------------------------
  // Partial product rows
  // ------------------------------------------------------------------------

  logic [ROWS-1:0][WIDTH-1:0] rows;

  always_comb begin
    logic [11:0]      single;
    logic [11:0]      double;
    logic [11:0]      magnitude;
    logic [11:0]      selected;
    logic             one;
    logic             two;
    logic             negative;
    logic [WIDTH-1:0] row;
    logic [2:0]       last_negatives;
    last_negatives = '0;
    for (int k = 0; k < TAPS; k++) begin
      single = {{2{coef[10*k+9]}}, coef[10*k +: 10]};
      double = {single[10:0], 1'b0};
      for (int j = 0; j < 4; j++) begin
        one       = digits[12*k+3*j];
        two       = digits[12*k+3*j+1];
        negative  = digits[12*k+3*j+2];
        magnitude = ({12{one}} & single) | ({12{two}} & double);
        selected  = magnitude ^ {12{negative}};
        row       = WIDTH'({~selected[11], selected[10:0]}) << (2*j);
        // negation carry of the row below sits in this row's free bits
        if (j > 0) begin
          row[2*j-2] = digits[12*k+3*(j-1)+2];
        end
        rows[4*k+j] = row;
      end
      last_negatives = last_negatives + 3'(digits[12*k+11]);
    end
    rows[ROWS-1] = OFFSET | (WIDTH'(last_negatives) << 6);
  end

  // ------------------------------------------------------------------------
  // Stage 1: first counter levels
  // ------------------------------------------------------------------------

  logic [STAGE1_ROWS-1:0][WIDTH-1:0] stage1;
  logic [STAGE1_ROWS-1:0][WIDTH-1:0] stage1_q;

  carry_save_tree #(
    .ROWS     (ROWS),
    .OUT_ROWS (STAGE1_ROWS),
    .WIDTH    (WIDTH)
  ) u_stage1 (
    .rows    (rows),
    .reduced (stage1)
  );

  always_ff @(posedge clk) begin
    stage1_q <= stage1;
  end

  // ------------------------------------------------------------------------
  // Stage 2: carry-save pair and the carry out of the dropped low byte
  // ------------------------------------------------------------------------

  logic [1:0][WIDTH-1:0] stage2;
  logic [11:0]           high_sum_q;
  logic [11:0]           high_carry_q;
  logic                  low_carry_q;

  carry_save_tree #(
    .ROWS     (STAGE1_ROWS),
    .OUT_ROWS (2),
    .WIDTH    (WIDTH)
  ) u_stage2 (
    .rows    (stage1_q),
    .reduced (stage2)
  );

  always_ff @(posedge clk) begin
    high_sum_q   <= stage2[0][19:8];
    high_carry_q <= stage2[1][19:8];
    low_carry_q  <= 1'(({1'b0, stage2[0][7:0]} + {1'b0, stage2[1][7:0]}) >> 8);
  end

  // ------------------------------------------------------------------------
  // Stage 3: add, saturate to 8 bits
  // ------------------------------------------------------------------------

  logic signed [11:0] scaled;

  assign scaled = signed'(high_sum_q + high_carry_q + 12'(low_carry_q));

  always_ff @(posedge clk) begin
    if (scaled > 12'sd127) begin
      y <= 8'd127;
    end else if (scaled < -12'sd128) begin
      y <= 8'h80;
    end else begin
      y <= scaled[7:0];
    end
  end

endmodule
