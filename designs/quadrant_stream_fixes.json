{
  "top": "tdca_quadrant",
  "files": [
    "build/stream_fixes/src/rtl/common/tdca_bist_march.sv",
    "build/stream_fixes/src/rtl/common/tdca_clock_gate.sv",
    "build/stream_fixes/src/rtl/common/tdca_edge_gate.sv",
    "build/stream_fixes/src/rtl/common/tdca_mux4.sv",
    "build/stream_fixes/src/rtl/common/tdca_sram_1024x32.sv",
    "build/stream_fixes/src/rtl/quadrant/tdca_arbiter.sv",
    "build/stream_fixes/src/rtl/quadrant/tdca_bank.sv",
    "build/stream_fixes/src/rtl/quadrant/tdca_collector.sv",
    "build/stream_fixes/src/rtl/quadrant/tdca_config.sv",
    "build/stream_fixes/src/rtl/quadrant/tdca_converter.sv",
    "build/stream_fixes/src/rtl/quadrant/tdca_edge_switch.sv",
    "build/stream_fixes/src/rtl/quadrant/tdca_first_two.sv",
    "build/stream_fixes/src/rtl/quadrant/tdca_free_pick.sv",
    "build/stream_fixes/src/rtl/quadrant/tdca_hist_path.sv",
    "build/stream_fixes/src/rtl/quadrant/tdca_hit_lane.sv",
    "build/stream_fixes/src/rtl/quadrant/tdca_pixel_state.sv",
    "build/stream_fixes/src/rtl/quadrant/tdca_quadrant.sv",
    "build/stream_fixes/src/rtl/quadrant/tdca_readout.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tdca_tb",
    "files": [
      "build/stream_fixes/src/rtl/common/tdca_reset_sync.sv",
      "build/stream_fixes/src/rtl/common/tdca_sram_256x32.sv",
      "build/stream_fixes/src/rtl/common/tdca_sync.sv",
      "build/stream_fixes/src/rtl/top/tdca.sv",
      "build/stream_fixes/src/rtl/top/tdca_bist_control.sv",
      "build/stream_fixes/src/rtl/top/tdca_bist_read_port.sv",
      "build/stream_fixes/src/rtl/top/tdca_cmd_decoder.sv",
      "build/stream_fixes/src/rtl/top/tdca_intensity_pipe.sv",
      "build/stream_fixes/src/rtl/top/tdca_quadrant_port.sv",
      "build/stream_fixes/src/rtl/top/tdca_readout_fifo.sv",
      "build/stream_fixes/src/rtl/top/tdca_readout_merge.sv",
      "build/stream_fixes/src/rtl/top/tdca_status.sv",
      "build/stream_fixes/src/rtl/top/tdca_stream_register.sv",
      "build/stream_fixes/src/tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
      "build/stream_fixes/src/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
      "build/stream_fixes/src/tb/tdc_bank_model.sv",
      "build/stream_fixes/src/tb/tdca_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_quadrant0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=scarce",
      "+test=window",
      "+test=timeout",
      "+test=high_lines",
      "+test=readout",
      "+test=bist",
      "+test=core_reset",
      "+test=fmt_reset",
      "+test=intensity",
      "+test=cuts"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/stream_fixes/src/model/tdca_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/quadrant/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
