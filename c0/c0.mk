# ----------------------------------------------------------------------
# c0.mk    revision C0, the 1.0 GHz grade of both levels
# ----------------------------------------------------------------------

# C0 is the frozen RTL built again by A0's stage scripts for a 1.000 ns
# clock under B0's hold and slew rules. Its own inputs are a patch to
# A0's constraints and the settings in flow/dpc_tile_c0/ and flow/dpc_c0/,
# which take A0's settings and change a few. A0's files are only read, so
# A0's stage keys and databases stay as they are.

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The A0 constraints of every level and mode, copied and patched
C0_SDC_DIR   := $(BUILD)/c0/constraints
C0_SDC_FILES := $(addprefix $(C0_SDC_DIR)/,$(notdir $(wildcard constraints/*.sdc)))

$(C0_SDC_FILES) &: $(wildcard constraints/*.sdc) c0/constraints.patch
	rm -rf $(BUILD)/c0/patch && mkdir -p $(BUILD)/c0/patch
	cp -r constraints $(BUILD)/c0/patch/
	patch --quiet --no-backup-if-mismatch -p1 -d $(BUILD)/c0/patch < c0/constraints.patch
	mkdir -p $(C0_SDC_DIR) && cp $(BUILD)/c0/patch/constraints/*.sdc $(C0_SDC_DIR)/

# ----------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------

# The grade's settings source A0's block scripts, which are therefore
# inputs of every C0 stage.
dpc_tile_c0_BLOCK        := dpc_tile_c0
dpc_tile_c0_TOP          := $(dpc_tile_TOP)
dpc_tile_c0_RTL          := $(dpc_tile_RTL)
dpc_tile_c0_MACROS       := $(dpc_tile_MACROS)
dpc_tile_c0_LEF          := $(dpc_tile_LEF)
dpc_tile_c0_LIB          := $(dpc_tile_LIB)
dpc_tile_c0_DONT_USE     := $(dpc_tile_DONT_USE)
dpc_tile_c0_DESIGN       := designs/dpc_tile_c0.json
dpc_tile_c0_SDC          := $(C0_SDC_DIR)/dpc_tile.func.sdc
dpc_tile_c0_SYNTH_SDC    := $(C0_SDC_DIR)/dpc_tile.func.sdc
dpc_tile_c0_SDC_MODES    := $(C0_SDC_DIR)/dpc_tile.func.sdc $(C0_SDC_DIR)/dpc_tile.shift.sdc
dpc_tile_c0_DEPENDS      := $(wildcard flow/dpc_tile/*.tcl) flow/common/grid_c0.tcl
dpc_tile_c0_EXTRA_finish := flow/dpc_tile_c0/finish.tcl
dpc_tile_c0_PROVE_REMOVE := $(dpc_tile_PROVE_REMOVE)
dpc_tile_c0_PROVE_HOLD   := $(dpc_tile_PROVE_HOLD)

# Abstract, Liberty at each corner and parasitics of the routed C0 tile,
# for the C0 top
dpc_tile_c0_VIEWS := $(BUILD)/dpc_tile_c0/views

$(dpc_tile_c0_VIEWS)/dpc_tile_%.lib: $(BUILD)/dpc_tile_c0/finish.odb FORCE
	$(call keyed,$(dpc_tile_c0_VIEWS)/$*.key,$(BUILD)/dpc_tile_c0/finish.key flow/stages/views.tcl \
	  $(sort $(wildcard flow/lib/*.tcl)) $(dpc_tile_c0_SDC) $(dpc_tile_c0_LIB) tools/tools.mk tools/hooks.tcl,\
	  $* $(LAYOUT_VERSION),\
	  $(call views,dpc_tile_c0,$*,$<))
$(dpc_tile_c0_VIEWS)/dpc_tile.lef $(dpc_tile_c0_VIEWS)/dpc_tile.spef: $(dpc_tile_c0_VIEWS)/dpc_tile_SS.lib ;

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

dpc_c0_BLOCK        := dpc_c0
dpc_c0_TOP          := $(dpc_TOP)
dpc_c0_RTL          := $(dpc_RTL)
dpc_c0_MACROS       := $(dpc_MACROS)
dpc_c0_DONT_USE     := $(dpc_DONT_USE)
dpc_c0_DESIGN       := designs/dpc_c0.json
dpc_c0_SDC          := $(C0_SDC_DIR)/dpc.func.sdc
dpc_c0_SYNTH_SDC    := $(C0_SDC_DIR)/dpc.func.sdc
dpc_c0_SDC_MODES    := $(C0_SDC_DIR)/dpc.func.sdc $(C0_SDC_DIR)/dpc.shift.sdc
dpc_c0_EXTRA_place  := $(dpc_EXTRA_place)
dpc_c0_PROVE_REMOVE := $(dpc_PROVE_REMOVE)
dpc_c0_PROVE_HOLD   := $(dpc_PROVE_HOLD)

# The tiles are the routed C0 tile's abstract and timing views
dpc_c0_TILE_VIEWS := $(dpc_tile_c0_VIEWS)
dpc_c0_LEF        := $(abspath $(dpc_c0_TILE_VIEWS)/dpc_tile.lef)
dpc_c0_LIB        := $(dpc_c0_TILE_VIEWS)/dpc_tile_SS.lib
dpc_c0_GDS        := $(abspath $(BUILD)/dpc_tile_c0/finish.gds)
dpc_c0_DEPENDS    := $(dpc_c0_LEF) $(dpc_c0_LIB) $(wildcard flow/dpc/*.tcl) flow/common/grid_c0.tcl

$(BUILD)/dpc_c0/synth.v: | c0-tile-views
$(BUILD)/dpc_c0/finish.gds: | $(BUILD)/dpc_tile_c0/finish.gds

# The C0 top's abstract, timing views and parasitics, for the hand-off
include c0/views.mk

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: c0 c0-tile c0-top c0-tile-views
c0: c0-tile c0-top

c0-tile-views: $(foreach corner,$(VIEW_CORNERS),$(dpc_tile_c0_VIEWS)/dpc_tile_$(corner).lib) \
               $(dpc_tile_c0_VIEWS)/dpc_tile.lef $(dpc_tile_c0_VIEWS)/dpc_tile.spef
c0-tile: $(BUILD)/dpc_tile_c0/finish.gds c0-tile-views
c0-top: $(BUILD)/dpc_c0/finish.gds
$(BUILD)/dpc_tile_c0/synth.v $(BUILD)/dpc_c0/synth.v: $(C0_SDC_FILES)

# The C0 configurations against the lock, and the design description and
# bench at C0's 1.000 ns clock. Coverage and mutants are the RTL's and
# the bench's, which the A0 check already judges.
.PHONY: bench-check-c0
CI_TARGETS += bench-check-c0
bench-check-c0: $(C0_SDC_FILES)
	signoff run signoff/dpc_tile_c0.toml --only lock --out $(BUILD)/bench-check-c0-tile \
	  > $(BUILD)/bench-check-c0-tile.log 2>&1 || { cat $(BUILD)/bench-check-c0-tile.log; false; }
	signoff run signoff/dpc_c0.toml --only lock,design,bench --out $(BUILD)/bench-check-c0 \
	  > $(BUILD)/bench-check-c0.log 2>&1 || { cat $(BUILD)/bench-check-c0.log; false; }
	grep -E '^(PASS|FAIL|N/A) +(lock|design|bench) |^SIGNOFF' $(BUILD)/bench-check-c0-tile.log $(BUILD)/bench-check-c0.log

# Own checks of C0
include c0/checks.mk
