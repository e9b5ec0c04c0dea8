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
    "rtl/pathgroup/cubic_interp.sv",
    "rtl/pathgroup/delay_line.sv",
    "rtl/pathgroup/lagrange_coef.sv",
    "rtl/north/pathgroup.sv",
    "rtl/pathgroup/poly_upsampler.sv",
    "rtl/top/dac_if.sv",
    "rtl/top/dacser.sv",
    "rtl/top/farrow.sv",
    "rtl/top/link_rx.sv",
    "rtl/north/link_register.sv",
    "rtl/north/londrina.sv",
    "rtl/north/result_register.sv",
    "rtl/north/status_output.sv",
    "rtl/north/status_source.sv",
    "rtl/top/path_sum.sv",
    "rtl/top/pkt_decoder.sv",
    "rtl/top/resampler.sv"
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
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/north"
    ],
    "plusargs": [
      "+test=workload,ratio_half +cases=tests/cases/north",
      "+test=ratio_half_full +cases=tests/cases/north",
      "+test=path_enable +cases=tests/cases/north",
      "+test=full_scale,tap_limits +cases=tests/cases/north",
      "+test=fading_max +cases=tests/cases/north",
      "+test=reset_mid +verilator+rand+reset+2 +verilator+seed+5 +cases=tests/cases/north",
      "+test=packets,coef_error_0,coef_error_1,coef_error_2 +cases=tests/cases/north",
      "+test=ready +cases=tests/cases/north",
      "+test=changes,point_rounding +cases=tests/cases/north",
      "+test=restarts,underrun,input_lost +cases=tests/cases/north",
      "+test=long_fading +cases=tests/cases/north"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/channel.py",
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
