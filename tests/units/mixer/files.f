rtl/psa_mixer.sv
tests/units/mixer/psa_mixer_tb.sv
