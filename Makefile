# ----------------------------------------------------------------------
# Makefile    builds and checks every level of the cluster
# ----------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:
.NOTINTERMEDIATE:
.SECONDEXPANSION:

BUILD       := build
THREADS     := 4

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

FLOW_HOME   ?= /opt/orfs/flow
KIT_DIR     := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
KIT_VTS     := RVT LVT SLVT

KIT_TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEF := $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_RC       := $(KIT_DIR)/setRC.tcl
KIT_RCX      := $(KIT_DIR)/rcx_patterns.rules

# Liberty of one corner (SS, TT or FF) in every threshold flavour
kit_lib = $(foreach vt,$(KIT_VTS),$(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)))

KIT_SLOW_LIB    := $(call kit_lib,SS)
KIT_TYPICAL_LIB := $(call kit_lib,TT)
KIT_FAST_LIB    := $(call kit_lib,FF)

# Memories ship one typical view, used at every corner
kit_macro_lef = $(foreach macro,$(1),$(KIT_DIR)/lef/$(macro).lef)
kit_macro_lib = $(foreach macro,$(1),$(KIT_LIB_DIR)/$(macro).lib)

export KIT_DIR KIT_TECH_LEF KIT_CELL_LEF KIT_RC KIT_RCX
export KIT_SLOW_LIB KIT_TYPICAL_LIB KIT_FAST_LIB
export THREADS

# ----------------------------------------------------------------------
# Tools and levels
# ----------------------------------------------------------------------

CI_TARGETS :=

include tools/tools.mk
include tools/eco.mk
include $(sort $(wildcard flow/*.mk))
include flow/checks/routed.mk
include tests/tests.mk
include tests/scan.mk
include tests/reset.mk
include eco/eco.mk
include c0/c0.mk
include eco/b1/b1.mk
include eco/b2/b2.mk
include eco/b3/b3.mk
include eco/b3/bench.mk
include eco/b3/checks.mk

# A prerequisite that never exists, so that keys are always worked out. It
# must not be phony: make takes every target behind a phony one as new.
FORCE:

# ----------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------

# A stage's key is the hash of its inputs, its settings and the key of the
# stage before it. Every stage recipe runs on each call, but the tool runs
# only when the key differs from the one stored after the last good run,
# so a stage is redone on a change of content and never on a date alone.
# $(call keyed,KEY,FILES,WORDS,COMMAND)
define keyed
@mkdir -p $(dir $(1))
@{ sha256sum $(2) /dev/null; echo '$(strip $(3))'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else rm -f $(1) && $(4) && mv $(1).new $(1); fi
endef

LAYOUT_STAGES := floorplan place cts route finish

upstream_floorplan := synth
upstream_place     := floorplan
upstream_cts       := place
upstream_route     := cts
upstream_finish    := route

output_synth := v
output       = $(or $(output_$(1)),odb)

# Generic and block files that each stage reads
stage_files_floorplan := flow/stages/floorplan.tcl flow/common/grid.tcl flow/scan/swap.tcl
stage_files_place     := flow/stages/place.tcl flow/scan/stitch.tcl
stage_files_cts       := flow/stages/cts.tcl
stage_files_route     := flow/stages/route.tcl
stage_files_finish    := flow/stages/finish.tcl

block_file_floorplan := floorplan.tcl
block_file_cts       := clock.tcl
block_file_finish    := eco.tcl

# A level's block files lie in flow/BLOCK/, where BLOCK is the level's
# name unless LEVEL_BLOCK names another (a variant of a block)
block = $(or $($(1)_BLOCK),$(1))

layout_files = $(sort $(wildcard flow/lib/*.tcl)) flow/$(call block,$(1))/setup.tcl $(stage_files_$(2)) \
               $(if $(block_file_$(2)),$(wildcard flow/$(call block,$(1))/$(block_file_$(2)))) \
               $($(1)_SDC) $($(1)_LEF) $($(1)_LIB) $($(1)_DEPENDS) $($(1)_EXTRA_$(2)) tools/tools.mk tools/hooks.tcl

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

$(BUILD)/%/synth.v: $$($$*_RTL) FORCE
	$(call keyed,$(BUILD)/$*/synth.key,\
	  $($*_RTL) $($*_SYNTH_SDC) $($*_LIB) $(KIT_SLOW_LIB) tools/synth.tcl tools/tools.mk $($*_DEPENDS),\
	  $($*_TOP) $($*_DONT_USE) $(SYNTHESIS_VERSION),\
	  $(call synthesize,$*))

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own,
# with a DEF and a netlist beside it.
define layout_rule
$(BUILD)/%/$(1).odb: $(BUILD)/%/$(upstream_$(1)).$(call output,$(upstream_$(1))) FORCE
	$$(call keyed,$(BUILD)/$$*/$(1).key,$(BUILD)/$$*/$(upstream_$(1)).key $$(call layout_files,$$*,$(1)),\
	  $$($$*_TOP) $$($$*_MACROS) $$(LAYOUT_VERSION),\
	  $$(call layout,$$*,$(1),$$<))
$(BUILD)/%/$(1).def: $(BUILD)/%/$(1).odb ;
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_rule,$(stage))))

# ----------------------------------------------------------------------
# Stream and picture
# ----------------------------------------------------------------------

# The final DEF with the kit's cell layouts and the level's own GDS
# (LEVEL_GDS); a macro without one stays a black box.
KIT_GDS    := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LAYERS := $(KIT_DIR)/KLayout/asap7.lyt

$(BUILD)/%/finish.gds: $(BUILD)/%/finish.def FORCE
	$(call keyed,$(BUILD)/$*/stream.key,$(BUILD)/$*/finish.key flow/stages/stream.py $($*_GDS),,\
	  echo "stream of $*" && klayout -zz -r flow/stages/stream.py -rd design=$(BUILD)/$*/finish.def \
	    -rd lefs='$(KIT_TECH_LEF) $(KIT_CELL_LEF) $($*_LEF)' -rd layouts='$(KIT_GDS) $($*_GDS)' \
	    -rd technology=$(KIT_LAYERS) -rd output=$@ > $(BUILD)/$*/stream.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/stream.log; false; })

# A picture small enough to keep in the repository
PICTURE_WIDTH := 450
PICTURE_LIMIT := 300000

$(BUILD)/%/finish.png: $(BUILD)/%/finish.def flow/stages/picture.tcl
	PICTURE_LEF='$($*_LEF)' PICTURE_DEF=$< PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/stages/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/picture.log; false; }
	test $$(stat -c %s $@) -lt $(PICTURE_LIMIT) || { echo "$@ is over $(PICTURE_LIMIT) bytes"; rm $@; false; }

# ----------------------------------------------------------------------
# Equivalence and early sign-off
# ----------------------------------------------------------------------

# The last netlist of the placement stage against the RTL
$(BUILD)/%/prove.pass: $(BUILD)/%/place.odb FORCE
	$(call keyed,$(BUILD)/$*/prove.key,$(BUILD)/$*/place.key $($*_RTL) tools/prove.sh tools/tools.mk,\
	  $($*_TOP) $($*_PROVE_REMOVE) $($*_PROVE_HOLD) $(PROOF_VERSION),\
	  $(call prove,$*,$(BUILD)/$*/place.v) && touch $@)

# Constraints and taps of the placed design
$(BUILD)/%/early.pass: $(BUILD)/%/place.odb FORCE
	$(call keyed,$(BUILD)/$*/early.key,$(BUILD)/$*/place.key signoff/$*.toml signoff/$*.limits.toml $(or $($*_DESIGN),designs/$*.json) $($*_SDC_MODES),,\
	  { signoff run signoff/$*.toml --early $(BUILD)/$*/place.def > $(BUILD)/$*/early.log 2>&1 || true;\
	    tail -n 3 $(BUILD)/$*/early.log; tail -n 1 $(BUILD)/$*/early.log | grep -q 'SIGNOFF PARTIAL'; } && touch $@)

# ----------------------------------------------------------------------
# Continuous integration and housekeeping
# ----------------------------------------------------------------------

# Three stages of steps that run side by side. The bench checks need
# only the sources and start at once. The top's step builds the routed
# tile that its placement needs, and the routed C0 tile is built beside
# it, so the tile's own step, the C0 top's step and the scan and reset
# runs on the placed netlists wait for them. The C0 steps read A0's
# placed layouts. The C0 tile's step comes last, because the C0 top's
# step also walks the C0 tile's stages, and two steps that walk the same
# stage keys at once can both redo a stage. The patched C0 constraints
# are made before the first stage, which two of its steps read, and so
# are B0's patched constraints and B1's and B3's patched sources, which
# B1's and B3's bench checks both read. B3's bench check runs in the last
# stage, because its mutants beside B1's ran the machine out of memory.
.PHONY: ci ci-own
ci: $(C0_SDC_FILES) $(B0_SDC_FILES) $(B1_COPIES) $(B3_COPIES)
	tests/run_ci.sh bench-check bench-check-c0 model-test unit-test ci-top c0-tile-views -- \
	  $(filter-out ci-top ci-tile-c0 bench-check-c0 bench-check-b3,$(CI_TARGETS)) ci-own -- ci-tile-c0 bench-check-b3

ci-own:
	$(MAKE) --no-print-directory scan-shift-tile scan-shift-top scan-shift-cases SCAN_STAGE=place
	$(MAKE) --no-print-directory reset-four-state reset-four-state-cases

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# Every A0 and C0 level from the sources to GDS, then the sign-off
# command on the A0 tile beside A0's own checks. Each later stage holds
# at most one tile run and one top run, because a top run was seen at
# about 21 GB and a tile run at 10 GB, and two top runs with a tile run
# would not fit the machine's 47 GB. The A0 top runs beside the C0 tile,
# the C0 top beside the B0 tile, the B0 top beside the own checks of B0,
# the B1 top beside the B2 tile and the own checks of B1, the B2 top
# beside the own checks of B2, and last the B3 top beside the own checks
# of B3 and the hand-off.
# The B0 tile's ECO reads the A0 tile's sign-off parasitics and the B0
# top's ECO the A0 top's, so each is built a stage after the run it reads
# and a stage ahead of its own run. B1's ECO extracts B0's routed top
# itself and is built right after it, B2's ECOs after that, and B3's
# metal-only change on B2's top last. A top's
# run needs its tile's passed run and power. Only SIGNOFF PASS passes a
# level, and SIGNOFF_FLAGS reaches every run of the command. The steps of
# one stage never build the same files, so the runs of the command build
# nothing.
# The own checks of C0, B1, B2 and B3 are defined in c0/checks.mk and
# eco/b1/, eco/b2/ and eco/b3/checks.mk, and a run without them stops
# before the first stage.
.PHONY: signoff layouts own-checks own-checks-b0 b0-top-and-views
signoff:
	@for target in own-checks-c0 own-checks-b1 own-checks-b2 own-checks-b3; do \
	  undefined=$$($(MAKE) --no-print-directory -q $$target 2>&1 || true); \
	  if grep -q "No rule to make target '$$target'" <<< "$$undefined"; then \
	    echo "signoff: no target $$target"; exit 1; \
	  fi; \
	done
	tests/run_ci.sh layouts c0 -- signoff-dpc_tile own-checks c0-top-views -- \
	  signoff-dpc signoff-dpc_tile_c0 b0-tile own-checks-c0 -- signoff-dpc_c0 signoff-dpc_tile_b0 b0-top-and-views -- \
	  signoff-dpc_b0 own-checks-b0 -- signoff-dpc_b1 signoff-dpc_tile_b2 own-checks-b1 -- \
	  signoff-dpc_b2 own-checks-b2 -- signoff-dpc_b3 own-checks-b3 handoff-release

# B1's ECO reads B0's routed top, so it follows it in the same step, and
# B2's ECOs read B0's tile and B1's top, and B3's reads B2's top, so they
# follow in turn. One step walks the stage keys of all four, since two
# steps that walk the same keys at once can both redo a stage.
b0-top-and-views: b0-top top-views b0-top-views
	$(MAKE) --no-print-directory b1-top b1-top-views
	$(MAKE) --no-print-directory b2-tile b2-top b2-top-views
	$(MAKE) --no-print-directory b3-top b3-top-views

# The hand-off views of every revision, then every revision held to its
# release manifests, and the bad case of that comparison
.PHONY: handoff-release
handoff-release: handoff
	$(MAKE) --no-print-directory handoff-unchanged
	$(MAKE) --no-print-directory handoff-unchanged-case

layouts: tile top top-picture tile-picture

own-checks: check-floorplan check-floorplan-cases check-top-flat check-top-flat-case \
            check-routed-tile check-routed-top check-routed-cases check-tile-power-cases
	$(MAKE) --no-print-directory scan-shift-tile scan-shift-top scan-shift-cases SCAN_STAGE=finish
	$(MAKE) --no-print-directory reset-four-state reset-four-state-cases RESET_STAGE=finish

# The B0 levels against A0, and the scan and reset runs on the B0
# netlists, into folders of their own
own-checks-b0: check-routed-tile-b0 check-routed-top-b0 check-top-flat-b0 check-top-flat-b0-case \
               check-routed-b0-cases check-grid-frozen-tile check-grid-frozen-top check-grid-frozen-cases
	$(MAKE) --no-print-directory scan-shift-tile scan-shift-top SCAN_STAGE=finish \
	  SCAN_TILE_DIR=$(BUILD)/dpc_tile_b0 SCAN_TOP_DIR=$(BUILD)/dpc_b0 SCAN_BUILD=$(BUILD)/scan_b0 \
	  SCAN_TILE_CHAINS=$(BUILD)/dpc_tile/scan_chains.txt SCAN_TOP_CHAINS=$(BUILD)/dpc/scan_chains.txt
	$(MAKE) --no-print-directory reset-four-state RESET_STAGE=finish \
	  RESET_TILE_DIR=$(BUILD)/dpc_tile_b0 RESET_TOP_DIR=$(BUILD)/dpc_b0 RESET_BUILD=$(BUILD)/reset_b0

# Tile run that each top reads
dpc_TILE_RUN    := dpc_tile
dpc_b0_TILE_RUN := dpc_tile_b0
dpc_c0_TILE_RUN := dpc_tile_c0
dpc_b1_TILE_RUN := dpc_tile_b0
dpc_b2_TILE_RUN := dpc_tile_b2
dpc_b3_TILE_RUN := dpc_tile_b2

SIGNOFF_FLAGS :=

# A run prints its check lines, their items and the verdict, and leaves
# the stamp signoff-NAME.pass only on SIGNOFF PASS. A top's run needs its
# tile's stamp and the guard on the tile's report, because the top reads
# the tile's power from that run's folder, and a tile run that has just
# emptied it gives 0 mW with no failure.
signoff-%: $$(if $$($$*_TILE_RUN),$(BUILD)/signoff-$$($$*_TILE_RUN).pass)
	rm -f $(BUILD)/signoff-$*.pass
	$(if $($*_TILE_RUN),flow/checks/tile_power.py signoff/$*.toml $(BUILD)/signoff/$($*_TILE_RUN)/report.json)
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS) > $(BUILD)/signoff-$*.log 2>&1 || true
	grep -E '^[A-Z/]+ +[a-z]|^ +[a-z]+ |^SIGNOFF ' $(BUILD)/signoff-$*.log || true
	grep -q '^SIGNOFF ' $(BUILD)/signoff-$*.log \
	  || { echo "no verdict in $(BUILD)/signoff-$*.log:"; tail -n 20 $(BUILD)/signoff-$*.log; false; }
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff-$*.log
	touch $(BUILD)/signoff-$*.pass

$(BUILD)/signoff-%.pass:
	@echo "$@ is missing: make signoff-$* has not ended in SIGNOFF PASS since it last started"
	@false

clean-%:
	rm -rf $(BUILD)/$*
