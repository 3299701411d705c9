# ----------------------------------------------------------------------
# picture.tcl    B3 picture with the change's spares and wires
# ----------------------------------------------------------------------

read_lef $::env(KIT_TECH_LEF)
foreach file [concat $::env(KIT_CELL_LEF) $::env(PICTURE_LEF)] {
    read_lef $file
}
read_def $::env(PICTURE_DEF)
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Spares and nets of the change, from the ECO's list
set spares {}
set nets   {}
set file [open $::env(PICTURE_CHANGES)]
foreach line [split [read $file] \n] {
    switch -- [lindex $line 0] {
        spare   { lappend spares [lindex $line 1] }
        net     { lappend nets [lindex $line 1] }
    }
}
close $file
if {![llength $spares]} {
    error "picture: no spare in $::env(PICTURE_CHANGES)"
}

# The marks are drawn as wire of a net of their own on the top layer,
# which carries only supply straps, hidden here with every other net. A spare gets a box and
# each new net its wires, widened to show at this scale. The picture
# shows the stretch of the spine that the change spans.
set marks_net [odb::dbNet_create $block change_marks]
$marks_net setSigType ANALOG
set marks  [odb::dbSWire_create $marks_net ROUTED]
set layer  [[ord::get_db_tech] findLayer M9]
set margin [expr {round($micron * $::env(PICTURE_MARGIN))}]
set width  [expr {round($micron * $::env(PICTURE_WIRE))}]
foreach name $spares {
    set box [[$block findInst $name] getBBox]
    odb::dbSBox_create $marks $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] NONE
}
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set drawn 0
foreach name [lsort -unique $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} continue
            odb::dbSBox_create $marks $layer [expr {[$shape xMin] - $width}] [expr {[$shape yMin] - $width}] \
                [expr {[$shape xMax] + $width}] [expr {[$shape yMax] + $width}] NONE
            incr drawn
        }
    }
}
puts "picture: [llength $spares] spares and $drawn wire pieces marked"

save_image -width $::env(PICTURE_WIDTH) -area $::env(PICTURE_AREA) \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE_FILE)
