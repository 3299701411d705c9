# ----------------------------------------------------------------------
# bench.mk    B1's bench check and its recorded runs
# ----------------------------------------------------------------------

B1_BENCH      := $(BUILD)/b1/bench
B1_CASES      := tests/cases/b1/bench
B1_RUN_PERIOD := 1.111

# Plusargs entries of a design description, one a line
bench_plusargs = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1)

# ----------------------------------------------------------------------
# Sign-off of the design description, bench, coverage and mutants
# ----------------------------------------------------------------------

.PHONY: bench-check-b1
CI_TARGETS += bench-check-b1
bench-check-b1: $(B1_COPIES) $(B0_SDC_FILES)
	signoff run signoff/dpc_b1.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/bench-check-b1 \
	  > $(BUILD)/bench-check-b1.log 2>&1 || { cat $(BUILD)/bench-check-b1.log; false; }
	grep -E '^(PASS|FAIL|N/A) +(lock|design|bench|coverage|mutants) |^SIGNOFF' $(BUILD)/bench-check-b1.log

# ----------------------------------------------------------------------
# Benches by hand
# ----------------------------------------------------------------------

# Each bench is built once in Verilator from a design and a copy of the
# testbench and model, and runs every entry of its plusargs in a process
# of its own. A run's log is named after its plusargs, as the sign-off
# command names it. A run that hangs is stopped after 15 minutes, and its
# log then has no BENCH PASS.
B1_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
                -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
                --output-groups $(THREADS) --output-split-cfuncs 1000 --top-module dpc_tb -o bench

B1_DESIGN_FILES := rtl/dpc_pkg.sv $(sort $(wildcard rtl/lib/*.sv rtl/tile/*.sv rtl/spine/*.sv)) rtl/dpc.sv
B1_B1_RTL       := $(KIT_CELL_MODELS) $(addprefix $(B1_SRC)/,$(B1_DESIGN_FILES))

# $(1) name, $(2) design files, $(3) their prerequisites, $(4) folder of
# the bench's tb/ and model/, $(5) design description whose plusargs run,
# $(6) a check before the build
define b1_bench
$(B1_BENCH)/$(1)/obj/bench: $(3) $(4)/tb/dpc_tb.sv $(4)/tb/dpc_tb_tests.svh $(4)/model/dpc_model_pkg.sv
	$(or $(6),@true)
	rm -rf $(B1_BENCH)/$(1) && mkdir -p $(B1_BENCH)/$(1)
	$(B1_VERILATOR) --Mdir $(B1_BENCH)/$(1)/obj -I$(4)/tb $(2) $(wildcard sim/macros/*.sv) \
	  $(4)/model/dpc_model_pkg.sv $(4)/tb/dpc_tb.sv > $(B1_BENCH)/$(1)/build.log 2>&1 \
	  || { tail -n 30 $(B1_BENCH)/$(1)/build.log; false; }

$(B1_BENCH)/$(1)/runs.done: $(B1_BENCH)/$(1)/obj/bench $(5)
	rm -f $(B1_BENCH)/$(1)/run.*.log
	$(call bench_plusargs,$(5)) | while read -r arguments; do \
	  name=$$$$(echo $$$$arguments | sed 's/^+//; s/ +/,/g'); \
	  echo "run  $$$$name"; \
	  timeout 900 $(B1_BENCH)/$(1)/obj/bench $$$$arguments +period_ns=$(B1_RUN_PERIOD) > $(B1_BENCH)/$(1)/run.$$$$name.log 2>&1 || true; \
	done
	touch $$@
endef

# A run's outcome against an expectation file. Each line of the file
# names a run that must fail and one message that it must print, as an
# extended regular expression. Every failure printed by that run must
# match one of the run's lines, and with $(4) set, where every failure is
# printed, each line must match a failure. Runs that the file does not
# name must pass.
define b1_outcome
	status=0; \
	while read -r arguments; do \
	  name=$$(echo $$arguments | sed 's/^+//; s/ +/,/g'); \
	  log=$(1)/run.$$name.log; \
	  patterns=$$(awk -v run="$$name" '$$1 == run { sub(/^[^ \t]+[ \t]+/, ""); print }' $(2)); \
	  failures=$$(grep -E '(^| )ERROR ' $$log | grep -v 'further errors are counted' \
	              | sed -E 's/^([0-9.]+ ns cycle [0-9]+ )?ERROR //' || true); \
	  if [ ! -s $$log ]; then \
	    echo "MISSING      $$name"; status=1; \
	  elif [ -z "$$patterns" ]; then \
	    if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	      echo "pass         $$name"; \
	    else \
	      echo "FAILED       $$name, expected to pass:"; echo "$$failures" | head -n 5 | sed 's/^/    /'; status=1; \
	    fi; \
	  else \
	    if ! grep -q 'BENCH FAIL' $$log || grep -q '^BENCH PASS' $$log; then \
	      echo "PASSED       $$name, expected to fail"; status=1; \
	    else \
	      echo "fail         $$name ($$(echo "$$failures" | wc -l) failures)"; \
	    fi; \
	    unexpected=$$(echo "$$failures" | grep -v -E -e "$$(echo "$$patterns" | paste -sd'|')" || true); \
	    if [ -n "$$unexpected" ]; then \
	      echo "UNEXPECTED   $$name:"; echo "$$unexpected" | sort -u | sed 's/^/    /'; status=1; \
	    fi; \
	    while [ -n "$(4)" ] && read -r pattern; do \
	      if ! grep -q -E -e "$$pattern" <<< "$$failures"; then \
	        echo "NOT SEEN     $$name: $$pattern"; status=1; \
	      fi; \
	    done <<< "$$patterns"; \
	  fi; \
	done < <($(call bench_plusargs,$(3))); \
	exit $$status
endef

# ----------------------------------------------------------------------
# Recorded runs
# ----------------------------------------------------------------------

# The locked bench and model on B1's RTL. It must fail exactly at the
# ERROR checks that B1's bench patch changes.
B1_LOCKED_EXPECT ?= $(B1_CASES)/locked_on_b1.txt

$(eval $(call b1_bench,locked_on_b1,$(B1_B1_RTL),$(B1_COPIES),.,design.json))

# The bench prints its first 40 failures only. A copy that prints every
# one, and is otherwise the locked bench, names the rest, and must count
# as many in each run.
B1_LISTING := $(B1_BENCH)/listing

$(B1_LISTING)/tb/dpc_tb.sv $(B1_LISTING)/tb/dpc_tb_tests.svh $(B1_LISTING)/model/dpc_model_pkg.sv &: \
    tb/dpc_tb.sv tb/dpc_tb_tests.svh model/dpc_model_pkg.sv
	rm -rf $(B1_LISTING) && mkdir -p $(B1_LISTING)
	cp -r tb model $(B1_LISTING)/
	sed -i 's/ERRORS_SHOWN     = 40;/ERRORS_SHOWN     = 1000000;/' $(B1_LISTING)/tb/dpc_tb.sv
	grep -q 'ERRORS_SHOWN     = 1000000;' $(B1_LISTING)/tb/dpc_tb.sv

$(eval $(call b1_bench,locked_on_b1_listed,$(B1_B1_RTL),$(B1_COPIES),$(B1_LISTING),design.json))

.PHONY: b1-bench-locked
b1-bench-locked: $(B1_BENCH)/locked_on_b1/runs.done $(B1_BENCH)/locked_on_b1_listed/runs.done
	$(call b1_outcome,$(B1_BENCH)/locked_on_b1,$(B1_LOCKED_EXPECT),design.json)
	$(call b1_outcome,$(B1_BENCH)/locked_on_b1_listed,$(B1_LOCKED_EXPECT),design.json,every)
	for log in $(B1_BENCH)/locked_on_b1/run.*.log; do \
	  listed=$(B1_BENCH)/locked_on_b1_listed/$$(basename $$log); \
	  if [ "$$(grep -o 'BENCH [A-Z]*[ 0-9]*' $$log)" != "$$(grep -o 'BENCH [A-Z]*[ 0-9]*' $$listed)" ]; then \
	    echo "the listing copy counts another outcome than $$log"; exit 1; \
	  fi; \
	done

# B1's bench on B1's RTL, every run passing
$(eval $(call b1_bench,patched_on_b1,$(B1_B1_RTL),$(B1_COPIES),$(B1_SRC),designs/dpc_b1.json))

.PHONY: b1-bench
b1-bench: $(B1_BENCH)/patched_on_b1/runs.done
	$(call b1_outcome,$(B1_BENCH)/patched_on_b1,/dev/null,designs/dpc_b1.json,every)

# B1's bench on B0's routed top and tile netlists. The overflow run and
# every check that expects OVERFLOW must fail there. The cells' models
# are made from the kit's typical Liberty. Liberty gives no function for
# the clock gates, fills and taps, so their models are written here.
B1_B0_EXPECT   ?= $(B1_CASES)/patched_on_b0.txt
B1_B0_NETLISTS := $(BUILD)/dpc_b0/finish.v $(BUILD)/dpc_tile_b0/finish.v
B1_CELLS       := $(B1_BENCH)/cells

# The netlists are prerequisites through the keyed ECO stages that write
# them, so a stage whose inputs changed is redone before the bench is
# built. A netlist deleted under a current key is not written again,
# because the key says the stage is done. The bench then stops, rather
# than redo the stage behind views that were made from its database.
b1_netlists_present = @$(foreach netlist,$(1),test -s $(netlist) || { echo "$(netlist) is missing while the \
  key of its stage is current. Remove $(dir $(netlist))finish.key and run make again to redo that stage."; false; };)

$(B1_CELLS)/liberty.v: $(KIT_TYPICAL_LIB)
	rm -rf $(B1_CELLS) && mkdir -p $(B1_CELLS)/lib
	for lib in $(KIT_TYPICAL_LIB); do \
	  case $$lib in *.gz) zcat $$lib ;; *) cat $$lib ;; esac > $(B1_CELLS)/lib/$$(basename $$lib .gz); \
	done
	yosys -q -p "$$(for lib in $(B1_CELLS)/lib/*.lib; do printf 'read_liberty -ignore_miss_func %s; ' $$lib; done) \
	  write_verilog -noattr $@" > $(B1_CELLS)/liberty.log 2>&1 || { cat $(B1_CELLS)/liberty.log; false; }

$(B1_CELLS)/other.v: $(B1_CELLS)/liberty.v
	for vt in R L SL; do \
	  for cell in FILLER FILLERxp5 TAPCELL; do echo "module $${cell}_ASAP7_75t_$$vt; endmodule"; done; \
	  for cell in ICGx1 ICGx8DC; do \
	    printf 'module %s(output GCLK, input CLK, input ENA, input SE);\n  logic enable;\n' $${cell}_ASAP7_75t_$$vt; \
	    printf '  always_latch if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;\nendmodule\n'; \
	  done; \
	done > $@
	! comm -12 <(grep -oh '^module [A-Za-z0-9_]*' $@ | sort) \
	           <(grep -oh '^module [A-Za-z0-9_]*' $(B1_CELLS)/liberty.v | sort) | grep .

$(eval $(call b1_bench,patched_on_b0,$(B1_CELLS)/liberty.v $(B1_CELLS)/other.v rtl/dpc_pkg.sv $(B1_B0_NETLISTS),\
  $(B1_CELLS)/other.v $(B1_COPIES) $(B1_B0_NETLISTS),$(B1_SRC),designs/dpc_b1.json,\
  $(call b1_netlists_present,$(B1_B0_NETLISTS))))

.PHONY: b1-bench-b0
b1-bench-b0: $(B1_BENCH)/patched_on_b0/runs.done
	$(call b1_outcome,$(B1_BENCH)/patched_on_b0,$(B1_B0_EXPECT),designs/dpc_b1.json,every)

# The same on B0's RTL, the frozen sources (B0 changed the layout only)
$(eval $(call b1_bench,patched_on_b0_rtl,$(KIT_CELL_MODELS) $(B1_DESIGN_FILES),$(B1_DESIGN_FILES) $(B1_COPIES),$(B1_SRC),designs/dpc_b1.json))

.PHONY: b1-bench-b0-rtl
b1-bench-b0-rtl: $(B1_BENCH)/patched_on_b0_rtl/runs.done
	$(call b1_outcome,$(B1_BENCH)/patched_on_b0_rtl,$(B1_B0_EXPECT),designs/dpc_b1.json,every)

# ----------------------------------------------------------------------
# Bad expectations
# ----------------------------------------------------------------------

# Each must make the outcome check of its run fail
B1_BAD_LOCKED := $(wildcard $(B1_CASES)/locked_on_b1.*.txt)
B1_BAD_B0     := $(wildcard $(B1_CASES)/patched_on_b0.*.txt)

.PHONY: b1-bench-cases
b1-bench-cases: $(B1_BENCH)/locked_on_b1/runs.done $(B1_BENCH)/locked_on_b1_listed/runs.done \
                $(B1_BENCH)/patched_on_b0/runs.done
	for case in $(B1_BAD_LOCKED); do \
	  if $(MAKE) --no-print-directory b1-bench-locked B1_LOCKED_EXPECT=$$case > $(B1_BENCH)/case.log 2>&1; then \
	    echo "PASSED  $$case"; exit 1; \
	  fi; \
	  echo "fails   $$case"; \
	done
	for case in $(B1_BAD_B0); do \
	  if $(MAKE) --no-print-directory b1-bench-b0 B1_B0_EXPECT=$$case > $(B1_BENCH)/case.log 2>&1; then \
	    echo "PASSED  $$case"; exit 1; \
	  fi; \
	  echo "fails   $$case"; \
	done
