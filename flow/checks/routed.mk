# ----------------------------------------------------------------------
# routed.mk    clock, threshold and B0 checks of the routed levels
# ----------------------------------------------------------------------

# The checks read each level's routed layout in its own folder, or in
# the folder named in ROUTED_TILE or ROUTED_TOP (the tile's views in its
# views/), and write under ROUTED only.
ROUTED_TILE ?= $(BUILD)/dpc_tile
ROUTED_TOP  ?= $(BUILD)/dpc
ROUTED      := $(BUILD)/routed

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

# One session of the check; the caller sets the level's CHECK_* first.
# The session's exit status follows the log's name in the status file,
# and a session still running after ROUTED_TIMEOUT fails (status 124).
# Flat timing runs in the layout tool, because OpenROAD flattens the
# netlist as it links and then finds no tile to take its parasitics.
ROUTED_TIMEOUT := 40m

# $(call routed_session,LEVEL,MODE,OUTPUT,LOG,STATUS)
# $(call routed_flat_session,OUTPUT,LOG,STATUS)
routed_session = CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_SDC=constraints/$(1).$(2).sdc CHECK_OUTPUT=$(3) \
  timeout $(ROUTED_TIMEOUT) openroad -exit -no_splash -threads $(THREADS) flow/checks/routed.tcl > $(4) 2>&1 \
  && echo "$(4) 0" >> $(5) || echo "$(4) $$?" >> $(5)
routed_flat_session = CHECK_LEVEL=dpc CHECK_MODE=func CHECK_SDC=constraints/dpc.func.sdc CHECK_OUTPUT=$(1) \
  timeout $(ROUTED_TIMEOUT) $(call layout_check,flow/checks/routed.tcl,$(2)) \
  && echo "$(2) 0" >> $(3) || echo "$(2) $$?" >> $(3)

# Prints each log's items, or its last lines where a session stopped
# without a verdict, and fails unless every session passed
# $(call routed_report,STATUS)
routed_report = while read log status; do \
    echo "$$log"; \
    grep -E '^(pass|miss|note) ' $$log || true; \
    grep -qE '^dpc\S* \S+ \S+: ' $$log || { echo "stopped without a verdict:"; tail -n 5 $$log; }; \
  done < $(1); \
  ! grep -qv ' 0$$' $(1)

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
	    $(routed_dpc_tile) $(call routed_session,dpc_tile,func,$(@D),$(@D)/func.log,$@.new); \
	    $(routed_dpc_tile) CHECK_SPEF=$(@D)/dpc_tile.spef CHECK_B0_MERGE=func \
	      $(call routed_session,dpc_tile,shift,$(@D),$(@D)/shift.log,$@.new); \
	    mv $@.new $@; })

# The top on its own, then flat with every tile's registers
$(ROUTED)/dpc/status: $(routed_top_built) $(routed_tile_built) FORCE
	$(call keyed,$@.key,$(routed_top_files),,\
	  echo "routed checks of dpc" && { rm -f $@.new; \
	    $(routed_dpc) $(call routed_session,dpc,func,$(@D),$(@D)/func.log,$@.new); \
	    $(routed_dpc) CHECK_SPEF=$(@D)/dpc.spef CHECK_B0_MERGE=func \
	      $(call routed_session,dpc,shift,$(@D),$(@D)/shift.log,$@.new); \
	    $(routed_flat) $(call routed_flat_session,$(@D)/flat,$(@D)/flat.log,$@.new); \
	    mv $@.new $@; })

.PHONY: check-routed-tile check-routed-top
check-routed-tile: $(ROUTED)/dpc_tile/status
	@$(call routed_report,$<)

check-routed-top: $(ROUTED)/dpc/status
	@$(call routed_report,$<)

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
ROUTED_CASES := $(sort $(wildcard tests/cases/routed/*/*))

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
	        $(call routed_session,dpc,func,$$output,$$log,$$status); \
	    else \
	      $(routed_dpc_tile) CHECK_INPUT=$$output/finish.def CHECK_SPEF=$$spef \
	        $(call routed_session,dpc_tile,func,$$output,$$log,$$status); \
	    fi; \
	  elif [ $$kind = netlist ]; then \
	    sed -f $$case $(ROUTED_TOP)/finish.v > $$output/finish.v; \
	    if cmp -s $$output/finish.v $(ROUTED_TOP)/finish.v; then echo "case $$name: changes nothing"; failed=$$((failed+1)); continue; fi; \
	    $(routed_flat) CHECK_NETLIST=$$output/finish.v $(call routed_flat_session,$$output,$$log,$$status); \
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
