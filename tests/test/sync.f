rtl/common/nbic_sync.sv
rtl/common/nbic_reset_sync.sv
rtl/common/nbic_clock_mux.sv
tests/test/sync_tb.sv
