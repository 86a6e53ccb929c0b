// ==========================================================================
// booth_encoder.sv : radix-4 Booth digits of a two's complement value
// ==========================================================================

module booth_encoder #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0]       value,
  output logic [3*WIDTH/2-1:0]   digits
);

  // Digit j takes bits 2j+1, 2j and 2j-1 and is packed as {negative, two, one}
  always_comb begin
    logic upper;
    logic middle;
    logic lower;
    for (int j = 0; j < WIDTH / 2; j++) begin
      upper  = value[2*j+1];
      middle = value[2*j];
      lower  = (j == 0) ? 1'b0 : value[2*j-1];
      digits[3*j]   = middle ^ lower;
      digits[3*j+1] = (upper & ~middle & ~lower) | (~upper & middle & lower);
      digits[3*j+2] = upper;
    end
  end

endmodule
