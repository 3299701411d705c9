# ----------------------------------------------------------------------
# b1.mk    revision B1, the overflow flag on B0's top
# ----------------------------------------------------------------------

# B1 adds ERROR[3] OVERFLOW to B0's routed top. The frozen sources stay as
# they are: the RTL, model and bench changes are patches here, applied to
# copies in build/b1/src. Its tile is B0's, unchanged.

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

B1_SRC     := $(BUILD)/b1/src
B1_PATCHES := eco/b1/rtl.patch $(wildcard eco/b1/model.patch eco/b1/bench.patch)
B1_RTL     := $(addprefix $(B1_SRC)/,$(dpc_RTL))
B1_COPIES  := $(B1_RTL) $(B1_SRC)/model/dpc_model_pkg.sv $(B1_SRC)/tb/dpc_tb.sv $(B1_SRC)/tb/dpc_tb_tests.svh

$(B1_COPIES) &: $(dpc_RTL) $(wildcard model/*.sv tb/*.sv tb/*.svh) $(B1_PATCHES)
	rm -rf $(B1_SRC) && mkdir -p $(B1_SRC)
	cp -r rtl model tb $(B1_SRC)/
	for patch in $(B1_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -p1 -d $(B1_SRC) < $$patch || exit 1; \
	done

.PHONY: b1-sources
b1-sources: $(B1_COPIES)

# ----------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------

# Synthesis of the patched RTL on the B0 tile's view. Its netlist is the
# reference of the ECO and of the equivalence proof.
dpc_b1_TOP       := $(dpc_TOP)
dpc_b1_BLOCK     := dpc
dpc_b1_RTL       := $(B1_RTL)
dpc_b1_MACROS    := $(dpc_MACROS)
dpc_b1_LEF       := $(dpc_b0_LEF)
dpc_b1_LIB       := $(dpc_b0_LIB)
dpc_b1_GDS       := $(dpc_b0_GDS)
dpc_b1_SDC       := $(dpc_b0_SDC)
dpc_b1_SYNTH_SDC := $(dpc_b0_SDC)
dpc_b1_SDC_MODES := $(dpc_b0_SDC_MODES)
dpc_b1_DONT_USE  := $(dpc_DONT_USE)
dpc_b1_DEPENDS   := $(dpc_b1_LIB)
dpc_b1_DESIGN    := designs/dpc_b1.json

$(BUILD)/dpc_b1/synth.v: | b0-tile-views
include eco/b1/bench.mk
