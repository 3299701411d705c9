rtl/dpc_pkg.sv
rtl/spine/dpc_sequencer.sv
tests/unit/dpc_sequencer_tb.sv
