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
