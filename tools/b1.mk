# ----------------------------------------------------------------------
# b1.mk    command line of the B1 functional ECO
# ----------------------------------------------------------------------

# Kept apart from tools.mk and eco.mk, whose hashes are in the keys of
# A0's and B0's stages, so that B1's command can change alone.

# The patch of a routed top, written as the level's finish stage
# $(call b1_eco,LEVEL,INPUT,PARASITICS,PATCH,CHAINS)
b1_eco = echo "functional eco of $(1)" && \
  { FLOW_LEVEL='$(1)' FLOW_BLOCK='$(call block,$(1))' FLOW_TOP='$($(1)_TOP)' FLOW_STAGE='finish' FLOW_INPUT='$(2)' FLOW_DIR='$(BUILD)/$(1)' \
    FLOW_SDC='$($(1)_SDC)' FLOW_LEF='$($(1)_LEF)' FLOW_LIB='$($(1)_LIB)' FLOW_EXTRA='' ECO_PARASITICS='$(3)' \
    ECO_PATCH='$(4)' ECO_CHAINS='$(5)' \
    laypnr -exit -no_splash -threads $(THREADS) -log $(BUILD)/$(1)/eco.log eco/b1/eco.tcl > /dev/null \
    || { grep -A3 'FLOW FAIL\|^Error\|ERROR' $(BUILD)/$(1)/eco.log | head -n 20; false; }; }
