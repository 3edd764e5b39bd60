rtl/common/nbic_clock_gate.sv
tests/notch/icg_model.sv
rtl/common/nbic_sync.sv
rtl/common/nbic_reset_sync.sv
rtl/top/nbic_ahb_slave.sv
rtl/top/nbic_bridge_ahb.sv
rtl/top/nbic_bridge_core.sv
rtl/top/nbic_regfile.sv
rtl/top/nbic_tile_arbiter.sv
rtl/top/nbic_tile_bus_stage.sv
rtl/top/nbic_bin_arbiter.sv
tests/control/nbic_control_tb.sv
