// ==========================================================================
// desc_assembler.sv : descriptor framing and the next-descriptor register
// ==========================================================================

module desc_assembler (
  input  logic        clk_free,
  input  logic        rst_east,
  input  logic        mac_ready_ln,
  input  logic [31:0] desc_data,
  input  logic        desc_valid,
  output logic        desc_pop,
  input  logic        take,
  output logic        next_valid,
  output logic [16:0] next_length,
  output logic        next_rate25,
  output logic [5:0]  next_code,
  output logic [6:0]  next_tag,
  output logic [19:0] next_open_time,
  output logic [19:0] next_close_time,
  output logic [11:0] next_span,
  output logic        framing_drop
);

  // --------------------------------------------------------------------------
  // Word framing
  // --------------------------------------------------------------------------

  logic        first_held;
  logic [30:0] first_word;
  logic        word_first;
  logic        completing;
  logic        dropping;
  logic [19:0] start_time;
  logic [10:0] half_window;

  assign word_first = desc_data[31];

  // A second word waits in the FIFO while the next register is full.
  assign desc_pop   = desc_valid & mac_ready_ln & (word_first | ~first_held | ~next_valid);
  assign completing = desc_pop & ~word_first & first_held;
  assign dropping   = desc_pop & (word_first ? first_held : ~first_held);

  // A reset on the MAC side discards the half-assembled and queued
  // descriptors here as well as the words in the FIFO.
  always_ff @(posedge clk_free) begin
    if (rst_east | ~mac_ready_ln) begin
      first_held <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (desc_pop) begin
        first_held <= word_first;
      end

      if (completing) begin
        next_valid <= 1'b1;
      end else if (take) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_free) begin
    if (rst_east) begin
      framing_drop <= 1'b0;
    end else begin
      framing_drop <= dropping;
    end
  end

  always_ff @(posedge clk_free) begin
    if (desc_pop & word_first) begin
      first_word <= desc_data[30:0];
    end
  end

  // --------------------------------------------------------------------------
  // Assembled descriptor
  // --------------------------------------------------------------------------

  assign start_time  = desc_data[30:11];
  assign half_window = desc_data[10:0];

  always_ff @(posedge clk_free) begin
    if (completing) begin
      next_length     <= first_word[30:14];
      next_rate25     <= first_word[13];
      next_code       <= first_word[12:7];
      next_tag        <= first_word[6:0];
      next_open_time  <= start_time - {9'd0, half_window};
      next_close_time <= start_time + {9'd0, half_window};
      next_span       <= {half_window, 1'b0};
    end
  end

endmodule
