# ----------------------------------------------------------------------
# dpc.mk    sources, views and targets of the cluster top
# ----------------------------------------------------------------------

dpc_TOP    := dpc
dpc_RTL    := rtl/dpc_pkg.sv rtl/lib/dpc_reset_sync.sv rtl/lib/dpc_sync_2ff.sv rtl/lib/dpc_clock_gate.sv \
              $(sort $(wildcard rtl/spine/*.sv)) rtl/dpc.sv
dpc_MACROS := dpc_tile
dpc_DESIGN := design.json

# ----------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------

# The tiles are black boxes here, read as the routed tile's abstract and
# its timing view at each corner. Views in another folder can be named
# in dpc_TILE_VIEWS, and are then read as they stand, never rebuilt.
dpc_TILE_VIEWS ?= $(BUILD)/dpc_tile/views
dpc_LEF        := $(abspath $(dpc_TILE_VIEWS)/dpc_tile.lef)
dpc_LIB        := $(dpc_TILE_VIEWS)/dpc_tile_SS.lib
dpc_DEPENDS    := $(dpc_LEF) $(dpc_LIB)

# The routed tile's layout, netlist and parasitics, for the top's GDS and
# for flat timing. The stream reads LEF and GDS by full path, because the
# DEF reader takes a relative one from the DEF's folder.
dpc_TILE_LAYOUT ?= $(BUILD)/dpc_tile
dpc_GDS         := $(abspath $(dpc_TILE_LAYOUT)/finish.gds)

ifeq ($(dpc_TILE_VIEWS),$(BUILD)/dpc_tile/views)
$(BUILD)/dpc/synth.v: | tile-views
$(BUILD)/dpc/finish.gds: | tile-gds
endif

# ----------------------------------------------------------------------
# Synthesis and layout settings
# ----------------------------------------------------------------------

# Constraints by mode; synthesis and layout time the functional mode
dpc_SDC       := constraints/dpc.func.sdc
dpc_SYNTH_SDC := constraints/dpc.func.sdc
dpc_SDC_MODES := constraints/dpc.func.sdc constraints/dpc.shift.sdc

# As in the tile, every register maps to DFFHQN and takes its scan twin
# after the floorplan. The reset synchronizers keep their asynchronous
# clear and stay off the chains, so DFFASRHQN stays free.
dpc_DONT_USE := DFFHQx4* DFFLQ* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*

# Repeaters on the long spine nets and setup repair after placement
dpc_EXTRA_place := flow/dpc/place.tcl

# Equivalence: scan outputs are new in the layout, and the enable is off
dpc_PROVE_REMOVE := scan_out
dpc_PROVE_HOLD   := scan_en=0

# ----------------------------------------------------------------------
# Early sign-off of the synthesized netlist
# ----------------------------------------------------------------------

# The configuration reads the bump sites that the floorplan writes, so
# the floorplan comes first.
$(BUILD)/dpc/early_synth.pass: $(BUILD)/dpc/synth.v $(BUILD)/dpc/floorplan.odb FORCE
	$(call keyed,$(BUILD)/dpc/early_synth.key,$(BUILD)/dpc/synth.key signoff/dpc.toml signoff/dpc.limits.toml \
	  $(dpc_DESIGN) $(dpc_SDC_MODES) $(dpc_DEPENDS),,\
	  { signoff run signoff/dpc.toml --early $< > $(BUILD)/dpc/early_synth.log 2>&1 || true;\
	    tail -n 3 $(BUILD)/dpc/early_synth.log; tail -n 1 $(BUILD)/dpc/early_synth.log | grep -q 'SIGNOFF PARTIAL'; } && touch $@)

# ----------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------

include flow/checks/checks.mk

# Flat timing of the routed top with every tile's routed netlist and
# parasitics, in each mode at SS and FF; any negative slack fails
dpc_FLAT_ENV  = CHECK_NETLIST=$(BUILD)/dpc/finish.v CHECK_SPEF=$(BUILD)/dpc/finish.spef \
                CHECK_TILE_NETLIST=$(dpc_TILE_LAYOUT)/finish.v CHECK_TILE_SPEF=$(dpc_TILE_LAYOUT)/finish.spef \
                CHECK_LIB='$(dpc_tile_LIB)'

.PHONY: check-top-flat check-top-flat-case
check-top-flat: $(BUILD)/dpc/flat_timing.pass
$(BUILD)/dpc/flat_timing.pass: $(BUILD)/dpc/finish.odb flow/checks/flat_timing.tcl $(dpc_SDC_MODES)
	@failed=0; \
	for sdc in $(dpc_SDC_MODES); do \
	  mode=$$(basename $$sdc .sdc); mode=$${mode#dpc.}; log=$(BUILD)/dpc/flat_timing.$$mode.log; \
	  $(dpc_FLAT_ENV) CHECK_MODE=$$mode CHECK_SDC=$$sdc CHECK_REPORTS=$(BUILD)/dpc/reports \
	    $(call layout_check,flow/checks/flat_timing.tcl,$$log) || failed=1; \
	  grep -E '^(pass|miss) ' $$log || { tail -n 20 $$log; failed=1; }; \
	done; \
	[ $$failed -eq 0 ]
	touch $@

# Bad input: the functional constraints with clk cut to 700 ps, on which
# the check must fail setup at SS
check-top-flat-case: $(BUILD)/dpc/finish.odb flow/checks/flat_timing.tcl
	@mkdir -p $(BUILD)/dpc/flat_case
	sed 's/-period 1111 /-period 700 /' constraints/dpc.func.sdc > $(BUILD)/dpc/flat_case/dpc.func.sdc
	grep -q -- '-period 700 ' $(BUILD)/dpc/flat_case/dpc.func.sdc
	@log=$(BUILD)/dpc/flat_case/flat_timing.log; \
	$(dpc_FLAT_ENV) CHECK_MODE=func CHECK_SDC=$(BUILD)/dpc/flat_case/dpc.func.sdc CHECK_REPORTS=$(BUILD)/dpc/flat_case \
	  $(call layout_check,flow/checks/flat_timing.tcl,$$log) && status=0 || status=$$?; \
	grep -E '^miss ' $$log; \
	if [ $$status -ne 0 ] && grep -q '^miss  func SS setup' $$log; then \
	  echo "case clock_cut: fails on func SS setup as it must"; \
	else \
	  echo "case clock_cut: not caught (exit $$status)"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: top ci-top top-gds top-picture
top: $(BUILD)/dpc/finish.gds
top-gds: $(BUILD)/dpc/finish.gds

# Layout picture of the routed top for the documents
top-picture: doc/dpc.png
doc/dpc.png: $(BUILD)/dpc/finish.png
	cp $< $@

# Synthesis, floorplan and placement of the top on the routed tile's
# views, held to its floorplan and scan targets and to the early
# sign-off checks on the netlist and on the placement
CI_TARGETS += ci-top
ci-top: $(BUILD)/dpc/place.def $(BUILD)/dpc/floorplan.pass $(BUILD)/dpc/early_synth.pass $(BUILD)/dpc/early.pass
