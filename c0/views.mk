# ----------------------------------------------------------------------
# views.mk    hand-off views of the C0 top
# ----------------------------------------------------------------------

# Abstract, Liberty at each corner and parasitics of the routed C0 top,
# made as A0's and B0's top views, on the C0 tile's views
$(eval $(call top_views_rule,dpc_c0))

.PHONY: c0-top-views
c0-top-views: $(call level_views,dpc_c0,dpc)
