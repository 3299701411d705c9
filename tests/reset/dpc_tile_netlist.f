rtl/dpc_pkg.sv
sim/macros/fakeram_256x64.sv
sim/macros/fakeram7_128x64.sv
sim/macros/fakeram7_256x32.sv
tests/reset/dpc_tile_reset_tb.sv
