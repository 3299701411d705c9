rtl/dpc_pkg.sv
rtl/lib/dpc_clock_gate.sv
rtl/lib/dpc_mem_b.sv
rtl/lib/dpc_mem_psum.sv
rtl/lib/dpc_mem_scale.sv
rtl/tile/dpc_tile.sv
rtl/tile/dpc_tile_accumulator.sv
rtl/tile/dpc_tile_adder.sv
rtl/tile/dpc_tile_column.sv
rtl/tile/dpc_tile_compressor.sv
rtl/tile/dpc_tile_control.sv
rtl/tile/dpc_tile_drain.sv
rtl/tile/dpc_tile_exponent.sv
rtl/tile/dpc_tile_incrementer.sv
rtl/tile/dpc_tile_leading_zeros.sv
rtl/tile/dpc_tile_multiplier.sv
rtl/tile/dpc_tile_negator.sv
rtl/tile/dpc_tile_product.sv
sim/macros/fakeram_256x64.sv
sim/macros/fakeram7_128x64.sv
sim/macros/fakeram7_256x32.sv
tests/reset/dpc_tile_reset_tb.sv
