rtl/common/nbic_clock_gate.sv
tests/notch/icg_model.sv
rtl/top/nbic_allocator.sv
tests/test/allocator_tb.sv
