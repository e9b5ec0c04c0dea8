{
  "top": "londrina",
  "files": [
    "build/north_eco/src/rtl/north/londrina_pkg.sv",
    "build/north_eco/src/rtl/common/clock_gate.sv",
    "build/north_eco/src/rtl/common/rst_sync.sv",
    "build/north_eco/src/rtl/common/sram_1p_256x16.sv",
    "build/north_eco/src/rtl/common/sram_1p_256x32.sv",
    "build/north_eco/src/rtl/common/sram_1p_256x64.sv",
    "build/north_eco/src/rtl/common/sram_2p_256x32.sv",
    "build/north_eco/src/rtl/common/sync2.sv",
    "build/north_eco/src/rtl/pathgroup/cmul.sv",
    "build/north_eco/src/rtl/pathgroup/cubic_interp.sv",
    "build/north_eco/src/rtl/pathgroup/delay_line.sv",
    "build/north_eco/src/rtl/pathgroup/lagrange_coef.sv",
    "build/north_eco/src/rtl/north/pathgroup.sv",
    "build/north_eco/src/rtl/pathgroup/poly_upsampler.sv",
    "build/north_eco/src/rtl/top/dac_if.sv",
    "build/north_eco/src/rtl/top/dacser.sv",
    "build/north_eco/src/rtl/top/farrow.sv",
    "build/north_eco/src/rtl/top/link_rx.sv",
    "build/north_eco/src/rtl/north/link_register.sv",
    "build/north_eco/src/rtl/north/londrina.sv",
    "build/north_eco/src/rtl/north/result_register.sv",
    "build/north_eco/src/rtl/north/status_output.sv",
    "build/north_eco/src/rtl/north/status_source.sv",
    "build/north_eco/src/rtl/top/path_sum.sv",
    "build/north_eco/src/rtl/top/pkt_decoder.sv",
    "build/north_eco/src/rtl/top/resampler.sv"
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
      "build/north_eco/src/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "build/north_eco/src/tests/cases/north"
    ],
    "plusargs": [
      "+test=workload,ratio_half +cases=build/north_eco/src/tests/cases/north",
      "+test=ratio_half_full +cases=build/north_eco/src/tests/cases/north",
      "+test=path_enable +cases=build/north_eco/src/tests/cases/north",
      "+test=full_scale,tap_limits +cases=build/north_eco/src/tests/cases/north",
      "+test=fading_max +cases=build/north_eco/src/tests/cases/north",
      "+test=reset_mid,clear_reset,clear_first +verilator+rand+reset+2 +verilator+seed+5 +cases=build/north_eco/src/tests/cases/north",
      "+test=packets,coef_error_0,coef_error_1,coef_error_2 +cases=build/north_eco/src/tests/cases/north",
      "+test=ready +cases=build/north_eco/src/tests/cases/north",
      "+test=changes,point_rounding +cases=build/north_eco/src/tests/cases/north",
      "+test=restarts,underrun,input_lost +cases=build/north_eco/src/tests/cases/north",
      "+test=long_fading +cases=build/north_eco/src/tests/cases/north",
      "+test=clear_traffic,clear_bit0,clear_abort,clear_decoder,clear_coef,clear_underrun,clear_overrun,clear_input_lost,clear_back_to_back,clear_twice +cases=build/north_eco/src/tests/cases/north"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/north_eco/src/model/channel.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "dacser",
    "pathgroup"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/londrina/settings.tcl",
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
