{
  "top": "pomelo_psa",
  "files": [
            "rtl/psa_nco_table.sv",
            "rtl/psa_sync.sv",
            "rtl/psa_reset_sync.sv",
            "rtl/psa_clock_gate.sv",
            "rtl/psa_sram_256x32.sv",
            "rtl/psa_sram_256x128.sv",
            "rtl/psa_dig_if.sv",
            "rtl/psa_chan_sel.sv",
            "rtl/psa_nco.sv",
            "rtl/psa_mixer.sv",
            "rtl/psa_halfband.sv",
            "rtl/psa_farrow.sv",
            "rtl/psa_cordic.sv",
            "rtl/psa_compare.sv",
            "rtl/psa_recip.sv",
            "rtl/psa_welford.sv",
            "rtl/psa_window.sv",
            "rtl/psa_path.sv",
            "rtl/psa_apb_regs.sv",
            "rtl/psa_results.sv",
            "rtl/pomelo_psa.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_i", "period_ns": 0.714, "target_ns": 0.714},
    {"port": "apb_pclk_i", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_ni", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn_i", "active": "low", "sync": false}],
  "bench": {"top": "pomelo_psa_tb",
            "files": ["tb/psa_tb_pkg.sv", "tb/psa_tb_apb.sv", "tb/psa_tb_digitizer.sv",
                      "tb/psa_tb_stream.sv", "tb/pomelo_psa_tb.sv"],
            "inc": [], "data": ["tests/cases"], "timescale": "1ns/1ps", "seconds": 10,
            "plusargs": ["+test=workload", "+test=windows", "+test=long", "+test=saturation",
                         "+test=triggers", "+test=abort", "+test=backpressure", "+test=reset_core",
                         "+test=reset_apb", "+test=reset_both", "+test=registers",
                         "+test=workload_swap"]},
  "spec": "doc/plan.rst",
  "model": "model/psa_model.py",
  "macros": ["fakeram7_256x32", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_points_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
