rtl/psa_sync.sv
rtl/psa_reset_sync.sv
rtl/psa_apb_regs.sv
tests/units/apb/psa_apb_regs_tb.sv
