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

# ----------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------

include tools/b1.mk

# Registers whose cone the patch changes. A new register takes its clock
# leaf, scan enable and chain place from the twin named after it.
B1_REGISTERS := 'u_registers.error[3]$$_SDFF_PP0_=u_registers.error[2]$$_SDFF_PP0_' \
                'u_registers.mirror_error[3]$$_DFFE_PP_=u_registers.mirror_error[2]$$_DFFE_PP_' \
                'u_ring_stop.error_copy[3]$$_DFFE_PP_=u_ring_stop.error_copy[2]$$_DFFE_PP_' \
                'u_ring_stop.ring_out_data[3]$$_DFF_P_'

$(BUILD)/dpc_b1/eco_patch.txt: $(BUILD)/dpc_b1/synth.v $(BUILD)/dpc_b0/finish.odb FORCE
	$(call keyed,$(BUILD)/dpc_b1/eco_patch.key,$< $(BUILD)/dpc_b0/finish.v eco/b1/cones.py $(KIT_SLOW_LIB) $(dpc_b1_LEF),\
	  $(B1_REGISTERS),\
	  echo "cones of dpc_b1" && eco/b1/cones.py --new $< --old $(BUILD)/dpc_b0/finish.v --lib $(KIT_SLOW_LIB) \
	    --macro-lef $(dpc_b1_LEF) --register $(B1_REGISTERS) --output $@)

# The ECO on B0's routed top
$(BUILD)/dpc_b1/finish.odb: $(BUILD)/dpc_b0/finish.odb $(BUILD)/dpc_b1/eco_patch.txt $(dpc_b1_SDC_MODES) FORCE
	$(call keyed,$(BUILD)/dpc_b1/finish.key,$(BUILD)/dpc_b0/finish.key $(BUILD)/dpc_b1/eco_patch.txt eco/b1/eco.tcl \
	  eco/b1/settings.tcl $(sort $(wildcard flow/lib/*.tcl)) flow/dpc/setup.tcl $(dpc_b1_SDC_MODES) $(dpc_b1_LEF) \
	  $(dpc_b1_LIB) $(BUILD)/dpc/scan_chains.txt tools/tools.mk tools/b1.mk tools/hooks.tcl,\
	  $(dpc_b1_TOP) $(dpc_b1_MACROS) $(LAYOUT_VERSION),\
	  $(call b1_eco,dpc_b1,$<,,$(BUILD)/dpc_b1/eco_patch.txt,$(BUILD)/dpc/scan_chains.txt))
$(BUILD)/dpc_b1/finish.def $(BUILD)/dpc_b1/scan_chains.txt: $(BUILD)/dpc_b1/finish.odb ;

# ----------------------------------------------------------------------
# Views and targets
# ----------------------------------------------------------------------

# Abstract, Liberty at each corner and parasitics of the B1 top, on the
# B0 tile's views; the tile's hand-off views are B0's
$(eval $(call top_views_rule,dpc_b1))

.PHONY: b1 b1-top b1-top-views b1-picture
b1: b1-top b1-top-views
b1-top: $(BUILD)/dpc_b1/finish.gds
b1-top-views: $(call level_views,dpc_b1,dpc)
$(BUILD)/dpc_b1/finish.gds: | $(BUILD)/dpc_tile_b0/finish.gds

# Layout picture of the B1 top for the documents
b1-picture: doc/dpc_b1.png
doc/dpc_b1.png: $(BUILD)/dpc_b1/finish.png
	cp $< $@

include eco/b1/checks.mk
include eco/b1/bench.mk
