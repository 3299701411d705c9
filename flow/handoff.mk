# ----------------------------------------------------------------------
# handoff.mk    views of each revision for chip integration
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------

# Abstract, Liberty at each corner and parasitics of a routed top, as for
# the tile. The timing view reads the tile's view of the same corner as
# its macro, so that view is part of the corner's key.
# $(call top_views_rule,LEVEL)
define top_views_rule
$(1)_VIEWS := $(BUILD)/$(1)/views

$(BUILD)/$(1)/views/dpc_%.lib: $(BUILD)/$(1)/finish.odb FORCE
	$$(call keyed,$$($(1)_VIEWS)/$$*.key,$(BUILD)/$(1)/finish.key flow/stages/views.tcl \
	  $$(sort $$(wildcard flow/lib/*.tcl)) $$($(1)_SDC) $$(subst _SS.,_$$*.,$$($(1)_LIB)) \
	  tools/tools.mk tools/hooks.tcl,\
	  $$* $$(LAYOUT_VERSION),\
	  $$(call views,$(1),$$*,$$<))
$(BUILD)/$(1)/views/dpc.lef $(BUILD)/$(1)/views/dpc.spef: $(BUILD)/$(1)/views/dpc_SS.lib ;
endef
$(foreach level,dpc dpc_b0,$(eval $(call top_views_rule,$(level))))

level_views = $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(2)_$(corner).lib) \
              $(BUILD)/$(1)/views/$(2).lef $(BUILD)/$(1)/views/$(2).spef

.PHONY: top-views b0-top-views
top-views: $(call level_views,dpc,dpc)
b0-top-views: $(call level_views,dpc_b0,dpc)

# ----------------------------------------------------------------------
# Hand-off folders
# ----------------------------------------------------------------------

# One folder for each revision and level, build/handoff/REVISION/LEVEL,
# with GDS, netlist, abstract, Liberty at each corner, parasitics and the
# constraints of each mode, and a manifest of them. A level that is not
# defined yet, such as a B0 level before its ECO exists or a level
# without a rule for its views, fails the hand-off rather than leaving
# its folder out.
HANDOFF        := $(BUILD)/handoff
HANDOFF_MODES  := func shift
HANDOFF_LEVELS := dpc_tile dpc dpc_tile_b0 dpc_b0 dpc_tile_c0 dpc_c0 dpc_b1 dpc_tile_b2 dpc_b2 dpc_b3

# The final stage writes the netlist beside its database
$(foreach level,$(HANDOFF_LEVELS),$(BUILD)/$(level)/finish.v): %/finish.v: %/finish.odb ;

handoff_sources = $(if $(and $($(1)_TOP),$($(1)_SDC_MODES),$($(1)_VIEWS)),\
                    $(BUILD)/$(1)/finish.gds $(BUILD)/$(1)/finish.v \
                    $(call level_views,$(1),$($(1)_TOP)) $($(1)_SDC_MODES),\
                    handoff-undefined-$(1))

# Prerequisites are expanded a second time, after every include, since
# the B0, C0, B1 and B2 levels are defined after this file.
# $(call handoff_rule,REVISION,LEVEL,BUILD_LEVEL)
define handoff_rule
$(HANDOFF)/$(1)/$(2)/manifest.txt: $$$$(call handoff_sources,$(3)) flow/handoff.sh FORCE
	@flow/handoff.sh $$(@D) $$($(3)_TOP) '$(HANDOFF_MODES)' $$(filter-out flow/handoff.sh FORCE,$$^)

HANDOFF_MANIFESTS += $(HANDOFF)/$(1)/$(2)/manifest.txt
endef
$(eval $(call handoff_rule,a0,dpc_tile,dpc_tile))
$(eval $(call handoff_rule,a0,dpc,dpc))
$(eval $(call handoff_rule,b0,dpc_tile,dpc_tile_b0))
$(eval $(call handoff_rule,b0,dpc,dpc_b0))
$(eval $(call handoff_rule,c0,dpc_tile,dpc_tile_c0))
$(eval $(call handoff_rule,c0,dpc,dpc_c0))
$(eval $(call handoff_rule,b1,dpc_tile,dpc_tile_b0))
$(eval $(call handoff_rule,b1,dpc,dpc_b1))
$(eval $(call handoff_rule,b2,dpc_tile,dpc_tile_b2))
$(eval $(call handoff_rule,b2,dpc,dpc_b2))
$(eval $(call handoff_rule,b3,dpc_tile,dpc_tile_b2))
$(eval $(call handoff_rule,b3,dpc,dpc_b3))

handoff-undefined-%:
	@echo "handoff: level $* has no top, no constraints by mode or no views"
	@false

.PHONY: handoff
handoff: $(HANDOFF_MANIFESTS)

# ----------------------------------------------------------------------
# Shipped revisions unchanged
# ----------------------------------------------------------------------

# Every revision must build byte for byte as its release manifest gives.
# Each manifest of this build is compared line by line with the one that
# release 1.5 committed, and each tile's also with release 1.4's, since
# the tiles have not changed since. No view carries a write date, so no
# line is left out: the GDS time fields are zero and the parasitics'
# *DATE is empty.
HANDOFF_RELEASE       := runs/manifests/release-1.5
HANDOFF_SHIPPED       := a0 b0 c0 b1 b2 b3
HANDOFF_TILE_RELEASE  := runs/manifests/release-1.4

# $(call handoff_same,RELEASED,BUILT)
handoff_same = { test -s $(1) && test -s $(2) && cmp -s $(1) $(2) && echo "same   $(2)"; } \
  || { echo "DIFFERS $(2) from $(1)"; diff $(1) $(2) | head -n 6; false; }

.PHONY: handoff-unchanged handoff-unchanged-case
handoff-unchanged:
	@failed=0; \
	for revision in $(HANDOFF_SHIPPED); do \
	  for level in dpc_tile dpc; do \
	    $(call handoff_same,$(HANDOFF_RELEASE)/$${revision}_$$level.txt,$(HANDOFF)/$$revision/$$level/manifest.txt) \
	      || failed=$$((failed+1)); \
	  done; \
	  $(call handoff_same,$(HANDOFF_TILE_RELEASE)/$${revision}_dpc_tile.txt,$(HANDOFF)/$$revision/dpc_tile/manifest.txt) \
	    || failed=$$((failed+1)); \
	done; \
	echo "$(words $(HANDOFF_SHIPPED)) revisions against $(HANDOFF_RELEASE), tiles also against $(HANDOFF_TILE_RELEASE), $$failed manifests differ"; \
	test $$failed -eq 0

# Bad case: B2's top manifest with one hash changed must differ
handoff-unchanged-case:
	@mkdir -p $(HANDOFF)/cases
	sed '0,/dpc.gds/s/\(dpc.gds  *[0-9]*  *\)./\10/' $(HANDOFF)/b2/dpc/manifest.txt > $(HANDOFF)/cases/b2_dpc.txt
	! cmp -s $(HANDOFF)/cases/b2_dpc.txt $(HANDOFF)/b2/dpc/manifest.txt
	@if $(call handoff_same,$(HANDOFF_RELEASE)/b2_dpc.txt,$(HANDOFF)/cases/b2_dpc.txt); then \
	  echo "a manifest with a changed hash was taken as unchanged"; exit 1; \
	fi
	@echo "the changed manifest differs, as it must"
