rtl/psa_sram_256x128.sv
rtl/psa_recip.sv
rtl/psa_welford.sv
tb/models/fakeram_256x128.sv
tests/units/welford/welford_tb.sv
