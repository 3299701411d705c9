# ----------------------------------------------------------------------
# dpc.mk    sources, views and targets of the cluster top
# ----------------------------------------------------------------------

dpc_TOP    := dpc
dpc_RTL    := rtl/dpc_pkg.sv rtl/lib/dpc_reset_sync.sv rtl/lib/dpc_sync_2ff.sv rtl/lib/dpc_clock_gate.sv \
              $(sort $(wildcard rtl/spine/*.sv)) rtl/dpc.sv
dpc_MACROS := dpc_tile
dpc_DESIGN := design.json

# ----------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------

# The tiles are black boxes here, read as the routed tile's abstract and
# its timing view at each corner. Views in another folder can be named
# in dpc_TILE_VIEWS, and are then read as they stand, never rebuilt.
dpc_TILE_VIEWS ?= $(BUILD)/dpc_tile/views
dpc_LEF        := $(dpc_TILE_VIEWS)/dpc_tile.lef
dpc_LIB        := $(dpc_TILE_VIEWS)/dpc_tile_SS.lib
dpc_DEPENDS    := $(dpc_LEF) $(dpc_LIB)

ifeq ($(dpc_TILE_VIEWS),$(BUILD)/dpc_tile/views)
$(BUILD)/dpc/synth.v: | tile-views
endif

# ----------------------------------------------------------------------
# Synthesis and layout settings
# ----------------------------------------------------------------------

# Constraints by mode; synthesis and layout time the functional mode
dpc_SDC       := constraints/dpc.func.sdc
dpc_SYNTH_SDC := constraints/dpc.func.sdc
dpc_SDC_MODES := constraints/dpc.func.sdc constraints/dpc.shift.sdc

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
# Early sign-off of the synthesized netlist
# ----------------------------------------------------------------------

# The configuration reads the bump sites that the floorplan writes, so
# the floorplan comes first.
$(BUILD)/dpc/early_synth.pass: $(BUILD)/dpc/synth.v $(BUILD)/dpc/floorplan.odb FORCE
	$(call keyed,$(BUILD)/dpc/early_synth.key,$(BUILD)/dpc/synth.key signoff/dpc.toml signoff/dpc.limits.toml \
	  $(dpc_DESIGN) $(dpc_SDC_MODES) $(dpc_DEPENDS),,\
	  { signoff run signoff/dpc.toml --early $< > $(BUILD)/dpc/early_synth.log 2>&1 || true;\
	    tail -n 3 $(BUILD)/dpc/early_synth.log; tail -n 1 $(BUILD)/dpc/early_synth.log | grep -q 'SIGNOFF PARTIAL'; } && touch $@)

# ----------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------

include flow/checks/checks.mk

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: top ci-top
top: $(BUILD)/dpc/finish.odb

# Synthesis, floorplan and placement of the top on the routed tile's
# views, held to its floorplan and scan targets and to the early
# sign-off checks on the netlist and on the placement
CI_TARGETS += ci-top
ci-top: $(BUILD)/dpc/place.def $(BUILD)/dpc/floorplan.pass $(BUILD)/dpc/early_synth.pass $(BUILD)/dpc/early.pass
