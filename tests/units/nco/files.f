rtl/psa_nco_table.sv
rtl/psa_nco.sv
tests/units/nco/psa_nco_tb.sv
