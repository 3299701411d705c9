# ----------------------------------------------------------------------
# dpc_tile_b2.toml    B2 sign-off configuration of the tile
# ----------------------------------------------------------------------

# The feed points of the drop analysis follow the outline. The floorplan
# stage writes them, and the floorplan check holds this copy equal to them.
include = ["signoff/dpc_tile_b2.limits.toml", "signoff/dpc_tile.landings.toml"]
design  = "designs/dpc_tile.json"

[files]
synth = "build/dpc_tile/synth.v"
def   = "build/dpc_tile_b2/finish.def"
gds   = "build/dpc_tile_b2/finish.gds"

# ----------------------------------------------------------------------
# Frozen from B0
# ----------------------------------------------------------------------

# B2 only puts spare cells into free sites of the routed B0 tile. Its
# grid shares M1 to M6 with the signal wires, so the project's own
# comparison of the two databases holds it on every layer.
[frozen]
start  = "build/dpc_tile_b0/finish.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "B2 is a spare-cell ECO on the routed B0 tile: pins, outline, clock tree and placement stay"

# The spare flops are new sinks of existing leaves of the register tree,
# clocked and stitched in the base so that a later metal-only change
# needs no new clock or scan wiring. Every spare is named spare_*.
except = ["spare_*"]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/b0/constraints/dpc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/b0/constraints/dpc_tile.shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# The spine's broadcast and collector registers stand within about 70 um
# of every tile pin, and leave each side of the boundary 300 ps.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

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
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops take their scan twins after the floorplan and are chained after the first placement"
