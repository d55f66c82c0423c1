rtl/synchronizer.sv
rtl/core_reset.sv
tests/unit/core_reset_tb.sv
