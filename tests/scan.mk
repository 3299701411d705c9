# ----------------------------------------------------------------------
# scan.mk    scan shift simulation of the tile and the cluster
# ----------------------------------------------------------------------

SCAN_BUILD    := $(BUILD)/scan
SCAN_SEED     ?= 1

# Folder of each level, and the stage whose netlist is simulated (place
# or finish)
SCAN_TILE_DIR ?= $(BUILD)/dpc_tile
SCAN_TOP_DIR  ?= $(BUILD)/dpc
SCAN_STAGE    ?= finish

# Chain files of each level, written where the chains are stitched. An
# ECO keeps the chains, so its levels read A0's files.
SCAN_TILE_CHAINS ?= $(SCAN_TILE_DIR)/scan_chains.txt
SCAN_TOP_CHAINS  ?= $(SCAN_TOP_DIR)/scan_chains.txt

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

# Run-time copies of the kit's models, one set for each threshold
# flavour under its own suffix. Flop and latch outputs get 20 ps, because
# in a zero-delay run a flop at the end of a deeper clock branch can
# otherwise take its neighbour's new value on the same edge.
SCAN_KIT_MODELS := $(sort $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
                   $(wildcard $(KIT_DIR)/verilog/stdcell/empty.v)
SCAN_CELLS      := $(SCAN_BUILD)/cells

$(SCAN_CELLS)/cells.f: $(SCAN_KIT_MODELS) tests/scan.mk
	@test $(words $(SCAN_KIT_MODELS)) -ge 6 || { echo "SCAN FAIL cell models not found in $(KIT_DIR)/verilog/stdcell"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)
	@for threshold in R L SL; do \
	  for model in $(SCAN_KIT_MODELS); do \
	    copy=$(@D)/$$(basename $$model .v)_$$threshold.v; \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$threshold/g" \
	        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.02 (\2, /' $$model > $$copy; \
	    echo $$copy; \
	  done; \
	done > $@.new
	@test $$(cat $(@D)/*SEQ*_R.v | grep -c 'buf #0.02 (QN, ') -ge 4 || { echo "SCAN FAIL no flop outputs delayed"; exit 1; }
	@mv $@.new $@

# ----------------------------------------------------------------------
# Shift runs
# ----------------------------------------------------------------------

# $(call scan_input,SOURCE,COPY)
scan_input = { test -s $(1) || { echo "SCAN FAIL $(1) is missing or empty"; exit 1; }; cp $(1) $(2); }

# Chain table arguments of a level whose inputs lie in RUN
scan_table_dpc_tile = --level dpc_tile --netlist $(1)/dpc_tile.v --chains $(1)/dpc_tile.chains.txt
scan_table_dpc      = --level dpc --netlist $(1)/dpc.v --chains $(1)/dpc.chains.txt \
                      --block dpc_tile --block-netlist $(1)/dpc_tile.v --block-chains $(1)/dpc_tile.chains.txt
scan_netlists_dpc_tile = $(1)/dpc_tile.v
scan_netlists_dpc      = $(1)/dpc_tile.v $(1)/dpc.v

# The chain table, the simulation and one result line. The result is a
# pass only where the bench printed SCAN PASS and the run ended cleanly.
# $(call scan_shift,RUN,LEVEL,DEFINES)
scan_shift = \
  start=$$(date +%s); \
  python3 tests/scan/chains.py $(call scan_table_$(2),$(1)) --output $(1)/chains.svh > $(1)/chains.log 2>&1 \
    || { tail -n 1 $(1)/chains.log; exit 1; }; \
  { echo +incdir+$(1); $(foreach define,$(3),echo +define+$(define);) cat $(SCAN_CELLS)/cells.f; \
    ls sim/macros/*.sv; echo $(call scan_netlists_$(2),$(1)) tests/scan/scan_shift_tb.sv | tr ' ' '\n'; } > $(1)/sources.f; \
  status=0; \
  $(call scan_simulate,$(1)/sources.f,scan_shift_tb,$(1)/shift.log,+seed=$(SCAN_SEED)) || status=$$?; \
  sed -n '/^chain  flops/,/^SCAN /p' $(1)/shift.log | grep -v '^SCAN ' || true; \
  result=$$(grep -E '^SCAN (PASS|FAIL)' $(1)/shift.log | tail -n 1 || true); \
  case "$$status:$$result" in \
    "0:SCAN PASS "*) echo "SCAN PASS $(2): $${result:10} in $$(( $$(date +%s) - start )) s" ;; \
    *":SCAN PASS "*) echo "SCAN FAIL $(2): simulator exit $$status after the pass line, see $(1)/shift.log"; exit 1 ;; \
    *":SCAN FAIL "*) echo "SCAN FAIL $(2): $${result:10}, see $(1)/shift.log"; exit 1 ;; \
    *) tail -n 5 $(1)/shift.log; echo "SCAN FAIL $(2): no result from the simulator (exit $$status), see $(1)/shift.log"; exit 1 ;; \
  esac

.PHONY: scan-shift-tile scan-shift-top scan-shift-cases

scan-shift-tile: $(SCAN_CELLS)/cells.f
	@rm -rf $(SCAN_BUILD)/dpc_tile && mkdir -p $(SCAN_BUILD)/dpc_tile
	@$(call scan_input,$(SCAN_TILE_DIR)/$(SCAN_STAGE).v,$(SCAN_BUILD)/dpc_tile/dpc_tile.v)
	@$(call scan_input,$(SCAN_TILE_CHAINS),$(SCAN_BUILD)/dpc_tile/dpc_tile.chains.txt)
	@$(call scan_shift,$(SCAN_BUILD)/dpc_tile,dpc_tile,)

# The tiles' chains come from the tile's own netlist and chain file
scan-shift-top: $(SCAN_CELLS)/cells.f
	@rm -rf $(SCAN_BUILD)/dpc && mkdir -p $(SCAN_BUILD)/dpc
	@$(call scan_input,$(SCAN_TILE_DIR)/$(SCAN_STAGE).v,$(SCAN_BUILD)/dpc/dpc_tile.v)
	@$(call scan_input,$(SCAN_TILE_CHAINS),$(SCAN_BUILD)/dpc/dpc_tile.chains.txt)
	@$(call scan_input,$(SCAN_TOP_DIR)/$(SCAN_STAGE).v,$(SCAN_BUILD)/dpc/dpc.v)
	@$(call scan_input,$(SCAN_TOP_CHAINS),$(SCAN_BUILD)/dpc/dpc.chains.txt)
	@$(call scan_shift,$(SCAN_BUILD)/dpc,dpc,SCAN_TOP)

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------

# Each case edits a copy of the tile's netlist (NAME.netlist.awk, which
# reads the chain file and then the netlist twice) or of its chain file
# (NAME.chains.awk). The run must fail with the text of the case's
# "expect:" line.
SCAN_CASES := $(sort $(wildcard tests/cases/scan/*.awk))

scan-shift-cases: $(SCAN_CELLS)/cells.f
	@test -n '$(SCAN_CASES)' || { echo "SCAN FAIL no cases in tests/cases/scan"; exit 1; }
	@caught=0; missed=0; \
	for case in $(SCAN_CASES); do \
	  name=$$(basename $$case .awk); \
	  run=$(SCAN_BUILD)/cases/$${name%.*}; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  rm -rf $$run && mkdir -p $$run; \
	  $(call scan_input,$(SCAN_TILE_DIR)/$(SCAN_STAGE).v,$$run/dpc_tile.v); \
	  $(call scan_input,$(SCAN_TILE_CHAINS),$$run/dpc_tile.chains.txt); \
	  case $$name in \
	    *.netlist) edited=$$run/dpc_tile.v;        inputs="$$run/dpc_tile.chains.txt $$run/dpc_tile.v $$run/dpc_tile.v" ;; \
	    *.chains)  edited=$$run/dpc_tile.chains.txt; inputs="$$run/dpc_tile.chains.txt" ;; \
	    *)         echo "SCAN FAIL case $$case edits neither netlist nor chain file"; exit 1 ;; \
	  esac; \
	  if [ -z "$$expect" ] || ! awk -f $$case $$inputs > $$run/edited || ! mv $$run/edited $$edited; then \
	    echo "case $${name%.*}: not applied"; missed=$$((missed + 1)); continue; \
	  fi; \
	  if ( $(call scan_shift,$$run,dpc_tile,) ) > $$run/case.log 2>&1; then \
	    echo "case $${name%.*}: passed, not caught"; missed=$$((missed + 1)); \
	  elif grep -qF -- "$$expect" $$run/case.log; then \
	    echo "case $${name%.*}: fails as it must ($$expect)"; caught=$$((caught + 1)); \
	  else \
	    echo "case $${name%.*}: failed without '$$expect', see $$run/case.log"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	if [ $$missed -eq 0 ]; then echo "SCAN CASES PASS $$caught caught"; else echo "SCAN CASES FAIL $$missed of $$((caught + missed)) not caught"; exit 1; fi
