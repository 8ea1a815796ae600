{
  "top": "tfp_top",
  "files": [
    "rtl/tfp_pkg.sv",
    "rtl/tfp_clock_gate.sv",
    "rtl/tfp_sync.sv",
    "rtl/tfp_reset_select.sv",
    "rtl/tfp_delay_line.sv",
    "rtl/tfp_rsqrt_seed.sv",
    "rtl/tfp_rsqrt.sv",
    "rtl/tfp_curvature.sv",
    "rtl/tfp_kink.sv",
    "rtl/tfp_chi2_cut.sv",
    "rtl/tfp_tile.sv",
    "rtl/tfp_sram_256x128.sv",
    "rtl/tfp_write_queue.sv",
    "rtl/tfp_hit_writer.sv",
    "rtl/tfp_config.sv",
    "rtl/tfp_round_robin.sv",
    "rtl/tfp_outer_port.sv",
    "rtl/tfp_window_buffer.sv",
    "rtl/tfp_group_stream.sv",
    "rtl/tfp_doublet_gen.sv",
    "rtl/tfp_frame_sched.sv",
    "rtl/tfp_enumerator.sv",
    "rtl/tfp_issue_pipe.sv",
    "rtl/tfp_link_lane.sv",
    "rtl/tfp_track_merge.sv",
    "rtl/tfp_track_fifo.sv",
    "rtl/tfp_linker.sv",
    "rtl/tfp_archive_pipe.sv",
    "rtl/tfp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tfp_top_tb",
    "files": [
      "tb/tfp_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=low_occupancy +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=limits,start_drops +seed=5",
      "+test=config +seed=6",
      "+test=axi +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_axi +seed=9",
      "+test=reset_min +seed=10",
      "+test=open_cut,held_group +seed=11",
      "+test=pair_drops +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tfp_model.py",
  "macros": [
    "fakeram_256x128",
    "tfp_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tfp_top.mk",
    "sdc": [
      "constraints/tfp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fit_rate_gfps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
