# ----------------------------------------------------------------------
# picture.tcl    layout picture of a level from its DEF
# ----------------------------------------------------------------------

read_lef $::env(KIT_TECH_LEF)
foreach file [concat $::env(KIT_CELL_LEF) $::env(PICTURE_LEF)] {
    read_lef $file
}
read_def $::env(PICTURE_DEF)

# Cells, wires and pins; fill, the supply straps and the names would
# only hide them at this size
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE_FILE)
