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

# Tile units, sequencer and ring stop
.PHONY: unit-test
unit-test:
	UNIT_BUILD=$(UNIT_BUILD) tests/unit/run_tile.sh
	@for bench in dpc_sequencer_tb dpc_ring_stop_tb; do \
	  verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --top $$bench -f tests/unit/$$bench.f $(KIT_CELL_MODELS) --Mdir $(UNIT_BUILD)/$$bench \
	    > $(UNIT_BUILD)/$$bench.build.log 2>&1 || { tail -n 20 $(UNIT_BUILD)/$$bench.build.log; exit 1; }; \
	  $(UNIT_BUILD)/$$bench/V$$bench > $(UNIT_BUILD)/$$bench.log 2>&1 || { tail -n 20 $(UNIT_BUILD)/$$bench.log; exit 1; }; \
	  echo "ok   $$bench"; \
	done

# Design description, bench, coverage and mutants, judged by the sign-off
# command, whose exit status is the result
.PHONY: bench-check
bench-check:
	signoff run signoff/dpc.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/bench-check \
	  > $(BUILD)/bench-check.log 2>&1 || { cat $(BUILD)/bench-check.log; false; }
	grep -E '^(PASS|FAIL|N/A) +(lock|design|bench|coverage|mutants) |^SIGNOFF' $(BUILD)/bench-check.log
