# ----------------------------------------------------------------------
# b3.mk    revision B3, the NaN flag in metal only on B2's top
# ----------------------------------------------------------------------

# B3 adds ERROR[4] NAN to B2's routed top by rewiring spare cells of the
# spine. The RTL, model and bench changes are patches on B1's patched
# copies, applied to copies in build/b3/src. The tiles are B2's.

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

B3_SRC     := $(BUILD)/b3/src
B3_PATCHES := eco/b3/rtl.patch $(wildcard eco/b3/model.patch eco/b3/bench.patch)
B3_RTL     := $(addprefix $(B3_SRC)/,$(dpc_RTL))
B3_COPIES  := $(B3_RTL) $(B3_SRC)/model/dpc_model_pkg.sv $(B3_SRC)/tb/dpc_tb.sv $(B3_SRC)/tb/dpc_tb_tests.svh

$(B3_COPIES) &: $(B1_COPIES) $(B3_PATCHES)
	rm -rf $(B3_SRC) && mkdir -p $(B3_SRC)
	cp -r $(B1_SRC)/rtl $(B1_SRC)/model $(B1_SRC)/tb $(B3_SRC)/
	for patch in $(B3_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -p1 -d $(B3_SRC) < $$patch || exit 1; \
	done

.PHONY: b3-sources
b3-sources: $(B3_COPIES)

# ----------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------

# Synthesis of the patched RTL on the B2 tile's views is the reference
# of the equivalence proof. The layout is never synthesized again.
dpc_b3_BLOCK     := dpc
dpc_b3_TOP       := $(dpc_TOP)
dpc_b3_RTL       := $(B3_RTL)
dpc_b3_MACROS    := $(dpc_MACROS)
dpc_b3_LEF       := $(dpc_b2_LEF)
dpc_b3_LIB       := $(dpc_b2_LIB)
dpc_b3_GDS       := $(dpc_b2_GDS)
dpc_b3_SDC       := $(dpc_b2_SDC)
dpc_b3_SYNTH_SDC := $(dpc_b2_SDC)
dpc_b3_SDC_MODES := $(dpc_b2_SDC_MODES)
dpc_b3_DONT_USE  := $(dpc_DONT_USE)
dpc_b3_DEPENDS   := $(dpc_b3_LIB)
dpc_b3_DESIGN    := designs/dpc_b3.json

$(BUILD)/dpc_b3/synth.v: | b2-tile-views

# ----------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------

# B3's metal must fit the B2 base that its mapping was written for, so
# the rebuilt B2 top's GDS and netlist are held to that base's manifest
# before anything is mapped
B3_START_MANIFEST := runs/manifests/release-1.5/b2_dpc.txt

$(BUILD)/dpc_b3/start.pass: $(BUILD)/dpc_b2/finish.gds $(BUILD)/dpc_b2/finish.v $(B3_START_MANIFEST) eco/b3/start.sh
	mkdir -p $(@D)
	eco/b3/start.sh $(B3_START_MANIFEST) dpc.gds=$(BUILD)/dpc_b2/finish.gds dpc.v=$(BUILD)/dpc_b2/finish.v
	touch $@

# Bad case: a copy of B2's GDS with one cell moved by one site
B3_START_CASES := $(BUILD)/checks_b3/start

.PHONY: check-start-b3-case
check-start-b3-case: $(BUILD)/dpc_b2/finish.gds $(BUILD)/dpc_b2/finish.v
	mkdir -p $(B3_START_CASES)
	$(PYTHON_EXE) tests/cases/b3/start/cell_moved.py $(BUILD)/dpc_b2/finish.gds $(B3_START_CASES)/cell_moved.gds
	if eco/b3/start.sh $(B3_START_MANIFEST) dpc.gds=$(B3_START_CASES)/cell_moved.gds dpc.v=$(BUILD)/dpc_b2/finish.v \
	     > $(B3_START_CASES)/cell_moved.log 2>&1; then \
	  cat $(B3_START_CASES)/cell_moved.log; echo "start check passed a B2 copy with one cell moved"; exit 1; \
	fi
	grep -q 'refused' $(B3_START_CASES)/cell_moved.log
	cat $(B3_START_CASES)/cell_moved.log

# ----------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------

# The spares of B2's top taken by name and rewired, the changed nets
# routed with every other wire held, then B2's finish stage
$(BUILD)/dpc_b3/finish.odb: $(BUILD)/dpc_b2/finish.odb $(BUILD)/dpc_b3/start.pass $(dpc_b3_SDC_MODES) FORCE | b2-tile-views
	$(call keyed,$(BUILD)/dpc_b3/finish.key,$(BUILD)/dpc_b2/finish.key $(BUILD)/dpc_b3/start.pass eco/b3/eco.tcl \
	  eco/b3/mapping.tcl eco/b2/route.tcl eco/b2/splice.py eco/b2/finish.tcl $(sort $(wildcard flow/lib/*.tcl)) \
	  flow/dpc/setup.tcl $(dpc_b3_SDC_MODES) $(dpc_b3_LEF) $(dpc_b3_LIB) tools/tools.mk tools/b2.mk tools/hooks.tcl,\
	  $(dpc_b3_TOP) $(dpc_b3_MACROS) $(LAYOUT_VERSION),\
	  echo "metal-only eco of dpc_b3" && { $(call b2_session,dpc_b3,$(BUILD)/dpc_b2/finish.def,eco/b3/eco.tcl,eco); } && \
	  $(call b2_finish,dpc_b3) && cp $(BUILD)/dpc_b2/scan_chains.txt $(BUILD)/dpc_b3/scan_chains.txt)
$(BUILD)/dpc_b3/finish.def $(BUILD)/dpc_b3/scan_chains.txt $(BUILD)/dpc_b3/eco.changes: $(BUILD)/dpc_b3/finish.odb ;
$(BUILD)/dpc_b3/finish.gds: | $(BUILD)/dpc_tile_b2/finish.gds

$(eval $(call top_views_rule,dpc_b3))

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

# The patched sources and their synthesis are what B3's sign-off run
# reads as its design and reference, so the level's build makes them
.PHONY: b3 b3-top b3-top-views
b3: b3-top b3-top-views
b3-top: $(BUILD)/dpc_b3/finish.gds $(BUILD)/dpc_b3/synth.v $(B3_COPIES)
b3-top-views: $(call level_views,dpc_b3,dpc)

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

# Layout picture of B3's top with the spares it uses and its wires
# marked, for the documents
$(BUILD)/dpc_b3/change.png: $(BUILD)/dpc_b3/finish.def $(BUILD)/dpc_b3/eco.changes eco/b3/picture.tcl
	PICTURE_LEF='$(dpc_b3_LEF)' PICTURE_DEF=$< PICTURE_CHANGES=$(BUILD)/dpc_b3/eco.changes PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  PICTURE_FILE=$@ PICTURE_MARGIN=1.0 PICTURE_WIRE=0.25 PICTURE_AREA='55 80 240 120' QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash eco/b3/picture.tcl > $(BUILD)/dpc_b3/change.log 2>&1 \
	  || { tail -n 20 $(BUILD)/dpc_b3/change.log; false; }
	test $$(stat -c %s $@) -lt $(PICTURE_LIMIT) || { echo "$@ is over $(PICTURE_LIMIT) bytes"; rm $@; false; }

.PHONY: b3-picture
b3-picture: doc/dpc_b3.png
doc/dpc_b3.png: $(BUILD)/dpc_b3/change.png
	cp $< $@

# ----------------------------------------------------------------------
# Tapped nets
# ----------------------------------------------------------------------

# Load, transition at SS and the load that each tapped net could still
# take within 90 ps, in B2 before the change and in B3 after it, both
# on the layout's own extraction
B3_TAPPED_NETS := net7922 net7923 net7925 net7924 net3241 net7887 net7920 net5972 _10055_ _10074_ \
                  _09999_ _10000_ _09948_ _09844_ _09858_ _09881_ \
                  spare_s06_flop_1_scan spare_s07_flop_1_scan spare_s08_flop_1_scan

# $(call b3_tapped,LEVEL,REPORT)
b3_tapped = TAPPED_LIB='$(dpc_b3_LIB)' TAPPED_NETLIST=$(BUILD)/$(1)/finish.v TAPPED_SPEF=$(BUILD)/$(1)/finish.spef \
  TAPPED_SDC=$(dpc_b3_SDC) TAPPED_NETS='$(B3_TAPPED_NETS)' TAPPED_REPORT=$(2) \
  sta -exit -no_splash eco/b3/tapped.tcl > $(2).log 2>&1 || { tail -n 20 $(2).log; false; }

.PHONY: b3-tapped
b3-tapped: $(BUILD)/dpc_b3/finish.odb $(BUILD)/dpc_b2/finish.odb
	$(call b3_tapped,dpc_b2,$(BUILD)/dpc_b3/tapped.b2.txt)
	$(call b3_tapped,dpc_b3,$(BUILD)/dpc_b3/tapped.b3.txt)
	paste $(BUILD)/dpc_b3/tapped.b2.txt $(BUILD)/dpc_b3/tapped.b3.txt | \
	  awk 'NR == 1 { printf "%-22s %7s %7s %8s %7s %7s\n", "net", "B2 fF", "B2 ps", "bound fF", "B3 fF", "B3 ps"; next } \
	       { printf "%-22s %7s %7s %8s %7s %7s\n", $$1, $$4, $$5, $$6, $$10, $$11 }'
