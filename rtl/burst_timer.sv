// ==========================================================================
// burst_timer.sv : line time, descriptor head, arming and region enables
// ==========================================================================

module burst_timer #(
  parameter int FFE_TAPS        = 3,
  parameter int SYNC_RISE_DELAY = 1,
  parameter int DRAIN_A         = 48,
  parameter int DRAIN_B         = 320,
  parameter int DRAIN_C         = 400,
  parameter int DRAIN_D         = 400
) (
  input  logic         clk_free,
  input  logic         rst_east,
  input  logic         cfg_sync_rise,

  input  logic [31:0]  desc_data,
  input  logic         desc_valid,
  output logic         desc_pop,
  output logic [31:0]  status_data,
  output logic         status_push,
  input  logic         status_room,
  input  logic         status_drop,
  input  logic         mac_ready_ln,

  input  logic [9:0]   cfg_window,
  input  logic [7:0]   cfg_percentile,
  input  logic [4:0]   cfg_target,
  input  logic [5:0]   cfg_afe_delay,
  input  logic         cfg_lms_en,
  input  logic [3:0]   cfg_mu,
  input  logic [6:0]   cfg_tgt,
  input  logic [39:0]  cfg_coef,
  input  logic [23:0]  cfg_thresh,
  input  logic         nodesc_clear,

  output logic [31:0]  stat_burst_count,
  output logic [31:0]  stat_nodesc_count,
  output logic [31:0]  stat_noburst_count,
  output logic [31:0]  stat_status_drop,
  output logic [31:0]  stat_desc_drop,
  output logic [16:0]  stat_last_gain,

  output logic [3:0]   region_enable,

  output logic         offer_valid,
  output logic         offer_id,
  output logic         offer_window_open,
  output logic         offer_window_last,
  output logic [16:0]  offer_length,
  output logic         offer_rate25,
  output logic [5:0]   offer_code,
  output logic [9:0]   offer_gain_window,
  output logic [7:0]   offer_percentile,
  output logic [4:0]   offer_target,
  output logic [5:0]   offer_afe_delay,
  output logic         arm_toggle,
  output logic [5:0]   arm_code,
  output logic [1:0]   arm_number,

  input  logic         burst_start,
  input  logic         burst_end,
  input  logic         nodesc_sample,
  input  logic         gain_done,
  input  logic [5:0]   gain_vga,
  input  logic [7:0]   gain_trim,
  input  logic         phase_done,
  input  logic         phase_value,

  output logic         copy_lms_en,
  output logic [3:0]   copy_mu,
  output logic [6:0]   copy_tgt,
  output logic [39:0]  copy_coef,
  output logic [23:0]  copy_thresh
);

  // Timing reference: the time checks made in a cycle refer to the port
  // cycle that follows it, the one the ingress judges two cycles later with
  // this cycle's offer. Events from the ingress arrive three cycles (start)
  // and four cycles (end) after their port cycle.

  // --------------------------------------------------------------------------
  // Line time
  // --------------------------------------------------------------------------

  // line_time runs two cycles ahead of the current port cycle. It has no
  // reset: only cfg_sync sets it.
  logic [19:0] line_time;

  always_ff @(posedge clk_free) begin
    if (cfg_sync_rise) begin
      line_time <= 20'(SYNC_RISE_DELAY + 3);
    end else begin
      line_time <= line_time + 20'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Ingress events
  // --------------------------------------------------------------------------

  logic       start_event;
  logic       end_event;
  logic       nodesc_event;
  logic       result_event;
  logic       phase_event;
  logic [5:0] result_vga;
  logic [7:0] result_trim;
  logic       phase_bit;

  always_ff @(posedge clk_free) begin
    if (rst_east) begin
      start_event  <= 1'b0;
      end_event    <= 1'b0;
      nodesc_event <= 1'b0;
      result_event <= 1'b0;
      phase_event  <= 1'b0;
    end else begin
      start_event  <= burst_start;
      end_event    <= burst_end;
      nodesc_event <= nodesc_sample;
      result_event <= gain_done;
      phase_event  <= phase_done;
    end
  end

  always_ff @(posedge clk_free) begin
    result_vga  <= gain_vga;
    result_trim <= gain_trim;
    phase_bit   <= phase_value;
  end

  // --------------------------------------------------------------------------
  // Descriptor assembly
  // --------------------------------------------------------------------------

  logic        next_valid;
  logic [16:0] next_length;
  logic        next_rate25;
  logic [5:0]  next_code;
  logic [6:0]  next_tag;
  logic [19:0] next_open_time;
  logic [19:0] next_close_time;
  logic [11:0] next_span;
  logic        framing_drop;
  logic        head_load;

  desc_assembler u_assembler (
    .clk_free        (clk_free),
    .rst_east        (rst_east),
    .mac_ready_ln    (mac_ready_ln),
    .desc_data       (desc_data),
    .desc_valid      (desc_valid),
    .desc_pop        (desc_pop),
    .take            (head_load),
    .next_valid      (next_valid),
    .next_length     (next_length),
    .next_rate25     (next_rate25),
    .next_code       (next_code),
    .next_tag        (next_tag),
    .next_open_time  (next_open_time),
    .next_close_time (next_close_time),
    .next_span       (next_span),
    .framing_drop    (framing_drop)
  );

  // --------------------------------------------------------------------------
  // Head descriptor
  // --------------------------------------------------------------------------

  logic        head_valid;
  logic        head_id;
  logic        head_armed;
  logic [16:0] head_length;
  logic        head_rate25;
  logic [5:0]  head_code;
  logic [6:0]  head_tag;
  logic [19:0] head_open_time;
  logic [19:0] head_close_time;
  logic [11:0] head_span;
  logic [9:0]  head_window;
  logic [7:0]  head_percentile;
  logic [4:0]  head_target;
  logic [5:0]  head_afe_delay;

  always_ff @(posedge clk_free) begin
    if (head_load) begin
      head_length     <= next_length;
      head_rate25     <= next_rate25;
      head_code       <= next_code;
      head_tag        <= next_tag;
      head_open_time  <= next_open_time;
      head_close_time <= next_close_time;
      head_span       <= next_span;
    end
  end

  // The gain settings follow the registers until the head is armed, so a
  // burst that starts before the arm has reached the timer still gets the
  // values of its arm cycle.
  always_ff @(posedge clk_free) begin
    if (~head_armed) begin
      head_window     <= cfg_window;
      head_percentile <= cfg_percentile;
      head_target     <= cfg_target;
      head_afe_delay  <= cfg_afe_delay;
    end
  end

  // --------------------------------------------------------------------------
  // Time checks
  // --------------------------------------------------------------------------

  // Differences to the head's times, for the port cycle after this one. A
  // head loaded in this cycle is timed from its descriptor, so its checks
  // start in the next cycle.
  logic [19:0] timed_open_time;
  logic [19:0] timed_close_time;
  logic [19:0] since_open;
  logic [19:0] since_close;
  logic        times_valid;
  logic        window_open;
  logic        window_last;
  logic        arm_reached;
  logic        close_reached;
  logic        retire_reached;

  assign timed_open_time  = head_load ? next_open_time : head_open_time;
  assign timed_close_time = head_load ? next_close_time : head_close_time;

  always_ff @(posedge clk_free) begin
    since_open  <= line_time - timed_open_time;
    since_close <= line_time - timed_close_time;
  end

  always_ff @(posedge clk_free) begin
    if (rst_east) begin
      times_valid <= 1'b0;
    end else begin
      times_valid <= ~cfg_sync_rise;
    end
  end

  // (T - (S - W)) mod 2^20 <= 2W
  assign window_open = (since_open[19:12] == 8'd0) & (since_open[11:0] <= head_span);
  assign window_last = since_close == 20'd0;

  // X is reached when bit 19 of T - X is 0; these forms avoid a second
  // subtraction for X = S - W - 4.
  assign arm_reached    = since_open[19] == (&since_open[18:2]);
  assign close_reached  = ~since_close[19];
  assign retire_reached = ~since_close[19] & (since_close[18:0] >= 19'd7);

  // --------------------------------------------------------------------------
  // Arming, acceptance and retirement
  // --------------------------------------------------------------------------

  logic       busy;
  logic       head_check;
  logic       head_waited;
  logic       head_behind;
  logic       head_vacated;
  logic       chain_retire;
  logic       end_passed;
  logic       timed;
  logic       queue_room;
  logic       expire;
  logic       retire_expired;
  logic       retire_late;
  logic       retire;
  logic       arm_timed;
  logic       arming;
  logic       discard;
  logic       advance;
  logic       offer_now;
  logic [1:0] burst_number;

  assign timed   = head_valid & times_valid;
  assign discard = ~mac_ready_ln;

  // Seen from this cycle c, a running burst whose end has not arrived ends
  // in port cycle c - 3 or later, and one whose end event is here ended in
  // c - 4. A waiting head whose S + W is reached in the cycle after that end
  // can never start.
  assign end_passed = busy & ~since_close[19] & (since_close[18:0] >= (end_event ? 19'd4 : 19'd3));

  // A head that arrives after its S + W, or in the cycle T = S + W, is
  // retired at once; one that arrives while a burst runs is checked for its
  // arrival cycle as well, since the end it waits for may already be past.
  // A descriptor that waited behind heads retired at once behind a burst
  // became the head before its S + W: it is retired at once only when its
  // S + W lies before the first cycle in which it is offered, and it may
  // start in that cycle when it is the window's last. One still being
  // assembled at such a retirement is loaded into the empty head in the
  // next cycle, and counts as waiting as well. A head behind a time-out, or
  // behind heads retired at once that no burst's end started, is judged by
  // the rule for T = S + W. A head queued behind a burst
  // becomes head in the port cycle after the burst's end, and it is retired
  // while the burst runs as soon as that is certain.
  assign expire = timed & ~start_event &
                  ((head_check & close_reached & ~(head_waited & window_last)) | end_passed);

  // S + W + 8 is reached in the next port cycle, and the next head is
  // offered for the cycle after it.
  assign retire_expired = expire & queue_room;
  assign retire_late    = timed & head_armed & ~busy & ~start_event & retire_reached & queue_room;
  assign retire         = retire_expired | retire_late;

  // A retirement at once of a head queued behind a burst (loaded while it
  // ran or in its start, or behind such a retirement): the descriptor behind
  // it waited.
  assign chain_retire = retire_expired & (busy | head_behind);

  // A head started before the timer saw the previous burst's end is armed
  // with its start.
  assign arm_timed = timed & ~head_armed & ~busy & ~start_event & ~expire & arm_reached;
  assign arming    = arm_timed | (start_event & ~head_armed);

  assign advance   = start_event | retire | discard;
  assign head_load = next_valid & ~discard & (advance | ~head_valid);

  // While a burst runs the waiting head is offered as well, so that it can
  // start in the cycle after the burst's end.
  assign offer_now = timed & ~advance & ~expire & (head_armed | arm_timed | busy);

  always_ff @(posedge clk_free) begin
    if (rst_east) begin
      head_valid   <= 1'b0;
      head_id      <= 1'b0;
      head_armed   <= 1'b0;
      head_check   <= 1'b0;
      head_waited  <= 1'b0;
      head_behind  <= 1'b0;
      head_vacated <= 1'b0;
      busy         <= 1'b0;
      burst_number <= 2'd0;
    end else begin
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (advance) begin
        head_valid <= 1'b0;
      end

      if (head_load) begin
        head_id <= ~head_id;
      end

      if (head_load) begin
        head_armed <= 1'b0;
      end else if (arming) begin
        head_armed <= 1'b1;
      end

      // a check waits for the head's times, and an expiry that a full status
      // queue held back is made again, S + W staying reached
      if (head_load) begin
        head_check  <= ~start_event;
        head_waited <= chain_retire | head_vacated;
        head_behind <= busy | start_event | chain_retire | head_vacated;
      end else begin
        head_check <= (head_check & ~timed) | (expire & ~queue_room);
      end

      head_vacated <= chain_retire & ~head_load;

      busy <= start_event | (busy & ~end_event);

      if (start_event) begin
        burst_number <= burst_number + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Offer to the ingress
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_free) begin
    if (rst_east) begin
      offer_valid       <= 1'b0;
      offer_window_open <= 1'b0;
      offer_window_last <= 1'b0;
      arm_toggle        <= 1'b0;
    end else begin
      offer_valid       <= offer_now;
      offer_window_open <= offer_now & window_open;
      offer_window_last <= offer_now & window_last;
      if (arming) begin
        arm_toggle <= ~arm_toggle;
      end
    end
  end

  always_ff @(posedge clk_free) begin
    if (arming) begin
      arm_code   <= head_code;
      arm_number <= burst_number;
    end
  end

  assign offer_id          = head_id;
  assign offer_length      = head_length;
  assign offer_rate25      = head_rate25;
  assign offer_code        = head_code;
  assign offer_gain_window = head_window;
  assign offer_percentile  = head_percentile;
  assign offer_target      = head_target;
  assign offer_afe_delay   = head_afe_delay;

  // --------------------------------------------------------------------------
  // Configuration copy
  // --------------------------------------------------------------------------

  config_copy #(
    .FFE_TAPS (FFE_TAPS)
  ) u_copy (
    .clk_free    (clk_free),
    .arm         (arming),
    .start       (start_event),
    .cfg_lms_en  (cfg_lms_en),
    .cfg_mu      (cfg_mu),
    .cfg_tgt     (cfg_tgt),
    .cfg_coef    (cfg_coef),
    .cfg_thresh  (cfg_thresh),
    .copy_lms_en (copy_lms_en),
    .copy_mu     (copy_mu),
    .copy_tgt    (copy_tgt),
    .copy_coef   (copy_coef),
    .copy_thresh (copy_thresh)
  );

  // --------------------------------------------------------------------------
  // Status words and counters
  // --------------------------------------------------------------------------

  logic [7:0] start_gap;
  logic       short_start;

  assign short_start = start_gap < 8'd160;

  always_ff @(posedge clk_free) begin
    if (rst_east) begin
      start_gap <= 8'd160;
    end else if (start_event) begin
      start_gap <= 8'd1;
    end else if (short_start) begin
      start_gap <= start_gap + 8'd1;
    end
  end

  status_queue u_status (
    .clk_free       (clk_free),
    .rst_east       (rst_east),
    .mac_ready_ln   (mac_ready_ln),
    .burst_entry    (start_event),
    .noburst_entry  (retire),
    .entry_tag      (head_tag),
    .entry_code     (head_code),
    .entry_rate25   (head_rate25),
    .entry_number   (burst_number),
    .entry_short    (short_start),
    .burst_finished (end_event),
    .result_valid   (result_event),
    .result_vga     (result_vga),
    .result_trim    (result_trim),
    .nodesc         (nodesc_event),
    .status_room    (status_room),
    .queue_room     (queue_room),
    .status_data    (status_data),
    .status_push    (status_push)
  );

  timer_counters u_counters (
    .clk_free           (clk_free),
    .rst_east           (rst_east),
    .burst_started      (start_event),
    .noburst_retired    (retire),
    .status_drop        (status_drop),
    .framing_drop       (framing_drop),
    .nodesc             (nodesc_event),
    .nodesc_clear       (nodesc_clear),
    .result_valid       (result_event),
    .result_vga         (result_vga),
    .result_trim        (result_trim),
    .phase_valid        (phase_event),
    .phase_bit          (phase_bit),
    .stat_burst_count   (stat_burst_count),
    .stat_nodesc_count  (stat_nodesc_count),
    .stat_noburst_count (stat_noburst_count),
    .stat_status_drop   (stat_status_drop),
    .stat_desc_drop     (stat_desc_drop),
    .stat_last_gain     (stat_last_gain)
  );

  // --------------------------------------------------------------------------
  // Region enables
  // --------------------------------------------------------------------------

  // A and B open from the arm, C and D from the burst start. Each closes a
  // drain time after the last need, which covers its pipeline.
  logic       need_front;
  logic       need_back;
  logic [8:0] drain_a;
  logic [8:0] drain_b;
  logic [8:0] drain_c;
  logic [8:0] drain_d;

  assign need_front = (head_valid & head_armed) | arming | busy | start_event;
  assign need_back  = busy | start_event;

  always_ff @(posedge clk_free) begin
    if (rst_east) begin
      drain_a <= 9'd0;
      drain_b <= 9'd0;
      drain_c <= 9'd0;
      drain_d <= 9'd0;
    end else begin
      drain_a <= need_front ? 9'(DRAIN_A) : drain_a - {8'd0, drain_a != 9'd0};
      drain_b <= need_front ? 9'(DRAIN_B) : drain_b - {8'd0, drain_b != 9'd0};
      drain_c <= need_back ? 9'(DRAIN_C) : drain_c - {8'd0, drain_c != 9'd0};
      drain_d <= need_back ? 9'(DRAIN_D) : drain_d - {8'd0, drain_d != 9'd0};
    end
  end

  always_ff @(posedge clk_free) begin
    if (rst_east) begin
      region_enable <= 4'd0;
    end else begin
      region_enable[0] <= need_front | (drain_a != 9'd0);
      region_enable[1] <= need_front | (drain_b != 9'd0);
      region_enable[2] <= need_back | (drain_c != 9'd0);
      region_enable[3] <= need_back | (drain_d != 9'd0);
    end
  end

endmodule
