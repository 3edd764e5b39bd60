rtl/top/nbic_allocator.sv
tests/test/allocator_tb.sv
