# ----------------------------------------------------------------------
# b2.mk    revision B2, spare cells in the tile and the spine
# ----------------------------------------------------------------------

# B2 puts spare clusters into the free sites of B0's routed tile and of
# B1's routed top, which reads B2's tile views. Function, constraints
# and chain ports are B1's.

include tools/b2.mk

B2_SCRIPTS := eco/b2/spares.tcl eco/b2/route.tcl eco/b2/splice.py eco/b2/finish.tcl flow/dpc_tile/setup.tcl flow/dpc/setup.tcl

# ----------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------

dpc_tile_b2_BLOCK     := dpc_tile
dpc_tile_b2_TOP       := $(dpc_tile_TOP)
dpc_tile_b2_MACROS    := $(dpc_tile_MACROS)
dpc_tile_b2_LEF       := $(dpc_tile_LEF)
dpc_tile_b2_LIB       := $(dpc_tile_LIB)
dpc_tile_b2_SDC       := $(dpc_tile_b0_SDC)
dpc_tile_b2_SDC_MODES := $(dpc_tile_b0_SDC_MODES)

$(BUILD)/dpc_tile_b2/finish.odb: $(BUILD)/dpc_tile_b0/finish.odb $(dpc_tile_b2_SDC_MODES) FORCE
	$(call keyed,$(BUILD)/dpc_tile_b2/finish.key,$(BUILD)/dpc_tile_b0/finish.key $(B2_SCRIPTS) eco/b2/tile.tcl \
	  $(sort $(wildcard flow/lib/*.tcl)) $(dpc_tile_b2_SDC_MODES) $(dpc_tile_b2_LEF) $(dpc_tile_b2_LIB) \
	  $(BUILD)/dpc_tile/scan_chains.txt tools/tools.mk tools/b2.mk tools/hooks.tcl,\
	  $(dpc_tile_b2_TOP) $(dpc_tile_b2_MACROS) $(LAYOUT_VERSION),\
	  $(call b2_spares,dpc_tile_b2,$(BUILD)/dpc_tile_b0/finish.def,eco/b2/tile.tcl,$(BUILD)/dpc_tile/scan_chains.txt))
$(BUILD)/dpc_tile_b2/finish.def $(BUILD)/dpc_tile_b2/scan_chains.txt: $(BUILD)/dpc_tile_b2/finish.odb ;

# Abstract, timing views and parasitics of the B2 tile, for B2's top
dpc_tile_b2_VIEWS := $(BUILD)/dpc_tile_b2/views

$(dpc_tile_b2_VIEWS)/dpc_tile_%.lib: $(BUILD)/dpc_tile_b2/finish.odb FORCE
	$(call keyed,$(dpc_tile_b2_VIEWS)/$*.key,$(BUILD)/dpc_tile_b2/finish.key flow/stages/views.tcl \
	  $(sort $(wildcard flow/lib/*.tcl)) $(dpc_tile_b2_SDC) $(dpc_tile_b2_LIB) tools/tools.mk tools/hooks.tcl,\
	  $* $(LAYOUT_VERSION),\
	  $(call views,dpc_tile_b2,$*,$<))
$(dpc_tile_b2_VIEWS)/dpc_tile.lef $(dpc_tile_b2_VIEWS)/dpc_tile.spef: $(dpc_tile_b2_VIEWS)/dpc_tile_SS.lib ;

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

dpc_b2_BLOCK     := dpc
dpc_b2_TOP       := $(dpc_TOP)
dpc_b2_MACROS    := $(dpc_MACROS)
dpc_b2_LEF       := $(abspath $(dpc_tile_b2_VIEWS)/dpc_tile.lef)
dpc_b2_LIB       := $(dpc_tile_b2_VIEWS)/dpc_tile_SS.lib
dpc_b2_GDS       := $(abspath $(BUILD)/dpc_tile_b2/finish.gds)
dpc_b2_SDC       := $(dpc_b0_SDC)
dpc_b2_SDC_MODES := $(dpc_b0_SDC_MODES)
dpc_b2_DESIGN    := designs/dpc_b2.json

$(BUILD)/dpc_b2/finish.odb: $(BUILD)/dpc_b1/finish.odb $(dpc_b2_SDC_MODES) FORCE | b2-tile-views
	$(call keyed,$(BUILD)/dpc_b2/finish.key,$(BUILD)/dpc_b1/finish.key $(B2_SCRIPTS) eco/b2/spine.tcl \
	  $(sort $(wildcard flow/lib/*.tcl)) $(dpc_b2_SDC_MODES) $(dpc_b2_LEF) $(dpc_b2_LIB) \
	  $(BUILD)/dpc_b1/scan_chains.txt tools/tools.mk tools/b2.mk tools/hooks.tcl,\
	  $(dpc_b2_TOP) $(dpc_b2_MACROS) $(LAYOUT_VERSION),\
	  $(call b2_spares,dpc_b2,$(BUILD)/dpc_b1/finish.def,eco/b2/spine.tcl,$(BUILD)/dpc_b1/scan_chains.txt))
$(BUILD)/dpc_b2/finish.def $(BUILD)/dpc_b2/scan_chains.txt: $(BUILD)/dpc_b2/finish.odb ;
$(BUILD)/dpc_b2/finish.gds: | $(BUILD)/dpc_tile_b2/finish.gds

$(eval $(call top_views_rule,dpc_b2))

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: b2 b2-tile b2-tile-views b2-top b2-top-views b2-picture
b2: b2-tile b2-top b2-top-views
b2-tile-views: $(foreach corner,$(VIEW_CORNERS),$(dpc_tile_b2_VIEWS)/dpc_tile_$(corner).lib) \
               $(dpc_tile_b2_VIEWS)/dpc_tile.lef $(dpc_tile_b2_VIEWS)/dpc_tile.spef
b2-tile: $(BUILD)/dpc_tile_b2/finish.gds b2-tile-views
b2-top: $(BUILD)/dpc_b2/finish.gds
b2-top-views: $(call level_views,dpc_b2,dpc)

# ----------------------------------------------------------------------
# Trial
# ----------------------------------------------------------------------

# A metal-only change of B1's size mapped onto the spine's spares, in a
# folder of its own. It is judged by its own configuration and never
# ships in B2's database.
dpc_b2_trial_BLOCK := dpc
dpc_b2_trial_TOP   := $(dpc_b2_TOP)
dpc_b2_trial_LEF   := $(dpc_b2_LEF)
dpc_b2_trial_LIB   := $(dpc_b2_LIB)
dpc_b2_trial_GDS   := $(dpc_b2_GDS)
dpc_b2_trial_SDC   := $(dpc_b2_SDC)

$(BUILD)/dpc_b2_trial/finish.odb: $(BUILD)/dpc_b2/finish.odb FORCE
	$(call keyed,$(BUILD)/dpc_b2_trial/finish.key,$(BUILD)/dpc_b2/finish.key eco/b2/trial.tcl eco/b2/route.tcl \
	  eco/b2/splice.py eco/b2/finish.tcl $(sort $(wildcard flow/lib/*.tcl)) flow/dpc/setup.tcl $(dpc_b2_SDC_MODES) \
	  tools/tools.mk tools/b2.mk tools/hooks.tcl,\
	  $(LAYOUT_VERSION),\
	  $(call b2_trial,dpc_b2_trial,$(BUILD)/dpc_b2/finish.def))
$(BUILD)/dpc_b2_trial/finish.def: $(BUILD)/dpc_b2_trial/finish.odb ;
$(BUILD)/dpc_b2_trial/finish.gds: | $(BUILD)/dpc_tile_b2/finish.gds

# The trial's own sign-off run: frozen with the base layers kept,
# timing and transition
.PHONY: b2-trial
b2-trial: $(BUILD)/dpc_b2_trial/finish.gds
	signoff run signoff/dpc_b2_trial.toml --only frozen,parasitics,slack,electrical --out $(BUILD)/signoff-trial \
	  > $(BUILD)/signoff-trial.log 2>&1 || true
	grep -E '^[A-Z/]+ +[a-z]|^ +[a-z]+ |^SIGNOFF ' $(BUILD)/signoff-trial.log
	grep -q '^SIGNOFF ' $(BUILD)/signoff-trial.log
include eco/b2/checks.mk

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

# Layout pictures of both B2 levels with the spare clusters marked, for
# the documents
b2_picture_margin_dpc_tile_b2 := 1.0
b2_picture_margin_dpc_b2      := 1.5

$(BUILD)/%/clusters.png: $(BUILD)/%/finish.def eco/b2/picture.tcl
	PICTURE_LEF='$($*_LEF)' PICTURE_DEF=$< PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_FILE=$@ \
	  PICTURE_MARGIN=$(b2_picture_margin_$*) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash eco/b2/picture.tcl > $(BUILD)/$*/clusters.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/clusters.log; false; }
	test $$(stat -c %s $@) -lt $(PICTURE_LIMIT) || { echo "$@ is over $(PICTURE_LIMIT) bytes"; rm $@; false; }

b2-picture: doc/dpc_b2.png doc/dpc_tile_b2.png
doc/dpc_b2.png: $(BUILD)/dpc_b2/clusters.png
	cp $< $@
doc/dpc_tile_b2.png: $(BUILD)/dpc_tile_b2/clusters.png
	cp $< $@
