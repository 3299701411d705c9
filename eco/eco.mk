# ----------------------------------------------------------------------
# eco.mk    revision B0 from the routed A0 levels
# ----------------------------------------------------------------------

# B0 is the routed A0 of each level with hold repaired at 10 ps of
# uncertainty and slew at 90 ps. A0's sources, constraints and scripts
# stay as they are, so make still builds A0's databases, and B0's levels
# read them. The top's B0 reads the B0 tile's views and layout.

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The A0 constraints of every level and mode, copied and patched
B0_SDC_DIR   := $(BUILD)/b0/constraints
B0_SDC_FILES := $(addprefix $(B0_SDC_DIR)/,$(notdir $(wildcard constraints/*.sdc)))

$(B0_SDC_FILES) &: $(wildcard constraints/*.sdc) eco/constraints.patch
	rm -rf $(BUILD)/b0/patch && mkdir -p $(BUILD)/b0/patch
	cp -r constraints $(BUILD)/b0/patch/
	patch --quiet --no-backup-if-mismatch -p1 -d $(BUILD)/b0/patch < eco/constraints.patch
	mkdir -p $(B0_SDC_DIR) && cp $(BUILD)/b0/patch/constraints/*.sdc $(B0_SDC_DIR)/

# ----------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------

dpc_tile_b0_A0        := dpc_tile
dpc_tile_b0_BLOCK     := dpc_tile
dpc_tile_b0_TOP       := $(dpc_tile_TOP)
dpc_tile_b0_MACROS    := $(dpc_tile_MACROS)
dpc_tile_b0_LEF       := $(dpc_tile_LEF)
dpc_tile_b0_LIB       := $(dpc_tile_LIB)
dpc_tile_b0_SDC       := $(B0_SDC_DIR)/dpc_tile.func.sdc
dpc_tile_b0_SDC_MODES := $(B0_SDC_DIR)/dpc_tile.func.sdc $(B0_SDC_DIR)/dpc_tile.shift.sdc

dpc_b0_A0        := dpc
dpc_b0_BLOCK     := dpc
dpc_b0_TOP       := $(dpc_TOP)
dpc_b0_MACROS    := $(dpc_MACROS)
dpc_b0_LEF       := $(abspath $(BUILD)/dpc_tile_b0/views/dpc_tile.lef)
dpc_b0_LIB       := $(BUILD)/dpc_tile_b0/views/dpc_tile_SS.lib
dpc_b0_GDS       := $(abspath $(BUILD)/dpc_tile_b0/finish.gds)
dpc_b0_SDC       := $(B0_SDC_DIR)/dpc.func.sdc
dpc_b0_SDC_MODES := $(B0_SDC_DIR)/dpc.func.sdc $(B0_SDC_DIR)/dpc.shift.sdc

B0_LEVELS := dpc_tile_b0 dpc_b0

# ----------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------

# Each level's ECO reads its A0 database and the parasitics that A0's
# sign-off run extracted from it. That run must have read the same
# layout, which the first step of the recipe checks.
eco_parasitics = $(BUILD)/signoff/$($(1)_A0)/parasitics

define eco_rule
$(BUILD)/$(1)/finish.odb: $(BUILD)/$($(1)_A0)/finish.odb $($(1)_SDC_MODES) FORCE
	eco/same_layout.py $(BUILD)/signoff/$($(1)_A0)/report.json $(BUILD)/$($(1)_A0)/finish.def
	$$(call keyed,$(BUILD)/$(1)/finish.key,$(BUILD)/$($(1)_A0)/finish.key eco/eco.tcl eco/abstract.tcl eco/$($(1)_BLOCK).tcl \
	  $(sort $(wildcard flow/lib/*.tcl)) flow/$($(1)_BLOCK)/setup.tcl $($(1)_SDC_MODES) $($(1)_LEF) $($(1)_LIB) \
	  $(call eco_parasitics,$(1))/SS.spef $(call eco_parasitics,$(1))/FF.spef tools/tools.mk tools/eco.mk tools/hooks.tcl,\
	  $($(1)_TOP) $($(1)_MACROS) $$(LAYOUT_VERSION),\
	  $$(call eco,$(1),$$<,$(call eco_parasitics,$(1))))
endef
$(foreach level,$(B0_LEVELS),$(eval $(call eco_rule,$(level))))

# The B0 tile's abstract, timing views and parasitics, for the top's B0
dpc_tile_b0_VIEWS := $(BUILD)/dpc_tile_b0/views

$(dpc_tile_b0_VIEWS)/dpc_tile_%.lib: $(BUILD)/dpc_tile_b0/finish.odb FORCE
	$(call keyed,$(dpc_tile_b0_VIEWS)/$*.key,$(BUILD)/dpc_tile_b0/finish.key flow/stages/views.tcl \
	  $(sort $(wildcard flow/lib/*.tcl)) $(dpc_tile_b0_SDC) $(dpc_tile_b0_LIB) tools/tools.mk tools/hooks.tcl,\
	  $* $(LAYOUT_VERSION),\
	  $(call views,dpc_tile_b0,$*,$<))
$(dpc_tile_b0_VIEWS)/dpc_tile.lef $(dpc_tile_b0_VIEWS)/dpc_tile.spef: $(dpc_tile_b0_VIEWS)/dpc_tile_SS.lib ;

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: b0 b0-tile b0-top b0-tile-views
b0: b0-tile b0-top

b0-tile-views: $(foreach corner,$(VIEW_CORNERS),$(dpc_tile_b0_VIEWS)/dpc_tile_$(corner).lib) \
               $(dpc_tile_b0_VIEWS)/dpc_tile.lef $(dpc_tile_b0_VIEWS)/dpc_tile.spef
b0-tile: $(BUILD)/dpc_tile_b0/finish.gds b0-tile-views
b0-top: $(BUILD)/dpc_b0/finish.gds

$(BUILD)/dpc_b0/finish.odb: | b0-tile-views
$(BUILD)/dpc_b0/finish.gds: | $(BUILD)/dpc_tile_b0/finish.gds
