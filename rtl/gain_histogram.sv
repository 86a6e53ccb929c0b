// ==========================================================================
// gain_histogram.sv : group peaks and cumulative peak histogram
// ==========================================================================

module gain_histogram (
  input  logic              clk_a,
  input  logic              rst_a,
  input  logic [287:0]      sample_data,
  input  logic              count_enable,
  input  logic              count_restart,
  output logic [30:0][12:0] counts
);

  // counts[b] is the number of window peaks at or below bin b. The
  // percentile search needs these sums, so they are kept instead of the
  // bins themselves. Bin 31 would always hold N and is left out.

  function automatic logic [4:0] clipped_magnitude(input logic [5:0] sample);
    logic [5:0] magnitude;
    magnitude = sample[5] ? 6'(-sample) : sample;
    return magnitude[5] ? 5'd31 : magnitude[4:0];
  endfunction

  function automatic logic [4:0] larger(input logic [4:0] a, input logic [4:0] b);
    return (a > b) ? a : b;
  endfunction

  // --------------------------------------------------------------------------
  // Peak stage 1: magnitudes, maximum of two
  // --------------------------------------------------------------------------

  logic [23:0][4:0] pair_peak_next;
  logic [23:0][4:0] pair_peak;

  always_comb begin
    for (int p = 0; p < 24; p++) begin
      pair_peak_next[p] = larger(clipped_magnitude(sample_data[12*p +: 6]),
                                 clipped_magnitude(sample_data[12*p + 6 +: 6]));
    end
  end

  always_ff @(posedge clk_a) begin
    pair_peak <= pair_peak_next;
  end

  // --------------------------------------------------------------------------
  // Peak stage 2: group peaks
  // --------------------------------------------------------------------------

  logic [5:0][4:0] group_peak;
  logic            peak_enable;
  logic            peak_restart;

  always_ff @(posedge clk_a) begin
    for (int g = 0; g < 6; g++) begin
      group_peak[g] <= larger(larger(pair_peak[4*g], pair_peak[4*g + 1]),
                              larger(pair_peak[4*g + 2], pair_peak[4*g + 3]));
    end
  end

  always_ff @(posedge clk_a) begin
    if (rst_a) begin
      peak_enable  <= 1'b0;
      peak_restart <= 1'b0;
    end else begin
      peak_enable  <= count_enable;
      peak_restart <= count_restart;
    end
  end

  // --------------------------------------------------------------------------
  // Bin stage: peaks at or below each bin
  // --------------------------------------------------------------------------

  logic [30:0][2:0] increment_next;
  logic [30:0][2:0] increment;
  logic             bin_enable;
  logic             bin_restart;

  for (genvar b = 0; b < 31; b++) begin : g_bin
    logic [5:0] at_or_below;

    for (genvar g = 0; g < 6; g++) begin : g_group
      assign at_or_below[g] = group_peak[g] <= 5'(b);
    end

    assign increment_next[b] = ({2'b00, at_or_below[0]} + {2'b00, at_or_below[1]} + {2'b00, at_or_below[2]})
                             + ({2'b00, at_or_below[3]} + {2'b00, at_or_below[4]} + {2'b00, at_or_below[5]});
  end

  always_ff @(posedge clk_a) begin
    increment <= increment_next;
  end

  always_ff @(posedge clk_a) begin
    if (rst_a) begin
      bin_enable  <= 1'b0;
      bin_restart <= 1'b0;
    end else begin
      bin_enable  <= peak_enable;
      bin_restart <= peak_restart;
    end
  end

  // --------------------------------------------------------------------------
  // Cumulative counts
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_a) begin
    if (bin_enable) begin
      for (int b = 0; b < 31; b++) begin
        counts[b] <= (bin_restart ? 13'd0 : counts[b]) + {10'd0, increment[b]};
      end
    end
  end

endmodule
