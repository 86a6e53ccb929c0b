// ==========================================================================
// clock_mux.sv : static-select clock mux from kit cells
// ==========================================================================

module clock_mux (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no mux cell. The select only changes with both clocks
  // stopped, so an AND-OR cell is glitch free here.
  INVx1_ASAP7_75t_R u_select_inv (
    .Y (select_n),
    .A (select)
  );

  AO22x2_ASAP7_75t_R u_clock_ao (
    .Y  (clk_out),
    .A1 (clk_0),
    .A2 (select_n),
    .B1 (clk_1),
    .B2 (select)
  );

endmodule
