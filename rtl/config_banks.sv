// ==========================================================================
// config_banks.sv : equalizer and slicer settings per burst number
// ==========================================================================

module config_banks #(
  parameter int FFE_TAPS = 3
) (
  input  logic         clk_free,
  input  logic         write,
  input  logic [1:0]   number,
  input  logic         cfg_lms_en,
  input  logic [3:0]   cfg_mu,
  input  logic [6:0]   cfg_tgt,
  input  logic [39:0]  cfg_coef,
  input  logic [23:0]  cfg_thresh,
  output logic [159:0] bank_coef,
  output logic [15:0]  bank_mu,
  output logic [27:0]  bank_tgt,
  output logic [3:0]   bank_lms_en,
  output logic [95:0]  bank_thresh
);

  // Written at arm for the burst number the burst will take. No reset: a
  // copy is always written before a burst of its number starts.
  for (genvar n = 0; n < 4; n++) begin : g_bank
    logic        selected;
    logic [3:0]  mu;
    logic [6:0]  tgt;
    logic        lms_en;
    logic [23:0] thresh;

    assign selected = write & (number == 2'(n));

    always_ff @(posedge clk_free) begin
      if (selected) begin
        mu     <= cfg_mu;
        tgt    <= cfg_tgt;
        lms_en <= cfg_lms_en;
        thresh <= cfg_thresh;
      end
    end

    assign bank_mu[n*4 +: 4]       = mu;
    assign bank_tgt[n*7 +: 7]      = tgt;
    assign bank_lms_en[n]          = lms_en;
    assign bank_thresh[n*24 +: 24] = thresh;

    // taps beyond FFE_TAPS hold no register
    for (genvar k = 0; k < 4; k++) begin : g_tap
      if (k < FFE_TAPS) begin : g_used
        logic [9:0] coefficient;

        always_ff @(posedge clk_free) begin
          if (selected) begin
            coefficient <= cfg_coef[k*10 +: 10];
          end
        end

        assign bank_coef[(n*4 + k)*10 +: 10] = coefficient;
      end else begin : g_unused
        assign bank_coef[(n*4 + k)*10 +: 10] = 10'd0;
      end
    end

  end

endmodule
