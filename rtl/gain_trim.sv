// ==========================================================================
// gain_trim.sv : main tap times the gain trim, two stages
// ==========================================================================

module gain_trim (
  input  logic       clk,
  input  logic [9:0] coef,
  input  logic [7:0] trim,
  output logic [9:0] trimmed
);

  localparam int WIDTH  = 18;
  localparam int DIGITS = 5;
  localparam int ROWS   = DIGITS + 1;

  // Rows are kept positive by flipping their sign bit, which adds 2^11 at
  // each row's weight; the sum of those offsets is removed here.
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'(-(2048 * 341));

  // ------------------------------------------------------------------------
  // Booth digits of the trim, which holds for the whole burst
  // ------------------------------------------------------------------------

  // The trim is unsigned: its low byte is encoded as a signed value and a
  // fifth digit of 0 or +1 adds back 256 when bit 7 is set.
  logic [11:0] encoded;
  logic [14:0] digits;

  booth_encoder #(
    .WIDTH (8)
  ) u_encode (
    .value  (trim),
    .digits (encoded)
  );

  always_ff @(posedge clk) begin
    digits <= {1'b0, 1'b0, trim[7], encoded};
  end

  // ------------------------------------------------------------------------
  // Stage 1: rows, counter levels and the carry out of the low six bits
  // ------------------------------------------------------------------------

  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [1:0][WIDTH-1:0]      reduced;
  logic [11:0]                high_sum_q;
  logic [11:0]                high_carry_q;
  logic                       low_carry_q;

  always_comb begin
    logic [11:0]      single;
    logic [11:0]      double;
    logic [11:0]      magnitude;
    logic [11:0]      selected;
    logic [WIDTH-1:0] row;
    single = {{2{coef[9]}}, coef};
    double = {single[10:0], 1'b0};
    for (int j = 0; j < DIGITS; j++) begin
      magnitude = ({12{digits[3*j]}} & single) | ({12{digits[3*j+1]}} & double);
      selected  = magnitude ^ {12{digits[3*j+2]}};
      row = WIDTH'({~selected[11], selected[10:0]}) << (2*j);
      if (j > 0) begin
        row[2*j-2] = digits[3*(j-1)+2];
      end
      rows[j] = row;
    end
    rows[ROWS-1] = OFFSET;
  end

  carry_save_tree #(
    .ROWS     (ROWS),
    .OUT_ROWS (2),
    .WIDTH    (WIDTH)
  ) u_tree (
    .rows    (rows),
    .reduced (reduced)
  );

  always_ff @(posedge clk) begin
    high_sum_q   <= reduced[0][17:6];
    high_carry_q <= reduced[1][17:6];
    low_carry_q  <= 1'(({1'b0, reduced[0][5:0]} + {1'b0, reduced[1][5:0]}) >> 6);
  end

  // ------------------------------------------------------------------------
  // Stage 2: add, scale by 2^-6 and saturate to 10 bits
  // ------------------------------------------------------------------------

  logic signed [11:0] scaled;

  assign scaled = signed'(high_sum_q + high_carry_q + 12'(low_carry_q));

  always_comb begin
    if (scaled > 12'sd511) begin
      trimmed = 10'h1FF;
    end else if (scaled < -12'sd512) begin
      trimmed = 10'h200;
    end else begin
      trimmed = scaled[9:0];
    end
  end

endmodule
