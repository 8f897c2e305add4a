{
  "top": "mce",
  "files": [
    "rtl/mce_pkg.sv",
    "rtl/mce.sv",
    "rtl/mce_align.sv",
    "rtl/mce_clock_gate.sv",
    "rtl/mce_config.sv",
    "rtl/mce_decompose.sv",
    "rtl/mce_expand.sv",
    "rtl/mce_gain.sv",
    "rtl/mce_motion.sv",
    "rtl/mce_prefetch.sv",
    "rtl/mce_reconstruct.sv",
    "rtl/mce_reduce.sv",
    "rtl/mce_reset_sync.sv",
    "rtl/mce_ring_node.sv",
    "rtl/mce_sram_256x32.sv",
    "rtl/mce_sram_ports.sv",
    "rtl/mce_sram_512x32.sv",
    "rtl/mce_stream_in.sv",
    "rtl/mce_stream_out.sv",
    "rtl/mce_sync.sv",
    "rtl/mce_temporal.sv",
    "rtl/mce_writeback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "ring_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mce_tb",
    "files": [
      "tb/mce_macro_log.sv",
      "tb/mce_frame_store.sv",
      "tb/mce_schedule_check.sv",
      "tb/mce_line_monitor.sv",
      "tb/mce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=identity,frame_stripes +seed=1",
      "+test=workload",
      "+test=stalls,held_steps,held_last_line,held_mid_frame +seed=2",
      "+test=gains,prior_restart +seed=3",
      "+test=latency,replay,held_mid_frame_burst",
      "+test=core_reset,prior_late_start,prior_late_pause,prior_late_half_end,prior_late_early +seed=4",
      "+test=ring_reset,held_pause_ready,held_gaps +seed=5",
      "+test=registers,held_line_end +seed=6",
      "+test=filler_unmeasured,stripe_errors +seed=7",
      "+test=prior_cases,prior_restart_256 +seed=8",
      "+test=stalls +seed=9 +latency=256",
      "+test=line_gap,line_pattern,long_period +seed=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mce_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
