rtl/clock_gate.sv
rtl/horner_step.sv
rtl/phase_tracker.sv
rtl/correction_lane.sv
tests/unit/cell_models.sv
tests/unit/correction_lane_tb.sv
