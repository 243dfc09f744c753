rtl/psa_cordic.sv
tests/units/cordic/psa_cordic_tb.sv
