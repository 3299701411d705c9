# ----------------------------------------------------------------------
# tile_settings.tcl    tile settings off the planned utilization
# ----------------------------------------------------------------------

set expected_miss settings

set core_utilization 0.60
