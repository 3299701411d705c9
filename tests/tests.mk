# ----------------------------------------------------------------------
# tests.mk    own tests of the model, the units and the bench
# ----------------------------------------------------------------------

KIT_CELL_MODELS := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
                   $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
UNIT_BUILD      := $(BUILD)/unit

# Reference model against its worked and random cases
.PHONY: model-test
model-test:
	@mkdir -p $(BUILD)/model
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top dpc_model_selftest \
	  -f model/dpc_model_selftest.f --Mdir $(BUILD)/model/selftest > $(BUILD)/model/selftest.build.log 2>&1
	$(BUILD)/model/selftest/Vdpc_model_selftest +verilator+quiet > $(BUILD)/model/selftest.log 2>&1 \
	  || { tail -n 20 $(BUILD)/model/selftest.log; false; }
	@tail -n 1 $(BUILD)/model/selftest.log

UNIT_VERILATOR  := verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

# Tile units, sequencer and ring stop
.PHONY: unit-test
unit-test:
	UNIT_BUILD=$(UNIT_BUILD) tests/unit/run_tile.sh
	@for bench in dpc_sequencer_tb dpc_ring_stop_tb; do \
	  $(UNIT_VERILATOR) \
	    --top $$bench -f tests/unit/$$bench.f $(KIT_CELL_MODELS) --Mdir $(UNIT_BUILD)/$$bench \
	    > $(UNIT_BUILD)/$$bench.build.log 2>&1 || { tail -n 20 $(UNIT_BUILD)/$$bench.build.log; exit 1; }; \
	  $(UNIT_BUILD)/$$bench/V$$bench > $(UNIT_BUILD)/$$bench.log 2>&1 || { tail -n 20 $(UNIT_BUILD)/$$bench.log; exit 1; }; \
	  echo "ok   $$bench"; \
	done

# Ring stop bench on its bad case, a stop whose copy of the core reset is
# cut. It passes only where the bench fails, every error comes from the
# core reset cases and writes are seen acknowledged during or just after
# a core reset.
RING_CASE       := dpc_ring_stop_tb_copy_cut

CI_TARGETS += unit-test-ring-case

.PHONY: unit-test-ring-case
unit-test-ring-case:
	@mkdir -p $(UNIT_BUILD)
	$(UNIT_VERILATOR) +define+RING_COPY_CUT \
	  --top dpc_ring_stop_tb -f tests/unit/dpc_ring_stop_tb.f $(KIT_CELL_MODELS) --Mdir $(UNIT_BUILD)/$(RING_CASE) \
	  > $(UNIT_BUILD)/$(RING_CASE).build.log 2>&1 || { tail -n 20 $(UNIT_BUILD)/$(RING_CASE).build.log; false; }
	@if $(UNIT_BUILD)/$(RING_CASE)/Vdpc_ring_stop_tb > $(UNIT_BUILD)/$(RING_CASE).log 2>&1; then \
	  echo "FAIL $(RING_CASE): the bench passed"; exit 1; \
	fi; \
	log=$$(cat $(UNIT_BUILD)/$(RING_CASE).log); \
	errors=$$(grep '^ERROR at' <<< "$$log" || true); \
	others=$$(grep -v 'ns after a ring edge' <<< "$$errors" || true); \
	if ! grep -qE 'FAIL dpc_ring_stop_tb: [0-9]+ errors$$' <<< "$$log"; then \
	  tail -n 20 $(UNIT_BUILD)/$(RING_CASE).log; echo "FAIL $(RING_CASE): the bench stopped without its error count"; exit 1; \
	elif [ -n "$$others" ]; then \
	  head -n 20 <<< "$$others"; echo "FAIL $(RING_CASE): errors outside the core reset cases"; exit 1; \
	elif ! grep -qE 'write acknowledged at (a ring edge in|the first ring edge after) the core reset' <<< "$$errors"; then \
	  head -n 20 <<< "$$errors"; echo "FAIL $(RING_CASE): no write acknowledged in a core reset"; exit 1; \
	fi; \
	grep -m 3 'write acknowledged at' <<< "$$errors"; \
	echo "ok   $(RING_CASE) fails as expected: $$(wc -l <<< "$$errors") errors, all in the core reset cases"

# Design description, bench, coverage and mutants, judged by the sign-off
# command, whose exit status is the result
.PHONY: bench-check
bench-check:
	signoff run signoff/dpc.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/bench-check \
	  > $(BUILD)/bench-check.log 2>&1 || { cat $(BUILD)/bench-check.log; false; }
	grep -E '^(PASS|FAIL|N/A) +(lock|design|bench|coverage|mutants) |^SIGNOFF' $(BUILD)/bench-check.log
