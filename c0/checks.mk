# ----------------------------------------------------------------------
# checks.mk    own checks of the C0 levels and their CI steps
# ----------------------------------------------------------------------

# The checks of A0 run on the C0 levels with the C0 constraints, each
# with bad C0 inputs that must miss. A0's placed layouts, which the
# grade must keep in place, are read as they stand and never rebuilt
# from here, so that no step walks A0's stage keys while another one
# builds them.

# ----------------------------------------------------------------------
# Floorplan and scan
# ----------------------------------------------------------------------

# Each level is held to A0's outline, the top also to A0's tile places
# and bump sites, and the top's M7 straps to the C0 tile's landings.
floorplan_check_dpc_tile_c0 = CHECK_BASELINE=$(BUILD)/dpc_tile/place.def
floorplan_check_dpc_c0      = CHECK_BASELINE=$(BUILD)/dpc/place.def
floorplan_inputs_dpc_c0    := signoff/dpc_tile_c0.landings.toml signoff/dpc.bumps.toml

SOURCE_LEVELS += dpc_tile_c0 dpc_c0

.PHONY: check-floorplan-c0 check-floorplan-c0-cases
check-floorplan-c0: $(BUILD)/dpc_tile_c0/floorplan.pass $(BUILD)/dpc_c0/floorplan.pass

# A0's database and layer cases on the C0 levels, and the grade's own
# cases in tests/cases/floorplan/c0/: database and settings cases as
# A0's, and sed scripts on a copy of the committed feed points that the
# top reads (top_bump_*: its bump sites, top_landing_*: its tile's
# landings). A0's utilization setting does not apply, because the
# grade sizes its core to A0's outline, which kept-outline holds.
C0_FLOORPLAN_CASES := $(filter-out %/tile_settings.tcl,$(FLOORPLAN_CASES)) \
                      $(sort $(wildcard tests/cases/floorplan/c0/*/*))
C0_FLOORPLAN       := $(BUILD)/floorplan_c0

C0_BUMPS    := signoff/dpc_c0.bumps.toml
C0_LANDINGS := signoff/dpc_tile_c0.landings.toml

# $(call c0_floorplan_check,LEVEL,DEF,LOG,SETTINGS,BUMPS,LANDINGS)
c0_floorplan_check = $(floorplan_check_$(1)) CHECK_LEVEL=$(1) CHECK_INPUT=$(2) CHECK_LEF='$(call check_lef,$(1))' \
  CHECK_SETUP="$(4)" CHECK_BUMPS=$(5) CHECK_LANDINGS=$(6) \
  openroad -exit -no_splash -threads $(THREADS) flow/checks/floorplan.tcl >> $(3) 2>&1

check-floorplan-c0-cases: $(BUILD)/dpc_tile_c0/place.def $(BUILD)/dpc_c0/place.def
	@rm -rf $(C0_FLOORPLAN) && mkdir -p $(C0_FLOORPLAN)
	@$(call c0_floorplan_check,dpc_tile_c0,$(BUILD)/dpc_tile_c0/place.def,$(C0_FLOORPLAN)/dpc_tile_c0.log,\
	  flow/dpc_tile_c0/setup.tcl,$(C0_BUMPS),$(C0_LANDINGS)) || true
	@$(call c0_floorplan_check,dpc_c0,$(BUILD)/dpc_c0/place.def,$(C0_FLOORPLAN)/dpc_c0.log,\
	  flow/dpc_c0/setup.tcl,$(C0_BUMPS),$(C0_LANDINGS)) || true
	@passed=0; failed=0; \
	for case in $(C0_FLOORPLAN_CASES); do \
	  name=$$(basename $${case%.*}); kind=$$(basename $$(dirname $$case)); \
	  case $$name in tile_*) level=dpc_tile_c0 ;; top_*) level=dpc_c0 ;; *) echo "case $$name: no level"; failed=$$((failed+1)); continue ;; esac; \
	  expected=$$(sed -n 's/^\(set\|#\) expected_miss *//p' $$case); \
	  input=$(BUILD)/$$level/place.def; log=$(C0_FLOORPLAN)/$$name.log; \
	  setup=flow/$$level/setup.tcl; bumps=$(C0_BUMPS); landings=$(C0_LANDINGS); \
	  if [ -z "$$expected" ]; then echo "case $$name: names no expected_miss"; failed=$$((failed+1)); continue; fi; \
	  if grep -q "^miss  $$expected " $(C0_FLOORPLAN)/$$level.log; then \
	    echo "case $$name: not judged, $$level already misses $$expected"; failed=$$((failed+1)); continue; \
	  fi; \
	  case $$kind in \
	    database) \
	      lef="$$( [ $$level = dpc_c0 ] && echo '$(call check_lef,dpc_c0)' || echo '$(call check_lef,dpc_tile_c0)' )"; \
	      CHECK_INPUT=$$input CHECK_LEF="$$lef" CHECK_CASE=$$case CHECK_OUTPUT=$(C0_FLOORPLAN)/$$name.def \
	        openroad -exit -no_splash flow/checks/damage.tcl > $$log 2>&1 \
	        || { echo "case $$name: damage failed"; failed=$$((failed+1)); continue; }; \
	      input=$(C0_FLOORPLAN)/$$name.def ;; \
	    settings) \
	      setup="$$setup $$case" ;; \
	    sources) \
	      case $$name in \
	        top_bump_*)    source=$(C0_BUMPS);    bumps=$(C0_FLOORPLAN)/$$name.toml ;; \
	        top_landing_*) source=$(C0_LANDINGS); landings=$(C0_FLOORPLAN)/$$name.toml ;; \
	        *) echo "case $$name: no feed points"; failed=$$((failed+1)); continue ;; \
	      esac; \
	      sed -f $$case $$source > $(C0_FLOORPLAN)/$$name.toml; \
	      if cmp -s $$source $(C0_FLOORPLAN)/$$name.toml; then echo "case $$name: changes nothing"; failed=$$((failed+1)); continue; fi ;; \
	    *) echo "case $$name: unknown kind $$kind"; failed=$$((failed+1)); continue ;; \
	  esac; \
	  if [ $$level = dpc_c0 ]; then \
	    $(call c0_floorplan_check,dpc_c0,$$input,$$log,$$setup,$$bumps,$$landings) && status=0 || status=$$?; \
	  else \
	    $(call c0_floorplan_check,dpc_tile_c0,$$input,$$log,$$setup,$$bumps,$$landings) && status=0 || status=$$?; \
	  fi; \
	  if [ $$status -ne 0 ] && grep -q "^miss  $$expected " $$log; then \
	    echo "case $$name: fails on $$expected as it must"; passed=$$((passed+1)); \
	  else \
	    echo "case $$name: not caught (exit $$status, expected a miss on $$expected)"; failed=$$((failed+1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

# C0 is placed and stitched anew, so it shifts through its own chain
# files, into folders of its own.
scan_c0 = SCAN_TILE_DIR=$(BUILD)/dpc_tile_c0 SCAN_TOP_DIR=$(BUILD)/dpc_c0 SCAN_BUILD=$(BUILD)/scan_c0

.PHONY: scan-shift-c0 scan-shift-c0-cases
scan-shift-c0:
	@$(MAKE) --no-print-directory scan-shift-tile scan-shift-top $(scan_c0)

# The cases of A0 on the C0 tile, and the cases of the top in
# tests/cases/scan/top/ on the C0 top. A top case edits a copy of the
# top's netlist and reads the top's chain file and then its netlist
# twice, as a netlist case of the tile does.
SCAN_TOP_CASES := $(sort $(wildcard tests/cases/scan/top/*.awk))

scan-shift-c0-cases: $(SCAN_CELLS)/cells.f
	@$(MAKE) --no-print-directory scan-shift-cases $(scan_c0)
	@test -n '$(SCAN_TOP_CASES)' || { echo "SCAN FAIL no cases in tests/cases/scan/top"; exit 1; }
	@caught=0; missed=0; \
	for case in $(SCAN_TOP_CASES); do \
	  name=$$(basename $$case .awk); run=$(BUILD)/scan_c0/cases/$$name; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  rm -rf $$run && mkdir -p $$run; \
	  $(call scan_input,$(BUILD)/dpc_tile_c0/$(SCAN_STAGE).v,$$run/dpc_tile.v); \
	  $(call scan_input,$(BUILD)/dpc_tile_c0/scan_chains.txt,$$run/dpc_tile.chains.txt); \
	  $(call scan_input,$(BUILD)/dpc_c0/$(SCAN_STAGE).v,$$run/dpc.v); \
	  $(call scan_input,$(BUILD)/dpc_c0/scan_chains.txt,$$run/dpc.chains.txt); \
	  if [ -z "$$expect" ] || ! awk -f $$case $$run/dpc.chains.txt $$run/dpc.v $$run/dpc.v > $$run/edited \
	     || ! mv $$run/edited $$run/dpc.v; then \
	    echo "case $$name: not applied"; missed=$$((missed + 1)); continue; \
	  fi; \
	  if ( $(call scan_shift,$$run,dpc,SCAN_TOP) ) > $$run/case.log 2>&1; then \
	    echo "case $$name: passed, not caught"; missed=$$((missed + 1)); \
	  elif grep -qF -- "$$expect" $$run/case.log; then \
	    echo "case $$name: fails as it must ($$expect)"; caught=$$((caught + 1)); \
	  else \
	    echo "case $$name: failed without '$$expect', see $$run/case.log"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	if [ $$missed -eq 0 ]; then echo "SCAN TOP CASES PASS $$caught caught"; else echo "SCAN TOP CASES FAIL $$missed of $$((caught + missed)) not caught"; exit 1; fi

# ----------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------

reset_c0 = RESET_TILE_DIR=$(BUILD)/dpc_tile_c0 RESET_TOP_DIR=$(BUILD)/dpc_c0 RESET_BUILD=$(BUILD)/reset_c0

.PHONY: reset-four-state-c0 reset-four-state-c0-cases
reset-four-state-c0:
	@$(MAKE) --no-print-directory reset-four-state $(reset_c0)

# Each case is a sed script on a copy of a C0 netlist, with the level,
# the run's arguments and the text of the miss in its header, as the
# cases on the RTL.
RESET_C0_CASES := $(sort $(wildcard tests/cases/reset/netlist/*.sed))
RESET_C0_CASE_DIR := $(BUILD)/reset_c0/cases

reset-four-state-c0-cases: $(RESET_BUILD)/cells/done
	@test -n "$(RESET_C0_CASES)" || { echo "reset four-state C0 cases: none in tests/cases/reset/netlist"; false; }
	@rm -rf $(RESET_C0_CASE_DIR) && mkdir -p $(RESET_C0_CASE_DIR)
	@caught=0; missed=''; \
	for case in $(RESET_C0_CASES); do \
	  name=$$(basename $$case .sed); folder=$(RESET_C0_CASE_DIR)/$$name; mkdir -p $$folder; \
	  level=$$(sed -n 's/^# level  *//p' $$case); plusargs=$$(sed -n 's/^# run  *//p' $$case); \
	  expect=$$(sed -n 's/^# expect  *//p' $$case); \
	  sources="$$folder/$$level.v $(RESET_CELLS) $(RESET_VT_CELLS)"; \
	  case $$level in \
	    dpc_tile) netlist=$(BUILD)/dpc_tile_c0/$(RESET_STAGE).v ;; \
	    dpc)      netlist=$(BUILD)/dpc_c0/$(RESET_STAGE).v; sources="$$sources $(BUILD)/dpc_tile_c0/$(RESET_STAGE).v" ;; \
	    *)        netlist= ;; \
	  esac; \
	  if [ -z "$$netlist" ] || [ -z "$$expect" ] || [ ! -s "$$netlist" ]; then \
	    outcome="not applied (level '$$level', netlist '$$netlist', expect '$$expect')"; \
	  elif ! sed -f $$case $$netlist > $$folder/$$level.v || cmp -s $$netlist $$folder/$$level.v; then \
	    outcome="not applied (changes nothing in $$netlist)"; \
	  elif timeout $(RESET_TIME_LIMIT) $(call four_state_sim,tests/reset/$${level}_netlist.f,$$sources,$${level}_reset_tb,1,$$plusargs,$$folder/run.log); then \
	    outcome=passed; \
	  elif grep -qF "$$expect" $$folder/run.log; then \
	    outcome=caught; caught=$$((caught + 1)); \
	  else \
	    outcome="failed without '$$expect'"; \
	  fi; \
	  echo "$$name: $$outcome on $$netlist"; \
	  [ "$$outcome" = caught ] || missed="$$missed $$name"; \
	done; \
	echo "reset four-state C0 cases: $$caught of $(words $(RESET_C0_CASES)) bad netlists caught$${missed:+, missed:$$missed}"; \
	test -z "$$missed"

# ----------------------------------------------------------------------
# Routed checks
# ----------------------------------------------------------------------

# The routed checks of A0, with their bad cases, read the routed C0
# levels as they stand, with the C0 constraints, and write under
# routed_c0. The levels are brought up to date first. The count of
# instances touched is B0's and is not made, since C0 is laid out anew.
routed_c0 = ROUTED_TILE=$(BUILD)/dpc_tile_c0 ROUTED_TOP=$(BUILD)/dpc_c0 ROUTED=$(BUILD)/routed_c0 \
            dpc_tile_SDC_MODES='$(dpc_tile_c0_SDC_MODES)' dpc_SDC_MODES='$(dpc_c0_SDC_MODES)'

.PHONY: check-routed-tile-c0 check-routed-top-c0 check-routed-c0-cases
check-routed-tile-c0: $(BUILD)/dpc_tile_c0/finish.def c0-tile-views
	@$(MAKE) --no-print-directory check-routed-tile $(routed_c0)

check-routed-top-c0: $(BUILD)/dpc_c0/finish.def c0-tile-views
	@$(MAKE) --no-print-directory check-routed-top $(routed_c0)

check-routed-c0-cases: $(BUILD)/dpc_c0/finish.def c0-tile-views
	@$(MAKE) --no-print-directory check-routed-cases $(routed_c0)

# ----------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------

# The routed C0 top with every routed C0 tile, in each mode at SS and FF
dpc_c0_FLAT_ENV = CHECK_NETLIST=$(BUILD)/dpc_c0/finish.v CHECK_SPEF=$(BUILD)/dpc_c0/finish.spef \
                  CHECK_TILE_NETLIST=$(BUILD)/dpc_tile_c0/finish.v CHECK_TILE_SPEF=$(BUILD)/dpc_tile_c0/finish.spef \
                  CHECK_LIB='$(dpc_tile_LIB)'

.PHONY: check-top-flat-c0 check-top-flat-c0-case
check-top-flat-c0: $(BUILD)/dpc_c0/flat_timing.pass
$(BUILD)/dpc_c0/flat_timing.pass: $(BUILD)/dpc_c0/finish.odb $(BUILD)/dpc_tile_c0/finish.odb flow/checks/flat_timing.tcl \
                                  $(dpc_c0_SDC_MODES)
	@failed=0; \
	for sdc in $(dpc_c0_SDC_MODES); do \
	  mode=$$(basename $$sdc .sdc); mode=$${mode#dpc.}; log=$(BUILD)/dpc_c0/flat_timing.$$mode.log; \
	  $(dpc_c0_FLAT_ENV) CHECK_MODE=$$mode CHECK_SDC=$$sdc CHECK_REPORTS=$(BUILD)/dpc_c0/reports \
	    $(call layout_check,flow/checks/flat_timing.tcl,$$log) || failed=1; \
	  grep -E '^(pass|miss) ' $$log || { tail -n 20 $$log; failed=1; }; \
	done; \
	[ $$failed -eq 0 ]
	touch $@

# Bad inputs: the C0 functional constraints with clk cut from 1000 to
# 700 ps, on which the check must fail setup at SS, and with 100 ps of
# hold uncertainty, on which it must fail hold at FF. They are judged
# only once the C0 top with its tiles has passed.
C0_FLAT_CASE := $(BUILD)/dpc_c0/flat_case

check-top-flat-c0-case: $(BUILD)/dpc_c0/flat_timing.pass
	@rm -rf $(C0_FLAT_CASE) && mkdir -p $(C0_FLAT_CASE)
	sed 's/-period 1000 /-period 700 /' $(C0_SDC_DIR)/dpc.func.sdc > $(C0_FLAT_CASE)/clock_cut.sdc
	grep -q -- '-period 700 ' $(C0_FLAT_CASE)/clock_cut.sdc
	sed 's/^set_clock_uncertainty -hold  10 /set_clock_uncertainty -hold  100 /' \
	  $(C0_SDC_DIR)/dpc.func.sdc > $(C0_FLAT_CASE)/hold_uncertainty.sdc
	grep -q '^set_clock_uncertainty -hold  100 ' $(C0_FLAT_CASE)/hold_uncertainty.sdc
	@failed=0; \
	for case in 'clock_cut:func SS setup' 'hold_uncertainty:func FF hold'; do \
	  name=$${case%%:*}; item=$${case#*:}; log=$(C0_FLAT_CASE)/$$name.log; \
	  $(dpc_c0_FLAT_ENV) CHECK_MODE=func CHECK_SDC=$(C0_FLAT_CASE)/$$name.sdc CHECK_REPORTS=$(C0_FLAT_CASE)/$$name \
	    $(call layout_check,flow/checks/flat_timing.tcl,$$log) && status=0 || status=$$?; \
	  grep -E '^miss ' $$log || true; \
	  if [ $$status -ne 0 ] && grep -q "^miss  $$item " $$log; then \
	    echo "case $$name: fails on $$item as it must"; \
	  else \
	    echo "case $$name: not caught (exit $$status)"; tail -n 5 $$log; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------
# All own checks of C0
# ----------------------------------------------------------------------

# Every check above on the routed C0 levels, and the scan and reset runs
# on their final netlists
.PHONY: own-checks-c0
own-checks-c0: check-floorplan-c0 check-floorplan-c0-cases check-top-flat-c0 check-top-flat-c0-case \
               check-routed-tile-c0 check-routed-top-c0 check-routed-c0-cases
	$(MAKE) --no-print-directory scan-shift-c0 scan-shift-c0-cases SCAN_STAGE=finish
	$(MAKE) --no-print-directory reset-four-state-c0 reset-four-state-c0-cases RESET_STAGE=finish

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# The top's early sign-off of its synthesized netlist, after the
# floorplan that writes its bump sites, as A0's
$(BUILD)/dpc_c0/early_synth.pass: $(BUILD)/dpc_c0/synth.v $(BUILD)/dpc_c0/floorplan.odb FORCE
	$(call keyed,$(BUILD)/dpc_c0/early_synth.key,$(BUILD)/dpc_c0/synth.key signoff/dpc_c0.toml signoff/dpc_c0.limits.toml \
	  $(dpc_c0_DESIGN) $(dpc_c0_SDC_MODES) $(dpc_c0_DEPENDS),,\
	  { signoff run signoff/dpc_c0.toml --early $< > $(BUILD)/dpc_c0/early_synth.log 2>&1 || true;\
	    tail -n 3 $(BUILD)/dpc_c0/early_synth.log; tail -n 1 $(BUILD)/dpc_c0/early_synth.log | grep -q 'SIGNOFF PARTIAL'; } && touch $@)

# Each level through placement, held to its floorplan targets and to
# A0's, the tile proved equal to the RTL, and both held to the early
# sign-off checks. The top's placement needs the routed C0 tile, which
# the ci target builds first, and each step reads A0's placed layout,
# which ci-top builds.
CI_TARGETS += ci-tile-c0 ci-top-c0

.PHONY: ci-tile-c0 ci-top-c0
ci-tile-c0: $(BUILD)/dpc_tile_c0/place.def $(BUILD)/dpc_tile_c0/floorplan.pass $(BUILD)/dpc_tile_c0/prove.pass \
            $(BUILD)/dpc_tile_c0/early.pass
ci-top-c0: $(BUILD)/dpc_c0/place.def $(BUILD)/dpc_c0/floorplan.pass $(BUILD)/dpc_c0/early_synth.pass \
           $(BUILD)/dpc_c0/early.pass
