# ----------------------------------------------------------------------
# checks.mk    own checks of B3's top and their bad inputs
# ----------------------------------------------------------------------

# Each check reads B3's routed top in B3_TOP, B2's tile in B3_TILE and
# B2's routed top, the start, in B3_START, with the ECO's list of
# changes in B3_CHANGES. Paths are absolute, so that no step here walks
# the stage keys of A0 to B2 while another one builds them. Results go
# to B3_CHECKS.
B3_TOP     ?= $(BUILD)/dpc_b3
B3_TILE    ?= $(BUILD)/dpc_tile_b2
B3_START   ?= $(BUILD)/dpc_b2
B3_CHANGES ?= $(B3_TOP)/eco.changes
B3_CHECKS  := $(BUILD)/checks_b3
B3_CASES   := tests/cases/b3

b3_top     = $(abspath $(B3_TOP))
b3_tile    = $(abspath $(B3_TILE))
b3_start   = $(abspath $(B3_START))
b3_changes = $(abspath $(B3_CHANGES))
b3_lef     = $(b3_tile)/views/dpc_tile.lef
b3_lib     = $(b3_tile)/views/dpc_tile_SS.lib

# A case damages a copy of B3's layout, read with the B2 tile's
# abstract. It may read the list of changes (CHECK_CHANGES) to keep off
# what the ECO took.
# $(call b3_damage,CASE,OUTPUT,LOG)
b3_damage = CHECK_INPUT=$(b3_top)/finish.def CHECK_LEF='$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(b3_lef)' \
  CHECK_CASE=$(1) CHECK_OUTPUT=$(2) CHECK_CHANGES=$(b3_changes) \
  openroad -exit -no_splash -threads $(THREADS) flow/checks/damage.tcl > $(3) 2>&1

# Names of the spares on the list's spare lines. Every line must be a
# change of a known kind, or the list is not read at all.
b3_hash := \#
b3_used_spares = awk '{ sub(/$(b3_hash).*/, "") } NF == 0 { next } \
  $$1 == "spare" && NF == 3 { print $$2; next } \
  ($$1 == "connect" && NF == 5) || ($$1 == "net" && NF == 2) { next } \
  { printf "%s line %d is not a change: %s\n", FILENAME, FNR, $$0 > "/dev/stderr"; bad = 1 } \
  END { exit bad }' $(b3_changes)

# ----------------------------------------------------------------------
# Instances and pins touched
# ----------------------------------------------------------------------

# B3 against B2's routed top, pin by pin: every instance, fill and taps
# included, keeps its master, place and orientation, every pin on
# another net is on the list's connect lines, every listed pin moved as
# listed, and every new net is listed.
B3_TOUCHED       := $(B3_CHECKS)/touched
B3_TOUCHED_CASES := $(sort $(wildcard $(B3_CASES)/touched/*.tcl))
b3_touched_verdict = ^dpc_b3 touched: 

# $(call b3_touched,DEF,LOG)
b3_touched = CHECK_LEVEL=dpc_b3 CHECK_CHANGES=$(b3_changes) CHECK_BASELINE=$(b3_start)/finish.def \
  CHECK_BASELINE_LEF=$(b3_lef) CHECK_INPUT=$(1) CHECK_LEF=$(b3_lef) \
  timeout $(ROUTED_TIMEOUT) openroad -exit -no_splash -threads 1 eco/b3/touched.tcl > $(2) 2>&1

.PHONY: check-touched-b3 check-touched-b3-cases
check-touched-b3:
	@mkdir -p $(B3_TOUCHED)
	@log=$(B3_TOUCHED)/top.log; echo "$$log"; \
	$(call b3_touched,$(b3_top)/finish.def,$$log) && status=0 || status=$$?; \
	$(call b2_report,$$log,$(b3_touched_verdict)); \
	[ $$status -eq 0 ]

check-touched-b3-cases:
	@test -n '$(B3_TOUCHED_CASES)' || { echo "no cases in $(B3_CASES)/touched"; exit 1; }
	@passed=0; failed=0; output=$(B3_TOUCHED)/cases; mkdir -p $$output; \
	for case in $(B3_TOUCHED_CASES); do \
	  name=$$(basename $$case .tcl); log=$$output/$$name.log; \
	  expected=$$(sed -n 's/^set expected_miss *//p' $$case); \
	  if [ -z "$$expected" ]; then echo "case $$name: names no expected_miss"; failed=$$((failed+1)); continue; fi; \
	  test -f $(B3_TOUCHED)/top.log || { echo "case $$name: not judged, no run of the top"; failed=$$((failed+1)); continue; }; \
	  $(call b2_judged,$$name,$(B3_TOUCHED)/top.log,$(b3_touched_verdict),$$expected); \
	  $(call b3_damage,$$case,$$output/$$name.def,$$output/$$name.damage.log) \
	    || { echo "case $$name: damage failed"; tail -n 3 $$output/$$name.damage.log; failed=$$((failed+1)); continue; }; \
	  grep -E '^case: ' $$output/$$name.damage.log | sed 's/^case: /  /' || true; \
	  $(call b3_touched,$$output/$$name.def,$$log) && status=0 || status=$$?; \
	  $(call b2_case_verdict,$$name,$$status,$$log,$$expected); \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

# B3's GDS against B2's: the cells below the top and the top's instances
# of base cells equal, and the top's own shapes and via instances
# compared layer by layer. The layers that differ are the masks that the
# change costs. Any difference below M1 fails.
B3_LAYERS       := $(B3_CHECKS)/layers
B3_LAYER_CASES  := $(sort $(wildcard $(B3_CASES)/layers/*.py))
b3_layers_verdict = ^dpc_b3 layers: 

# $(call b3_layers,GDS,LOG)
b3_layers = timeout $(ROUTED_TIMEOUT) klayout -zz -r eco/b3/layers.py -rd level=dpc_b3 -rd start=$(b3_start)/finish.gds \
  -rd change=$(1) -rd technology=$(KIT_LAYERS) > $(2) 2>&1

.PHONY: check-layers-b3 check-layers-b3-cases
check-layers-b3:
	@mkdir -p $(B3_LAYERS)
	@log=$(B3_LAYERS)/top.log; echo "$$log"; \
	$(call b3_layers,$(b3_top)/finish.gds,$$log) && status=0 || status=$$?; \
	$(call b2_report,$$log,$(b3_layers_verdict)); \
	[ $$status -eq 0 ]

# Each case is a short layout script that writes a damaged copy of B3's
# GDS (-rd input, -rd output) and names its expected_miss. The copy is
# removed once judged.
check-layers-b3-cases:
	@test -n '$(B3_LAYER_CASES)' || { echo "no cases in $(B3_CASES)/layers"; exit 1; }
	@passed=0; failed=0; output=$(B3_LAYERS)/cases; mkdir -p $$output; \
	for case in $(B3_LAYER_CASES); do \
	  name=$$(basename $$case .py); log=$$output/$$name.log; copy=$$output/$$name.gds; \
	  expected=$$(sed -n 's/^expected_miss *= *"\([a-z_]*\)"$$/\1/p' $$case); \
	  if [ -z "$$expected" ]; then echo "case $$name: names no expected_miss"; failed=$$((failed+1)); continue; fi; \
	  test -f $(B3_LAYERS)/top.log || { echo "case $$name: not judged, no run of the top"; failed=$$((failed+1)); continue; }; \
	  $(call b2_judged,$$name,$(B3_LAYERS)/top.log,$(b3_layers_verdict),$$expected); \
	  klayout -zz -r $$case -rd input=$(b3_top)/finish.gds -rd output=$$copy > $$output/$$name.damage.log 2>&1 \
	    || { echo "case $$name: damage failed"; tail -n 3 $$output/$$name.damage.log; failed=$$((failed+1)); continue; }; \
	  grep -E '^case: ' $$output/$$name.damage.log | sed 's/^case: /  /' || true; \
	  $(call b3_layers,$$copy,$$log) && status=0 || status=$$?; \
	  rm -f $$copy; \
	  $(call b2_case_verdict,$$name,$$status,$$log,$$expected); \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# B2's spare check on B3's top, with the spares that the list names as
# taken left out of the tie and output items: every other spare input
# still on its cluster's tie and every other spare output unloaded.
# Counts, names, places, reach and the spare flops' clocks and chains
# are held as in B2, against B0's top as B2's budget was taken.
B3_SPARES      := $(B3_CHECKS)/spares
B3_SPARE_CASES := $(sort $(wildcard $(B3_CASES)/spares/*.tcl))
b3_spare_verdict = ^dpc_b3 spares: 

# $(call b3_spare_check,DEF,OUTPUT,LOG,SPEF), with the taken spares in $used
b3_spare_check = CHECK_LEVEL=dpc_b3 CHECK_INPUT=$(1) CHECK_OUTPUT=$(2) CHECK_LEF='$(b3_lef)' CHECK_LIB='$(b3_lib)' \
  CHECK_START=$(b2_basis_top) CHECK_START_LEF='$(b2_basis_lef_top)' CHECK_SDC=$(b2_sdc_top) CHECK_SPEF=$(4) \
  CHECK_USED="$$used" timeout $(ROUTED_TIMEOUT) openroad -exit -no_splash -threads $(THREADS) flow/checks/spares.tcl > $(3) 2>&1

.PHONY: check-spares-b3 check-spares-b3-cases
check-spares-b3: $(dpc_b0_SDC_MODES)
	@mkdir -p $(B3_SPARES)
	@log=$(B3_SPARES)/top.log; echo "$$log"; \
	used=$$($(b3_used_spares)) || { echo "the list of changes $(b3_changes) could not be read"; exit 1; }; \
	$(call b3_spare_check,$(b3_top)/finish.def,$(B3_SPARES)/top,$$log,) && status=0 || status=$$?; \
	$(call b2_report,$$log,$(b3_spare_verdict)); \
	[ $$status -eq 0 ]

# Each case damages a copy of B3's top and is checked on the top's own
# extraction from the run above.
check-spares-b3-cases: $(dpc_b0_SDC_MODES)
	@test -n '$(B3_SPARE_CASES)' || { echo "no cases in $(B3_CASES)/spares"; exit 1; }
	@passed=0; failed=0; output=$(B3_SPARES)/cases; mkdir -p $$output; \
	used=$$($(b3_used_spares)) || { echo "the list of changes $(b3_changes) could not be read"; exit 1; }; \
	for case in $(B3_SPARE_CASES); do \
	  name=$$(basename $$case .tcl); log=$$output/$$name.log; \
	  expected=$$(sed -n 's/^set expected_miss *//p' $$case); \
	  if [ -z "$$expected" ]; then echo "case $$name: names no expected_miss"; failed=$$((failed+1)); continue; fi; \
	  test -f $(B3_SPARES)/top.log || { echo "case $$name: not judged, no run of the top"; failed=$$((failed+1)); continue; }; \
	  $(call b2_judged,$$name,$(B3_SPARES)/top.log,$(b3_spare_verdict),$$expected); \
	  $(call b3_damage,$$case,$$output/$$name.def,$$output/$$name.damage.log) \
	    || { echo "case $$name: damage failed"; tail -n 3 $$output/$$name.damage.log; failed=$$((failed+1)); continue; }; \
	  grep -E '^case: ' $$output/$$name.damage.log | sed 's/^case: /  /' || true; \
	  $(call b3_spare_check,$$output/$$name.def,$$output/$$name,$$log,$(B3_SPARES)/top/dpc_b3.spef) && status=0 || status=$$?; \
	  $(call b2_case_verdict,$$name,$$status,$$log,$$expected); \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# ----------------------------------------------------------------------
# Scan chains and their clocks
# ----------------------------------------------------------------------

# The floorplan check's chain items on B3's routed top, read as B1's
# level as B2's top is, and B3's chain file equal to B2's: no scan wire
# changes, and a taken spare flop keeps its clock, enable and link.
B3_CHAINS      := $(B3_CHECKS)/chains
B3_CHAIN_CASES := $(sort $(wildcard $(B3_CASES)/floorplan/*.tcl))

# $(call b3_chain_check,DEF,LOG)
b3_chain_check = $(b2_chain_feeds_top) CHECK_LEVEL=$(b2_chain_level_top) CHECK_INPUT=$(1) \
  CHECK_LEF='$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(b3_lef)' CHECK_SETUP=flow/dpc/setup.tcl \
  openroad -exit -no_splash -threads $(THREADS) flow/checks/floorplan.tcl > $(2) 2>&1 || true; \
  grep -qE '^floorplan check of dpc\S*: ' $(2) || echo "stopped  without a verdict" >> $(2)

.PHONY: check-chains-b3 check-chains-b3-cases
check-chains-b3:
	@mkdir -p $(B3_CHAINS)
	@log=$(B3_CHAINS)/top.log; echo "$$log"; \
	$(call b3_chain_check,$(b3_top)/finish.def,$$log); \
	status=0; { $(call b2_chain_judge,$$log); } || status=1; \
	if cmp -s $(b3_top)/scan_chains.txt $(b3_start)/scan_chains.txt; then \
	  echo "pass  chain-file     $(b3_top)/scan_chains.txt equal to B2's"; \
	elif [ ! -s $(b3_top)/scan_chains.txt ] || [ ! -s $(b3_start)/scan_chains.txt ]; then \
	  echo "miss  chain-file     a chain file of B3 or B2 is missing or empty"; status=1; \
	else \
	  echo "miss  chain-file     $(b3_top)/scan_chains.txt differs from B2's"; \
	  diff $(b3_start)/scan_chains.txt $(b3_top)/scan_chains.txt | head -n 4 | sed 's/^/  /'; status=1; \
	fi; \
	[ $$status -eq 0 ]

check-chains-b3-cases:
	@test -n '$(B3_CHAIN_CASES)' || { echo "no cases in $(B3_CASES)/floorplan"; exit 1; }
	@passed=0; failed=0; output=$(B3_CHAINS)/cases; mkdir -p $$output; \
	for case in $(B3_CHAIN_CASES); do \
	  name=$$(basename $$case .tcl); log=$$output/$$name.log; \
	  expected=$$(sed -n 's/^set expected_miss *//p' $$case); \
	  if [ -z "$$expected" ]; then echo "case $$name: names no expected_miss"; failed=$$((failed+1)); continue; fi; \
	  test -f $(B3_CHAINS)/top.log || { echo "case $$name: not judged, no run of the top"; failed=$$((failed+1)); continue; }; \
	  $(call b2_judged,$$name,$(B3_CHAINS)/top.log,^floorplan check of dpc\S*: ,$$expected); \
	  $(call b3_damage,$$case,$$output/$$name.def,$$output/$$name.damage.log) \
	    || { echo "case $$name: damage failed"; tail -n 3 $$output/$$name.damage.log; failed=$$((failed+1)); continue; }; \
	  $(call b3_chain_check,$$output/$$name.def,$$log); \
	  { $(call b2_chain_judge,$$log); } > /dev/null && status=0 || status=1; \
	  $(call b2_case_verdict,$$name,$$status,$$log,$$expected); \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

# B3's top netlist and chain file with B2's tile, whose chains are B2's
scan_b3 = SCAN_TILE_DIR=$(b3_tile) SCAN_TOP_DIR=$(b3_top) SCAN_BUILD=$(BUILD)/scan_b3 SCAN_STAGE=finish \
          SCAN_TILE_CHAINS=$(b3_tile)/scan_chains.txt SCAN_TOP_CHAINS=$(b3_top)/scan_chains.txt

# Each case edits a copy of B3's chain file (NAME.chains.awk) or of its
# netlist (NAME.netlist.awk, which reads the chain file and then the
# netlist twice). The shift must fail with the text of its "expect:" line.
B3_SCAN_CASES := $(sort $(wildcard $(B3_CASES)/scan/*.awk))

.PHONY: scan-shift-b3 scan-shift-b3-cases
scan-shift-b3:
	@$(MAKE) --no-print-directory scan-shift-top $(scan_b3)

scan-shift-b3-cases: $(SCAN_CELLS)/cells.f
	@test -n '$(B3_SCAN_CASES)' || { echo "SCAN FAIL no cases in $(B3_CASES)/scan"; exit 1; }
	@caught=0; missed=0; \
	for case in $(B3_SCAN_CASES); do \
	  name=$$(basename $$case .awk); run=$(BUILD)/scan_b3/cases/$${name%.*}; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  rm -rf $$run && mkdir -p $$run; \
	  $(call scan_input,$(b3_tile)/finish.v,$$run/dpc_tile.v); \
	  $(call scan_input,$(b3_tile)/scan_chains.txt,$$run/dpc_tile.chains.txt); \
	  $(call scan_input,$(b3_top)/finish.v,$$run/dpc.v); \
	  $(call scan_input,$(b3_top)/scan_chains.txt,$$run/dpc.chains.txt); \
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
	if [ $$missed -eq 0 ]; then echo "SCAN B3 CASES PASS $$caught caught"; else echo "SCAN B3 CASES FAIL $$missed of $$((caught + missed)) not caught"; exit 1; fi

# ----------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------

# B1's reset testbench inside B3's, which also holds NAN and its two
# copies known after reset, on B3's patched RTL and on B3's netlist with
# B2's tile. In the netlist the three are spare flops: the list's taken
# flops, told apart by their clocks and data cones (nan_flops.svh). A
# run passes on a zero exit and the RESET PASS lines of B1 and B3.
B3_RESET       := $(BUILD)/reset_b3
B3_RESET_BENCH := $(B3_CASES)/reset/dpc_b3_reset_tb.sv
B3_RESET_CASES := $(sort $(wildcard $(B3_CASES)/reset/*.sed))

# File lists of each view, the RTL one on the patched copies
$(B3_RESET)/rtl.f: tests/reset/dpc.f tests/reset/dpc_b1_reset_tb.sv $(B3_RESET_BENCH)
	@mkdir -p $(@D)
	@{ sed 's#^rtl/#$(B3_SRC)/rtl/#' $<; echo tests/reset/dpc_b1_reset_tb.sv; echo $(B3_RESET_BENCH); } > $@

$(B3_RESET)/netlist.f: tests/reset/dpc_netlist.f tests/reset/dpc_b1_reset_tb.sv $(B3_RESET_BENCH)
	@mkdir -p $(@D)
	@{ echo +define+NETLIST; cat $<; echo tests/reset/dpc_b1_reset_tb.sv; echo $(B3_RESET_BENCH); } > $@

# The netlist's flag flops, found in a netlist folder
# $(call b3_nan_flops,FOLDER,NETLIST)
b3_nan_flops = python3 eco/b3/nan_flops.py --changes $(b3_changes) --netlist $(2) --output $(1)/nan_flops.svh

b3_reset_sources_rtl     = $(RESET_CELLS)
b3_reset_sources_netlist = $(1)/dpc.v $(b3_tile)/finish.v $(RESET_CELLS) $(RESET_VT_CELLS)
b3_reset_include_rtl     =
b3_reset_include_netlist = +incdir+$(1)

# $(call b3_reset_run,VIEW,FILE_LIST,NETLIST_FOLDER,NAME,SEED,PLUSARGS)
b3_reset_run = \
  if timeout $(RESET_TIME_LIMIT) $(call four_state_sim,$(2),$(call b3_reset_include_$(1),$(3)) $(call b3_reset_sources_$(1),$(3)),dpc_b3_reset_tb,$(5),$(6),$(B3_RESET)/runs/$(4).log) \
     && grep -q '^RESET PASS dpc_b1: ' $(B3_RESET)/runs/$(4).log && grep -q '^RESET PASS dpc_b3: ' $(B3_RESET)/runs/$(4).log; then \
    echo "pass $(4)" >> $(B3_RESET)/runs.txt; \
  else \
    echo "MISS $(4)" >> $(B3_RESET)/runs.txt; missed="$$missed $(4)"; \
  fi;

.PHONY: reset-four-state-b3 reset-four-state-b3-cases
reset-four-state-b3: $(RESET_BUILD)/cells/done $(B3_COPIES) $(B3_RESET)/rtl.f $(B3_RESET)/netlist.f
	@rm -rf $(B3_RESET)/runs $(B3_RESET)/runs.txt $(B3_RESET)/inputs && mkdir -p $(B3_RESET)/runs $(B3_RESET)/inputs
	@missed=''; start=$$SECONDS; \
	cp $(b3_top)/finish.v $(B3_RESET)/inputs/dpc.v || missed=" dpc_b3.netlist"; \
	$(call b3_nan_flops,$(B3_RESET)/inputs,$(B3_RESET)/inputs/dpc.v) || missed="$$missed dpc_b3.nan_flops"; \
	$(foreach view,rtl netlist,$(foreach order,$(RESET_ORDERS),$(foreach idle,$(RESET_IDLES),$(foreach seed,$(RESET_SEEDS),\
	  $(call b3_reset_run,$(view),$(B3_RESET)/$(view).f,$(B3_RESET)/inputs,dpc_b3.$(view).$(order).$(idle).$(seed),$(seed),+order=$(order) +idle=$(idle)))))) \
	runs=$$(grep -c '^pass\|^MISS' $(B3_RESET)/runs.txt || true); \
	passed=$$(grep -c '^pass' $(B3_RESET)/runs.txt || true); \
	flag=$$(sed -n 's/^RESET PASS dpc_b3: NAN known at \([0-9]*\) .*/\1/p' $(B3_RESET)/runs/*.log | awk '{ sum += $$1 } END { print sum + 0 }'); \
	echo "reset four-state B3: $$passed of $$runs runs pass (patched RTL and finish netlist of dpc_b3 with dpc_tile_b2)," \
	  "NAN known at $$flag clk edges, $$((SECONDS - start)) s$${missed:+, missed:$$missed}"; \
	test -z "$$missed" && [ "$$runs" -gt 0 ]

# Each case is a sed script on a copy of B3's netlist, with the run's
# arguments and the text of the miss in its header. The flag flops are
# those of the unedited netlist.
reset-four-state-b3-cases: $(RESET_BUILD)/cells/done $(B3_RESET)/netlist.f
	@test -n '$(B3_RESET_CASES)' || { echo "reset four-state B3 cases: none in $(B3_CASES)/reset"; false; }
	@rm -rf $(B3_RESET)/cases && mkdir -p $(B3_RESET)/cases
	@caught=0; missed=''; \
	for case in $(B3_RESET_CASES); do \
	  name=$$(basename $$case .sed); folder=$(B3_RESET)/cases/$$name; mkdir -p $$folder; \
	  plusargs=$$(sed -n 's/^# run  *//p' $$case); expect=$$(sed -n 's/^# expect  *//p' $$case); \
	  original=$(b3_top)/finish.v; \
	  if [ -z "$$expect" ] || [ ! -s "$$original" ]; then \
	    outcome="not applied (netlist '$$original', expect '$$expect')"; \
	  elif ! sed -f $$case $$original > $$folder/dpc.v || cmp -s $$original $$folder/dpc.v; then \
	    outcome="not applied (changes nothing in $$original)"; \
	  elif ! $(call b3_nan_flops,$$folder,$$original) > $$folder/nan_flops.log 2>&1; then \
	    outcome="not applied (flag flops not found, see $$folder/nan_flops.log)"; \
	  elif timeout $(RESET_TIME_LIMIT) $(call four_state_sim,$(B3_RESET)/netlist.f,+incdir+$$folder $(call b3_reset_sources_netlist,$$folder),dpc_b3_reset_tb,1,$$plusargs,$$folder/run.log); then \
	    outcome=passed; \
	  elif grep -qF "$$expect" $$folder/run.log; then \
	    outcome=caught; caught=$$((caught + 1)); \
	  else \
	    outcome="failed without '$$expect'"; \
	  fi; \
	  echo "$$name: $$outcome"; \
	  [ "$$outcome" = caught ] || missed="$$missed $$name"; \
	done; \
	echo "reset four-state B3 cases: $$caught of $(words $(B3_RESET_CASES)) bad netlists caught$${missed:+, missed:$$missed}"; \
	test -z "$$missed"

# ----------------------------------------------------------------------
# Routed checks and flat timing
# ----------------------------------------------------------------------

# B0's sessions of the top with B3's top in B0's place and B2's tile:
# clock, threshold and hold-buffer items against A0's top, and flat
# timing with every B2 tile in both modes, with its bad input of 100 ps
# hold uncertainty. The tile is B2's, unchanged, and its own sessions
# are B2's.
routed_b3 = ROUTED_TILE_B0=$(b3_tile) ROUTED_TOP_B0=$(b3_top) ROUTED_TILE=$(abspath $(BUILD)/dpc_tile) \
            ROUTED_TOP=$(abspath $(BUILD)/dpc) ROUTED=$(BUILD)/routed_b3

.PHONY: check-routed-b3 check-routed-b3-cases check-top-flat-b3 check-top-flat-b3-case
check-routed-b3:
	@$(MAKE) --no-print-directory check-routed-top-b0 $(routed_b3)

# Each case damages a copy of B3's top, which is then checked in the
# functional mode against A0 on B3's extraction, unless the case sets
# case_parasitics to extract. It is judged only where B3's own session
# passes the item.
B3_ROUTED_CASES := $(sort $(wildcard $(B3_CASES)/routed/*.tcl))
B3_ROUTED       := $(BUILD)/routed_b3/dpc_b0

b3_routed_case = CHECK_LEF=$(b3_lef) CHECK_LIB=$(b3_lib) \
  CHECK_BASELINE=$(abspath $(BUILD)/dpc)/finish.def CHECK_BASELINE_LEF=$(abspath $(BUILD)/dpc_tile)/views/dpc_tile.lef

check-routed-b3-cases: check-routed-b3
	@test -n '$(B3_ROUTED_CASES)' || { echo "no cases in $(B3_CASES)/routed"; exit 1; }
	@passed=0; failed=0; output=$(B3_CHECKS)/routed_cases; mkdir -p $$output; \
	for case in $(B3_ROUTED_CASES); do \
	  name=$$(basename $$case .tcl); log=$$output/$$name.log; status=$$output/$$name.status; \
	  rm -rf $$output/$$name $$status && mkdir -p $$output/$$name; \
	  expected=$$(sed -n 's/^set expected_miss *//p' $$case); \
	  if [ -z "$$expected" ]; then echo "case $$name: names no expected_miss"; failed=$$((failed+1)); continue; fi; \
	  if ! grep -q "^pass  $$expected " $(B3_ROUTED)/func.log; then \
	    echo "case $$name: not judged, B3's own session does not pass $$expected"; failed=$$((failed+1)); continue; \
	  fi; \
	  $(call b3_damage,$$case,$$output/$$name/finish.def,$$output/$$name.damage.log) \
	    || { echo "case $$name: damage failed"; tail -n 3 $$output/$$name.damage.log; failed=$$((failed+1)); continue; }; \
	  spef=$(B3_ROUTED)/dpc.spef; grep -q '^set case_parasitics *extract' $$case && spef=; \
	  $(b3_routed_case) CHECK_INPUT=$$output/$$name/finish.def CHECK_SPEF=$$spef \
	    $(call routed_session,dpc,func,$(call routed_sdc,dpc_b0,func),$$output/$$name,$$log,$$status); \
	  $(call b2_case_verdict,$$name,$$(cut -d' ' -f2 $$status),$$log,$$expected); \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

check-top-flat-b3:
	@$(MAKE) --no-print-directory check-top-flat-b0 $(routed_b3)

check-top-flat-b3-case:
	@$(MAKE) --no-print-directory check-top-flat-b0-case $(routed_b3)

# ----------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------

# The top's supply wiring below M8 equals B2's. M8, V8 and M9 are held
# by the sign-off command's frozen check.
B3_GRID       := $(B3_CHECKS)/grid
B3_GRID_CASES := $(sort $(wildcard $(B3_CASES)/grid/*.tcl))
b3_grid_verdict = ^dpc_b3 supply grid: 

# $(call b3_grid,DEF,LOG)
b3_grid = CHECK_LEVEL=dpc_b3 CHECK_BELOW=M8 CHECK_BASELINE_NAME=B2 CHECK_NAME=B3 \
  CHECK_BASELINE=$(b3_start)/finish.def CHECK_BASELINE_LEF='$(b3_lef)' CHECK_INPUT=$(1) CHECK_LEF='$(b3_lef)' \
  timeout $(ROUTED_TIMEOUT) openroad -exit -no_splash -threads 1 flow/checks/grid_compare.tcl > $(2) 2>&1

.PHONY: check-grid-b3 check-grid-b3-cases
check-grid-b3:
	@mkdir -p $(B3_GRID)
	@log=$(B3_GRID)/top.log; echo "$$log"; \
	$(call b3_grid,$(b3_top)/finish.def,$$log) && status=0 || status=$$?; \
	$(call b2_report,$$log,$(b3_grid_verdict)); \
	test $$status -eq 0

check-grid-b3-cases:
	@test -n '$(B3_GRID_CASES)' || { echo "no cases in $(B3_CASES)/grid"; exit 1; }
	@passed=0; failed=0; output=$(B3_GRID)/cases; mkdir -p $$output; \
	for case in $(B3_GRID_CASES); do \
	  name=$$(basename $$case .tcl); log=$$output/$$name.log; \
	  expected=$$(sed -n 's/^set expected_miss *//p' $$case); \
	  if [ -z "$$expected" ]; then echo "case $$name: names no expected_miss"; failed=$$((failed+1)); continue; fi; \
	  test -f $(B3_GRID)/top.log || { echo "case $$name: not judged, no run of the top"; failed=$$((failed+1)); continue; }; \
	  $(call b2_judged,$$name,$(B3_GRID)/top.log,$(b3_grid_verdict),$$expected); \
	  $(call b3_damage,$$case,$$output/$$name.def,$$output/$$name.damage.log) \
	    || { echo "case $$name: damage failed"; tail -n 3 $$output/$$name.damage.log; failed=$$((failed+1)); continue; }; \
	  $(call b3_grid,$$output/$$name.def,$$log) && status=0 || status=$$?; \
	  $(call b2_case_verdict,$$name,$$status,$$log,$$expected); \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# ----------------------------------------------------------------------
# All own checks of B3
# ----------------------------------------------------------------------

# Each check, then its bad inputs. Every step runs, and the target fails
# when any of them failed.
B3_OWN_CHECKS := check-touched-b3 check-touched-b3-cases check-layers-b3 check-layers-b3-cases \
                 check-spares-b3 check-spares-b3-cases check-chains-b3 check-chains-b3-cases \
                 scan-shift-b3 scan-shift-b3-cases reset-four-state-b3 reset-four-state-b3-cases \
                 check-routed-b3 check-routed-b3-cases check-top-flat-b3 check-top-flat-b3-case \
                 check-grid-b3 check-grid-b3-cases check-start-b3-case \
                 b3-bench b3-bench-b1 b3-bench-b2 b3-bench-cases

.PHONY: own-checks-b3
own-checks-b3:
	@failed=''; \
	for step in $(B3_OWN_CHECKS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step B3_TOP=$(B3_TOP) B3_TILE=$(B3_TILE) B3_START=$(B3_START) \
	    B3_CHANGES=$(B3_CHANGES) || failed="$$failed $$step"; \
	done; \
	echo "own checks of B3 on $(B3_TOP) against $(B3_START): $(words $(B3_OWN_CHECKS)) steps$${failed:+, failed:$$failed}"; \
	test -z "$$failed"
