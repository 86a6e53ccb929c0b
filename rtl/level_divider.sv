// ==========================================================================
// level_divider.sv : window level by normalised reciprocal
// ==========================================================================

module level_divider (
  input  logic               clk,
  input  logic signed [20:0] sum,
  input  logic [14:0]        count,
  output logic signed [8:0]  quotient,
  output logic               empty
);

  // ------------------------------------------------------------------------
  // Stage 1: normalise and look up the reciprocal
  // ------------------------------------------------------------------------

  // Reciprocal table floor(65536 / m) for m = 128 + index.
  logic [9:0] reciprocal_table [128];

  for (genvar index = 0; index < 128; index++) begin : g_reciprocal
    assign reciprocal_table[index] = 10'(65536 / (128 + index));
  end

  // leading one of the count
  logic [14:0] leading;
  logic [3:0]  shift;

  always_comb begin
    for (int b = 0; b < 15; b++) begin
      leading[b] = count[b] && (count >> (b + 1)) == '0;
    end
    shift = '0;
    for (int b = 0; b < 15; b++) begin
      shift |= leading[b] ? 4'(14 - b) : '0;
    end
  end

  // mantissa bits below the leading one
  logic [6:0] table_index;

  always_comb begin
    table_index = '0;
    for (int b = 0; b < 15; b++) begin
      table_index |= leading[b] ? 7'((count << (14 - b)) >> 7) : '0;
    end
  end

  // The sum is shifted left with the count, which turns the final shift by
  // e + 7 into a fixed shift by 21. The window mean is at most 32, so the
  // sum stays below 2^20 after the shift.
  logic signed [20:0] scaled_sum_next;

  assign scaled_sum_next = sum <<< shift;

  logic signed [20:0] scaled_sum;
  logic [9:0]         reciprocal;
  logic               empty_1;

  always_ff @(posedge clk) begin
    scaled_sum <= scaled_sum_next;
    reciprocal <= reciprocal_table[table_index];
    empty_1    <= (count == '0);
  end

  // ------------------------------------------------------------------------
  // Stage 2: radix-4 Booth rows reduced to two by carry-save adders
  // ------------------------------------------------------------------------

  localparam int WIDTH  = 31;
  localparam int DIGITS = 6;

  // Each 3:2 step returns {carry, sum} for three rows of WIDTH bits.
  function automatic logic [2*WIDTH-1:0] carry_save(input logic [WIDTH-1:0] a,
                                                    input logic [WIDTH-1:0] b,
                                                    input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] sum_bits;
    logic [WIDTH-1:0] carry_bits;
    sum_bits   = a ^ b ^ c;
    carry_bits = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry_bits, sum_bits};
  endfunction

  // radix-4 digits of the reciprocal
  logic [11:0]      digit_bits;
  logic [WIDTH-1:0] booth_row [DIGITS];
  logic [WIDTH-1:0] correction;

  assign digit_bits = {2'b00, reciprocal};

  // A negative digit adds the inverted row and a 1 at the digit's weight,
  // which the correction row collects.
  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic               below;
    logic               negative;
    logic               times_one;
    logic               times_two;
    logic signed [21:0] magnitude;

    if (j == 0) begin : g_first
      assign below = 1'b0;
    end else begin : g_next
      assign below = digit_bits[2*j-1];
    end

    assign negative  = digit_bits[2*j+1];
    assign times_one = digit_bits[2*j] ^ below;
    assign times_two = (digit_bits[2*j+1] && !digit_bits[2*j] && !below)
                       || (!digit_bits[2*j+1] && digit_bits[2*j] && below);

    assign magnitude = times_two ? 22'(scaled_sum) <<< 1
                     : times_one ? 22'(scaled_sum)
                     : '0;

    assign booth_row[j]      = (negative ? ~WIDTH'(magnitude) : WIDTH'(magnitude)) << (2 * j);
    assign correction[2*j]   = negative;
    assign correction[2*j+1] = 1'b0;
  end

  assign correction[WIDTH-1:2*DIGITS] = '0;

  // carry-save tree
  logic [2*WIDTH-1:0] rows_1a;
  logic [2*WIDTH-1:0] rows_1b;
  logic [2*WIDTH-1:0] rows_2;
  logic [2*WIDTH-1:0] rows_3;
  logic [2*WIDTH-1:0] rows_4;

  assign rows_1a = carry_save(booth_row[0], booth_row[1], booth_row[2]);
  assign rows_1b = carry_save(booth_row[3], booth_row[4], booth_row[5]);
  assign rows_2  = carry_save(rows_1a[WIDTH-1:0], rows_1a[2*WIDTH-1:WIDTH], rows_1b[WIDTH-1:0]);
  assign rows_3  = carry_save(rows_2[WIDTH-1:0], rows_2[2*WIDTH-1:WIDTH], rows_1b[2*WIDTH-1:WIDTH]);
  assign rows_4  = carry_save(rows_3[WIDTH-1:0], rows_3[2*WIDTH-1:WIDTH], correction);

  logic [WIDTH-1:0] product_sum;
  logic [WIDTH-1:0] product_carry;
  logic             empty_2;

  always_ff @(posedge clk) begin
    product_sum   <= rows_4[WIDTH-1:0];
    product_carry <= rows_4[2*WIDTH-1:WIDTH];
    empty_2       <= empty_1;
  end

  // ------------------------------------------------------------------------
  // Stage 3: full product, shifted by 21
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    quotient <= 9'((product_sum + product_carry) >> 21);
    empty    <= empty_2;
  end

endmodule
