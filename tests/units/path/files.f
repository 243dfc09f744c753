rtl/psa_nco_table.sv
rtl/psa_clock_gate.sv
rtl/psa_sram_256x32.sv
rtl/psa_sram_256x128.sv
rtl/psa_chan_sel.sv
rtl/psa_nco.sv
rtl/psa_mixer.sv
rtl/psa_halfband.sv
rtl/psa_farrow.sv
rtl/psa_cordic.sv
rtl/psa_compare.sv
rtl/psa_recip.sv
rtl/psa_welford.sv
rtl/psa_window.sv
rtl/psa_path.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x128.sv
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests/units/path/psa_path_tb.sv
