// ==========================================================================
// wander_restore.sv : wander estimator, delay line and restore
// ==========================================================================

module wander_restore (
  input  logic         clk_b,
  input  logic         clk_c,
  input  logic         rst_b,
  input  logic         rst_c,
  input  logic [287:0] ing_data,
  input  logic [7:0]   ing_side,
  output logic [383:0] rst_data,
  output logic [7:0]   rst_side
);

  logic [23:0]  set_estimate;
  logic [5:0]   set_burst;
  logic [2:0]   set_active;
  logic [287:0] delayed_data;
  logic [7:0]   delayed_side;

  // region B
  wander u_wander (
    .clk          (clk_b),
    .rst          (rst_b),
    .in_data      (ing_data),
    .in_side      (ing_side),
    .set_estimate (set_estimate),
    .set_burst    (set_burst),
    .set_active   (set_active)
  );

  delay_line u_delay_line (
    .clk      (clk_b),
    .rst      (rst_b),
    .in_data  (ing_data),
    .in_side  (ing_side),
    .out_data (delayed_data),
    .out_side (delayed_side)
  );

  // region C
  restore u_restore (
    .clk          (clk_c),
    .rst          (rst_c),
    .sample_data  (delayed_data),
    .sample_side  (delayed_side),
    .set_estimate (set_estimate),
    .set_burst    (set_burst),
    .set_active   (set_active),
    .rst_data     (rst_data),
    .rst_side     (rst_side)
  );

endmodule
