{
  "top": "londrina",
  "files": [
    "rtl/north/londrina_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/rst_sync.sv",
    "rtl/common/sram_1p_256x16.sv",
    "rtl/common/sram_1p_256x32.sv",
    "rtl/common/sram_1p_256x64.sv",
    "rtl/common/sram_2p_256x32.sv",
    "rtl/common/sync2.sv",
    "rtl/pathgroup/cmul.sv",
    "rtl/lp/cubic_interp.sv",
    "rtl/lp/delay_line.sv",
    "rtl/pathgroup/lagrange_coef.sv",
    "rtl/lp/pathgroup.sv",
    "rtl/lp/poly_upsampler.sv",
    "rtl/top/dac_if.sv",
    "rtl/top/dacser.sv",
    "rtl/top/farrow.sv",
    "rtl/top/link_rx.sv",
    "rtl/north/link_register.sv",
    "rtl/lp/londrina.sv",
    "rtl/north/result_register.sv",
    "rtl/lp/status_output.sv",
    "rtl/lp/status_source.sv",
    "rtl/top/path_sum.sv",
    "rtl/lp/pkt_decoder.sv",
    "rtl/lp/resampler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "londrina_tb",
    "files": [
      "views/dacser/dacser_pkg.sv",
      "views/dacser/dacser_model.sv",
      "build/lp/src/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "build/lp/src/tests/cases/north"
    ],
    "plusargs": [
      "+test=workload,ratio_half +cases=build/lp/src/tests/cases/north",
      "+test=ratio_half_full +cases=build/lp/src/tests/cases/north",
      "+test=path_enable +cases=build/lp/src/tests/cases/north",
      "+test=full_scale,tap_limits +cases=build/lp/src/tests/cases/north",
      "+test=fading_max +cases=build/lp/src/tests/cases/north",
      "+test=reset_mid,clear_reset,clear_first +verilator+rand+reset+2 +verilator+seed+5 +cases=build/lp/src/tests/cases/north",
      "+test=packets,coef_error_0,coef_error_1,coef_error_2 +cases=build/lp/src/tests/cases/north",
      "+test=ready +cases=build/lp/src/tests/cases/north",
      "+test=changes,point_rounding +cases=build/lp/src/tests/cases/north",
      "+test=restarts,underrun,input_lost +cases=build/lp/src/tests/cases/north",
      "+test=long_fading +cases=build/lp/src/tests/cases/north",
      "+test=clear_traffic,clear_bit0,clear_abort,clear_decoder,clear_coef,clear_underrun,clear_overrun,clear_input_lost,clear_back_to_back,clear_twice +cases=build/lp/src/tests/cases/north"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/lp/src/model/channel.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "dacser",
    "pathgroup"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lp/lp.mk",
    "sdc": [
      "constraints/londrina_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
