# ----------------------------------------------------------------------
# top_cluster_removed.tcl    the spine cluster that cells rely on most, removed
# ----------------------------------------------------------------------

set expected_miss reach

source [file dirname [info script]]/tile_cluster_removed.tcl
