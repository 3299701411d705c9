# ----------------------------------------------------------------------
# dpc_tile.mk    sources, views and targets of the tile
# ----------------------------------------------------------------------

dpc_tile_TOP    := dpc_tile
dpc_tile_RTL    := rtl/dpc_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
dpc_tile_MACROS := fakeram_256x64 fakeram7_128x64 fakeram7_256x32
dpc_tile_LEF    := $(call kit_macro_lef,$(dpc_tile_MACROS))
dpc_tile_LIB    := $(call kit_macro_lib,$(dpc_tile_MACROS))

# Constraints by mode; synthesis and layout time the functional mode
dpc_tile_SDC       := constraints/dpc_tile.func.sdc
dpc_tile_SYNTH_SDC := constraints/dpc_tile.func.sdc
dpc_tile_SDC_MODES := constraints/dpc_tile.func.sdc constraints/dpc_tile.shift.sdc

# Flip-flops without a scan twin, latches and the scan flops themselves are
# barred, so that every register maps to DFFHQN and is swapped for SDFH
# after the floorplan. The last two patterns are the kit's own bar on
# its weakest sizes.
dpc_tile_DONT_USE := DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*

# Equivalence: scan outputs are new in the layout, and the enable is off
dpc_tile_PROVE_REMOVE := scan_out
dpc_tile_PROVE_HOLD   := scan_en=0

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: tile ci-tile
tile: $(BUILD)/dpc_tile/finish.gds tile-views

# Synthesis, floorplan and placement of the tile, held to the floorplan
# targets, proved and held to the early sign-off checks
CI_TARGETS += ci-tile
ci-tile: $(BUILD)/dpc_tile/place.def $(BUILD)/dpc_tile/floorplan.pass $(BUILD)/dpc_tile/prove.pass $(BUILD)/dpc_tile/early.pass

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# Abstract, Liberty at each corner and parasitics of the routed tile,
# each corner from a session of its own; the SS session also writes the
# abstract and the parasitics.
VIEW_CORNERS   := SS TT FF
dpc_tile_VIEWS := $(BUILD)/dpc_tile/views

$(dpc_tile_VIEWS)/dpc_tile_%.lib: $(BUILD)/dpc_tile/finish.odb FORCE
	$(call keyed,$(dpc_tile_VIEWS)/$*.key,$(BUILD)/dpc_tile/finish.key flow/stages/views.tcl \
	  $(sort $(wildcard flow/lib/*.tcl)) $(dpc_tile_SDC) $(dpc_tile_LIB) tools/tools.mk tools/hooks.tcl,\
	  $* $(LAYOUT_VERSION),\
	  $(call views,dpc_tile,$*,$<))
$(dpc_tile_VIEWS)/dpc_tile.lef $(dpc_tile_VIEWS)/dpc_tile.spef: $(dpc_tile_VIEWS)/dpc_tile_SS.lib ;

.PHONY: tile-views tile-gds tile-picture
tile-views: $(foreach corner,$(VIEW_CORNERS),$(dpc_tile_VIEWS)/dpc_tile_$(corner).lib) \
            $(dpc_tile_VIEWS)/dpc_tile.lef $(dpc_tile_VIEWS)/dpc_tile.spef
tile-gds: $(BUILD)/dpc_tile/finish.gds

# Layout picture of the routed tile for the documents
tile-picture: doc/dpc_tile.png
doc/dpc_tile.png: $(BUILD)/dpc_tile/finish.png
	cp $< $@

