# ----------------------------------------------------------------------
# floorplan.tcl    tile outline, memories, pins, taps and grid
# ----------------------------------------------------------------------

# Drawn for a tile of the lower row, whose spine edge is north. Tiles of
# the upper row are this block mirrored about the x axis.

set block    [ord::get_db_block]
set database [ord::get_db]
set micron   [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::micron}
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Cell area as it will stand after the scan swap, with an allowance for
# taps: two ends and one tap every tap_distance in each row.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [$master getName] -> suffix]} {
        set twin [$database findMaster SDFH$suffix]
        set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}

set tap        [$database findMaster $tap_cell]
set site       [$tap getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set tap_area   [expr {[microns [$tap getWidth]] * $row_height}]

set free_area  [expr {$cell_area / $core_utilization}]
set core_area  [expr {$free_area + $macro_area}]
set width      [expr {sqrt($core_area * $core_aspect)}]
set height     [expr {$width / $core_aspect}]
set taps       [expr {($height / $row_height) * ($width / $tap_distance + 2)}]
set core_area  [expr {($cell_area + $taps * $tap_area) / $core_utilization + $macro_area}]
set width      [expr {ceil(sqrt($core_area * $core_aspect) / $site_width) * $site_width}]
set height     [expr {ceil($width / $core_aspect / $row_height) * $row_height}]

set die_width  [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
          $cell_area $macro_area $width $height]

initialize_floorplan \
    -site      [$site getName] \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

set core_west  $core_margin
set core_east  [expr {$core_margin + $width}]
set core_south $core_margin
set core_north [expr {$core_margin + $height}]
set core_mid   [expr {$core_margin + $width / 2}]

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

# Each column has a B memory and a partial-sum memory; one scale memory
# serves all columns. Memories' pins are on one side edge (R0: west), so
# a memory on the west side is mirrored to face the centre.
proc memories {name} {
    lsort -dictionary [lmap inst [$::block getInsts] {
        expr {[[$inst getMaster] getName] eq $name ? [$inst getName] : [continue]}
    }]
}
set b_memories       [memories fakeram_256x64]
set partial_memories [memories fakeram7_128x64]
set scale_memories   [memories fakeram7_256x32]
set columns          [llength $b_memories]
if {$columns < 1 || $columns > 3 || [llength $partial_memories] != $columns || [llength $scale_memories] != 1} {
    fail "floorplan: no arrangement for $columns B, [llength $partial_memories] partial-sum\
          and [llength $scale_memories] scale memories"
}

proc size {name} {
    set master [[$::block findInst $name] getMaster]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

proc on_grid {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# A memory's pins lie on M4, every sixth M4 track, and the router reaches
# none of them off the tracks. The macro therefore moves by whole rows,
# nearest first and within the core, until its pins stand on the tracks.
proc pins_on_tracks {inst} {
    set layer  [[$::block getTech] findLayer M4]
    lassign [[$::block findTrackGrid $layer] getGridPatternY 0] origin count step
    foreach term [$inst getITerms] {
        if {[$term getSigType] ne "SIGNAL"} continue
        set box [$term getBBox]
        return [expr {([$box yCenter] - $origin) % $step == 0}]
    }
    return 1
}

proc put_macro {name x y orientation} {
    set x    [on_grid $x $::core_west $::site_width]
    set y    [on_grid $y $::core_south $::row_height]
    set inst [$::block findInst $name]
    set high [expr {$::core_north - [microns [[$inst getMaster] getHeight]]}]
    foreach rows {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
        set moved [expr {$y + $rows * $::row_height}]
        if {$moved < $::core_south - 1e-6 || $moved > $high + 1e-6} continue
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $x $moved] -orientation $orientation -exact
        if {[pins_on_tracks $inst]} break
    }
    if {![pins_on_tracks $inst]} {
        fail "floorplan: no row puts the pins of $name on the M4 tracks"
    }
    $inst setPlacementStatus FIRM
}

# Side stacks: B against the side edge macro_top_gap below the north edge,
# level with the multipliers, and the partial sums macro_stack_gap below
# it, level with the accumulators. Column 0 is west, column 1 east. Where
# the core is too low for both gaps they shrink alike, down to nothing.
# Where it is too low even then, a single column's partial-sum memory
# stands against the free east edge at the south.
foreach column {0 1} side {west east} orientation {MY R0} {
    if {$column >= min($columns, 2)} break
    set b_memory [lindex $b_memories $column]
    set p_memory [lindex $partial_memories $column]
    lassign [size $b_memory] b_width b_height
    lassign [size $p_memory] p_width p_height
    set room  [expr {$height - $b_height - $p_height}]
    set share [expr {min(1.0, max(0.0, $room / ($macro_top_gap + $macro_stack_gap)))}]
    set x     [expr {$side eq "west" ? $core_west : $core_east - $b_width}]
    set b_y   [expr {$core_north - $share * $macro_top_gap - $b_height}]
    put_macro $b_memory $x $b_y $orientation
    if {$room >= 0} {
        put_macro $p_memory $x [expr {$b_y - $share * $macro_stack_gap - $p_height}] $orientation
    } elseif {$columns == 1} {
        put_macro $p_memory [expr {$core_east - $p_width}] $core_south R0
    } else {
        fail "floorplan: the $side stack needs [expr {$b_height + $p_height}] um, the core is $height um high"
    }
}

# The scale memory at the middle of the south edge. A third column puts
# its two memories on the south edge instead, facing each other across
# the middle column's logic, and the scale memory just east of them with
# its pins east. Every pin side keeps macro_pin_front of open core in
# front of it, which the side stacks' partial-sum memories share.
set scale [lindex $scale_memories 0]
lassign [size $scale] s_width s_height
if {$columns == 3} {
    set b_memory [lindex $b_memories 2]
    set p_memory [lindex $partial_memories 2]
    lassign [size $b_memory] b_width b_height
    lassign [size $p_memory] p_width p_height
    set b_x [expr {$core_west + $p_width + $macro_pin_front}]
    set p_x [expr {$b_x + $b_width + $macro_pin_front}]
    set s_x [expr {$p_x + $p_width + $macro_halo / 2}]
    set room [expr {$core_east - $p_width - ($s_x + $s_width)}]
    if {$room < $macro_pin_front} {
        fail "floorplan: the south row leaves [format %.2f $room] um before the east stack, needs $macro_pin_front"
    }
    put_macro $b_memory $b_x $core_south MY
    put_macro $p_memory $p_x $core_south R0
    put_macro $scale    $s_x $core_south MY
} else {
    put_macro $scale [expr {$core_mid - $s_width / 2}] $core_south R0
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Every pin is on the north edge on M5, at pin_pitch on the M5 tracks.
# Beat inputs stand in the middle over the input registers, with the
# clock, reset and scan enable at their centre; load inputs lie west of
# them and the results, a narrow group, east. Each chain's scan pins sit
# over the strip of flops that the chain runs through.
proc port_bits {pattern} {
    lsort -dictionary [lmap term [$::block getBTerms] {
        expr {[string match $pattern [$term getName]] ? [$term getName] : [continue]}
    }]
}

# The router must enter each pin through a via inside it. Metal of the
# pin's net that sticks out of the pin's inner end reaches the abstract
# as a short obstruction against the pin, which the top cannot route
# around. The inner end therefore stands half an M4 pitch below an M4
# track, so that a via from the lowest track in the pin keeps its M5
# inside. A pin is at least pin_length long.
lassign [[$block findTrackGrid [[$block getTech] findLayer M4]] getGridPatternY 0] m4_origin m4_count m4_step
set m4_step   [microns $m4_step]
set pin_inner [on_grid [expr {$die_height - $pin_length}] [expr {[microns $m4_origin] - $m4_step / 2}] $m4_step]

proc place_pin_row {ports west} {
    set track  [microns [[[$::block getTech] findLayer $::pin_layer] getPitch]]
    set length [expr {$::die_height - $::pin_inner}]
    set y      [expr {$::die_height - $length / 2}]
    set x      [on_grid $west 0 $track]
    foreach port $ports {
        place_pin -pin_name $port -layer $::pin_layer -location [list [expr {$x + $track / 4}] $y] \
            -pin_size [list [expr {$track / 2}] $length]
        set x [expr {$x + $::pin_pitch}]
    }
    return $x
}

set beat_bits   [concat [port_bits beat_*] [port_bits chunk_*]]
set half        [expr {[llength $beat_bits] / 2}]
set beat_group  [concat [lrange $beat_bits 0 [expr {$half - 1}]] clk rst_n scan_en \
                        [lrange $beat_bits $half end]]
set load_group  [port_bits load_*]
set result_group [port_bits result_*]

set beat_west   [expr {$core_mid - [llength $beat_group] * $pin_pitch / 2}]
set load_west   [expr {$beat_west - [llength $load_group] * $pin_pitch - 1.0}]
place_pin_row $load_group $load_west
set beat_east   [place_pin_row $beat_group $beat_west]
place_pin_row $result_group [expr {$beat_east + 1.0}]

set chains [llength [port_bits scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
    set middle [expr {$core_west + ($chain + 0.5) * $width / $chains}]
    if {$middle > $load_west - 2.0 && $middle < $beat_east + [llength $result_group] * $pin_pitch + 2.0} {
        set middle [expr {$middle < $core_mid ? $load_west - 2.0 : $beat_east + [llength $result_group] * $pin_pitch + 2.0}]
    }
    place_pin_row [list scan_in\[$chain\] scan_out\[$chain\]] $middle
}

# An M5 blockage one wire wide runs one spacing below the pins' ends and
# a micron past the outer pins, so that no wire enters a pin from below.
# A wider blockage would need the wide-metal spacing from the pins.
set keepout_west $die_width
set keepout_east 0.0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        set keepout_west [expr {min($keepout_west, [microns [[$pin getBBox] xMin]] - 1.0)}]
        set keepout_east [expr {max($keepout_east, [microns [[$pin getBBox] xMax]] + 1.0)}]
    }
}
set m5          [[$block getTech] findLayer $pin_layer]
set keepout_top [expr {$pin_inner - [microns [$m5 getSpacing]]}]
odb::dbObstruction_create $block $m5 \
    [expr {round(max(0.0, $keepout_west) * $micron)}] \
    [expr {round(($keepout_top - [microns [$m5 getWidth]]) * $micron)}] \
    [expr {round(min($die_width, $keepout_east) * $micron)}] \
    [expr {round($keepout_top * $micron)}]

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell \
    -distance        $tap_distance \
    -tapcell_master  $tap_cell \
    -endcap_master   $tap_cell \
    -halo_width_x    $macro_halo \
    -halo_width_y    $macro_halo

# ----------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------

# M1 and M2 rails, vertical M5 straps that also reach the memories' M4
# straps, and horizontal M6 straps that are the tile's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -pitch $grid_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -pitch $grid_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing \
    -pitch $grid_m5_pitch -offset $grid_m5_offset
add_pdn_stripe -grid core -layer M6 -width $grid_m6_width -spacing $grid_m6_spacing \
    -pitch $grid_m6_pitch -offset $grid_m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name memories -voltage_domains CORE -macro -default \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

global_connect
pdngen
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------
# Supply vias beside memory pins
# ----------------------------------------------------------------------

# A memory's M4 supply rails stop 24 nm short of its pin edge, level with
# some of its signal pins. Where an M5 strap crosses a rail's end, the
# grid's via comes closer to the wire that the router brings to the pin
# than the M4 end-to-end spacing allows (M4.S.2), and the router's own
# check does not see it. Such vias are taken out; the straps further in
# still feed the rail.
set memories {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins [lmap term [$inst getITerms] {
        expr {[$term getSigType] eq "SIGNAL" ? [$term getBBox] : [continue]}
    }]
    lappend memories [list [[$inst getBBox] getBox] $pins]
}

set pin_space [expr {round($memory_via_space * $micron)}]
set removed   0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set metal {}
            foreach part [$box getViaBoxes] {
                if {[[$part getTechLayer] getName] eq "M4"} {
                    set metal [$part getBox]
                }
            }
            if {$metal eq ""} continue
            foreach memory $memories {
                lassign $memory outline pins
                if {![$outline contains $metal]} continue
                foreach pin $pins {
                    set gap [expr {max([$pin xMin] - [$metal xMax], [$metal xMin] - [$pin xMax])}]
                    if {$gap < $pin_space && [$pin yMin] < [$metal yMax] && [$metal yMin] < [$pin yMax]} {
                        odb::dbSBox_destroy $box
                        incr removed
                        break
                    }
                }
                break
            }
        }
    }
}
puts "floorplan: $removed supply vias taken out beside memory pins"

# ----------------------------------------------------------------------
# Landing points
# ----------------------------------------------------------------------

# Feed points of the drop analysis: where the top's M7 straps cross the
# tile's M6 straps, one point on each strap of the net at each landing.
set landings [open $flow_dir/landings.toml w]
puts $landings {[power]}
foreach net {VDD VSS} {
    set ys {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
                lappend ys [format %.3f [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            }
        }
    }
    set points {}
    foreach x [grid_landings $net $core_west $core_east] {
        foreach y [lsort -unique -real $ys] {
            lappend points "\[\"M6\", $x, $y\]"
        }
    }
    puts $landings "sources.$net = \[[join $points {, }]\]"
}
close $landings
