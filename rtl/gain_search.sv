// ==========================================================================
// gain_search.sv : percentile search, VGA code and gain trim
// ==========================================================================

module gain_search (
  input  logic              clk_a,
  input  logic              capture,
  input  logic [12:0]       quantile,
  input  logic [4:0]        target,
  input  logic [5:0]        code,
  input  logic [30:0][12:0] counts,
  output logic [5:0]        vga,
  output logic [7:0]        trim
);

  // The window's Q, target and starting code are taken with its last cycle
  // and travel beside the counts, so back-to-back results never mix.

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------

  // round(40 log10 x), with DB2[0] = DB2[1] = 0
  function automatic logic [5:0] db2(input logic [4:0] x);
    case (x)
      5'd0:    return 6'd0;
      5'd1:    return 6'd0;
      5'd2:    return 6'd12;
      5'd3:    return 6'd19;
      5'd4:    return 6'd24;
      5'd5:    return 6'd28;
      5'd6:    return 6'd31;
      5'd7:    return 6'd34;
      5'd8:    return 6'd36;
      5'd9:    return 6'd38;
      5'd10:   return 6'd40;
      5'd11:   return 6'd42;
      5'd12:   return 6'd43;
      5'd13:   return 6'd45;
      5'd14:   return 6'd46;
      5'd15:   return 6'd47;
      5'd16:   return 6'd48;
      5'd17:   return 6'd49;
      5'd18:   return 6'd50;
      5'd19:   return 6'd51;
      5'd20:   return 6'd52;
      5'd21:   return 6'd53;
      5'd22:   return 6'd54;
      5'd23:   return 6'd54;
      5'd24:   return 6'd55;
      5'd25:   return 6'd56;
      5'd26:   return 6'd57;
      5'd27:   return 6'd57;
      5'd28:   return 6'd58;
      5'd29:   return 6'd58;
      5'd30:   return 6'd59;
      default: return 6'd60;
    endcase
  endfunction

  // round(64 * 10^(r/40)) for r = -16..15, indexed by r in two's complement
  function automatic logic [7:0] trim_table(input logic [4:0] r);
    case (r)
      5'b10000: return 8'd25;
      5'b10001: return 8'd27;
      5'b10010: return 8'd29;
      5'b10011: return 8'd30;
      5'b10100: return 8'd32;
      5'b10101: return 8'd34;
      5'b10110: return 8'd36;
      5'b10111: return 8'd38;
      5'b11000: return 8'd40;
      5'b11001: return 8'd43;
      5'b11010: return 8'd45;
      5'b11011: return 8'd48;
      5'b11100: return 8'd51;
      5'b11101: return 8'd54;
      5'b11110: return 8'd57;
      5'b11111: return 8'd60;
      5'b00000: return 8'd64;
      5'b00001: return 8'd68;
      5'b00010: return 8'd72;
      5'b00011: return 8'd76;
      5'b00100: return 8'd81;
      5'b00101: return 8'd85;
      5'b00110: return 8'd90;
      5'b00111: return 8'd96;
      5'b01000: return 8'd101;
      5'b01001: return 8'd107;
      5'b01010: return 8'd114;
      5'b01011: return 8'd121;
      5'b01100: return 8'd128;
      5'b01101: return 8'd135;
      5'b01110: return 8'd143;
      default:  return 8'd152;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Window context, aligned with the counts
  // --------------------------------------------------------------------------

  logic [12:0] quantile_held;
  logic [4:0]  target_held;
  logic [5:0]  code_held;
  logic [12:0] quantile_bin;
  logic [4:0]  target_bin;
  logic [5:0]  code_bin;
  logic [12:0] quantile_count;
  logic [4:0]  target_count;
  logic [5:0]  code_count;

  always_ff @(posedge clk_a) begin
    if (capture) begin
      quantile_held <= quantile;
      target_held   <= target;
      code_held     <= code;
    end
  end

  always_ff @(posedge clk_a) begin
    quantile_bin   <= quantile_held;
    target_bin     <= target_held;
    code_bin       <= code_held;
    quantile_count <= quantile_bin;
    target_count   <= target_bin;
    code_count     <= code_bin;
  end

  // --------------------------------------------------------------------------
  // Search stage 2: bins above Q
  // --------------------------------------------------------------------------

  logic [30:0] above;
  logic [4:0]  target_above;
  logic [5:0]  code_above;

  always_ff @(posedge clk_a) begin
    for (int b = 0; b < 31; b++) begin
      above[b] <= counts[b] > quantile_count;
    end
    target_above <= target_count;
    code_above   <= code_count;
  end

  // --------------------------------------------------------------------------
  // Search stage 3: smallest such bin
  // --------------------------------------------------------------------------

  // Bin 31 holds every peak, so it is selected when no lower bin is.
  logic [4:0] selected_next;
  logic [4:0] selected;
  logic [4:0] target_selected;
  logic [5:0] code_selected;

  always_comb begin
    selected_next = 5'd31;
    for (int b = 30; b >= 0; b--) begin
      if (above[b]) begin
        selected_next = 5'(b);
      end
    end
  end

  always_ff @(posedge clk_a) begin
    selected        <= selected_next;
    target_selected <= target_above;
    code_selected   <= code_above;
  end

  // --------------------------------------------------------------------------
  // Search stage 4: table look-ups
  // --------------------------------------------------------------------------

  logic [5:0] level_target;
  logic [5:0] level_selected;
  logic [5:0] code_level;

  always_ff @(posedge clk_a) begin
    level_target   <= db2(target_selected);
    level_selected <= db2(selected);
    code_level     <= code_selected;
  end

  // --------------------------------------------------------------------------
  // Search stage 5: unclamped code
  // --------------------------------------------------------------------------

  logic [7:0] unclamped;

  always_ff @(posedge clk_a) begin
    unclamped <= {2'b00, code_level} + {2'b00, level_target} - {2'b00, level_selected};
  end

  // --------------------------------------------------------------------------
  // Code stage 1: clamp to the VGA range
  // --------------------------------------------------------------------------

  logic [5:0] vga_clamped;
  logic [4:0] residue;

  always_ff @(posedge clk_a) begin
    if (unclamped[7]) begin
      vga_clamped <= 6'd0;
      residue     <= (unclamped < 8'hF0) ? 5'b10000 : unclamped[4:0];
    end else if (unclamped > 8'd63) begin
      vga_clamped <= 6'd63;
      residue     <= (unclamped > 8'd78) ? 5'b01111 : 5'(unclamped - 8'd63);
    end else begin
      vga_clamped <= unclamped[5:0];
      residue     <= 5'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Code stage 2: gain trim
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_a) begin
    vga  <= vga_clamped;
    trim <= trim_table(residue);
  end

endmodule
