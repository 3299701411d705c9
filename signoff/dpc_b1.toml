# ----------------------------------------------------------------------
# dpc_b1.toml    B1 sign-off configuration of the cluster top
# ----------------------------------------------------------------------

# B1 is B0's routed top with ERROR[3] OVERFLOW mapped in by an ECO. The
# tiles, bump sites, constraints and crossings are B0's.
include = ["signoff/dpc_b1.limits.toml", "signoff/dpc.bumps.toml"]
design  = "designs/dpc_b1.json"

# The reference of the ECO is the patched RTL synthesized again
[files]
synth = "build/dpc_b1/synth.v"
def   = "build/dpc_b1/finish.def"
gds   = "build/dpc_b1/finish.gds"

# ----------------------------------------------------------------------
# Frozen from B0
# ----------------------------------------------------------------------

# B1 adds the flag's cells to the routed B0 top and removes the gates
# that the new logic leaves without a load. The mesh on M8 and M9 carries
# no signal and stays as it is. The grid below M8 shares its layers with
# signal wires, so the project's own comparison of the two databases
# holds it.
[frozen]
start  = "build/dpc_b0/finish.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "V8", "M9"]
reason = "B1 is a functional ECO on the routed B0 top: pins, outline, clock tree, placement and mesh stay"

# The three new scan flops (OVERFLOW, its refresh copy and the ring-side
# mirror bit) are sinks added to the clock tree's existing leaves. The
# gate removed is the one that drove the old ring answer bit 3, which the
# patch leaves without a load. No cell of B0 is resized or moved.
except = [
  "u_registers.error[3]$_SDFF_PP0_",
  "u_registers.mirror_error[3]$_DFFE_PP_",
  "u_ring_stop.error_copy[3]$_DFFE_PP_",
  "_16531_",
]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/b0/constraints/dpc.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/b0/constraints/dpc.shift.sdc"]

# ----------------------------------------------------------------------
# Tiles and memories
# ----------------------------------------------------------------------

[[macro]]
name = "dpc_tile"
lef  = "build/dpc_tile_b0/views/dpc_tile.lef"
gds  = "build/dpc_tile_b0/finish.gds"
lib  = { slow = "build/dpc_tile_b0/views/dpc_tile_SS.lib", typical = "build/dpc_tile_b0/views/dpc_tile_TT.lib", fast = "build/dpc_tile_b0/views/dpc_tile_FF.lib" }
report = "build/signoff/dpc_tile_b0/report.json"

[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_stop.ring_held*", "u_ring_stop.write_request*", "u_ring_stop.mirror_acknowledge*"]
reason = "the ring domain's held indicator and the toggles of the write request and the refresh acknowledge, each into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.core_held*", "u_registers.write_acknowledge*", "u_registers.mirror_request*"]
reason = "the core domain's held indicator and the toggles of the write acknowledge and the refresh request, each into a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_stop.write_register*", "u_ring_stop.write_fields*"]
reason = "write data held from the request toggle until its acknowledge, taken on clk when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.mirror_shape*", "u_registers.mirror_error*", "u_registers.mirror_status*"]
reason = "refresh data held from the request toggle until its acknowledge, taken on ring_clk when the synchronized request changes"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_ring_core_reset_sync.*"]
modes  = ["func"]
reason = "copy of the core reset in the ring domain, asserted with rst_n so that the ring stop refuses packets from the fall of the pin, and released by its own synchronizer on ring_clk"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into its reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses every reset synchronizer in scan test, so the tester drives the internal resets from the pins"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
modes  = ["func"]
reason = "chain inputs move data only while scan_en is 1, which the functional mode holds at 0, so only their hold is timed there"

[[crossing]]
scheme = "static"
from   = ["ring_id"]
reason = "strap that holds the cluster's stop number and never changes while the ring runs"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the spine's flops take their scan twins after the floorplan and are chained after the first placement"
