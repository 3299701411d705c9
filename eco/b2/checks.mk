# ----------------------------------------------------------------------
# checks.mk    own checks of B2's levels and their bad inputs
# ----------------------------------------------------------------------

# Each check reads B2's routed tile and top in B2_TILE and B2_TOP, and
# their starts (B0's tile, B1's top) as they stand. Paths are absolute,
# so that no step here walks the stage keys of A0, B0 or B1 while
# another one builds them. Results go to B2_CHECKS.
B2_TILE       ?= $(BUILD)/dpc_tile_b2
B2_TOP        ?= $(BUILD)/dpc_b2
B2_TILE_START ?= $(BUILD)/dpc_tile_b0
B2_TOP_START  ?= $(BUILD)/dpc_b1
B2_CHECKS     := $(BUILD)/checks_b2
B2_CASES      := tests/cases/b2

b2_tile       = $(abspath $(B2_TILE))
b2_top        = $(abspath $(B2_TOP))
b2_tile_start = $(abspath $(B2_TILE_START))
b2_top_start  = $(abspath $(B2_TOP_START))

# B2's levels by the short names of the cases (tile_, top_): the
# layout, its abstracts and timing views, its start, and its functional
# constraints, which are B0's. The top reads B2's tile abstract, and
# B1's top reads B0's.
b2_level_tile     := dpc_tile_b2
b2_level_top      := dpc_b2
b2_layout_tile     = $(b2_tile)/finish.def
b2_layout_top      = $(b2_top)/finish.def
b2_lef_tile        = $(dpc_tile_LEF)
b2_lef_top         = $(b2_tile)/views/dpc_tile.lef
b2_lib_tile        = $(dpc_tile_LIB)
b2_lib_top         = $(b2_tile)/views/dpc_tile_SS.lib
b2_start_tile      = $(b2_tile_start)/finish.def
b2_start_top       = $(b2_top_start)/finish.def
b2_start_lef_tile  = $(dpc_tile_LEF)
b2_start_lef_top   = $(b2_tile_start)/views/dpc_tile.lef
b2_sdc_tile        = $(B0_SDC_DIR)/dpc_tile.func.sdc
b2_sdc_top         = $(B0_SDC_DIR)/dpc.func.sdc

# A case names its level by prefix
b2_case_level = case $$name in tile_*) level=tile ;; top_*) level=top ;; \
  *) echo "case $$name: no level"; failed=$$((failed+1)); continue ;; esac

# $(call b2_damage,LEVEL,CASE,OUTPUT,LOG)
b2_damage = CHECK_INPUT=$(b2_layout_$(1)) CHECK_LEF='$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(b2_lef_$(1))' \
  CHECK_CASE=$(2) CHECK_OUTPUT=$(3) openroad -exit -no_splash -threads $(THREADS) flow/checks/damage.tcl > $(4) 2>&1

# A case whose item the level already misses, or whose level stopped
# without a verdict, proves nothing and counts as failed.
# $(call b2_judged,NAME,LEVEL_LOG,VERDICT,EXPECTED)
b2_judged = \
  if ! grep -qE '$(3)' $(2); then \
    echo "case $(1): not judged, the level's own run stopped without a verdict"; failed=$$((failed+1)); continue; \
  fi; \
  if grep -q "^miss  $(4) " $(2); then \
    echo "case $(1): not judged, the level already misses $(4)"; failed=$$((failed+1)); continue; \
  fi

# $(call b2_case_verdict,NAME,STATUS,LOG,EXPECTED): counts into passed and failed
b2_case_verdict = \
  grep -E '^miss ' $(3) | sed 's/^/  /' || true; \
  if [ $(2) -ne 0 ] && grep -q "^miss  $(4) " $(3); then \
    echo "case $(1): fails on $(4) as it must"; passed=$$((passed+1)); \
  else \
    echo "case $(1): not caught (exit $(2), expected a miss on $(4))"; tail -n 3 $(3); failed=$$((failed+1)); \
  fi

# Prints a log's items, or its last lines where it has no verdict
# $(call b2_report,LOG,VERDICT)
b2_report = \
  grep -E '^(pass|miss|note) ' $(1) || true; \
  grep -qE '$(2)' $(1) || { echo "stopped without a verdict:"; tail -n 5 $(1); }

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# The specification takes both shares of the levels that the earlier
# ECOs' budgets were taken of, A0's tile (27,927 instances) and B0's top
# (17,280), fill and taps aside. Both are smaller than B2's starts, so
# the limits are the stricter for it.
b2_basis_tile     = $(abspath $(BUILD)/dpc_tile)/finish.def
b2_basis_top      = $(abspath $(BUILD)/dpc_b0)/finish.def
b2_basis_lef_tile = $(dpc_tile_LEF)
b2_basis_lef_top  = $(b2_tile_start)/views/dpc_tile.lef

B2_SPARES       := $(B2_CHECKS)/spares
B2_SPARE_CASES  := $(sort $(wildcard $(B2_CASES)/spares/*.tcl))
b2_spare_verdict = ^dpc\S* spares: 

# $(call b2_spare_check,LEVEL,DEF,OUTPUT,LOG,SPEF)
b2_spare_check = CHECK_LEVEL=$(b2_level_$(1)) CHECK_INPUT=$(2) CHECK_OUTPUT=$(3) CHECK_LEF='$(b2_lef_$(1))' \
  CHECK_LIB='$(b2_lib_$(1))' CHECK_START=$(b2_basis_$(1)) CHECK_START_LEF='$(b2_basis_lef_$(1))' \
  CHECK_SDC=$(b2_sdc_$(1)) CHECK_SPEF=$(5) \
  timeout $(ROUTED_TIMEOUT) openroad -exit -no_splash -threads $(THREADS) flow/checks/spares.tcl > $(4) 2>&1

.PHONY: check-spares-b2 check-spares-b2-cases
check-spares-b2: $(dpc_tile_b0_SDC_MODES) $(dpc_b0_SDC_MODES)
	@mkdir -p $(B2_SPARES)
	@failed=''; \
	for level in tile top; do \
	  log=$(B2_SPARES)/$$level.log; echo "$$log"; \
	  if [ $$level = tile ]; then \
	    $(call b2_spare_check,tile,$(b2_layout_tile),$(B2_SPARES)/tile,$$log,) && status=0 || status=$$?; \
	  else \
	    $(call b2_spare_check,top,$(b2_layout_top),$(B2_SPARES)/top,$$log,) && status=0 || status=$$?; \
	  fi; \
	  $(call b2_report,$$log,$(b2_spare_verdict)); \
	  [ $$status -eq 0 ] || failed="$$failed $$level"; \
	done; \
	test -z "$$failed"

# Each case damages a copy of its level and is checked on the level's
# own extraction from the run above.
check-spares-b2-cases:
	@test -n '$(B2_SPARE_CASES)' || { echo "no cases in $(B2_CASES)/spares"; exit 1; }
	@passed=0; failed=0; output=$(B2_SPARES)/cases; mkdir -p $$output; \
	for case in $(B2_SPARE_CASES); do \
	  name=$$(basename $$case .tcl); log=$$output/$$name.log; \
	  $(b2_case_level); \
	  expected=$$(sed -n 's/^set expected_miss *//p' $$case); \
	  if [ -z "$$expected" ]; then echo "case $$name: names no expected_miss"; failed=$$((failed+1)); continue; fi; \
	  test -f $(B2_SPARES)/$$level.log || { echo "case $$name: not judged, no run of the $$level"; failed=$$((failed+1)); continue; }; \
	  $(call b2_judged,$$name,$(B2_SPARES)/$$level.log,$(b2_spare_verdict),$$expected); \
	  spef=$(B2_SPARES)/$$level/$$(sed -n 's/^\(dpc\S*\) spares: .*/\1/p' $(B2_SPARES)/$$level.log).spef; \
	  if [ $$level = tile ]; then \
	    $(call b2_damage,tile,$$case,$$output/$$name.def,$$output/$$name.damage.log) && damaged=0 || damaged=1; \
	  else \
	    $(call b2_damage,top,$$case,$$output/$$name.def,$$output/$$name.damage.log) && damaged=0 || damaged=1; \
	  fi; \
	  if [ $$damaged -ne 0 ]; then echo "case $$name: damage failed"; tail -n 3 $$output/$$name.damage.log; failed=$$((failed+1)); continue; fi; \
	  grep -E '^case: ' $$output/$$name.damage.log | sed 's/^case: /  /' || true; \
	  if [ $$level = tile ]; then \
	    $(call b2_spare_check,tile,$$output/$$name.def,$$output/$$name,$$log,$$spef) && status=0 || status=$$?; \
	  else \
	    $(call b2_spare_check,top,$$output/$$name.def,$$output/$$name,$$log,$$spef) && status=0 || status=$$?; \
	  fi; \
	  $(call b2_case_verdict,$$name,$$status,$$log,$$expected); \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# ----------------------------------------------------------------------
# Instances touched
# ----------------------------------------------------------------------

# Each level against its start, by instance name. Every added instance
# must be a spare, and nothing of the start may be removed, resized or
# moved. The count is held to the spare budget of the specification.
B2_TOUCHED_BUDGET := 2
B2_TOUCHED        := $(B2_CHECKS)/touched
B2_TOUCHED_CASES  := $(sort $(wildcard $(B2_CASES)/touched/*.tcl))
b2_touched_verdict = ^dpc\S* touched: 

# $(call b2_touched,LEVEL,DEF,LOG,LIST)
b2_touched = CHECK_LEVEL=$(b2_level_$(1)) CHECK_BUDGET=$(B2_TOUCHED_BUDGET) CHECK_BASELINE=$(b2_start_$(1)) \
  CHECK_BASELINE_LEF='$(b2_start_lef_$(1))' CHECK_INPUT=$(2) CHECK_LEF='$(b2_lef_$(1))' CHECK_OUTPUT=$(4) \
  timeout $(ROUTED_TIMEOUT) openroad -exit -no_splash -threads 1 flow/checks/touched.tcl > $(3) 2>&1

# Judges the list of changes: added spares only. Appends its item to the
# log and fails on a miss or on a list it cannot read.
# $(call b2_only_spares,LIST,LOG)
b2_only_spares = \
  awk '$$1 == "limit" { limit = 1; next } \
       $$1 == "added" && $$2 ~ /^spare_/ { added++; next } \
       NF == 2 { other++; if (!first) first = $$1 " " $$2; next } \
       { bad++ } \
       END { if (!limit || bad) { printf "miss  %-14s %s\n", "spares_only", "list of changes not understood"; exit 1 } \
             if (other) { printf "miss  %-14s %d changes beside the spares, first %s\n", "spares_only", other, first; exit 1 } \
             printf "pass  %-14s %d spares added, nothing of the start removed, resized or moved\n", "spares_only", added }' \
    $(1) >> $(2)

.PHONY: check-touched-b2 check-touched-b2-cases
check-touched-b2:
	@mkdir -p $(B2_TOUCHED)
	@failed=''; \
	for level in tile top; do \
	  log=$(B2_TOUCHED)/$$level.log; list=$(B2_TOUCHED)/$$level.txt; echo "$$log"; rm -f $$list; \
	  if [ $$level = tile ]; then \
	    $(call b2_touched,tile,$(b2_layout_tile),$$log,$$list) && status=0 || status=$$?; \
	  else \
	    $(call b2_touched,top,$(b2_layout_top),$$log,$$list) && status=0 || status=$$?; \
	  fi; \
	  $(call b2_only_spares,$$list,$$log) || status=1; \
	  $(call b2_report,$$log,$(b2_touched_verdict)); \
	  [ $$status -eq 0 ] || failed="$$failed $$level"; \
	done; \
	test -z "$$failed"

# A case damages a copy of its level and reads the level's own list of
# changes (CHECK_TOUCHED), so that it can add exactly what it needs.
check-touched-b2-cases:
	@test -n '$(B2_TOUCHED_CASES)' || { echo "no cases in $(B2_CASES)/touched"; exit 1; }
	@passed=0; failed=0; output=$(B2_TOUCHED)/cases; mkdir -p $$output; \
	for case in $(B2_TOUCHED_CASES); do \
	  name=$$(basename $$case .tcl); log=$$output/$$name.log; \
	  $(b2_case_level); \
	  expected=$$(sed -n 's/^set expected_miss *//p' $$case); \
	  if [ -z "$$expected" ]; then echo "case $$name: names no expected_miss"; failed=$$((failed+1)); continue; fi; \
	  test -f $(B2_TOUCHED)/$$level.log || { echo "case $$name: not judged, no run of the $$level"; failed=$$((failed+1)); continue; }; \
	  $(call b2_judged,$$name,$(B2_TOUCHED)/$$level.log,$(b2_touched_verdict),$$expected); \
	  if [ $$level = tile ]; then \
	    CHECK_TOUCHED=$(B2_TOUCHED)/tile.txt $(call b2_damage,tile,$$case,$$output/$$name.def,$$output/$$name.damage.log) && damaged=0 || damaged=1; \
	  else \
	    CHECK_TOUCHED=$(B2_TOUCHED)/top.txt $(call b2_damage,top,$$case,$$output/$$name.def,$$output/$$name.damage.log) && damaged=0 || damaged=1; \
	  fi; \
	  if [ $$damaged -ne 0 ]; then echo "case $$name: damage failed"; tail -n 3 $$output/$$name.damage.log; failed=$$((failed+1)); continue; fi; \
	  grep -E '^case: ' $$output/$$name.damage.log | sed 's/^case: /  /' || true; \
	  if [ $$level = tile ]; then \
	    $(call b2_touched,tile,$$output/$$name.def,$$log,$$output/$$name.txt) && status=0 || status=$$?; \
	  else \
	    $(call b2_touched,top,$$output/$$name.def,$$log,$$output/$$name.txt) && status=0 || status=$$?; \
	  fi; \
	  $(call b2_only_spares,$$output/$$name.txt,$$log) || status=1; \
	  $(call b2_case_verdict,$$name,$$status,$$log,$$expected); \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# ----------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------

# The tile's supply wiring on every layer equals B0's, and the top's
# below M8 equals B1's. M8, V8 and M9 are held by the sign-off command's
# frozen check.
B2_GRID       := $(B2_CHECKS)/grid
B2_GRID_CASES := $(sort $(wildcard $(B2_CASES)/grid/*.tcl))
b2_grid_below_tile :=
b2_grid_below_top  := M8
b2_grid_start_tile := B0
b2_grid_start_top  := B1
b2_grid_verdict     = ^dpc\S* supply grid: 

# $(call b2_grid,LEVEL,DEF,LOG)
b2_grid = CHECK_LEVEL=$(b2_level_$(1)) CHECK_BELOW=$(b2_grid_below_$(1)) CHECK_BASELINE_NAME=$(b2_grid_start_$(1)) \
  CHECK_NAME=B2 CHECK_BASELINE=$(b2_start_$(1)) CHECK_BASELINE_LEF='$(b2_start_lef_$(1))' CHECK_INPUT=$(2) \
  CHECK_LEF='$(b2_lef_$(1))' timeout $(ROUTED_TIMEOUT) openroad -exit -no_splash -threads 1 flow/checks/grid_compare.tcl > $(3) 2>&1

.PHONY: check-grid-b2 check-grid-b2-cases
check-grid-b2:
	@mkdir -p $(B2_GRID)
	@failed=''; \
	for level in tile top; do \
	  log=$(B2_GRID)/$$level.log; echo "$$log"; \
	  if [ $$level = tile ]; then \
	    $(call b2_grid,tile,$(b2_layout_tile),$$log) && status=0 || status=$$?; \
	  else \
	    $(call b2_grid,top,$(b2_layout_top),$$log) && status=0 || status=$$?; \
	  fi; \
	  $(call b2_report,$$log,$(b2_grid_verdict)); \
	  [ $$status -eq 0 ] || failed="$$failed $$level"; \
	done; \
	test -z "$$failed"

check-grid-b2-cases:
	@test -n '$(B2_GRID_CASES)' || { echo "no cases in $(B2_CASES)/grid"; exit 1; }
	@passed=0; failed=0; output=$(B2_GRID)/cases; mkdir -p $$output; \
	for case in $(B2_GRID_CASES); do \
	  name=$$(basename $$case .tcl); log=$$output/$$name.log; \
	  $(b2_case_level); \
	  expected=$$(sed -n 's/^set expected_miss *//p' $$case); \
	  if [ -z "$$expected" ]; then echo "case $$name: names no expected_miss"; failed=$$((failed+1)); continue; fi; \
	  test -f $(B2_GRID)/$$level.log || { echo "case $$name: not judged, no run of the $$level"; failed=$$((failed+1)); continue; }; \
	  $(call b2_judged,$$name,$(B2_GRID)/$$level.log,$(b2_grid_verdict),$$expected); \
	  if [ $$level = tile ]; then \
	    $(call b2_damage,tile,$$case,$$output/$$name.def,$$output/$$name.damage.log) && damaged=0 || damaged=1; \
	  else \
	    $(call b2_damage,top,$$case,$$output/$$name.def,$$output/$$name.damage.log) && damaged=0 || damaged=1; \
	  fi; \
	  if [ $$damaged -ne 0 ]; then echo "case $$name: damage failed"; tail -n 3 $$output/$$name.damage.log; failed=$$((failed+1)); continue; fi; \
	  if [ $$level = tile ]; then \
	    $(call b2_grid,tile,$$output/$$name.def,$$log) && status=0 || status=$$?; \
	  else \
	    $(call b2_grid,top,$$output/$$name.def,$$log) && status=0 || status=$$?; \
	  fi; \
	  $(call b2_case_verdict,$$name,$$status,$$log,$$expected); \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# ----------------------------------------------------------------------
# Scan chains and their clocks
# ----------------------------------------------------------------------

# The floorplan check on B2's routed layouts, judged on its chain items
# only: every chain from port to port, every link within one clock, and
# every scan enable from scan_en. The tile is read as A0's level and the
# top as B1's, whose settings and limits B2 keeps. The other items hold
# a placed layout to its floorplan and are not judged here.
B2_CHAINS       := $(B2_CHECKS)/chains
B2_CHAIN_CASES  := $(sort $(wildcard $(B2_CASES)/floorplan/*.tcl))
B2_CHAIN_ITEMS  := chains chain-clocks scan-enable
b2_chain_items  := (chains|chain-clocks|scan-enable)
b2_chain_level_tile := dpc_tile
b2_chain_level_top  := dpc_b1
b2_chain_feeds_top  := CHECK_BUMPS=signoff/dpc.bumps.toml CHECK_LANDINGS=signoff/dpc_tile.landings.toml

# $(call b2_chain_check,LEVEL,DEF,LOG)
b2_chain_check = $(b2_chain_feeds_$(1)) CHECK_LEVEL=$(b2_chain_level_$(1)) CHECK_INPUT=$(2) \
  CHECK_LEF='$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(b2_lef_$(1))' CHECK_SETUP=flow/$(patsubst %_b1,%,$(b2_chain_level_$(1)))/setup.tcl \
  openroad -exit -no_splash -threads $(THREADS) flow/checks/floorplan.tcl > $(3) 2>&1 || true; \
  grep -qE '^floorplan check of dpc\S*: ' $(3) || echo "stopped  without a verdict" >> $(3)

# Passes where every chain item is reported and none misses
# $(call b2_chain_judge,LOG)
b2_chain_judge = \
  grep -E '^(pass|miss)  $(b2_chain_items) ' $(1) || true; \
  grep -q '^stopped ' $(1) && { echo "stopped without a verdict:"; tail -n 5 $(1); }; \
  ! grep -qE '^miss  $(b2_chain_items) |^stopped ' $(1) \
    $(foreach item,$(B2_CHAIN_ITEMS),&& grep -q '^pass  $(item) ' $(1))

.PHONY: check-chains-b2 check-chains-b2-cases
check-chains-b2:
	@mkdir -p $(B2_CHAINS)
	@failed=''; \
	for level in tile top; do \
	  log=$(B2_CHAINS)/$$level.log; echo "$$log"; \
	  if [ $$level = tile ]; then \
	    $(call b2_chain_check,tile,$(b2_layout_tile),$$log); \
	  else \
	    $(call b2_chain_check,top,$(b2_layout_top),$$log); \
	  fi; \
	  { $(call b2_chain_judge,$$log); } || failed="$$failed $$level"; \
	done; \
	test -z "$$failed"

check-chains-b2-cases:
	@test -n '$(B2_CHAIN_CASES)' || { echo "no cases in $(B2_CASES)/floorplan"; exit 1; }
	@passed=0; failed=0; output=$(B2_CHAINS)/cases; mkdir -p $$output; \
	for case in $(B2_CHAIN_CASES); do \
	  name=$$(basename $$case .tcl); log=$$output/$$name.log; \
	  $(b2_case_level); \
	  expected=$$(sed -n 's/^set expected_miss *//p' $$case); \
	  if [ -z "$$expected" ]; then echo "case $$name: names no expected_miss"; failed=$$((failed+1)); continue; fi; \
	  test -f $(B2_CHAINS)/$$level.log || { echo "case $$name: not judged, no run of the $$level"; failed=$$((failed+1)); continue; }; \
	  $(call b2_judged,$$name,$(B2_CHAINS)/$$level.log,^floorplan check of dpc\S*: ,$$expected); \
	  if [ $$level = tile ]; then \
	    $(call b2_damage,tile,$$case,$$output/$$name.def,$$output/$$name.damage.log) && damaged=0 || damaged=1; \
	  else \
	    $(call b2_damage,top,$$case,$$output/$$name.def,$$output/$$name.damage.log) && damaged=0 || damaged=1; \
	  fi; \
	  if [ $$damaged -ne 0 ]; then echo "case $$name: damage failed"; tail -n 3 $$output/$$name.damage.log; failed=$$((failed+1)); continue; fi; \
	  if [ $$level = tile ]; then \
	    $(call b2_chain_check,tile,$$output/$$name.def,$$log); \
	  else \
	    $(call b2_chain_check,top,$$output/$$name.def,$$log); \
	  fi; \
	  { $(call b2_chain_judge,$$log); } > /dev/null && status=0 || status=1; \
	  $(call b2_case_verdict,$$name,$$status,$$log,$$expected); \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

# B2's netlists and chain files, which list the spare flops
scan_b2 = SCAN_TILE_DIR=$(b2_tile) SCAN_TOP_DIR=$(b2_top) SCAN_BUILD=$(BUILD)/scan_b2 SCAN_STAGE=finish \
          SCAN_TILE_CHAINS=$(b2_tile)/scan_chains.txt SCAN_TOP_CHAINS=$(b2_top)/scan_chains.txt

# Each case edits a copy of one level's chain file (NAME.chains.awk) or
# netlist (NAME.netlist.awk, which reads the chain file and then the
# netlist twice). The shift must fail with the text of its "expect:" line.
B2_SCAN_CASES := $(sort $(wildcard $(B2_CASES)/scan/*.awk))

.PHONY: scan-shift-b2 scan-shift-b2-cases
scan-shift-b2:
	@$(MAKE) --no-print-directory scan-shift-tile scan-shift-top $(scan_b2)

scan-shift-b2-cases: $(SCAN_CELLS)/cells.f
	@test -n '$(B2_SCAN_CASES)' || { echo "SCAN FAIL no cases in $(B2_CASES)/scan"; exit 1; }
	@caught=0; missed=0; \
	for case in $(B2_SCAN_CASES); do \
	  name=$$(basename $$case .awk); run=$(BUILD)/scan_b2/cases/$${name%.*}; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  rm -rf $$run && mkdir -p $$run; \
	  $(call scan_input,$(b2_tile)/finish.v,$$run/dpc_tile.v); \
	  $(call scan_input,$(b2_tile)/scan_chains.txt,$$run/dpc_tile.chains.txt); \
	  case $$name in \
	    tile_*) level=dpc_tile; defines= ;; \
	    top_*)  level=dpc; defines=SCAN_TOP; \
	            $(call scan_input,$(b2_top)/finish.v,$$run/dpc.v); \
	            $(call scan_input,$(b2_top)/scan_chains.txt,$$run/dpc.chains.txt) ;; \
	    *)      echo "case $$name: names no level"; missed=$$((missed + 1)); continue ;; \
	  esac; \
	  case $$name in \
	    *.netlist) edited=$$run/$$level.v;          inputs="$$run/$$level.chains.txt $$run/$$level.v $$run/$$level.v" ;; \
	    *.chains)  edited=$$run/$$level.chains.txt; inputs="$$run/$$level.chains.txt" ;; \
	    *)         echo "case $$name: edits neither netlist nor chain file"; missed=$$((missed + 1)); continue ;; \
	  esac; \
	  if [ -z "$$expect" ] || ! awk -f $$case $$inputs > $$run/edited || ! mv $$run/edited $$edited; then \
	    echo "case $${name%.*}: not applied"; missed=$$((missed + 1)); continue; \
	  fi; \
	  if [ $$level = dpc ]; then \
	    ( $(call scan_shift,$$run,dpc,SCAN_TOP) ) > $$run/case.log 2>&1 && status=0 || status=1; \
	  else \
	    ( $(call scan_shift,$$run,dpc_tile,) ) > $$run/case.log 2>&1 && status=0 || status=1; \
	  fi; \
	  if [ $$status -eq 0 ]; then \
	    echo "case $${name%.*}: passed, not caught"; missed=$$((missed + 1)); \
	  elif grep -qF -- "$$expect" $$run/case.log; then \
	    echo "case $${name%.*}: fails as it must ($$expect)"; caught=$$((caught + 1)); \
	  else \
	    echo "case $${name%.*}: failed without '$$expect', see $$run/case.log"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	if [ $$missed -eq 0 ]; then echo "SCAN B2 CASES PASS $$caught caught"; else echo "SCAN B2 CASES FAIL $$missed of $$((caught + missed)) not caught"; exit 1; fi

# ----------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------

# B2's netlists: the tile with the frozen RTL's reset testbench, the top
# with B1's, which also holds OVERFLOW and its copies known after
# reset. The RTL runs are those of A0 and B1, since B2 changes no RTL.
B2_RESET       := $(BUILD)/reset_b2
B2_RESET_CASES := $(sort $(wildcard $(B2_CASES)/reset/*.sed))

# $(call b2_reset_run,NAME,FILE_LIST,SOURCES,TOP,SEED,PLUSARGS,PASS_LINE)
b2_reset_run = \
  if timeout $(RESET_TIME_LIMIT) $(call four_state_sim,$(2),$(3),$(4),$(5),$(6),$(B2_RESET)/runs/$(1).log) \
     && grep -q '^$(7)' $(B2_RESET)/runs/$(1).log; then \
    echo "pass $(1)" >> $(B2_RESET)/runs.txt; \
  else \
    echo "MISS $(1)" >> $(B2_RESET)/runs.txt; missed="$$missed $(1)"; \
  fi;

b2_reset_tile_sources = $(B2_RESET)/inputs/dpc_tile.v $(RESET_CELLS) $(RESET_VT_CELLS)
b2_reset_top_sources  = $(B2_RESET)/inputs/dpc.v $(B2_RESET)/inputs/dpc_tile.v $(RESET_CELLS) $(RESET_VT_CELLS)

.PHONY: reset-four-state-b2 reset-four-state-b2-cases
reset-four-state-b2: $(RESET_BUILD)/cells/done $(B1_RESET)/netlist.f
	@rm -rf $(B2_RESET)/runs $(B2_RESET)/runs.txt $(B2_RESET)/inputs && mkdir -p $(B2_RESET)/runs $(B2_RESET)/inputs
	@missed=''; start=$$SECONDS; \
	cp $(b2_tile)/finish.v $(B2_RESET)/inputs/dpc_tile.v || missed=" dpc_tile_b2.netlist"; \
	cp $(b2_top)/finish.v $(B2_RESET)/inputs/dpc.v || missed="$$missed dpc_b2.netlist"; \
	$(foreach idle,$(RESET_IDLES),$(foreach seed,$(RESET_SEEDS),\
	  $(call b2_reset_run,dpc_tile_b2.$(idle).$(seed),tests/reset/dpc_tile_netlist.f,$(b2_reset_tile_sources),dpc_tile_reset_tb,$(seed),+idle=$(idle),RESET PASS))) \
	$(foreach order,$(RESET_ORDERS),$(foreach idle,$(RESET_IDLES),$(foreach seed,$(RESET_SEEDS),\
	  $(call b2_reset_run,dpc_b2.$(order).$(idle).$(seed),$(B1_RESET)/netlist.f,$(b2_reset_top_sources),dpc_b1_reset_tb,$(seed),+order=$(order) +idle=$(idle),RESET PASS dpc_b1: )))) \
	runs=$$(grep -c '^pass\|^MISS' $(B2_RESET)/runs.txt || true); \
	passed=$$(grep -c '^pass' $(B2_RESET)/runs.txt || true); \
	echo "reset four-state B2: $$passed of $$runs runs pass (finish netlists of dpc_tile_b2, and of dpc_b2 with dpc_tile_b2)," \
	  "$$((SECONDS - start)) s$${missed:+, missed:$$missed}"; \
	test -z "$$missed" && [ "$$runs" -gt 0 ]

# Each case is a sed script on a copy of one B2 netlist, with its level,
# the run's arguments and the text of the miss in its header.
reset-four-state-b2-cases: $(RESET_BUILD)/cells/done $(B1_RESET)/netlist.f
	@test -n '$(B2_RESET_CASES)' || { echo "reset four-state B2 cases: none in $(B2_CASES)/reset"; false; }
	@rm -rf $(B2_RESET)/cases && mkdir -p $(B2_RESET)/cases
	@caught=0; missed=''; \
	for case in $(B2_RESET_CASES); do \
	  name=$$(basename $$case .sed); folder=$(B2_RESET)/cases/$$name; mkdir -p $$folder; \
	  level=$$(sed -n 's/^# level  *//p' $$case); plusargs=$$(sed -n 's/^# run  *//p' $$case); \
	  expect=$$(sed -n 's/^# expect  *//p' $$case); \
	  case $$level in \
	    dpc_tile) netlist=$(b2_tile)/finish.v; list=tests/reset/dpc_tile_netlist.f; top=dpc_tile_reset_tb; \
	              sources="$$folder/dpc_tile.v $(RESET_CELLS) $(RESET_VT_CELLS)" ;; \
	    dpc)      netlist=$(b2_top)/finish.v; list=$(B1_RESET)/netlist.f; top=dpc_b1_reset_tb; \
	              sources="$$folder/dpc.v $(b2_tile)/finish.v $(RESET_CELLS) $(RESET_VT_CELLS)" ;; \
	    *)        netlist= ;; \
	  esac; \
	  if [ -z "$$netlist" ] || [ -z "$$expect" ] || [ ! -s "$$netlist" ]; then \
	    outcome="not applied (level '$$level', netlist '$$netlist', expect '$$expect')"; \
	  elif ! sed -f $$case $$netlist > $$folder/$$level.v || cmp -s $$netlist $$folder/$$level.v; then \
	    outcome="not applied (changes nothing in $$netlist)"; \
	  elif timeout $(RESET_TIME_LIMIT) $(call four_state_sim,$$list,$$sources,$$top,1,$$plusargs,$$folder/run.log); then \
	    outcome=passed; \
	  elif grep -qF "$$expect" $$folder/run.log; then \
	    outcome=caught; caught=$$((caught + 1)); \
	  else \
	    outcome="failed without '$$expect'"; \
	  fi; \
	  echo "$$name: $$outcome"; \
	  [ "$$outcome" = caught ] || missed="$$missed $$name"; \
	done; \
	echo "reset four-state B2 cases: $$caught of $(words $(B2_RESET_CASES)) bad netlists caught$${missed:+, missed:$$missed}"; \
	test -z "$$missed"

# ----------------------------------------------------------------------
# Routed checks and flat timing
# ----------------------------------------------------------------------

# B0's sessions with B2's levels in B0's place: clock, threshold and
# hold-buffer items against A0 (so that B0's new buffers and B2's spare
# buffers all count into the hold share), and flat timing of B2's top
# with every B2 tile in both modes, with its bad input of 100 ps hold
# uncertainty. These sessions also count the instances touched against
# A0 with B0's budget. B2's own count against its start is the touched
# check above.
routed_b2 = ROUTED_TILE_B0=$(b2_tile) ROUTED_TOP_B0=$(b2_top) ROUTED_TILE=$(abspath $(BUILD)/dpc_tile) \
            ROUTED_TOP=$(abspath $(BUILD)/dpc) ROUTED=$(BUILD)/routed_b2

.PHONY: check-routed-b2 check-routed-b2-cases check-top-flat-b2 check-top-flat-b2-case
check-routed-b2:
	@$(MAKE) --no-print-directory check-routed-tile-b0 check-routed-top-b0 $(routed_b2)

# Each case damages a copy of its level, which is then checked in the
# functional mode against A0 on the level's own extraction, unless the
# case sets case_parasitics to extract. It is judged only where the
# level's own session passes the item.
B2_ROUTED_CASES := $(sort $(wildcard $(B2_CASES)/routed/*.tcl))
B2_ROUTED       := $(BUILD)/routed_b2

b2_routed_case_tile = CHECK_LEF='$(dpc_tile_LEF)' CHECK_LIB='$(dpc_tile_LIB)' \
  CHECK_BASELINE=$(abspath $(BUILD)/dpc_tile)/finish.def CHECK_BASELINE_LEF='$(dpc_tile_LEF)'
b2_routed_case_top  = CHECK_LEF=$(b2_lef_top) CHECK_LIB=$(b2_lib_top) \
  CHECK_BASELINE=$(abspath $(BUILD)/dpc)/finish.def CHECK_BASELINE_LEF=$(abspath $(BUILD)/dpc_tile)/views/dpc_tile.lef

check-routed-b2-cases: check-routed-b2
	@test -n '$(B2_ROUTED_CASES)' || { echo "no cases in $(B2_CASES)/routed"; exit 1; }
	@passed=0; failed=0; output=$(B2_CHECKS)/routed_cases; mkdir -p $$output; \
	for case in $(B2_ROUTED_CASES); do \
	  name=$$(basename $$case .tcl); log=$$output/$$name.log; status=$$output/$$name.status; \
	  $(b2_case_level); \
	  rm -rf $$output/$$name $$status && mkdir -p $$output/$$name; \
	  expected=$$(sed -n 's/^set expected_miss *//p' $$case); \
	  if [ -z "$$expected" ]; then echo "case $$name: names no expected_miss"; failed=$$((failed+1)); continue; fi; \
	  if [ $$level = tile ]; then session=$(B2_ROUTED)/dpc_tile_b0; design=dpc_tile; else session=$(B2_ROUTED)/dpc_b0; design=dpc; fi; \
	  if ! grep -q "^pass  $$expected " $$session/func.log; then \
	    echo "case $$name: not judged, B2's own session does not pass $$expected"; failed=$$((failed+1)); continue; \
	  fi; \
	  if [ $$level = tile ]; then \
	    $(call b2_damage,tile,$$case,$$output/$$name/finish.def,$$output/$$name.damage.log) && damaged=0 || damaged=1; \
	  else \
	    $(call b2_damage,top,$$case,$$output/$$name/finish.def,$$output/$$name.damage.log) && damaged=0 || damaged=1; \
	  fi; \
	  if [ $$damaged -ne 0 ]; then echo "case $$name: damage failed"; tail -n 3 $$output/$$name.damage.log; failed=$$((failed+1)); continue; fi; \
	  spef=$$session/$$design.spef; grep -q '^set case_parasitics *extract' $$case && spef=; \
	  if [ $$level = tile ]; then \
	    $(b2_routed_case_tile) CHECK_INPUT=$$output/$$name/finish.def CHECK_SPEF=$$spef \
	      $(call routed_session,dpc_tile,func,$(call routed_sdc,dpc_tile_b0,func),$$output/$$name,$$log,$$status); \
	  else \
	    $(b2_routed_case_top) CHECK_INPUT=$$output/$$name/finish.def CHECK_SPEF=$$spef \
	      $(call routed_session,dpc,func,$(call routed_sdc,dpc_b0,func),$$output/$$name,$$log,$$status); \
	  fi; \
	  $(call b2_case_verdict,$$name,$$(cut -d' ' -f2 $$status),$$log,$$expected); \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

check-top-flat-b2:
	@$(MAKE) --no-print-directory check-top-flat-b0 $(routed_b2)

check-top-flat-b2-case:
	@$(MAKE) --no-print-directory check-top-flat-b0-case $(routed_b2)

# ----------------------------------------------------------------------
# All own checks of B2
# ----------------------------------------------------------------------

# Each check, then its bad inputs. Every step runs, and the target fails
# when any of them failed.
B2_OWN_CHECKS := check-spares-b2 check-spares-b2-cases check-touched-b2 check-touched-b2-cases \
                 check-chains-b2 check-chains-b2-cases scan-shift-b2 scan-shift-b2-cases \
                 reset-four-state-b2 reset-four-state-b2-cases check-routed-b2 check-routed-b2-cases \
                 check-top-flat-b2 check-top-flat-b2-case check-grid-b2 check-grid-b2-cases

.PHONY: own-checks-b2
own-checks-b2:
	@failed=''; \
	for step in $(B2_OWN_CHECKS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step B2_TILE=$(B2_TILE) B2_TOP=$(B2_TOP) || failed="$$failed $$step"; \
	done; \
	echo "own checks of B2 on $(B2_TILE) and $(B2_TOP): $(words $(B2_OWN_CHECKS)) steps$${failed:+, failed:$$failed}"; \
	test -z "$$failed"
