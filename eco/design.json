{
  "top": "pomelo_psa",
  "files": [
    "build/eco2/src/rtl/psa_nco_table.sv",
    "build/eco2/src/rtl/psa_sync.sv",
    "build/eco2/src/rtl/psa_reset_sync.sv",
    "build/eco2/src/rtl/psa_clock_gate.sv",
    "build/eco2/src/rtl/psa_sram_256x32.sv",
    "build/eco2/src/rtl/psa_sram_256x128.sv",
    "build/eco2/src/rtl/psa_dig_if.sv",
    "build/eco2/src/rtl/psa_chan_sel.sv",
    "build/eco2/src/rtl/psa_nco.sv",
    "build/eco2/src/rtl/psa_mixer.sv",
    "build/eco2/src/rtl/psa_halfband.sv",
    "build/eco2/src/rtl/psa_farrow.sv",
    "build/eco2/src/rtl/psa_cordic.sv",
    "build/eco2/src/rtl/psa_compare.sv",
    "build/eco2/src/rtl/psa_recip.sv",
    "build/eco2/src/rtl/psa_welford.sv",
    "build/eco2/src/rtl/psa_window.sv",
    "build/eco2/src/rtl/psa_path.sv",
    "build/eco2/src/rtl/psa_apb_regs.sv",
    "build/eco2/src/rtl/psa_results.sv",
    "build/eco2/src/rtl/pomelo_psa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_i",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "apb_pclk_i",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_ni",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn_i",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pomelo_psa_tb",
    "files": [
      "build/eco2/src/tb/psa_tb_pkg.sv",
      "build/eco2/src/tb/psa_tb_apb.sv",
      "build/eco2/src/tb/psa_tb_digitizer.sv",
      "build/eco2/src/tb/psa_tb_stream.sv",
      "build/eco2/src/tb/pomelo_psa_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload +cases=build/eco2/src/tests/cases",
      "+test=windows +cases=build/eco2/src/tests/cases",
      "+test=long +cases=build/eco2/src/tests/cases",
      "+test=saturation +cases=build/eco2/src/tests/cases",
      "+test=triggers +cases=build/eco2/src/tests/cases",
      "+test=abort +cases=build/eco2/src/tests/cases",
      "+test=backpressure +cases=build/eco2/src/tests/cases",
      "+test=reset_core +cases=build/eco2/src/tests/cases",
      "+test=reset_apb +cases=build/eco2/src/tests/cases",
      "+test=reset_both +cases=build/eco2/src/tests/cases",
      "+test=registers +cases=build/eco2/src/tests/cases",
      "+test=workload_swap +cases=build/eco2/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/src/model/psa_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_points_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
