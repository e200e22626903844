{
  "top": "alcove_fpe",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/adc_capture.sv",
    "rtl/bist_collar.sv",
    "rtl/bist_controller.sv",
    "rtl/cdc_fifo.sv",
    "rtl/clk_fwd_buf.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_reset.sv",
    "rtl/clock_reset.sv",
    "rtl/fit_dispatch.sv",
    "rtl/fit_divider.sv",
    "rtl/fit_log2_prep.sv",
    "rtl/fit_mul_step.sv",
    "rtl/fit_lane.sv",
    "rtl/fringe_timestamper.sv",
    "rtl/front_end.sv",
    "rtl/int_bank_mux.sv",
    "rtl/int_out_mux.sv",
    "rtl/int_stream_merge.sv",
    "rtl/map_add.sv",
    "rtl/map_anchor.sv",
    "rtl/map_coeff.sv",
    "rtl/map_divider.sv",
    "rtl/map_matcher.sv",
    "rtl/map_builder.sv",
    "rtl/mem_arb.sv",
    "rtl/output_framer.sv",
    "rtl/reg_file.sv",
    "rtl/result_fifo.sv",
    "rtl/spi_slave.sv",
    "rtl/clock_gate.sv",
    "rtl/test_point_parity.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/sweep_ctrl.sv",
    "rtl/fpe_core.sv",
    "rtl/alcove_fpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "adc_dco",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sclk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "alcove_fpe_tb",
    "files": [
      "tb/alcove_fpe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=spi +seed=3",
      "+test=ppm_fast",
      "+test=ppm_slow",
      "+test=gas",
      "+test=mid_reset",
      "+test=bist_busy",
      "+test=resets +seed=7",
      "+test=limits",
      "+test=faded",
      "+test=edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chip.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/alcove_fpe_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_result_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
