rtl/clock_gate.sv
rtl/synchronizer.sv
rtl/reset_bridge.sv
rtl/ring_node.sv
rtl/mailbox.sv
tests/unit/cell_models.sv
tests/unit/mailbox_tb.sv
