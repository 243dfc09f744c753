rtl/psa_halfband.sv
tests/units/halfband/psa_halfband_tb.sv
