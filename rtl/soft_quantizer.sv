// ==========================================================================
// soft_quantizer.sv : hard decision and decision level of one sum
// ==========================================================================

module soft_quantizer (
  input  logic [8:0]  value,
  input  logic [23:0] thresholds,
  output logic [2:0]  decision
);

  // value is twice the sample in 50G and the pair sum in 25G, so halving
  // its magnitude compares it against t1, t2 and t3 in either mode
  logic [8:0] magnitude;
  logic [7:0] half;
  logic [1:0] level;

  assign magnitude = value[8] ? -value : value;
  assign half      = 8'(magnitude >> 1);

  always_comb begin
    if (half >= thresholds[23:16]) begin
      level = 2'd3;
    end else if (half >= thresholds[15:8]) begin
      level = 2'd2;
    end else if (half >= thresholds[7:0]) begin
      level = 2'd1;
    end else begin
      level = 2'd0;
    end
  end

  assign decision = {~value[8], level};

endmodule
