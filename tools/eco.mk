# ----------------------------------------------------------------------
# eco.mk    command line of the B0 ECO
# ----------------------------------------------------------------------

# Kept apart from tools.mk, whose hash is in every A0 stage's key, so
# that the ECO's command can change without rebuilding A0.

# The ECO of a routed level, written as that level's finish stage
# $(call eco,LEVEL,INPUT,PARASITICS)
eco = echo "eco of $(1)" && \
  { FLOW_LEVEL='$(1)' FLOW_BLOCK='$(call block,$(1))' FLOW_TOP='$($(1)_TOP)' FLOW_STAGE='finish' FLOW_INPUT='$(2)' FLOW_DIR='$(BUILD)/$(1)' \
    FLOW_SDC='$($(1)_SDC)' FLOW_LEF='$($(1)_LEF)' FLOW_LIB='$($(1)_LIB)' FLOW_EXTRA='' ECO_PARASITICS='$(3)' \
    laypnr -exit -no_splash -threads $(THREADS) -log $(BUILD)/$(1)/eco.log eco/eco.tcl > /dev/null \
    || { grep -A3 'FLOW FAIL\|^Error\|ERROR' $(BUILD)/$(1)/eco.log | head -n 20; false; }; }

# The ECO's search for macro obstructions newer than the database, on a
# case of its own (tests/cases/b0/abstract): one new obstruction and one
# net near it are found, and an obstruction line it can't read stops it.
.PHONY: eco-abstract-case
CI_TARGETS += eco-abstract-case
eco-abstract-case:
	mkdir -p $(BUILD)/eco-abstract-case
	FLOW_LEVEL=abstract_case FLOW_BLOCK=dpc FLOW_STAGE=case FLOW_DIR=$(BUILD)/eco-abstract-case \
	  laypnr -exit -no_splash -threads 1 -log $(BUILD)/eco-abstract-case/run.log tests/cases/b0/abstract/run.tcl > /dev/null \
	  || { tail -n 20 $(BUILD)/eco-abstract-case/run.log; false; }
	grep -q '^abstract case: ok' $(BUILD)/eco-abstract-case/run.log \
	  || { grep 'abstract case' $(BUILD)/eco-abstract-case/run.log; false; }
	grep '^abstract case' $(BUILD)/eco-abstract-case/run.log
