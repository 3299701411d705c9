# ----------------------------------------------------------------------
# tools.mk    command lines of synthesis, layout and proof
# ----------------------------------------------------------------------

# Each command is one shell line, so that the stage keys can guard it.

# Versions, hashed into the stage keys
SYNTHESIS_VERSION = $(shell gatesyn --version | head -n 1)
LAYOUT_VERSION    = $(shell laypnr --version | head -n 1)
PROOF_VERSION     = $(shell eqcheck --version | head -n 1)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# $(call synthesize,LEVEL)
synthesize = echo "synthesis of $(1)" && mkdir -p $(BUILD)/$(1)/synth && \
  { SYNTH_TOP='$($(1)_TOP)' SYNTH_RTL='$($(1)_RTL)' SYNTH_SDC='$($(1)_SYNTH_SDC)' \
    SYNTH_LIB='$(KIT_SLOW_LIB) $($(1)_LIB)' SYNTH_DONT_USE='$($(1)_DONT_USE)' \
    SYNTH_LEF='$(KIT_TECH_LEF)' SYNTH_DIR='$(BUILD)/$(1)/synth' \
    gatesyn tools/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 || { tail -n 30 $(BUILD)/$(1)/synth.log; false; }; } && \
  tools/cell_share.sh $(BUILD)/$(1)/synth/cells.rpt | tee $(BUILD)/$(1)/synth.rpt && \
  cp $(BUILD)/$(1)/synth/netlist.v $(BUILD)/$(1)/synth.v

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# $(call layout,LEVEL,STAGE,INPUT)
layout = echo "$(2) of $(1)" && \
  { FLOW_LEVEL='$(1)' FLOW_BLOCK='$(call block,$(1))' FLOW_TOP='$($(1)_TOP)' FLOW_STAGE='$(2)' FLOW_INPUT='$(3)' FLOW_DIR='$(BUILD)/$(1)' \
    FLOW_SDC='$($(1)_SDC)' FLOW_LEF='$($(1)_LEF)' FLOW_LIB='$($(1)_LIB)' FLOW_EXTRA='$($(1)_EXTRA_$(2))' \
    laypnr -exit -no_splash -threads $(THREADS) -log $(BUILD)/$(1)/$(2).log flow/stages/$(2).tcl > /dev/null \
    || { grep -A3 'FLOW FAIL\|^Error\|ERROR' $(BUILD)/$(1)/$(2).log | head -n 20; false; }; }

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# $(call prove,LEVEL,NETLIST)
prove = echo "equivalence of $(1)" && \
  PROVE_TOP='$($(1)_TOP)' PROVE_RTL='$($(1)_RTL)' PROVE_LIB='$(KIT_SLOW_LIB) $($(1)_LIB)' \
  PROVE_REMOVE='$($(1)_PROVE_REMOVE)' PROVE_HOLD='$($(1)_PROVE_HOLD)' \
  PROVE_DIR='$(BUILD)/$(1)/prove' PROVE_THREADS='$(THREADS)' \
  tools/prove.sh $(2)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

# One session for each corner, named in FLOW_CORNER
# $(call views,LEVEL,CORNER,INPUT)
views = echo "views of $(1) at $(2)" && \
  { FLOW_LEVEL='$(1)' FLOW_BLOCK='$(call block,$(1))' FLOW_TOP='$($(1)_TOP)' FLOW_STAGE='views_$(2)' FLOW_CORNER='$(2)' \
    FLOW_INPUT='$(3)' FLOW_DIR='$(BUILD)/$(1)' FLOW_SDC='$($(1)_SDC)' FLOW_LEF='$($(1)_LEF)' FLOW_LIB='$($(1)_LIB)' FLOW_EXTRA='' \
    laypnr -exit -no_splash -threads $(THREADS) -log $(BUILD)/$(1)/views_$(2).log flow/stages/views.tcl > /dev/null \
    || { grep -A3 'FLOW FAIL\|^Error\|ERROR' $(BUILD)/$(1)/views_$(2).log | head -n 20; false; }; }

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# A check script in a session of the layout tool; the caller sets its
# CHECK_* variables
# $(call layout_check,SCRIPT,LOG)
layout_check = laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

# Four-state runs of RTL or netlists on the kit's cell models, with their
# timing blocks off. $error or a failed assertion ends a run with a
# non-zero exit.

# Scan shift through every chain of a netlist
# $(call scan_simulate,SOURCES,TOP,LOG,PLUSARGS)
scan_simulate = poppy sim -f $(1) --top $(2) -nospecify --threads $(THREADS) --build-threads $(THREADS) $(4) > $(3) 2>&1

# Reset of each domain, registers starting unknown
# $(call four_state_sim,FILE_LIST,SOURCES,TOP,SEED,PLUSARGS,LOG)
four_state_sim = poppy sim --threads 1 --build-threads $(THREADS) -nospecify --timescale 1ns/1ps \
  -f $(1) $(2) --top $(3) --seed $(4) $(5) > $(6) 2>&1
