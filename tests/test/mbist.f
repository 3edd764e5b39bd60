rtl/common/nbic_clock_gate.sv
tests/notch/icg_model.sv
rtl/common/nbic_sync.sv
rtl/common/nbic_reset_sync.sv
rtl/macros/fakeram_256x64.sv
rtl/macros/fakeram7_256x32.sv
rtl/macros/fakeregfile_64x64.sv
rtl/top/nbic_capture_bank.sv
rtl/top/nbic_bin_bank.sv
rtl/top/nbic_delay_line.sv
rtl/top/nbic_march.sv
rtl/top/nbic_mbist_ctrl.sv
rtl/top/nbic_tap.sv
tests/test/mbist_tb.sv
