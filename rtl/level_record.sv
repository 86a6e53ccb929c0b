// ==========================================================================
// level_record.sv : settled-sample sums and counts per cycle
// ==========================================================================

module level_record (
  input  logic               clk,
  input  logic               rst,
  input  logic [287:0]       in_data,
  input  logic [7:0]         in_side,
  output logic [10:0]        high_sum,
  output logic [5:0]         high_count,
  output logic signed [11:0] low_sum,
  output logic [5:0]         low_count,
  output logic [7:0]         record_side
);

  localparam int VALID  = 0;
  localparam int SOB    = 1;
  localparam int EOB    = 2;
  localparam int RATE25 = 3;

  localparam int LANES       = 48;
  localparam int EARLY_LANES = 46;
  localparam int GROUPS      = 16;
  localparam int QUADS       = 4;

  // ------------------------------------------------------------------------
  // Stage 1: lanes 0 to 45 in the cycle the samples arrive
  // ------------------------------------------------------------------------

  logic [LANES-1:0] in_sign;
  logic [23:0]      edge_lane;
  logic [7:0]       edge_side;
  logic [49:0]      early_sign;
  logic             previous_same;

  // sign bits
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      in_sign[i] = in_data[6*i+5];
    end
  end

  // Bit j+2 holds the sign of lane j, and bits 0 and 1 those of lanes 46
  // and 47 of the previous cycle, which is in the same burst unless this
  // cycle starts one.
  assign early_sign    = {in_sign, edge_lane[23], edge_lane[17]};
  assign previous_same = !in_side[SOB];

  // settled lanes
  logic [EARLY_LANES-1:0] early_high;
  logic [EARLY_LANES-1:0] early_low;

  always_comb begin
    logic match_near;
    logic match_far;
    logic settled;
    for (int i = 0; i < EARLY_LANES; i++) begin
      match_near = (early_sign[i+1] == early_sign[i+2]) && (early_sign[i+2] == early_sign[i+3])
                   && (i >= 1 || previous_same);
      match_far  = (early_sign[i] == early_sign[i+2]) && (early_sign[i+2] == early_sign[i+4])
                   && (i >= 2 || previous_same);
      settled    = in_side[VALID] && (in_side[RATE25] ? match_far : match_near);
      early_high[i] = settled && !in_sign[i];
      early_low[i]  = settled && in_sign[i];
    end
  end

  // sums of three lanes
  logic [GROUPS-1:0][6:0] group_high_sum_next;
  logic [GROUPS-1:0][1:0] group_high_count_next;
  logic [GROUPS-1:0][7:0] group_low_sum_next;
  logic [GROUPS-1:0][1:0] group_low_count_next;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_high_sum_next[g]   = '0;
      group_high_count_next[g] = '0;
      group_low_sum_next[g]    = '0;
      group_low_count_next[g]  = '0;
      for (int k = 0; k < 3; k++) begin
        if (3 * g + k < EARLY_LANES) begin
          if (early_high[3*g+k]) begin
            group_high_sum_next[g]   += 7'(in_data[6*(3*g+k) +: 5]);
            group_high_count_next[g] += 2'd1;
          end
          if (early_low[3*g+k]) begin
            group_low_sum_next[g]    += 8'(signed'(in_data[6*(3*g+k) +: 6]));
            group_low_count_next[g]  += 2'd1;
          end
        end
      end
    end
  end

  logic [GROUPS-1:0][6:0] group_high_sum;
  logic [GROUPS-1:0][1:0] group_high_count;
  logic [GROUPS-1:0][7:0] group_low_sum;
  logic [GROUPS-1:0][1:0] group_low_count;

  always_ff @(posedge clk) begin
    group_high_sum   <= group_high_sum_next;
    group_high_count <= group_high_count_next;
    group_low_sum    <= group_low_sum_next;
    group_low_count  <= group_low_count_next;
  end

  // Edge lanes are cleared in idle cycles. This also keeps synthesis from
  // merging them with the delay line's staging flops, which sit at the SRAMs.
  always_ff @(posedge clk) begin
    edge_lane <= in_side[VALID] ? in_data[287:264] : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      edge_side <= '0;
    end else begin
      edge_side <= in_side;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 2: sums of four groups, and lanes 46 and 47 with the next cycle
  // ------------------------------------------------------------------------

  // sums of four groups
  logic [QUADS-1:0][8:0] quad_high_sum_next;
  logic [QUADS-1:0][3:0] quad_high_count_next;
  logic [QUADS-1:0][9:0] quad_low_sum_next;
  logic [QUADS-1:0][3:0] quad_low_count_next;

  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      quad_high_sum_next[q]   = '0;
      quad_high_count_next[q] = '0;
      quad_low_sum_next[q]    = '0;
      quad_low_count_next[q]  = '0;
      for (int k = 0; k < 4; k++) begin
        quad_high_sum_next[q]   += 9'(group_high_sum[4*q+k]);
        quad_high_count_next[q] += 4'(group_high_count[4*q+k]);
        quad_low_sum_next[q]    += 10'(signed'(group_low_sum[4*q+k]));
        quad_low_count_next[q]  += 4'(group_low_count[4*q+k]);
      end
    end
  end

  // lanes 46 and 47
  logic       next_same;
  logic [1:0] late_high;
  logic [1:0] late_low;

  assign next_same = !edge_side[EOB];

  always_comb begin
    logic settled_46;
    logic settled_47;
    logic sign_44;
    logic sign_45;
    logic sign_46;
    logic sign_47;
    sign_44 = edge_lane[5];
    sign_45 = edge_lane[11];
    sign_46 = edge_lane[17];
    sign_47 = edge_lane[23];
    if (edge_side[RATE25]) begin
      settled_46 = (sign_44 == sign_46) && (sign_46 == in_sign[0]) && next_same;
      settled_47 = (sign_45 == sign_47) && (sign_47 == in_sign[1]) && next_same;
    end else begin
      settled_46 = (sign_45 == sign_46) && (sign_46 == sign_47);
      settled_47 = (sign_46 == sign_47) && (sign_47 == in_sign[0]) && next_same;
    end
    late_high[0] = edge_side[VALID] && settled_46 && !sign_46;
    late_low[0]  = edge_side[VALID] && settled_46 && sign_46;
    late_high[1] = edge_side[VALID] && settled_47 && !sign_47;
    late_low[1]  = edge_side[VALID] && settled_47 && sign_47;
  end

  logic [5:0]        pair_high_sum_next;
  logic [1:0]        pair_high_count_next;
  logic signed [6:0] pair_low_sum_next;
  logic [1:0]        pair_low_count_next;

  always_comb begin
    pair_high_sum_next   = '0;
    pair_high_count_next = '0;
    pair_low_sum_next    = '0;
    pair_low_count_next  = '0;
    for (int k = 0; k < 2; k++) begin
      if (late_high[k]) begin
        pair_high_sum_next   += 6'(edge_lane[6*(2+k) +: 5]);
        pair_high_count_next += 2'd1;
      end
      if (late_low[k]) begin
        pair_low_sum_next    += 7'(signed'(edge_lane[6*(2+k) +: 6]));
        pair_low_count_next  += 2'd1;
      end
    end
  end

  logic [QUADS-1:0][8:0] quad_high_sum;
  logic [QUADS-1:0][3:0] quad_high_count;
  logic [QUADS-1:0][9:0] quad_low_sum;
  logic [QUADS-1:0][3:0] quad_low_count;
  logic [5:0]            pair_high_sum;
  logic [1:0]            pair_high_count;
  logic signed [6:0]     pair_low_sum;
  logic [1:0]            pair_low_count;
  logic [7:0]            pair_side;

  always_ff @(posedge clk) begin
    quad_high_sum   <= quad_high_sum_next;
    quad_high_count <= quad_high_count_next;
    quad_low_sum    <= quad_low_sum_next;
    quad_low_count  <= quad_low_count_next;
    pair_high_sum   <= pair_high_sum_next;
    pair_high_count <= pair_high_count_next;
    pair_low_sum    <= pair_low_sum_next;
    pair_low_count  <= pair_low_count_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_side <= '0;
    end else begin
      pair_side <= edge_side;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 3: record
  // ------------------------------------------------------------------------

  logic [10:0]        high_sum_next;
  logic [5:0]         high_count_next;
  logic signed [11:0] low_sum_next;
  logic [5:0]         low_count_next;

  always_comb begin
    high_sum_next   = 11'(pair_high_sum);
    high_count_next = 6'(pair_high_count);
    low_sum_next    = 12'(pair_low_sum);
    low_count_next  = 6'(pair_low_count);
    for (int q = 0; q < QUADS; q++) begin
      high_sum_next   += 11'(quad_high_sum[q]);
      high_count_next += 6'(quad_high_count[q]);
      low_sum_next    += 12'(signed'(quad_low_sum[q]));
      low_count_next  += 6'(quad_low_count[q]);
    end
  end

  always_ff @(posedge clk) begin
    high_sum   <= high_sum_next;
    high_count <= high_count_next;
    low_sum    <= low_sum_next;
    low_count  <= low_count_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_side <= '0;
    end else begin
      record_side <= pair_side;
    end
  end

endmodule
