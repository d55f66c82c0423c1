rtl/clock_gate.sv
rtl/synchronizer.sv
rtl/reset_bridge.sv
rtl/out_fifo.sv
rtl/link_tx.sv
tests/unit/cell_models.sv
tests/unit/out_fifo_tb.sv
