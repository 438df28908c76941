{
  "top": "copper_dme",
  "files": [
    "rtl/copper_dme.sv",
    "rtl/dme_buffer_pair.sv",
    "rtl/dme_cfg_bridge.sv",
    "rtl/dme_clock_gate.sv",
    "rtl/dme_divider.sv",
    "rtl/dme_engine.sv",
    "rtl/dme_engine_queue.sv",
    "rtl/dme_fft32.sv",
    "rtl/dme_fft_bf1.sv",
    "rtl/dme_fft_bf2.sv",
    "rtl/dme_fft_twiddle.sv",
    "rtl/dme_fft_twiddle8.sv",
    "rtl/dme_loader.sv",
    "rtl/dme_loader_framer.sv",
    "rtl/dme_mesh_fitter.sv",
    "rtl/dme_mesh_median.sv",
    "rtl/dme_mesh_unit.sv",
    "rtl/dme_mn_reader.sv",
    "rtl/dme_normalizer.sv",
    "rtl/dme_peak_fitter.sv",
    "rtl/dme_regfile.sv",
    "rtl/dme_reset_sync.sv",
    "rtl/dme_sram_256x32.sv",
    "rtl/dme_sram_256x48.sv",
    "rtl/dme_sram_256x64.sv",
    "rtl/dme_warp.sv",
    "rtl/dme_warp_mesh.sv",
    "rtl/dme_warp_sample.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "cfg_clk",
      "period_ns": 15.625,
      "target_ns": 15.625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "copper_dme_tb",
    "files": [
      "tb/dme_tb_source.sv",
      "tb/dme_tb_sink.sv",
      "tb/dme_tb_axi_master.sv",
      "tb/dme_tb_monitor.sv",
      "tb/copper_dme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_clk +seed=2",
      "+test=reset_both +seed=3",
      "+test=reset_phases +seed=4",
      "+test=east +seed=5",
      "+test=stream_errors +seed=6",
      "+test=tiles +seed=7",
      "+test=uniform +seed=8",
      "+test=control +seed=9",
      "+test=lane_one +seed=10",
      "+test=normalizer +seed=11",
      "+test=buffers +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dme_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/copper_dme_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": 6246
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
