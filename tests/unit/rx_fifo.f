rtl/clock_gate.sv
rtl/synchronizer.sv
rtl/reset_bridge.sv
rtl/link_rx.sv
rtl/rx_fifo.sv
tests/unit/cell_models.sv
tests/unit/rx_fifo_tb.sv
