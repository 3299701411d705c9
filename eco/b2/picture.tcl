# ----------------------------------------------------------------------
# picture.tcl    layout picture with the spare clusters marked
# ----------------------------------------------------------------------

read_lef $::env(KIT_TECH_LEF)
foreach file [concat $::env(KIT_CELL_LEF) $::env(PICTURE_LEF)] {
    read_lef $file
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Each cluster's outline, its scan-link repeaters aside
set boxes [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_([st]\d+)_([a-z0-9]+)_} [$inst getName] - cluster kind] || $kind eq "link"} continue
    set box [$inst getBBox]
    if {![dict exists $boxes $cluster]} {
        dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $boxes $cluster] x0 y0 x1 y1
    dict set boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                  [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
if {![dict size $boxes]} {
    error "picture: no spare cluster in $::env(PICTURE_DEF)"
}

# The marks are drawn as wire of a net of their own on the top layer,
# which carries only supply straps, hidden here
set margin [expr {round([$block getDbUnitsPerMicron] * $::env(PICTURE_MARGIN))}]
set marks  [odb::dbSWire_create [odb::dbNet_create $block cluster_marks] ROUTED]
set layer  [[ord::get_db_tech] findLayer M9]
dict for {cluster box} $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbSBox_create $marks $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
        [expr {$x1 + $margin}] [expr {$y1 + $margin}] NONE
}
puts "picture: [dict size $boxes] clusters marked"

save_image -width $::env(PICTURE_WIDTH) \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE_FILE)
