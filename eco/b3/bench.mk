# ----------------------------------------------------------------------
# bench.mk    B3's bench check and its recorded runs
# ----------------------------------------------------------------------

# B3's runs are built and run by B1's bench macros, so that their
# folders stand beside B1's in $(B1_BENCH).
B3_BENCH_CASES := tests/cases/b3/bench

# ----------------------------------------------------------------------
# Sign-off of the design description, bench, coverage and mutants
# ----------------------------------------------------------------------

.PHONY: bench-check-b3
CI_TARGETS += bench-check-b3
bench-check-b3: $(B3_COPIES) $(B0_SDC_FILES)
	signoff run signoff/dpc_b3.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/bench-check-b3 \
	  > $(BUILD)/bench-check-b3.log 2>&1 || { cat $(BUILD)/bench-check-b3.log; false; }
	grep -E '^(PASS|FAIL|N/A) +(lock|design|bench|coverage|mutants) |^SIGNOFF' $(BUILD)/bench-check-b3.log

# ----------------------------------------------------------------------
# Recorded runs
# ----------------------------------------------------------------------

B3_B3_RTL := $(KIT_CELL_MODELS) $(addprefix $(B3_SRC)/,$(B1_DESIGN_FILES))

# B3's bench on B3's RTL, every run passing
$(eval $(call b1_bench,b3_on_b3,$(B3_B3_RTL),$(B3_COPIES),$(B3_SRC),designs/dpc_b3.json))

.PHONY: b3-bench
b3-bench: $(B1_BENCH)/b3_on_b3/runs.done
	$(call b1_outcome,$(B1_BENCH)/b3_on_b3,/dev/null,designs/dpc_b3.json,every)

# B1's bench and model on B3's RTL. It must fail exactly at the reads of
# ERROR after a NaN result, which find bit 4 set.
B3_B1_EXPECT ?= $(B3_BENCH_CASES)/b1_on_b3.txt

$(eval $(call b1_bench,b1_on_b3,$(B3_B3_RTL),$(B3_COPIES) $(B1_COPIES),$(B1_SRC),designs/dpc_b1.json))

# A copy of B1's bench that prints every failure, as the locked bench's
# listing copy does
B3_LISTING := $(B1_BENCH)/b1_listing

$(B3_LISTING)/tb/dpc_tb.sv $(B3_LISTING)/tb/dpc_tb_tests.svh $(B3_LISTING)/model/dpc_model_pkg.sv &: $(B1_COPIES)
	rm -rf $(B3_LISTING) && mkdir -p $(B3_LISTING)
	cp -r $(B1_SRC)/tb $(B1_SRC)/model $(B3_LISTING)/
	sed -i 's/ERRORS_SHOWN     = 40;/ERRORS_SHOWN     = 1000000;/' $(B3_LISTING)/tb/dpc_tb.sv
	grep -q 'ERRORS_SHOWN     = 1000000;' $(B3_LISTING)/tb/dpc_tb.sv

$(eval $(call b1_bench,b1_on_b3_listed,$(B3_B3_RTL),$(B3_COPIES),$(B3_LISTING),designs/dpc_b1.json))

.PHONY: b3-bench-b1
b3-bench-b1: $(B1_BENCH)/b1_on_b3/runs.done $(B1_BENCH)/b1_on_b3_listed/runs.done
	$(call b1_outcome,$(B1_BENCH)/b1_on_b3,$(B3_B1_EXPECT),designs/dpc_b1.json)
	$(call b1_outcome,$(B1_BENCH)/b1_on_b3_listed,$(B3_B1_EXPECT),designs/dpc_b1.json,every)
	for log in $(B1_BENCH)/b1_on_b3/run.*.log; do \
	  listed=$(B1_BENCH)/b1_on_b3_listed/$$(basename $$log); \
	  if [ "$$(grep -o 'BENCH [A-Z]*[ 0-9]*' $$log)" != "$$(grep -o 'BENCH [A-Z]*[ 0-9]*' $$listed)" ]; then \
	    echo "the listing copy counts another outcome than $$log"; exit 1; \
	  fi; \
	done

# B3's bench on B2's routed top and tile netlists, which have no NAN. The
# flags run and every check that expects NAN must fail there. The cells'
# models are B1's.
B3_B2_EXPECT   ?= $(B3_BENCH_CASES)/b3_on_b2.txt
B3_B2_NETLISTS := $(BUILD)/dpc_b2/finish.v $(BUILD)/dpc_tile_b2/finish.v

$(eval $(call b1_bench,b3_on_b2,$(B1_CELLS)/liberty.v $(B1_CELLS)/other.v rtl/dpc_pkg.sv $(B3_B2_NETLISTS),\
  $(B1_CELLS)/other.v $(B3_COPIES) $(B3_B2_NETLISTS),$(B3_SRC),designs/dpc_b3.json,\
  $(call b1_netlists_present,$(B3_B2_NETLISTS))))

.PHONY: b3-bench-b2
b3-bench-b2: $(B1_BENCH)/b3_on_b2/runs.done
	$(call b1_outcome,$(B1_BENCH)/b3_on_b2,$(B3_B2_EXPECT),designs/dpc_b3.json,every)

# The same on B2's RTL, which is B1's (B2 added spare cells only)
$(eval $(call b1_bench,b3_on_b2_rtl,$(B1_B1_RTL),$(B1_COPIES) $(B3_COPIES),$(B3_SRC),designs/dpc_b3.json))

.PHONY: b3-bench-b2-rtl
b3-bench-b2-rtl: $(B1_BENCH)/b3_on_b2_rtl/runs.done
	$(call b1_outcome,$(B1_BENCH)/b3_on_b2_rtl,$(B3_B2_EXPECT),designs/dpc_b3.json,every)

# ----------------------------------------------------------------------
# Bad expectations
# ----------------------------------------------------------------------

# Each must make the outcome check of its run fail. The bad cases of the
# run on B2 are held to the RTL run, which takes the same expectation
# file and needs no layout.
B3_BAD_B1 := $(wildcard $(B3_BENCH_CASES)/b1_on_b3.*.txt)
B3_BAD_B2 := $(wildcard $(B3_BENCH_CASES)/b3_on_b2.*.txt)

.PHONY: b3-bench-cases
b3-bench-cases: $(B1_BENCH)/b1_on_b3/runs.done $(B1_BENCH)/b1_on_b3_listed/runs.done \
                $(B1_BENCH)/b3_on_b2_rtl/runs.done
	for case in $(B3_BAD_B1); do \
	  if $(MAKE) --no-print-directory b3-bench-b1 B3_B1_EXPECT=$$case > $(B1_BENCH)/b3_case.log 2>&1; then \
	    echo "PASSED  $$case"; exit 1; \
	  fi; \
	  echo "fails   $$case"; \
	done
	for case in $(B3_BAD_B2); do \
	  if $(MAKE) --no-print-directory b3-bench-b2-rtl B3_B2_EXPECT=$$case > $(B1_BENCH)/b3_case.log 2>&1; then \
	    echo "PASSED  $$case"; exit 1; \
	  fi; \
	  echo "fails   $$case"; \
	done
