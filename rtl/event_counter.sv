// ==========================================================================
// event_counter.sv : 32-bit event counter, wrapping or saturating
// ==========================================================================

module event_counter #(
  parameter bit SATURATE = 1'b0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic        count,
  output logic [31:0] value
);

  // The carry into the upper half comes from a flag that the lower half is
  // all ones, kept in step with it, so no stage holds a 32-bit carry.
  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;
  logic        full;
  logic        step;

  assign full = low_full & (high == 16'hFFFF);
  assign step = count & ~(SATURATE & full);

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      low      <= 16'd0;
      high     <= 16'd0;
      low_full <= 1'b0;
    end else if (step) begin
      low      <= low + 16'd1;
      low_full <= low == 16'hFFFE;
      if (low_full) begin
        high <= high + 16'd1;
      end
    end
  end

  assign value = {high, low};

endmodule
