# ----------------------------------------------------------------------
# dpc_tile_c0.toml    C0 sign-off configuration of the tile
# ----------------------------------------------------------------------

# The feed points of the drop analysis follow the outline and the
# landing pitch. The floorplan stage writes them, and the floorplan check
# holds this copy equal to them.
include = ["signoff/dpc_tile_c0.limits.toml", "signoff/dpc_tile_c0.landings.toml"]
design  = "designs/dpc_tile_c0.json"

[files]
synth = "build/dpc_tile_c0/synth.v"
def   = "build/dpc_tile_c0/finish.def"
gds   = "build/dpc_tile_c0/finish.gds"

# ----------------------------------------------------------------------
# Kept from A0
# ----------------------------------------------------------------------

# C0 is synthesized, placed and routed again, so its logic and clock
# tree are new. The ports, pin shapes, pin order and outline are A0's.
[frozen]
start  = "build/dpc_tile/finish.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "C0 is a drop-in grade of the tile: the top places it in A0's slot and routes to A0's pins"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/c0/constraints/dpc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/c0/constraints/dpc_tile.shift.sdc"]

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
