# ----------------------------------------------------------------------
# grid.tcl    supply grid figures shared by tile and top
# ----------------------------------------------------------------------

# All figures in um. Both levels source this file, so the tile's M6 straps
# and the top's M7 straps that land on them agree.

# ----------------------------------------------------------------------
# Rails and straps
# ----------------------------------------------------------------------

set grid_rail_width    0.018
set grid_rail_pitch    0.54

set grid_m5_width      0.12
set grid_m5_spacing    0.072
set grid_m5_pitch      5.4
set grid_m5_offset     0.3

# The tile's supply pins are its M6 straps
set grid_m6_width      0.288
set grid_m6_spacing    0.096
set grid_m6_pitch      5.4
set grid_m6_offset     0.513

# ----------------------------------------------------------------------
# Landing of the top's M7 straps on the tile's M6 straps
# ----------------------------------------------------------------------

# The top draws its M7 straps over each tile at these places, counted from
# the tile's west edge, which a mirror about the x axis leaves alone. The
# tile's drop analysis is fed only where they cross its M6 straps, so the
# run along M6 between landings is counted inside the tile. VDD lands at
# offset + k x pitch and VSS half a pitch further on.
set grid_landing_pitch  5.12
set grid_landing_offset 2.56
set grid_m7_width       0.544

# x of each landing of one net between west and east, counted from the
# tile's west edge
proc grid_landings {net west east} {
    set x $::grid_landing_offset
    if {$net eq "VSS"} {
        set x [expr {$x + $::grid_landing_pitch / 2}]
    }
    set places {}
    while {$x <= $east} {
        if {$x >= $west} {
            lappend places [format %.3f $x]
        }
        set x [expr {$x + $::grid_landing_pitch}]
    }
    return $places
}

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
