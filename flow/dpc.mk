# ----------------------------------------------------------------------
# dpc.mk    sources, views and targets of the cluster top
# ----------------------------------------------------------------------

dpc_TOP    := dpc
dpc_RTL    := rtl/dpc_pkg.sv rtl/lib/dpc_reset_sync.sv rtl/lib/dpc_sync_2ff.sv rtl/lib/dpc_clock_gate.sv \
              $(sort $(wildcard rtl/spine/*.sv)) rtl/dpc.sv
dpc_MACROS := dpc_tile

# The tiles are black boxes here, read as the tile's abstract and its
# slow-corner timing view
dpc_TILE_VIEWS ?= $(BUILD)/dpc_tile/views
dpc_LEF        := $(dpc_TILE_VIEWS)/dpc_tile.lef
dpc_LIB        := $(dpc_TILE_VIEWS)/dpc_tile_SS.lib
dpc_DEPENDS    := $(dpc_LEF) $(dpc_LIB)

# The views come from the routed tile, unless another folder is named
ifeq ($(dpc_TILE_VIEWS),$(BUILD)/dpc_tile/views)
$(BUILD)/dpc/synth.v: | tile-views
endif

# Constraints by mode; the layout times the functional mode
dpc_SDC       := constraints/dpc.func.sdc
dpc_SYNTH_SDC := constraints/dpc.func.sdc

# As in the tile, every register maps to DFFHQN and takes its scan twin
# after the floorplan. The reset synchronizers keep their asynchronous
# clear and stay off the chains, so DFFASRHQN stays free.
dpc_DONT_USE := DFFHQx4* DFFLQ* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*

# Repeaters on the long spine nets and setup repair after placement
dpc_EXTRA_place := flow/dpc/place.tcl

# Equivalence: scan outputs are new in the layout, and the enable is off
dpc_PROVE_REMOVE := scan_out
dpc_PROVE_HOLD   := scan_en=0

# ----------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------

include flow/checks/checks.mk

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: top place-top
top: $(BUILD)/dpc/finish.odb

# Synthesis, floorplan and placement of the top, held to its floorplan
# and scan targets and to the early sign-off checks. It needs the routed
# tile's views, so it stays out of CI.
place-top: $(BUILD)/dpc/place.def $(BUILD)/dpc/floorplan.pass $(BUILD)/dpc/early.pass
