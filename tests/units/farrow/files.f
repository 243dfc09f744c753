rtl/psa_farrow.sv
tests/units/farrow/psa_farrow_tb.sv
