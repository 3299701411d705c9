# ----------------------------------------------------------------------
# b2.mk    command line of the B2 spare ECO
# ----------------------------------------------------------------------

# Kept apart from the A0, B0 and B1 includes, whose hashes are in their
# stage keys, so that B2's command can change alone.

# Spare clusters put into a routed level, written as its finish stage
# $(call b2_spares,LEVEL,INPUT,PLAN,CHAINS)
b2_spares = echo "spares of $(1)" && \
  { FLOW_LEVEL='$(1)' FLOW_BLOCK='$(call block,$(1))' FLOW_TOP='$($(1)_TOP)' FLOW_STAGE='finish' FLOW_INPUT='$(2)' FLOW_DIR='$(BUILD)/$(1)' \
    FLOW_SDC='$($(1)_SDC)' FLOW_LEF='$($(1)_LEF)' FLOW_LIB='$($(1)_LIB)' FLOW_EXTRA='' SPARE_PLAN='$(3)' ECO_CHAINS='$(4)' \
    laypnr -exit -no_splash -threads $(THREADS) -log $(BUILD)/$(1)/spares.log eco/b2/spares.tcl > /dev/null \
    || { grep -A3 'FLOW FAIL\|^Error\|ERROR' $(BUILD)/$(1)/spares.log | head -n 20; false; }; }
