# ----------------------------------------------------------------------
# checks.mk    floorplan and scan check of each placed level
# ----------------------------------------------------------------------

# The check reads the placed DEF, the level's settings, the package and
# the locked limits, and fails on any miss. A top also reads its tile's
# committed landings (floorplan_inputs_LEVEL). A level may pass more to
# the check in floorplan_check_LEVEL, such as the layout that it must
# keep, which is read as it stands.
check_lef = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $($(1)_LEF)

floorplan_inputs_dpc := signoff/dpc_tile.landings.toml

$(BUILD)/%/floorplan.pass: $(BUILD)/%/place.def flow/checks/floorplan.tcl flow/%/setup.tcl \
                           signoff/%.limits.toml rtl/dpc_pkg.sv $(BUILD)/%/sources.pass $$(floorplan_inputs_$$*)
	$(floorplan_check_$*) CHECK_LEVEL='$*' CHECK_INPUT='$<' CHECK_LEF='$(call check_lef,$*)' \
	  openroad -exit -no_splash -threads $(THREADS) flow/checks/floorplan.tcl \
	  > $(BUILD)/$*/floorplan.check.log 2>&1 || { cat $(BUILD)/$*/floorplan.check.log; exit 1; }
	grep -E '^(pass|miss) ' $(BUILD)/$*/floorplan.check.log
	touch $@

.PHONY: check-floorplan
check-floorplan: $(BUILD)/dpc_tile/floorplan.pass $(BUILD)/dpc/floorplan.pass

# ----------------------------------------------------------------------
# Feed points of the drop analysis
# ----------------------------------------------------------------------

# The floorplan writes the feed points of each level (the top's bumps,
# the tile's landings), and the sign-off configuration includes a
# committed copy, so that the bench can be judged before any layout.
# The copy must equal what the floorplan wrote.
supply_sources = $(if $(filter dpc_tile%,$(1)),landings,bumps)

$(BUILD)/%/sources.pass: $(BUILD)/%/floorplan.odb
	diff <(grep -v '^#' signoff/$*.$(call supply_sources,$*).toml) $(BUILD)/$*/$(call supply_sources,$*).toml > /dev/null \
	  || { echo "signoff/$*.$(call supply_sources,$*).toml differs from the floorplan's feed points: make update-sources"; false; }
	touch $@

# Levels whose copies make update-sources writes
SOURCE_LEVELS := dpc_tile dpc

.PHONY: update-sources
update-sources: $$(foreach level,$$(SOURCE_LEVELS),$(BUILD)/$$(level)/floorplan.odb)
	@for level in $(SOURCE_LEVELS); do \
	  name=$$( case $$level in dpc_tile*) echo landings ;; *) echo bumps ;; esac ); \
	  { echo "# Feed points of the drop analysis, written by flow/$$level/floorplan.tcl as"; \
	    echo "# build/$$level/$$name.toml and copied here by make update-sources."; \
	    cat $(BUILD)/$$level/$$name.toml; } > signoff/$$level.$$name.toml; \
	done

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------

# Each case names its level by prefix (tile_, top_) and the item that
# must fail. A database case damages a copy of the placed DEF; a
# settings case is read after the level's own settings. A case whose
# item the level already misses proves nothing and counts as failed.
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan/database/*.tcl tests/cases/floorplan/settings/*.tcl))

.PHONY: check-floorplan-cases
check-floorplan-cases: $(BUILD)/dpc_tile/place.def $(BUILD)/dpc/place.def
	@mkdir -p $(BUILD)/dpc/floorplan_cases
	@for level in dpc_tile dpc; do \
	  lef="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $$( [ $$level = dpc ] && echo '$(dpc_LEF)' || echo '$(dpc_tile_LEF)' )"; \
	  CHECK_LEVEL=$$level CHECK_INPUT=$(BUILD)/$$level/place.def CHECK_LEF="$$lef" \
	    openroad -exit -no_splash flow/checks/floorplan.tcl > $(BUILD)/dpc/floorplan_cases/$$level.log 2>&1 || true; \
	done
	@passed=0; failed=0; \
	for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case .tcl); \
	  case $$name in tile_*) level=dpc_tile ;; *) level=dpc ;; esac; \
	  expected=$$(sed -n 's/^set expected_miss *//p' $$case); \
	  input=$(BUILD)/$$level/place.def; setup=flow/$$level/setup.tcl; \
	  lef="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $$( [ $$level = dpc ] && echo '$(dpc_LEF)' || echo '$(dpc_tile_LEF)' )"; \
	  log=$(BUILD)/dpc/floorplan_cases/$$name.log; \
	  if grep -q "^miss  $$expected " $(BUILD)/dpc/floorplan_cases/$$level.log; then \
	    echo "case $$name: not judged, $$level already misses $$expected"; failed=$$((failed+1)); continue; \
	  fi; \
	  if [ $$(basename $$(dirname $$case)) = database ]; then \
	    CHECK_INPUT=$$input CHECK_LEF="$$lef" CHECK_CASE=$$case CHECK_OUTPUT=$(BUILD)/dpc/floorplan_cases/$$name.def \
	      openroad -exit -no_splash flow/checks/damage.tcl > $$log 2>&1 || { echo "case $$name: damage failed"; failed=$$((failed+1)); continue; }; \
	    input=$(BUILD)/dpc/floorplan_cases/$$name.def; \
	  else \
	    setup="$$setup $$case"; \
	  fi; \
	  CHECK_LEVEL=$$level CHECK_INPUT=$$input CHECK_LEF="$$lef" CHECK_SETUP="$$setup" \
	    openroad -exit -no_splash flow/checks/floorplan.tcl >> $$log 2>&1 && status=0 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^miss  $$expected " $$log; then \
	    echo "case $$name: fails on $$expected as it must"; passed=$$((passed+1)); \
	  else \
	    echo "case $$name: not caught (exit $$status, expected a miss on $$expected)"; failed=$$((failed+1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# ----------------------------------------------------------------------
# Tile power guard
# ----------------------------------------------------------------------

# Each case is a tile report, read against the cases' own top
# configuration, and expected.txt gives its outcome and the text that
# the guard must print. Every report but the good one must be refused,
# and a report without a row in the table fails the target.
TILE_POWER_CASES := tests/cases/tile_power

.PHONY: check-tile-power-cases
CI_TARGETS += check-tile-power-cases
check-tile-power-cases: flow/checks/tile_power.py
	@passed=0; failed=0; table=$(TILE_POWER_CASES)/expected.txt; \
	for report in $(TILE_POWER_CASES)/*.json; do \
	  name=$$(basename $$report .json); \
	  grep -q "^$$name " $$table || { echo "case $$name: no row in $$table"; failed=$$((failed+1)); }; \
	done; \
	while read -r name outcome expected; do \
	  case $$name in ''|'#'*) continue ;; esac; \
	  output=$$(flow/checks/tile_power.py $(TILE_POWER_CASES)/top.toml $(TILE_POWER_CASES)/$$name.json 2>&1) \
	    && status=0 || status=$$?; \
	  echo "  $$output"; \
	  case $$outcome:$$status in \
	    pass:0) judged=1 ;; \
	    fail:0|pass:*) judged=0 ;; \
	    fail:*) judged=1 ;; \
	    *) echo "case $$name: unknown outcome $$outcome"; failed=$$((failed+1)); continue ;; \
	  esac; \
	  if [ $$judged -eq 1 ] && grep -qF -- "$$expected" <<< "$$output"; then \
	    echo "case $$name: $$( [ $$outcome = pass ] && echo taken || echo refused ) as it must"; passed=$$((passed+1)); \
	  else \
	    echo "case $$name: not as expected (exit $$status, expected to $$outcome with \"$$expected\")"; failed=$$((failed+1)); \
	  fi; \
	done < $$table; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]
