{
  "top": "bwr",
  "files": [
    "rtl/async_fifo.sv",
    "rtl/axi_regs.sv",
    "rtl/booth_encoder.sv",
    "rtl/burst_copy.sv",
    "rtl/burst_timer.sv",
    "rtl/bwr.sv",
    "rtl/carry_save_tree.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/config_copy.sv",
    "rtl/delay_line.sv",
    "rtl/desc_assembler.sv",
    "rtl/event_counter.sv",
    "rtl/ffe.sv",
    "rtl/ffe_lane.sv",
    "rtl/gain.sv",
    "rtl/gain_histogram.sv",
    "rtl/gain_search.sv",
    "rtl/gain_trim.sv",
    "rtl/ingress.sv",
    "rtl/level_divider.sv",
    "rtl/level_record.sv",
    "rtl/lms.sv",
    "rtl/lms_gradient.sv",
    "rtl/mac_if.sv",
    "rtl/pair_phase.sv",
    "rtl/reset_sync.sv",
    "rtl/restore.sv",
    "rtl/slicer.sv",
    "rtl/soft_quantizer.sv",
    "rtl/sram_128x64.sv",
    "rtl/status_queue.sv",
    "rtl/sync_bit.sv",
    "rtl/timer_counters.sv",
    "rtl/wander.sv",
    "rtl/wander_restore.sv",
    "rtl/window_set.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ln",
      "period_ns": 0.9645,
      "target_ns": 0.9645
    },
    {
      "port": "clk_mac",
      "period_ns": 3.215,
      "target_ns": 3.215
    },
    {
      "port": "clk_shift",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_ln_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mac_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bwr_tb",
    "files": [
      "tb/bwr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate25",
      "+test=guards",
      "+test=ln_reset",
      "+test=mac_reset +then=both_resets",
      "+test=nodesc +then=framing",
      "+test=windows +then=gainstep",
      "+test=axi +registers",
      "+test=fifo_full",
      "+test=numbers_config +then=numbers_phase,numbers_trim,numbers_estimate",
      "+test=stale_head +then=stale_window,late_head,stale_chain,timeout_head",
      "+test=status_rounds +then=status_long"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/bwr_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bwr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 48
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
