rtl/psa_sram_256x32.sv
rtl/psa_compare.sv
tb/models/fakeram7_256x32.sv
tests/units/compare/compare_tb.sv
