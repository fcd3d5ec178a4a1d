{
  "top": "tdca",
  "files": [
    "build/grade_110/stream_fixes/src/rtl/common/tdca_bist_march.sv",
    "build/grade_110/stream_fixes/src/rtl/common/tdca_clock_gate.sv",
    "build/grade_110/stream_fixes/src/rtl/common/tdca_edge_gate.sv",
    "build/grade_110/stream_fixes/src/rtl/common/tdca_mux4.sv",
    "build/grade_110/stream_fixes/src/rtl/common/tdca_reset_sync.sv",
    "build/grade_110/stream_fixes/src/rtl/common/tdca_sram_1024x32.sv",
    "build/grade_110/stream_fixes/src/rtl/common/tdca_sram_256x32.sv",
    "build/grade_110/stream_fixes/src/rtl/common/tdca_sync.sv",
    "build/grade_110/stream_fixes/src/rtl/quadrant/tdca_arbiter.sv",
    "build/grade_110/stream_fixes/src/rtl/quadrant/tdca_bank.sv",
    "build/grade_110/stream_fixes/src/rtl/quadrant/tdca_collector.sv",
    "build/grade_110/stream_fixes/src/rtl/quadrant/tdca_config.sv",
    "build/grade_110/stream_fixes/src/rtl/quadrant/tdca_converter.sv",
    "build/grade_110/stream_fixes/src/rtl/quadrant/tdca_edge_switch.sv",
    "build/grade_110/stream_fixes/src/rtl/quadrant/tdca_first_two.sv",
    "build/grade_110/stream_fixes/src/rtl/quadrant/tdca_free_pick.sv",
    "build/grade_110/stream_fixes/src/rtl/quadrant/tdca_hist_path.sv",
    "build/grade_110/stream_fixes/src/rtl/quadrant/tdca_hit_lane.sv",
    "build/grade_110/stream_fixes/src/rtl/quadrant/tdca_pixel_state.sv",
    "build/grade_110/stream_fixes/src/rtl/quadrant/tdca_quadrant.sv",
    "build/grade_110/stream_fixes/src/rtl/quadrant/tdca_readout.sv",
    "build/grade_110/stream_fixes/src/rtl/top/tdca.sv",
    "build/grade_110/stream_fixes/src/rtl/top/tdca_bist_control.sv",
    "build/grade_110/stream_fixes/src/rtl/top/tdca_bist_read_port.sv",
    "build/grade_110/stream_fixes/src/rtl/top/tdca_cmd_decoder.sv",
    "build/grade_110/stream_fixes/src/rtl/top/tdca_intensity_pipe.sv",
    "build/grade_110/stream_fixes/src/rtl/top/tdca_quadrant_port.sv",
    "build/grade_110/stream_fixes/src/rtl/top/tdca_readout_fifo.sv",
    "build/grade_110/stream_fixes/src/rtl/top/tdca_readout_merge.sv",
    "build/grade_110/stream_fixes/src/rtl/top/tdca_status.sv",
    "build/grade_110/stream_fixes/src/rtl/top/tdca_stream_register.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.09,
      "target_ns": 9.09
    },
    {
      "port": "clk_fmt",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fmt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdca_tb",
    "files": [
      "build/grade_110/stream_fixes/src/tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
      "build/grade_110/stream_fixes/src/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
      "build/grade_110/stream_fixes/src/tb/tdc_bank_model.sv",
      "build/grade_110/stream_fixes/src/tb/tdca_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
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
  "model": "build/grade_110/stream_fixes/src/model/tdca_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "tdca_quadrant"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tdca/func.sdc"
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
