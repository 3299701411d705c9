# ----------------------------------------------------------------------
# checks.mk    own checks of B1's top and their bad inputs
# ----------------------------------------------------------------------

# B1's tiles are B0's, so only the top is checked here. Each check reads
# B1's routed top in B1_TOP and B0's routed top and tile as they stand:
# the paths are absolute, so that no step here walks the stage keys of
# A0 or B0 while another one builds them. Results go to B1_CHECKS.
B1_TOP    ?= $(BUILD)/dpc_b1
B1_START  ?= $(BUILD)/dpc_b0
B1_TILE   ?= $(BUILD)/dpc_tile_b0
B1_CHECKS := $(BUILD)/checks_b1
B1_CASES  := tests/cases/b1

b1_top   = $(abspath $(B1_TOP))
b1_start = $(abspath $(B1_START))
b1_tile  = $(abspath $(B1_TILE))
b1_lef   = $(b1_tile)/views/dpc_tile.lef

# A case that the level already misses proves nothing and counts as
# failed; one that damages a copy of B1's layout reads it with the
# B0 tile's abstract.
# $(call b1_damage,CASE,OUTPUT,LOG)
b1_damage = CHECK_INPUT=$(b1_top)/finish.def CHECK_LEF='$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(b1_lef)' \
  CHECK_CASE=$(1) CHECK_OUTPUT=$(2) openroad -exit -no_splash -threads $(THREADS) flow/checks/damage.tcl > $(3) 2>&1

# $(call b1_judged,NAME,LEVEL_LOG,EXPECTED): skips a case whose item B1
# misses, or on which B1's own run stopped without a verdict
b1_judged = \
  if ! grep -qE '^dpc_b1 |^floorplan check of dpc_b1: ' $(2); then \
    echo "case $(1): not judged, B1's own run stopped without a verdict"; failed=$$((failed+1)); continue; \
  fi; \
  if grep -q "^miss  $(3) " $(2); then \
    echo "case $(1): not judged, B1 already misses $(3)"; failed=$$((failed+1)); continue; \
  fi

# $(call b1_case_verdict,NAME,STATUS,LOG,EXPECTED): counts into passed and failed
b1_case_verdict = \
  grep -E '^miss ' $(3) | sed 's/^/  /' || true; \
  if [ $(2) -ne 0 ] && grep -q "^miss  $(4) " $(3); then \
    echo "case $(1): fails on $(4) as it must"; passed=$$((passed+1)); \
  else \
    echo "case $(1): not caught (exit $(2), expected a miss on $(4))"; tail -n 3 $(3); failed=$$((failed+1)); \
  fi

# ----------------------------------------------------------------------
# Floorplan and scan
# ----------------------------------------------------------------------

# B1 has no placement stage of its own, so its routed layout is checked,
# with A0's settings, bump sites and tile landings, and held to A0's
# outline and tile places. The chain-clocks item compares the clock of
# every scan link.
# $(call b1_floorplan,DEF,LOG)
b1_floorplan = CHECK_LEVEL=dpc_b1 CHECK_INPUT=$(1) CHECK_LEF='$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(b1_lef)' \
  CHECK_SETUP=flow/dpc/setup.tcl CHECK_BASELINE=$(abspath $(BUILD)/dpc/place.def) \
  CHECK_BUMPS=signoff/dpc.bumps.toml CHECK_LANDINGS=signoff/dpc_tile.landings.toml \
  openroad -exit -no_splash -threads $(THREADS) flow/checks/floorplan.tcl > $(2) 2>&1

B1_FLOORPLAN_CASES := $(sort $(wildcard $(B1_CASES)/floorplan/*.tcl))

.PHONY: check-floorplan-b1 check-floorplan-b1-cases
check-floorplan-b1:
	@mkdir -p $(B1_CHECKS)
	@$(call b1_floorplan,$(b1_top)/finish.def,$(B1_CHECKS)/floorplan.log) && status=0 || status=$$?; \
	grep -E '^(pass|miss) ' $(B1_CHECKS)/floorplan.log || true; \
	grep -q '^floorplan check of dpc_b1: ' $(B1_CHECKS)/floorplan.log || { echo "stopped without a verdict:"; tail -n 5 $(B1_CHECKS)/floorplan.log; }; \
	[ $$status -eq 0 ]

check-floorplan-b1-cases:
	@test -n '$(B1_FLOORPLAN_CASES)' || { echo "no cases in $(B1_CASES)/floorplan"; exit 1; }
	@passed=0; failed=0; output=$(B1_CHECKS)/floorplan_cases; mkdir -p $$output; \
	$(call b1_floorplan,$(b1_top)/finish.def,$$output/dpc_b1.log) || true; \
	for case in $(B1_FLOORPLAN_CASES); do \
	  name=$$(basename $$case .tcl); log=$$output/$$name.log; \
	  expected=$$(sed -n 's/^set expected_miss *//p' $$case); \
	  if [ -z "$$expected" ]; then echo "case $$name: names no expected_miss"; failed=$$((failed+1)); continue; fi; \
	  $(call b1_judged,$$name,$$output/dpc_b1.log,$$expected); \
	  $(call b1_damage,$$case,$$output/$$name.def,$$output/$$name.damage.log) \
	    || { echo "case $$name: damage failed"; tail -n 3 $$output/$$name.damage.log; failed=$$((failed+1)); continue; }; \
	  $(call b1_floorplan,$$output/$$name.def,$$log) && status=0 || status=$$?; \
	  $(call b1_case_verdict,$$name,$$status,$$log,$$expected); \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

# B1's netlist and chain file, with the B0 tile, which keeps A0's chains
scan_b1 = SCAN_TILE_DIR=$(b1_tile) SCAN_TOP_DIR=$(b1_top) SCAN_BUILD=$(BUILD)/scan_b1 SCAN_STAGE=finish \
          SCAN_TILE_CHAINS=$(abspath $(BUILD)/dpc_tile/scan_chains.txt) SCAN_TOP_CHAINS=$(b1_top)/scan_chains.txt

# Each case edits a copy of B1's chain file (NAME.chains.awk) or of its
# netlist (NAME.netlist.awk, which reads the chain file and then the
# netlist twice). The shift must fail with the text of its "expect:" line.
B1_SCAN_CASES := $(sort $(wildcard $(B1_CASES)/scan/*.awk))

.PHONY: scan-shift-b1 scan-shift-b1-cases
scan-shift-b1:
	@$(MAKE) --no-print-directory scan-shift-top $(scan_b1)

scan-shift-b1-cases: $(SCAN_CELLS)/cells.f
	@test -n '$(B1_SCAN_CASES)' || { echo "SCAN FAIL no cases in $(B1_CASES)/scan"; exit 1; }
	@caught=0; missed=0; \
	for case in $(B1_SCAN_CASES); do \
	  name=$$(basename $$case .awk); run=$(BUILD)/scan_b1/cases/$${name%.*}; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  rm -rf $$run && mkdir -p $$run; \
	  $(call scan_input,$(b1_tile)/finish.v,$$run/dpc_tile.v); \
	  $(call scan_input,$(BUILD)/dpc_tile/scan_chains.txt,$$run/dpc_tile.chains.txt); \
	  $(call scan_input,$(b1_top)/finish.v,$$run/dpc.v); \
	  $(call scan_input,$(b1_top)/scan_chains.txt,$$run/dpc.chains.txt); \
	  case $$name in \
	    *.netlist) edited=$$run/dpc.v;          inputs="$$run/dpc.chains.txt $$run/dpc.v $$run/dpc.v" ;; \
	    *.chains)  edited=$$run/dpc.chains.txt; inputs="$$run/dpc.chains.txt" ;; \
	    *)         echo "case $$name: edits neither netlist nor chain file"; missed=$$((missed + 1)); continue ;; \
	  esac; \
	  if [ -z "$$expect" ] || ! awk -f $$case $$inputs > $$run/edited || ! mv $$run/edited $$edited; then \
	    echo "case $${name%.*}: not applied"; missed=$$((missed + 1)); continue; \
	  fi; \
	  if ( $(call scan_shift,$$run,dpc,SCAN_TOP) ) > $$run/case.log 2>&1; then \
	    echo "case $${name%.*}: passed, not caught"; missed=$$((missed + 1)); \
	  elif grep -qF -- "$$expect" $$run/case.log; then \
	    echo "case $${name%.*}: fails as it must ($$expect)"; caught=$$((caught + 1)); \
	  else \
	    echo "case $${name%.*}: failed without '$$expect', see $$run/case.log"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	if [ $$missed -eq 0 ]; then echo "SCAN B1 CASES PASS $$caught caught"; else echo "SCAN B1 CASES FAIL $$missed of $$((caught + missed)) not caught"; exit 1; fi

# ----------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------

# The cluster's reset testbench inside B1's, which also holds OVERFLOW
# and its two copies known after reset, on the patched RTL and on B1's
# netlist with the B0 tile's. A run passes on a zero exit and B1's own
# RESET PASS line.
B1_RESET       := $(BUILD)/reset_b1
B1_RESET_CASES := $(sort $(wildcard $(B1_CASES)/reset/*.sed))

# File lists of each view, the RTL one on the patched copies
$(B1_RESET)/rtl.f: tests/reset/dpc.f tests/reset/dpc_b1_reset_tb.sv
	@mkdir -p $(@D)
	@{ sed 's#^rtl/#$(B1_SRC)/rtl/#' $<; echo tests/reset/dpc_b1_reset_tb.sv; } > $@

$(B1_RESET)/netlist.f: tests/reset/dpc_netlist.f tests/reset/dpc_b1_reset_tb.sv
	@mkdir -p $(@D)
	@{ echo +define+NETLIST; cat $<; echo tests/reset/dpc_b1_reset_tb.sv; } > $@

b1_reset_sources_rtl     = $(RESET_CELLS)
b1_reset_sources_netlist = $(1)/dpc.v $(b1_tile)/finish.v $(RESET_CELLS) $(RESET_VT_CELLS)

# $(call b1_reset_run,VIEW,FILE_LIST,NETLIST_FOLDER,NAME,SEED,PLUSARGS)
b1_reset_run = \
  if timeout $(RESET_TIME_LIMIT) $(call four_state_sim,$(2),$(call b1_reset_sources_$(1),$(3)),dpc_b1_reset_tb,$(5),$(6),$(B1_RESET)/runs/$(4).log) \
     && grep -q '^RESET PASS dpc_b1: ' $(B1_RESET)/runs/$(4).log; then \
    echo "pass $(4)" >> $(B1_RESET)/runs.txt; \
  else \
    echo "MISS $(4)" >> $(B1_RESET)/runs.txt; missed="$$missed $(4)"; \
  fi;

.PHONY: reset-four-state-b1 reset-four-state-b1-cases
reset-four-state-b1: $(RESET_BUILD)/cells/done $(B1_COPIES) $(B1_RESET)/rtl.f $(B1_RESET)/netlist.f
	@rm -rf $(B1_RESET)/runs $(B1_RESET)/runs.txt $(B1_RESET)/inputs && mkdir -p $(B1_RESET)/runs $(B1_RESET)/inputs
	@missed=''; start=$$SECONDS; \
	cp $(b1_top)/finish.v $(B1_RESET)/inputs/dpc.v || missed=" dpc_b1.netlist"; \
	$(foreach view,rtl netlist,$(foreach order,$(RESET_ORDERS),$(foreach idle,$(RESET_IDLES),$(foreach seed,$(RESET_SEEDS),\
	  $(call b1_reset_run,$(view),$(B1_RESET)/$(view).f,$(B1_RESET)/inputs,dpc_b1.$(view).$(order).$(idle).$(seed),$(seed),+order=$(order) +idle=$(idle)))))) \
	runs=$$(grep -c '^pass\|^MISS' $(B1_RESET)/runs.txt || true); \
	passed=$$(grep -c '^pass' $(B1_RESET)/runs.txt || true); \
	flag=$$(sed -n 's/^RESET PASS dpc_b1: OVERFLOW known at \([0-9]*\) .*/\1/p' $(B1_RESET)/runs/*.log | awk '{ sum += $$1 } END { print sum + 0 }'); \
	echo "reset four-state B1: $$passed of $$runs runs pass (patched RTL and finish netlist of dpc_b1 with the B0 tile)," \
	  "OVERFLOW known at $$flag clk edges, $$((SECONDS - start)) s$${missed:+, missed:$$missed}"; \
	test -z "$$missed"

# Each case is a sed script on a copy of one patched RTL file (# file,
# under the patched sources) or of B1's netlist (# file netlist), with
# the run's arguments and the text of the miss in its header.
reset-four-state-b1-cases: $(RESET_BUILD)/cells/done $(B1_COPIES) $(B1_RESET)/rtl.f $(B1_RESET)/netlist.f
	@test -n '$(B1_RESET_CASES)' || { echo "reset four-state B1 cases: none in $(B1_CASES)/reset"; false; }
	@rm -rf $(B1_RESET)/cases && mkdir -p $(B1_RESET)/cases
	@caught=0; missed=''; \
	for case in $(B1_RESET_CASES); do \
	  name=$$(basename $$case .sed); folder=$(B1_RESET)/cases/$$name; mkdir -p $$folder; \
	  file=$$(sed -n 's/^# file  *//p' $$case); plusargs=$$(sed -n 's/^# run  *//p' $$case); \
	  expect=$$(sed -n 's/^# expect  *//p' $$case); \
	  if [ "$$file" = netlist ]; then \
	    view=netlist; original=$(b1_top)/finish.v; copy=$$folder/dpc.v; list=$(B1_RESET)/netlist.f; \
	    sources="$$copy $(b1_tile)/finish.v $(RESET_CELLS) $(RESET_VT_CELLS)"; \
	  else \
	    view=rtl; original=$(B1_SRC)/$$file; copy=$$folder/$$(basename "$$file"); list=$$folder/files.f; \
	    sources="$(RESET_CELLS)"; \
	    sed "s#^$$original\$$#$$copy#" $(B1_RESET)/rtl.f > $$list; \
	  fi; \
	  if [ -z "$$file" ] || [ -z "$$expect" ] || [ ! -s "$$original" ]; then \
	    outcome="not applied (file '$$file', expect '$$expect')"; \
	  elif ! sed -f $$case $$original > $$copy || cmp -s $$original $$copy; then \
	    outcome="not applied (changes nothing in $$original)"; \
	  elif [ $$view = rtl ] && ! grep -qx "$$copy" $$list; then \
	    outcome="not applied ($$file is not in the B1 file list)"; \
	  elif timeout $(RESET_TIME_LIMIT) $(call four_state_sim,$$list,$$sources,dpc_b1_reset_tb,1,$$plusargs,$$folder/run.log); then \
	    outcome=passed; \
	  elif grep -qF "$$expect" $$folder/run.log; then \
	    outcome=caught; caught=$$((caught + 1)); \
	  else \
	    outcome="failed without '$$expect'"; \
	  fi; \
	  echo "$$name: $$outcome"; \
	  [ "$$outcome" = caught ] || missed="$$missed $$name"; \
	done; \
	echo "reset four-state B1 cases: $$caught of $(words $(B1_RESET_CASES)) bad inputs caught$${missed:+, missed:$$missed}"; \
	test -z "$$missed"

# ----------------------------------------------------------------------
# Routed checks and flat timing
# ----------------------------------------------------------------------

# B0's sessions with B1's top in B0's place: the clock, threshold and
# hold-buffer items against A0's top (so that B0's and B1's new buffers
# both count into the hold share), and flat timing with every B0 tile,
# with its bad input of 100 ps hold uncertainty. B1's constraints are
# B0's. These sessions also count the instances touched against A0 with
# B0's budget. B1's own count against B0 is the touched check below.
routed_b1 = ROUTED_TOP_B0=$(b1_top) ROUTED_TILE_B0=$(b1_tile) ROUTED_TOP=$(abspath $(BUILD)/dpc) \
            ROUTED_TILE=$(abspath $(BUILD)/dpc_tile) ROUTED=$(BUILD)/routed_b1

.PHONY: check-routed-top-b1 check-routed-b1-cases check-top-flat-b1 check-top-flat-b1-case
check-routed-top-b1:
	@$(MAKE) --no-print-directory check-routed-top-b0 $(routed_b1)

# Each case damages a copy of B1's layout, which is then checked in the
# functional mode against A0 on B1's extraction, unless the case sets
# case_parasitics to extract. It is judged only where B1's own session
# passes the item.
B1_ROUTED_CASES := $(sort $(wildcard $(B1_CASES)/routed/*.tcl))
B1_ROUTED       := $(BUILD)/routed_b1/dpc_b0

routed_b1_case = CHECK_LEF=$(b1_lef) CHECK_LIB=$(b1_tile)/views/dpc_tile_SS.lib \
  CHECK_BASELINE=$(abspath $(BUILD)/dpc/finish.def) CHECK_BASELINE_LEF=$(abspath $(BUILD)/dpc_tile/views/dpc_tile.lef)

check-routed-b1-cases: check-routed-top-b1
	@test -n '$(B1_ROUTED_CASES)' || { echo "no cases in $(B1_CASES)/routed"; exit 1; }
	@passed=0; failed=0; output=$(B1_CHECKS)/routed_cases; mkdir -p $$output; \
	for case in $(B1_ROUTED_CASES); do \
	  name=$$(basename $$case .tcl); log=$$output/$$name.log; status=$$output/$$name.status; \
	  rm -rf $$output/$$name $$status && mkdir -p $$output/$$name; \
	  expected=$$(sed -n 's/^set expected_miss *//p' $$case); \
	  if [ -z "$$expected" ]; then echo "case $$name: names no expected_miss"; failed=$$((failed+1)); continue; fi; \
	  if ! grep -q "^pass  $$expected " $(B1_ROUTED)/func.log; then \
	    echo "case $$name: not judged, B1's own session does not pass $$expected"; failed=$$((failed+1)); continue; \
	  fi; \
	  $(call b1_damage,$$case,$$output/$$name/finish.def,$$output/$$name.damage.log) \
	    || { echo "case $$name: damage failed"; tail -n 3 $$output/$$name.damage.log; failed=$$((failed+1)); continue; }; \
	  spef=$(B1_ROUTED)/dpc.spef; grep -q '^set case_parasitics *extract' $$case && spef=; \
	  $(routed_b1_case) CHECK_INPUT=$$output/$$name/finish.def CHECK_SPEF=$$spef \
	    $(call routed_session,dpc,func,$(call routed_sdc,dpc_b1,func),$$output/$$name,$$log,$$status); \
	  $(call b1_case_verdict,$$name,$$(cut -d' ' -f2 $$status),$$log,$$expected); \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

check-top-flat-b1:
	@$(MAKE) --no-print-directory check-top-flat-b0 $(routed_b1)

check-top-flat-b1-case:
	@$(MAKE) --no-print-directory check-top-flat-b0-case $(routed_b1)

# ----------------------------------------------------------------------
# Instances touched
# ----------------------------------------------------------------------

# B1 against B0's routed top, by instance name: added, removed, resized
# and moved, of B0's instances without fill and taps. Every tile keeps
# B0's master, place and orientation.
B1_TOUCHED_BUDGET := 1
B1_TOUCHED_CASES  := $(sort $(wildcard $(B1_CASES)/touched/*.tcl))

# $(call b1_touched,DEF,LOG,LIST)
b1_touched = CHECK_LEVEL=dpc_b1 CHECK_BUDGET=$(B1_TOUCHED_BUDGET) CHECK_BASELINE=$(b1_start)/finish.def \
  CHECK_BASELINE_LEF=$(b1_lef) CHECK_INPUT=$(1) CHECK_LEF=$(b1_lef) CHECK_OUTPUT=$(3) \
  timeout $(ROUTED_TIMEOUT) openroad -exit -no_splash -threads 1 flow/checks/touched.tcl > $(2) 2>&1

.PHONY: check-touched-b1 check-touched-b1-cases
check-touched-b1:
	@mkdir -p $(B1_CHECKS)
	@$(call b1_touched,$(b1_top)/finish.def,$(B1_CHECKS)/touched.log,$(B1_CHECKS)/touched.txt) && status=0 || status=$$?; \
	grep -E '^(pass|miss|note) ' $(B1_CHECKS)/touched.log || true; \
	grep -q '^dpc_b1 touched: ' $(B1_CHECKS)/touched.log || { echo "stopped without a verdict:"; tail -n 5 $(B1_CHECKS)/touched.log; }; \
	[ $$status -eq 0 ]

# A case damages a copy of B1's layout and reads B1's own list of
# changes (CHECK_TOUCHED), so that it can add exactly what it needs.
check-touched-b1-cases:
	@test -n '$(B1_TOUCHED_CASES)' || { echo "no cases in $(B1_CASES)/touched"; exit 1; }
	@passed=0; failed=0; output=$(B1_CHECKS)/touched_cases; mkdir -p $$output; \
	$(call b1_touched,$(b1_top)/finish.def,$$output/dpc_b1.log,$$output/dpc_b1.txt) || true; \
	for case in $(B1_TOUCHED_CASES); do \
	  name=$$(basename $$case .tcl); log=$$output/$$name.log; \
	  expected=$$(sed -n 's/^set expected_miss *//p' $$case); \
	  if [ -z "$$expected" ]; then echo "case $$name: names no expected_miss"; failed=$$((failed+1)); continue; fi; \
	  $(call b1_judged,$$name,$$output/dpc_b1.log,$$expected); \
	  CHECK_TOUCHED=$$output/dpc_b1.txt $(call b1_damage,$$case,$$output/$$name.def,$$output/$$name.damage.log) \
	    || { echo "case $$name: damage failed"; tail -n 3 $$output/$$name.damage.log; failed=$$((failed+1)); continue; }; \
	  grep -E '^case: ' $$output/$$name.damage.log | sed 's/^case: /  /' || true; \
	  $(call b1_touched,$$output/$$name.def,$$log,$$output/$$name.txt) && status=0 || status=$$?; \
	  $(call b1_case_verdict,$$name,$$status,$$log,$$expected); \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# ----------------------------------------------------------------------
# Supply grid below M8
# ----------------------------------------------------------------------

# Every supply wire, via and pin shape below M8 equals B0's. M8, V8 and
# M9 are held by the sign-off command's frozen check.
B1_GRID_BELOW := M8
B1_GRID_CASES := $(sort $(wildcard $(B1_CASES)/grid/*.tcl))

# $(call b1_grid,DEF,LOG)
b1_grid = CHECK_LEVEL=dpc_b1 CHECK_BELOW=$(B1_GRID_BELOW) CHECK_BASELINE_NAME=B0 CHECK_NAME=B1 \
  CHECK_BASELINE=$(b1_start)/finish.def CHECK_BASELINE_LEF=$(b1_lef) CHECK_INPUT=$(1) CHECK_LEF=$(b1_lef) \
  timeout $(ROUTED_TIMEOUT) openroad -exit -no_splash -threads 1 flow/checks/grid_compare.tcl > $(2) 2>&1

.PHONY: check-grid-b1 check-grid-b1-cases
check-grid-b1:
	@mkdir -p $(B1_CHECKS)
	@$(call b1_grid,$(b1_top)/finish.def,$(B1_CHECKS)/grid.log) && status=0 || status=$$?; \
	grep -E '^(pass|miss|note) ' $(B1_CHECKS)/grid.log || true; \
	grep -q '^dpc_b1 supply grid: ' $(B1_CHECKS)/grid.log || { echo "stopped without a verdict:"; tail -n 5 $(B1_CHECKS)/grid.log; }; \
	[ $$status -eq 0 ]

check-grid-b1-cases:
	@test -n '$(B1_GRID_CASES)' || { echo "no cases in $(B1_CASES)/grid"; exit 1; }
	@passed=0; failed=0; output=$(B1_CHECKS)/grid_cases; mkdir -p $$output; \
	$(call b1_grid,$(b1_top)/finish.def,$$output/dpc_b1.log) || true; \
	for case in $(B1_GRID_CASES); do \
	  name=$$(basename $$case .tcl); log=$$output/$$name.log; \
	  expected=$$(sed -n 's/^set expected_miss *//p' $$case); \
	  if [ -z "$$expected" ]; then echo "case $$name: names no expected_miss"; failed=$$((failed+1)); continue; fi; \
	  $(call b1_judged,$$name,$$output/dpc_b1.log,$$expected); \
	  $(call b1_damage,$$case,$$output/$$name.def,$$output/$$name.damage.log) \
	    || { echo "case $$name: damage failed"; tail -n 3 $$output/$$name.damage.log; failed=$$((failed+1)); continue; }; \
	  $(call b1_grid,$$output/$$name.def,$$log) && status=0 || status=$$?; \
	  $(call b1_case_verdict,$$name,$$status,$$log,$$expected); \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# ----------------------------------------------------------------------
# All own checks of B1
# ----------------------------------------------------------------------

# Each check, then its bad inputs. Every step runs, and the target fails
# when any of them failed.
B1_OWN_CHECKS := check-floorplan-b1 check-floorplan-b1-cases scan-shift-b1 scan-shift-b1-cases \
                 reset-four-state-b1 reset-four-state-b1-cases check-routed-top-b1 check-routed-b1-cases check-top-flat-b1 \
                 check-top-flat-b1-case check-touched-b1 check-touched-b1-cases check-grid-b1 check-grid-b1-cases

.PHONY: own-checks-b1
own-checks-b1:
	@failed=''; \
	for step in $(B1_OWN_CHECKS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step B1_TOP=$(B1_TOP) || failed="$$failed $$step"; \
	done; \
	echo "own checks of B1 on $(B1_TOP): $(words $(B1_OWN_CHECKS)) steps$${failed:+, failed:$$failed}"; \
	test -z "$$failed"
