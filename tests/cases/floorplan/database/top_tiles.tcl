# ----------------------------------------------------------------------
# top_tiles.tcl    upper tile left upright, its pins away from the spine
# ----------------------------------------------------------------------

set expected_miss tiles

set inst  [$block findInst u_tile_5]
set west  [[$inst getBBox] xMin]
set south [[$inst getBBox] yMin]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $west $south
$inst setPlacementStatus FIRM
