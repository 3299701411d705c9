# ----------------------------------------------------------------------
# tile_aspect.tcl    C0 tile settings with a square core
# ----------------------------------------------------------------------

set expected_miss settings

set core_aspect 1.0
