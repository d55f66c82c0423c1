rtl/synchronizer.sv
rtl/test_mux.sv
tests/unit/kit_cells.sv
rtl/core_reset.sv
tests/unit/core_reset_tb.sv
