rtl/psa_dig_if.sv
tests/units/dig_if/psa_dig_if_tb.sv
