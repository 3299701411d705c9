# ----------------------------------------------------------------------
# top_tile_moved.tcl    tile 5 moved by one micron along its row
# ----------------------------------------------------------------------

set expected_miss tiles

set tile [$block findInst u_tile_5]
if {$tile eq "NULL"} {
    error "no tile u_tile_5"
}
# A fixed or firm instance keeps its origin, so the tile is released
# for the move and then held again
set status [$tile getPlacementStatus]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + $dbu}] $y
$tile setPlacementStatus $status
puts "case: u_tile_5 moved from ($x $y) to ([expr {$x + $dbu}] $y)"
