// ==========================================================================
// reset_sync.sv : reset synchronizer, asynchronous assert
// ==========================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset_out
);

  logic first_stage;
  logic second_stage;

  // Both stages preset while reset_n is low, so the output asserts with no
  // clock edge and releases on the second edge after reset_n rises.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage  <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage  <= 1'b0;
      second_stage <= first_stage;
    end
  end

  assign reset_out = second_stage;

endmodule
