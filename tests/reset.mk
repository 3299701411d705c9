# ----------------------------------------------------------------------
# reset.mk    four-state reset simulation of both levels
# ----------------------------------------------------------------------

RESET_BUILD      := $(BUILD)/reset
RESET_SEEDS      ?= 1 2
RESET_ORDERS     := together ring_first core_first
RESET_IDLES      := known unknown
RESET_TIME_LIMIT := 300

# Netlists are copied from each level's folder before the runs
RESET_STAGE      ?= synth
RESET_TILE_DIR   ?= $(BUILD)/dpc_tile
RESET_TOP_DIR    ?= $(BUILD)/dpc

RESET_CASES      := $(sort $(wildcard tests/cases/reset/*.sed))

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

# The kit models its RVT cells only. LVT and SLVT cells have the same
# function, so their models are renamed copies made outside the tree.
RESET_CELL_DIR   := $(KIT_DIR)/verilog/stdcell
RESET_CELLS      := $(sort $(wildcard $(RESET_CELL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(RESET_CELL_DIR)/empty.v
RESET_VT_CELLS   := $(foreach vt,L SL,$(foreach model,$(RESET_CELLS),$(RESET_BUILD)/cells/$(basename $(notdir $(model)))_$(vt).v))

$(RESET_BUILD)/cells/done: $(RESET_CELLS)
	@test -n "$(filter %_RVT_TT_201020.v,$(RESET_CELLS))" || { echo "no cell models in $(RESET_CELL_DIR)"; false; }
	@mkdir -p $(@D)
	@for vt in L SL; do \
	  for model in $(RESET_CELLS); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	@touch $@

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

# A run passes on a zero exit and its closing RESET PASS line
# $(call reset_run,NAME,FILE_LIST,SOURCES,TOP,SEED,PLUSARGS)
reset_run = \
  begin=$$SECONDS; \
  if timeout $(RESET_TIME_LIMIT) $(call four_state_sim,$(2),$(3),$(4),$(5),$(6),$(RESET_BUILD)/runs/$(1).log) \
     && grep -q '^RESET PASS' $(RESET_BUILD)/runs/$(1).log; then \
    result=pass; \
  else \
    result=MISS; \
    missed="$$missed $(1)"; \
  fi; \
  echo "$$result $(1) $$((SECONDS - begin)) s" >> $(RESET_BUILD)/runs.txt;

# $(call reset_top_runs,VIEW,FILE_LIST,SOURCES)
reset_top_runs = $(foreach order,$(RESET_ORDERS),$(foreach idle,$(RESET_IDLES),$(foreach seed,$(RESET_SEEDS),\
  $(call reset_run,dpc.$(1).$(order).$(idle).$(seed),$(2),$(3),dpc_reset_tb,$(seed),+order=$(order) +idle=$(idle)))))

# $(call reset_tile_runs,VIEW,FILE_LIST,SOURCES)
reset_tile_runs = $(foreach idle,$(RESET_IDLES),$(foreach seed,$(RESET_SEEDS),\
  $(call reset_run,dpc_tile.$(1).$(idle).$(seed),$(2),$(3),dpc_tile_reset_tb,$(seed),+idle=$(idle))))

RESET_TILE_NETLIST := $(RESET_BUILD)/inputs/dpc_tile.v
RESET_TOP_NETLIST  := $(RESET_BUILD)/inputs/dpc.v

.PHONY: reset-four-state
reset-four-state: $(RESET_BUILD)/cells/done
	@rm -rf $(RESET_BUILD)/runs $(RESET_BUILD)/inputs $(RESET_BUILD)/runs.txt
	@mkdir -p $(RESET_BUILD)/runs $(RESET_BUILD)/inputs
	@missed=''; start=$$SECONDS; \
	for level in dpc_tile:$(RESET_TILE_DIR) dpc:$(RESET_TOP_DIR); do \
	  netlist=$${level#*:}/$(RESET_STAGE).v; \
	  if cp $$netlist $(RESET_BUILD)/inputs/$${level%%:*}.v; then \
	    echo "netlist $$netlist $$(sha256sum < $$netlist | cut -c1-16)" >> $(RESET_BUILD)/runs.txt; \
	  else \
	    missed="$$missed $${level%%:*}.netlist"; \
	  fi; \
	done; \
	$(call reset_tile_runs,rtl,tests/reset/dpc_tile.f,$(RESET_CELLS)) \
	$(call reset_top_runs,rtl,tests/reset/dpc.f,$(RESET_CELLS)) \
	$(call reset_tile_runs,$(RESET_STAGE),tests/reset/dpc_tile_netlist.f,$(RESET_TILE_NETLIST) $(RESET_CELLS) $(RESET_VT_CELLS)) \
	$(call reset_top_runs,$(RESET_STAGE),tests/reset/dpc_netlist.f,$(RESET_TOP_NETLIST) $(RESET_TILE_NETLIST) $(RESET_CELLS) $(RESET_VT_CELLS)) \
	runs=$$(grep -c '^pass\|^MISS' $(RESET_BUILD)/runs.txt || true); \
	edges=$$(awk '/edges checked/ { sum += $$1 } END { print sum + 0 }' $(RESET_BUILD)/runs/*.log); \
	passed=$$(grep -c '^pass' $(RESET_BUILD)/runs.txt || true); \
	echo "reset four-state: $$passed of $$runs runs pass (RTL and $(RESET_STAGE) netlist of dpc and dpc_tile)," \
	  "$$edges clk edges checked, $$((SECONDS - start)) s$${missed:+, missed:$$missed}"; \
	test -z "$$missed"

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------

# A case is caught where its run fails with the miss that it names
# $(call reset_case,CASE)
reset_case = \
  name=$(basename $(notdir $(1))); \
  folder=$(RESET_BUILD)/cases/$$name; \
  if ! tests/reset/case.sh $(1) $$folder > $$folder.log 2>&1; then \
    outcome="not applied ($$(head -n 1 $$folder.log))"; \
  else \
    . $$folder/case.env; \
    if timeout $(RESET_TIME_LIMIT) $(call four_state_sim,$$folder/files.f,$(RESET_CELLS),$$case_top,1,$$case_plusargs,$$folder/run.log); then \
      outcome="passed"; \
    elif grep -qF "$$case_expect" $$folder/run.log; then \
      outcome=caught; \
    else \
      outcome="failed without '$$case_expect'"; \
    fi; \
  fi; \
  echo "$$name: $$outcome" >> $(RESET_BUILD)/cases.txt; \
  if [ "$$outcome" = caught ]; then caught=$$((caught + 1)); else missed="$$missed $$name"; fi;

.PHONY: reset-four-state-cases
reset-four-state-cases: $(RESET_BUILD)/cells/done
	@test -n "$(RESET_CASES)" || { echo "reset four-state cases: none in tests/cases/reset"; false; }
	@rm -rf $(RESET_BUILD)/cases $(RESET_BUILD)/cases.txt
	@mkdir -p $(RESET_BUILD)/cases
	@caught=0; missed=''; \
	$(foreach case,$(RESET_CASES),$(call reset_case,$(case))) \
	echo "reset four-state cases: $$caught of $(words $(RESET_CASES)) bad inputs caught$${missed:+, missed:$$missed}"; \
	test -z "$$missed"
