# ----------------------------------------------------------------------
# routed.mk    clock, threshold and B0 checks of the routed levels
# ----------------------------------------------------------------------

# The checks read each level's routed layout in its own folder, or in
# the folder named in ROUTED_TILE or ROUTED_TOP (the tile's views in its
# views/), and write under ROUTED only. The B0 checks read B0 in the
# same way from ROUTED_TILE_B0 and ROUTED_TOP_B0, and A0 from ROUTED_TILE
# and ROUTED_TOP.
ROUTED_TILE    ?= $(BUILD)/dpc_tile
ROUTED_TOP     ?= $(BUILD)/dpc
ROUTED_TILE_B0 ?= $(BUILD)/dpc_tile_b0
ROUTED_TOP_B0  ?= $(BUILD)/dpc_b0
ROUTED         := $(BUILD)/routed

routed_tile_views := $(ROUTED_TILE)/views/dpc_tile.lef $(ROUTED_TILE)/views/dpc_tile_SS.lib \
                     $(ROUTED_TILE)/views/dpc_tile_FF.lib

# Each level's layout, abstracts and timing views; flat, the top's and
# the tile's netlists and parasitics
routed_dpc_tile = CHECK_INPUT=$(ROUTED_TILE)/finish.def CHECK_LEF='$(dpc_tile_LEF)' CHECK_LIB='$(dpc_tile_LIB)'
routed_dpc      = CHECK_INPUT=$(ROUTED_TOP)/finish.def CHECK_LEF=$(ROUTED_TILE)/views/dpc_tile.lef \
                  CHECK_LIB=$(ROUTED_TILE)/views/dpc_tile_SS.lib
routed_flat     = CHECK_NETLIST=$(ROUTED_TOP)/finish.v CHECK_SPEF=$(ROUTED_TOP)/finish.spef \
                  CHECK_TILE_NETLIST=$(ROUTED_TILE)/finish.v CHECK_TILE_SPEF=$(ROUTED_TILE)/finish.spef \
                  CHECK_LEF='$(dpc_tile_LEF)' CHECK_LIB='$(dpc_tile_LIB)'

# B0 against A0: the B0 layout, its abstracts and timing views, and the
# A0 layout of the same level with its abstracts
routed_dpc_tile_b0 = CHECK_INPUT=$(ROUTED_TILE_B0)/finish.def CHECK_LEF='$(dpc_tile_b0_LEF)' \
                     CHECK_LIB='$(dpc_tile_b0_LIB)' CHECK_BASELINE=$(ROUTED_TILE)/finish.def \
                     CHECK_BASELINE_LEF='$(dpc_tile_LEF)'
routed_dpc_b0      = CHECK_INPUT=$(ROUTED_TOP_B0)/finish.def CHECK_LEF=$(ROUTED_TILE_B0)/views/dpc_tile.lef \
                     CHECK_LIB=$(ROUTED_TILE_B0)/views/dpc_tile_SS.lib CHECK_BASELINE=$(ROUTED_TOP)/finish.def \
                     CHECK_BASELINE_LEF=$(ROUTED_TILE)/views/dpc_tile.lef
routed_flat_b0     = CHECK_NETLIST=$(ROUTED_TOP_B0)/finish.v CHECK_SPEF=$(ROUTED_TOP_B0)/finish.spef \
                     CHECK_TILE_NETLIST=$(ROUTED_TILE_B0)/finish.v CHECK_TILE_SPEF=$(ROUTED_TILE_B0)/finish.spef \
                     CHECK_LEF='$(dpc_tile_b0_LEF)' CHECK_LIB='$(dpc_tile_b0_LIB)'

# A level's constraints in one mode, A0's or those of a B0 level
# $(call routed_sdc,LEVEL,MODE)
routed_sdc = $(or $(filter %/$($(1)_TOP).$(2).sdc,$($(1)_SDC_MODES)),$(error no $(2) constraints of $(1)))

# One session of the check; the caller sets the level's CHECK_* first.
# The session's exit status follows the log's name in the status file,
# and a session still running after ROUTED_TIMEOUT fails (status 124).
# Flat timing runs in the layout tool, because OpenROAD flattens the
# netlist as it links and then finds no tile to take its parasitics.
ROUTED_TIMEOUT := 40m

# $(call routed_session,LEVEL,MODE,SDC,OUTPUT,LOG,STATUS)
# $(call routed_flat_session,SDC,OUTPUT,LOG,STATUS)
routed_session = CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_SDC=$(3) CHECK_OUTPUT=$(4) \
  timeout $(ROUTED_TIMEOUT) openroad -exit -no_splash -threads $(THREADS) flow/checks/routed.tcl > $(5) 2>&1 \
  && echo "$(5) 0" >> $(6) || echo "$(5) $$?" >> $(6)
routed_flat_session = CHECK_LEVEL=dpc CHECK_MODE=func CHECK_SDC=$(1) CHECK_OUTPUT=$(2) \
  timeout $(ROUTED_TIMEOUT) $(call layout_check,flow/checks/routed.tcl,$(3)) \
  && echo "$(3) 0" >> $(4) || echo "$(3) $$?" >> $(4)

# Prints each log's items, or its last lines where a session stopped
# without a verdict, and fails unless every session passed
# $(call routed_report,STATUS)
routed_report = while read log status; do \
    echo "$$log"; \
    grep -E '^(pass|miss|note) ' $$log || true; \
    grep -qE '^dpc\S* \S+ \S+: ' $$log || { echo "stopped without a verdict:"; tail -n 5 $$log; }; \
  done < $(1); \
  test -s $(1) && ! grep -qv ' 0$$' $(1)

# ----------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------

# The levels' own folders are brought up to date first. Layouts in
# another folder are read as they stand, never rebuilt. Either way a
# level's sessions run again only when the hash of their inputs changes.
ifeq ($(ROUTED_TILE),$(BUILD)/dpc_tile)
routed_tile_built := $(ROUTED_TILE)/finish.def $(routed_tile_views)
endif
ifeq ($(ROUTED_TOP),$(BUILD)/dpc)
routed_top_built := $(ROUTED_TOP)/finish.def
endif

routed_tile_files := $(ROUTED_TILE)/finish.def flow/checks/routed.tcl flow/checks/routed.mk tools/tools.mk $(dpc_tile_SDC_MODES) $(dpc_tile_LIB)
routed_top_files  := $(ROUTED_TOP)/finish.def $(ROUTED_TOP)/finish.v $(ROUTED_TOP)/finish.spef \
                     $(ROUTED_TILE)/finish.v $(ROUTED_TILE)/finish.spef $(routed_tile_views) \
                     flow/checks/routed.tcl flow/checks/routed.mk tools/tools.mk $(dpc_SDC_MODES) $(dpc_tile_LIB)

# The functional session extracts the layout and counts for B0, and the
# shift session reads that extraction and joins both modes' counts.
$(ROUTED)/dpc_tile/status: $(routed_tile_built) FORCE
	$(call keyed,$@.key,$(routed_tile_files),,\
	  echo "routed checks of dpc_tile" && { rm -f $@.new; \
	    $(routed_dpc_tile) $(call routed_session,dpc_tile,func,$(call routed_sdc,dpc_tile,func),$(@D),$(@D)/func.log,$@.new); \
	    $(routed_dpc_tile) CHECK_SPEF=$(@D)/dpc_tile.spef CHECK_B0_MERGE=func \
	      $(call routed_session,dpc_tile,shift,$(call routed_sdc,dpc_tile,shift),$(@D),$(@D)/shift.log,$@.new); \
	    mv $@.new $@; })

# The top on its own, then flat with every tile's registers
$(ROUTED)/dpc/status: $(routed_top_built) $(routed_tile_built) FORCE
	$(call keyed,$@.key,$(routed_top_files),,\
	  echo "routed checks of dpc" && { rm -f $@.new; \
	    $(routed_dpc) $(call routed_session,dpc,func,$(call routed_sdc,dpc,func),$(@D),$(@D)/func.log,$@.new); \
	    $(routed_dpc) CHECK_SPEF=$(@D)/dpc.spef CHECK_B0_MERGE=func \
	      $(call routed_session,dpc,shift,$(call routed_sdc,dpc,shift),$(@D),$(@D)/shift.log,$@.new); \
	    $(routed_flat) $(call routed_flat_session,$(call routed_sdc,dpc,func),$(@D)/flat,$(@D)/flat.log,$@.new); \
	    mv $@.new $@; })

.PHONY: check-routed-tile check-routed-top
check-routed-tile: $(ROUTED)/dpc_tile/status
	@$(call routed_report,$<)

check-routed-top: $(ROUTED)/dpc/status
	@$(call routed_report,$<)

# ----------------------------------------------------------------------
# B0 levels
# ----------------------------------------------------------------------

# The same sessions on each B0 level with the B0 constraints, which add
# the count of instances touched against A0 and count the ECO's new
# buffers into the hold share. The B0 levels are defined with the ECO,
# and their constraints come from its patch.
ifeq ($(ROUTED_TILE_B0),$(BUILD)/dpc_tile_b0)
routed_tile_b0_built := $(ROUTED_TILE_B0)/finish.def $(ROUTED_TILE_B0)/views/dpc_tile.lef \
                        $(ROUTED_TILE_B0)/views/dpc_tile_SS.lib $(ROUTED_TILE_B0)/views/dpc_tile_FF.lib
endif
ifeq ($(ROUTED_TOP_B0),$(BUILD)/dpc_b0)
routed_top_b0_built := $(ROUTED_TOP_B0)/finish.def
endif

routed_tile_b0_files  = $(ROUTED_TILE_B0)/finish.def $(ROUTED_TILE)/finish.def flow/checks/routed.tcl \
                        flow/checks/routed.mk tools/tools.mk $(dpc_tile_b0_SDC_MODES) $(dpc_tile_b0_LIB)
routed_top_b0_files   = $(ROUTED_TOP_B0)/finish.def $(ROUTED_TOP_B0)/finish.v $(ROUTED_TOP_B0)/finish.spef \
                        $(ROUTED_TOP)/finish.def $(ROUTED_TILE)/views/dpc_tile.lef \
                        $(ROUTED_TILE_B0)/finish.v $(ROUTED_TILE_B0)/finish.spef \
                        $(ROUTED_TILE_B0)/views/dpc_tile.lef $(ROUTED_TILE_B0)/views/dpc_tile_SS.lib \
                        $(ROUTED_TILE_B0)/views/dpc_tile_FF.lib flow/checks/routed.tcl flow/checks/routed.mk \
                        tools/tools.mk $(dpc_b0_SDC_MODES) $(dpc_tile_b0_LIB)

$(ROUTED)/dpc_tile_b0/status: $(routed_tile_b0_built) $(routed_tile_built) $$(dpc_tile_b0_SDC_MODES) FORCE
	$(call keyed,$@.key,$(routed_tile_b0_files),,\
	  echo "routed checks of dpc_tile_b0" && { rm -f $@.new; \
	    $(routed_dpc_tile_b0) $(call routed_session,dpc_tile,func,$(call routed_sdc,dpc_tile_b0,func),$(@D),$(@D)/func.log,$@.new); \
	    $(routed_dpc_tile_b0) CHECK_SPEF=$(@D)/dpc_tile.spef CHECK_B0_MERGE=func \
	      $(call routed_session,dpc_tile,shift,$(call routed_sdc,dpc_tile_b0,shift),$(@D),$(@D)/shift.log,$@.new); \
	    mv $@.new $@; })

$(ROUTED)/dpc_b0/status: $(routed_top_b0_built) $(routed_tile_b0_built) $(routed_top_built) $(routed_tile_built) \
                         $$(dpc_b0_SDC_MODES) FORCE
	$(call keyed,$@.key,$(routed_top_b0_files),,\
	  echo "routed checks of dpc_b0" && { rm -f $@.new; \
	    $(routed_dpc_b0) $(call routed_session,dpc,func,$(call routed_sdc,dpc_b0,func),$(@D),$(@D)/func.log,$@.new); \
	    $(routed_dpc_b0) CHECK_SPEF=$(@D)/dpc.spef CHECK_B0_MERGE=func \
	      $(call routed_session,dpc,shift,$(call routed_sdc,dpc_b0,shift),$(@D),$(@D)/shift.log,$@.new); \
	    $(routed_flat_b0) $(call routed_flat_session,$(call routed_sdc,dpc_b0,func),$(@D)/flat,$(@D)/flat.log,$@.new); \
	    mv $@.new $@; })

.PHONY: check-routed-tile-b0 check-routed-top-b0
check-routed-tile-b0: $(ROUTED)/dpc_tile_b0/status
	@$(call routed_report,$<)

check-routed-top-b0: $(ROUTED)/dpc_b0/status
	@$(call routed_report,$<)

# Flat timing of the B0 top with every B0 tile, in each mode
routed_flat_b0_files = $(ROUTED_TOP_B0)/finish.v $(ROUTED_TOP_B0)/finish.spef $(ROUTED_TILE_B0)/finish.v \
                       $(ROUTED_TILE_B0)/finish.spef flow/checks/flat_timing.tcl flow/checks/routed.mk tools/tools.mk \
                       $(dpc_b0_SDC_MODES) $(dpc_tile_b0_LIB)

$(ROUTED)/dpc_b0/flat_timing.status: $(routed_top_b0_built) $(routed_tile_b0_built) $$(dpc_b0_SDC_MODES) FORCE
	$(call keyed,$@.key,$(routed_flat_b0_files),,\
	  echo "flat timing of dpc_b0" && { rm -f $@.new; \
	    for sdc in $(or $(dpc_b0_SDC_MODES),$(error no constraints of dpc_b0)); do \
	      mode=$$(basename $$sdc .sdc); mode=$${mode#dpc.}; log=$(@D)/flat_timing.$$mode.log; \
	      $(routed_flat_b0) CHECK_MODE=$$mode CHECK_SDC=$$sdc CHECK_REPORTS=$(@D)/flat_timing \
	        timeout $(ROUTED_TIMEOUT) $(call layout_check,flow/checks/flat_timing.tcl,$$log) \
	        && echo "$$log 0" >> $@.new || echo "$$log $$?" >> $@.new; \
	    done; mv $@.new $@; })

.PHONY: check-top-flat-b0
check-top-flat-b0: $(ROUTED)/dpc_b0/flat_timing.status
	@while read log status; do \
	  echo "$$log"; grep -E '^(pass|miss) ' $$log || true; \
	  grep -q '^flat timing ' $$log || { echo "stopped without a verdict:"; tail -n 5 $$log; }; \
	done < $<; \
	test -s $< && ! grep -qv ' 0$$' $<

# Bad input: the B0 functional constraints with 100 ps of hold
# uncertainty, on which the check must fail hold at FF. It is judged
# only where the B0 top with its tiles passes hold at FF in that mode.
B0_FLAT_CASE := $(ROUTED)/dpc_b0/flat_case

.PHONY: check-top-flat-b0-case
check-top-flat-b0-case: $(ROUTED)/dpc_b0/flat_timing.status
	@if ! grep -q '^pass  func FF hold ' $(ROUTED)/dpc_b0/flat_timing.func.log; then \
	  echo "case hold_uncertainty: not judged, the B0 top does not pass func FF hold"; exit 1; \
	fi
	@rm -rf $(B0_FLAT_CASE) && mkdir -p $(B0_FLAT_CASE)
	sed 's/^set_clock_uncertainty -hold  10 /set_clock_uncertainty -hold  100 /' \
	  $(call routed_sdc,dpc_b0,func) > $(B0_FLAT_CASE)/dpc.func.sdc
	grep -q '^set_clock_uncertainty -hold  100 ' $(B0_FLAT_CASE)/dpc.func.sdc
	@log=$(B0_FLAT_CASE)/flat_timing.log; \
	$(routed_flat_b0) CHECK_MODE=func CHECK_SDC=$(B0_FLAT_CASE)/dpc.func.sdc CHECK_REPORTS=$(B0_FLAT_CASE) \
	  timeout $(ROUTED_TIMEOUT) $(call layout_check,flow/checks/flat_timing.tcl,$$log) && status=0 || status=$$?; \
	grep -E '^miss ' $$log || true; \
	if [ $$status -ne 0 ] && grep -q '^miss  func FF hold ' $$log; then \
	  echo "case hold_uncertainty: fails on func FF hold as it must"; \
	else \
	  echo "case hold_uncertainty: not caught (exit $$status)"; tail -n 5 $$log; exit 1; \
	fi

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------

# Each case names its level by prefix (tile_, top_) and the items that
# must miss (expected_miss). A database case damages a copy of the
# level's layout and is checked in the functional mode on the level's
# own extraction, because a cell swapped under routed wires leaves pins
# that the extraction cannot follow; a case that sets case_parasitics
# to extract is extracted afresh instead. A netlist case is a sed script
# on a copy of the top's netlist, checked flat. A case whose item the
# level already misses proves nothing and counts as failed.
ROUTED_CASES := $(sort $(wildcard tests/cases/routed/database/* tests/cases/routed/netlist/*))

.PHONY: check-routed-cases
check-routed-cases: $(ROUTED)/dpc_tile/status $(ROUTED)/dpc/status
	@mkdir -p $(ROUTED)/cases
	@passed=0; failed=0; \
	for case in $(ROUTED_CASES); do \
	  name=$$(basename $${case%.*}); kind=$$(basename $$(dirname $$case)); \
	  case $$name in tile_*) level=dpc_tile ;; top_*) level=dpc ;; *) echo "case $$name: no level"; failed=$$((failed+1)); continue ;; esac; \
	  expected=$$(sed -n 's/^\(set\|#\) expected_miss *//p' $$case); \
	  output=$(ROUTED)/cases/$$name; log=$$output.log; status=$$output.status; \
	  mkdir -p $$output; rm -f $$status $$log; \
	  baseline=$(ROUTED)/$$level/$$( [ $$kind = netlist ] && echo flat || echo func ).log; \
	  if [ -z "$$expected" ]; then echo "case $$name: names no expected_miss"; failed=$$((failed+1)); continue; fi; \
	  judged=1; for item in $$expected; do \
	    grep -q "^miss  $$item " $$baseline && judged=0; \
	  done; \
	  if [ $$judged -eq 0 ]; then echo "case $$name: not judged, $$level already misses $$expected"; failed=$$((failed+1)); continue; fi; \
	  if [ $$kind = database ]; then \
	    lef="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $$( [ $$level = dpc ] && echo $(ROUTED_TILE)/views/dpc_tile.lef || echo '$(dpc_tile_LEF)' )"; \
	    input=$$( [ $$level = dpc ] && echo $(ROUTED_TOP) || echo $(ROUTED_TILE) )/finish.def; \
	    CHECK_INPUT=$$input CHECK_LEF="$$lef" CHECK_CASE=$$case CHECK_OUTPUT=$$output/finish.def \
	      openroad -exit -no_splash -threads $(THREADS) flow/checks/damage.tcl > $$output/damage.log 2>&1 \
	      || { echo "case $$name: damage failed"; tail -n 5 $$output/damage.log; failed=$$((failed+1)); continue; }; \
	    spef=$(ROUTED)/$$level/$$level.spef; \
	    grep -q '^set case_parasitics *extract' $$case && spef=; \
	    if [ $$level = dpc ]; then \
	      $(routed_dpc) CHECK_INPUT=$$output/finish.def CHECK_SPEF=$$spef \
	        $(call routed_session,dpc,func,$(call routed_sdc,dpc,func),$$output,$$log,$$status); \
	    else \
	      $(routed_dpc_tile) CHECK_INPUT=$$output/finish.def CHECK_SPEF=$$spef \
	        $(call routed_session,dpc_tile,func,$(call routed_sdc,dpc_tile,func),$$output,$$log,$$status); \
	    fi; \
	  elif [ $$kind = netlist ]; then \
	    sed -f $$case $(ROUTED_TOP)/finish.v > $$output/finish.v; \
	    if cmp -s $$output/finish.v $(ROUTED_TOP)/finish.v; then echo "case $$name: changes nothing"; failed=$$((failed+1)); continue; fi; \
	    $(routed_flat) CHECK_NETLIST=$$output/finish.v $(call routed_flat_session,$(call routed_sdc,dpc,func),$$output,$$log,$$status); \
	  else \
	    echo "case $$name: unknown kind $$kind"; failed=$$((failed+1)); continue; \
	  fi; \
	  caught=1; for item in $$expected; do grep -q "^miss  $$item " $$log || caught=0; done; \
	  grep -E '^miss ' $$log | sed 's/^/  /' || true; \
	  if grep -q ' 0$$' $$status || [ $$caught -eq 0 ]; then \
	    echo "case $$name: not caught ($$(cut -d' ' -f2 $$status | sed 's/^/exit /'), expected a miss on $$expected)"; \
	    failed=$$((failed+1)); \
	  else \
	    echo "case $$name: fails on $$expected as it must"; passed=$$((passed+1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# ----------------------------------------------------------------------
# Bad inputs of B0
# ----------------------------------------------------------------------

# Each case turns a copy of the level's A0 layout into a false B0, names
# its level by prefix (tile_, top_) and the items that must miss
# (expected_miss). It is checked against A0 in the functional mode with
# the B0 constraints, on A0's extraction unless case_parasitics is
# extract. A0 against itself is checked first, and a case whose item
# misses there proves nothing and counts as failed.
ROUTED_B0_CASES := $(sort $(wildcard tests/cases/routed/b0/*.tcl))
B0_CASES        := $(ROUTED)/b0_cases

# A0 of each level in the place of B0, and the B0 constraints
routed_b0_case_dpc_tile = CHECK_LEF='$(dpc_tile_LEF)' CHECK_LIB='$(dpc_tile_LIB)' \
                          CHECK_BASELINE=$(ROUTED_TILE)/finish.def CHECK_BASELINE_LEF='$(dpc_tile_LEF)'
routed_b0_case_dpc      = CHECK_LEF=$(ROUTED_TILE)/views/dpc_tile.lef CHECK_LIB=$(ROUTED_TILE)/views/dpc_tile_SS.lib \
                          CHECK_BASELINE=$(ROUTED_TOP)/finish.def CHECK_BASELINE_LEF=$(ROUTED_TILE)/views/dpc_tile.lef

.PHONY: check-routed-b0-cases
check-routed-b0-cases: $(ROUTED)/dpc_tile/status $(ROUTED)/dpc/status $$(dpc_tile_b0_SDC_MODES) $$(dpc_b0_SDC_MODES)
	@mkdir -p $(B0_CASES) && rm -f $(B0_CASES)/*.status
	@$(routed_b0_case_dpc_tile) CHECK_INPUT=$(ROUTED_TILE)/finish.def CHECK_SPEF=$(ROUTED)/dpc_tile/dpc_tile.spef \
	  $(call routed_session,dpc_tile,func,$(call routed_sdc,dpc_tile_b0,func),$(B0_CASES)/dpc_tile,$(B0_CASES)/dpc_tile.log,$(B0_CASES)/dpc_tile.status)
	@$(routed_b0_case_dpc) CHECK_INPUT=$(ROUTED_TOP)/finish.def CHECK_SPEF=$(ROUTED)/dpc/dpc.spef \
	  $(call routed_session,dpc,func,$(call routed_sdc,dpc_b0,func),$(B0_CASES)/dpc,$(B0_CASES)/dpc.log,$(B0_CASES)/dpc.status)
	@passed=0; failed=0; output=$(B0_CASES); \
	for case in $(ROUTED_B0_CASES); do \
	  name=$$(basename $$case .tcl); \
	  case $$name in tile_*) level=dpc_tile ;; top_*) level=dpc ;; *) echo "case $$name: no level"; failed=$$((failed+1)); continue ;; esac; \
	  expected=$$(sed -n 's/^set expected_miss *//p' $$case); \
	  log=$$output/$$name.log; status=$$output/$$name.status; mkdir -p $$output/$$name; rm -f $$log; \
	  if [ -z "$$expected" ]; then echo "case $$name: names no expected_miss"; failed=$$((failed+1)); continue; fi; \
	  if ! grep -qE '^dpc\S* \S+ \S+: ' $$output/$$level.log; then \
	    echo "case $$name: not judged, A0 against itself stopped without a verdict"; failed=$$((failed+1)); continue; \
	  fi; \
	  judged=1; for item in $$expected; do grep -q "^miss  $$item " $$output/$$level.log && judged=0; done; \
	  if [ $$judged -eq 0 ]; then echo "case $$name: not judged, A0 against itself misses $$expected"; failed=$$((failed+1)); continue; fi; \
	  if [ $$level = dpc ]; then \
	    input=$(ROUTED_TOP)/finish.def; lef="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(ROUTED_TILE)/views/dpc_tile.lef"; \
	  else \
	    input=$(ROUTED_TILE)/finish.def; lef="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(dpc_tile_LEF)"; \
	  fi; \
	  CHECK_INPUT=$$input CHECK_LEF="$$lef" CHECK_CASE=$$case CHECK_OUTPUT=$$output/$$name/finish.def \
	    openroad -exit -no_splash -threads $(THREADS) flow/checks/damage.tcl > $$output/$$name/damage.log 2>&1 \
	    || { echo "case $$name: damage failed"; tail -n 5 $$output/$$name/damage.log; failed=$$((failed+1)); continue; }; \
	  spef=$(ROUTED)/$$level/$$level.spef; \
	  grep -q '^set case_parasitics *extract' $$case && spef=; \
	  if [ $$level = dpc ]; then \
	    $(routed_b0_case_dpc) CHECK_INPUT=$$output/$$name/finish.def CHECK_SPEF=$$spef \
	      $(call routed_session,dpc,func,$(call routed_sdc,dpc_b0,func),$$output/$$name,$$log,$$status); \
	  else \
	    $(routed_b0_case_dpc_tile) CHECK_INPUT=$$output/$$name/finish.def CHECK_SPEF=$$spef \
	      $(call routed_session,dpc_tile,func,$(call routed_sdc,dpc_tile_b0,func),$$output/$$name,$$log,$$status); \
	  fi; \
	  caught=1; for item in $$expected; do grep -q "^miss  $$item " $$log || caught=0; done; \
	  grep -E '^miss ' $$log | sed 's/^/  /' || true; \
	  if grep -q ' 0$$' $$status || [ $$caught -eq 0 ]; then \
	    echo "case $$name: not caught ($$(cut -d' ' -f2 $$status | sed 's/^/exit /'), expected a miss on $$expected)"; \
	    failed=$$((failed+1)); \
	  else \
	    echo "case $$name: fails on $$expected as it must"; passed=$$((passed+1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# ----------------------------------------------------------------------
# Frozen power grid
# ----------------------------------------------------------------------

# Every special wire, via and pin shape of the supply nets of B0 must be
# those of A0. The sign-off command's frozen check cannot hold the tile's
# grid, because the grid shares its layers with signal routing.
# $(call grid_session,LEVEL,A0_DEF,A0_LEF,DEF,LEF,LOG,STATUS)
grid_session = CHECK_LEVEL=$(1) CHECK_BASELINE=$(2) CHECK_BASELINE_LEF="$(3)" CHECK_INPUT=$(4) CHECK_LEF="$(5)" \
  timeout $(ROUTED_TIMEOUT) openroad -exit -no_splash -threads 1 flow/checks/grid_compare.tcl > $(6) 2>&1 \
  && echo "$(6) 0" >> $(7) || echo "$(6) $$?" >> $(7)

.PHONY: check-grid-frozen-tile check-grid-frozen-top check-grid-frozen-cases
check-grid-frozen-tile: $(routed_tile_b0_built) $(routed_tile_built)
	@mkdir -p $(ROUTED)/grid && rm -f $(ROUTED)/grid/dpc_tile_b0.status
	@$(call grid_session,dpc_tile_b0,$(ROUTED_TILE)/finish.def,$(dpc_tile_LEF),$(ROUTED_TILE_B0)/finish.def,$(dpc_tile_b0_LEF),$(ROUTED)/grid/dpc_tile_b0.log,$(ROUTED)/grid/dpc_tile_b0.status)
	@$(call routed_report,$(ROUTED)/grid/dpc_tile_b0.status)

check-grid-frozen-top: $(routed_top_b0_built) $(routed_tile_b0_built) $(routed_top_built) $(routed_tile_built)
	@mkdir -p $(ROUTED)/grid && rm -f $(ROUTED)/grid/dpc_b0.status
	@$(call grid_session,dpc_b0,$(ROUTED_TOP)/finish.def,$(ROUTED_TILE)/views/dpc_tile.lef,$(ROUTED_TOP_B0)/finish.def,$(ROUTED_TILE_B0)/views/dpc_tile.lef,$(ROUTED)/grid/dpc_b0.log,$(ROUTED)/grid/dpc_b0.status)
	@$(call routed_report,$(ROUTED)/grid/dpc_b0.status)

# Each case moves or removes a supply shape of a copy of the level's A0
# layout, which must then miss against A0. A0 against itself must pass.
GRID_CASES := $(sort $(wildcard tests/cases/grid/*.tcl))

check-grid-frozen-cases: $(routed_tile_built) $(routed_top_built)
	@passed=0; failed=0; output=$(ROUTED)/grid_cases; mkdir -p $$output; \
	for level in dpc_tile dpc; do \
	  input=$$( [ $$level = dpc ] && echo $(ROUTED_TOP) || echo $(ROUTED_TILE) )/finish.def; \
	  lef="$$( [ $$level = dpc ] && echo $(ROUTED_TILE)/views/dpc_tile.lef || echo '$(dpc_tile_LEF)' )"; \
	  rm -f $$output/$$level.status; \
	  $(call grid_session,$$level,$$input,$$lef,$$input,$$lef,$$output/$$level.log,$$output/$$level.status); \
	  if grep -q ' 0$$' $$output/$$level.status; then \
	    echo "$$level: A0 against itself passes"; \
	  else \
	    echo "$$level: A0 against itself fails"; grep -E '^miss ' $$output/$$level.log || tail -n 5 $$output/$$level.log; \
	    failed=$$((failed+1)); \
	  fi; \
	done; \
	for case in $(GRID_CASES); do \
	  name=$$(basename $$case .tcl); \
	  case $$name in tile_*) level=dpc_tile ;; top_*) level=dpc ;; *) echo "case $$name: no level"; failed=$$((failed+1)); continue ;; esac; \
	  expected=$$(sed -n 's/^set expected_miss *//p' $$case); \
	  if [ -z "$$expected" ]; then echo "case $$name: names no expected_miss"; failed=$$((failed+1)); continue; fi; \
	  input=$$( [ $$level = dpc ] && echo $(ROUTED_TOP) || echo $(ROUTED_TILE) )/finish.def; \
	  lef="$$( [ $$level = dpc ] && echo $(ROUTED_TILE)/views/dpc_tile.lef || echo '$(dpc_tile_LEF)' )"; \
	  log=$$output/$$name.log; status=$$output/$$name.status; rm -f $$status; \
	  CHECK_INPUT=$$input CHECK_LEF="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $$lef" CHECK_CASE=$$case CHECK_OUTPUT=$$output/$$name.def \
	    openroad -exit -no_splash -threads 1 flow/checks/damage.tcl > $$output/$$name.damage.log 2>&1 \
	    || { echo "case $$name: damage failed"; tail -n 5 $$output/$$name.damage.log; failed=$$((failed+1)); continue; }; \
	  $(call grid_session,$$level,$$input,$$lef,$$output/$$name.def,$$lef,$$log,$$status); \
	  grep -E '^(miss|note) ' $$log | sed 's/^/  /' || true; \
	  if ! grep -q ' 0$$' $$status && grep -q "^miss  $$expected " $$log; then \
	    echo "case $$name: fails on $$expected as it must"; passed=$$((passed+1)); \
	  else \
	    echo "case $$name: not caught ($$(cut -d' ' -f2 $$status | sed 's/^/exit /'), expected a miss on $$expected)"; \
	    failed=$$((failed+1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]
