rtl/psa_chan_sel.sv
tests/units/chan_sel/psa_chan_sel_tb.sv
