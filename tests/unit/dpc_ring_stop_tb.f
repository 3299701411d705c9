rtl/dpc_pkg.sv
rtl/lib/dpc_reset_sync.sv
rtl/lib/dpc_sync_2ff.sv
rtl/spine/dpc_registers.sv
rtl/spine/dpc_ring_stop.sv
tests/unit/dpc_ring_stop_tb.sv
