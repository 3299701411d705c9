# ----------------------------------------------------------------------
# b2.mk    command lines of the B2 spare ECO and its trial
# ----------------------------------------------------------------------

# Kept apart from the A0, B0 and B1 includes, whose hashes are in their
# stage keys, so that B2's commands can change alone.

# One session of the layout tool on a level
# $(call b2_session,LEVEL,INPUT,SCRIPT,LOG)
b2_session = FLOW_LEVEL='$(1)' FLOW_BLOCK='$(call block,$(1))' FLOW_TOP='$($(1)_TOP)' FLOW_STAGE='finish' FLOW_INPUT='$(2)' \
  FLOW_DIR='$(BUILD)/$(1)' FLOW_SDC='$($(1)_SDC)' FLOW_LEF='$($(1)_LEF)' FLOW_LIB='$($(1)_LIB)' FLOW_EXTRA='' \
  laypnr -exit -no_splash -threads $(THREADS) -log $(BUILD)/$(1)/$(4).log $(3) > /dev/null \
  || { grep -A3 'FLOW FAIL\|^Error\|ERROR' $(BUILD)/$(1)/$(4).log | head -n 20; false; }

# The routed nets spliced into the placed DEF, then the finish stage
# $(call b2_finish,LEVEL)
b2_finish = eco/b2/splice.py $(BUILD)/$(1)/spares.placed.def $(BUILD)/$(1)/spares.routed.def $(BUILD)/$(1)/spares.nets \
    $(BUILD)/$(1)/spares.free $(BUILD)/$(1)/spares.spliced.def > $(BUILD)/$(1)/splice.log && cat $(BUILD)/$(1)/splice.log && \
  { $(call b2_session,$(1),$(BUILD)/$(1)/spares.spliced.def,eco/b2/finish.tcl,finish); }

# Spare clusters put into a routed level and routed with every other wire
# held
# $(call b2_spares,LEVEL,START_DEF,PLAN,CHAINS)
b2_spares = echo "spares of $(1)" && \
  { SPARE_PLAN='$(3)' ECO_CHAINS='$(4)' $(call b2_session,$(1),$(2),eco/b2/spares.tcl,spares); } && \
  $(call b2_finish,$(1))

# The metal-only trial on a copy of B2's routed top
# $(call b2_trial,LEVEL,START_DEF)
b2_trial = echo "metal-only trial on $(2)" && \
  { $(call b2_session,$(1),$(2),eco/b2/trial.tcl,trial); } && \
  $(call b2_finish,$(1))
