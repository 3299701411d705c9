# ----------------------------------------------------------------------
# floorplan.tcl    cluster outline, tiles, spine strip, ports and grid
# ----------------------------------------------------------------------

# Tiles 0 to 3 stand upright in the lower row with their spine edge
# north; tiles 4 to 7 are mirrored about the x axis above the spine, so
# that tile t and tile t+4 face each other across it.

set block    [ord::get_db_block]
set database [ord::get_db]
set tech     [$database getTech]
set micron   [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::micron}
}

proc on_grid {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

# ----------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------

set tiles [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
if {$tiles ne {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}} {
    fail "floorplan: expected u_tile_0 to u_tile_7, found $tiles"
}
set row_size [expr {[llength $tiles] / 2}]

set tile_master [[$block findInst u_tile_0] getMaster]
set tile_width  [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]

set site       [[$database findMaster $tap_cell] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# ----------------------------------------------------------------------
# Spine strip
# ----------------------------------------------------------------------

# The strip is as high as the horizontal M4 and M6 tracks that the long
# buses take at its middle. There the A broadcast carries the tiles'
# beat and chunk inputs to the pair registers, the B-load bus carries the
# port's fields to the pairs, the result read bus runs from the
# collector entries at the pairs to the port, and the ring's outputs run
# on to the east end. Of the scan nets, the far tiles' chain inputs, the
# near tiles' chain outputs and the spine's chains cross it.
proc tile_pins {pattern} {
    llength [lmap mterm [$::tile_master getMTerms] {
        expr {[string match $pattern [$mterm getName]] ? 1 : [continue]}
    }]
}
proc ports {pattern} {
    llength [lmap bterm [$::block getBTerms] {
        expr {[string match $pattern [$bterm getName]] ? 1 : [continue]}
    }]
}
set broadcast_nets [expr {[tile_pins beat_*] + [tile_pins chunk_*]}]
set load_nets      [expr {[ports b_data*] + [ports b_addr*] + [ports b_valid]}]
set result_nets    [expr {[ports res_data*] + [ports res_tag*] + [ports res_valid]}]
set ring_nets      [ports ring_out*]
set spine_chains   [expr {[ports scan_in*] - [llength $tiles] * [tile_pins scan_in*]}]
set scan_nets      [expr {$row_size * ([tile_pins scan_in*] + [tile_pins scan_out*]) + $spine_chains}]
set control_nets   [expr {[tile_pins rst_n] + [tile_pins scan_en]}]
set strip_nets     [expr {$broadcast_nets + $load_nets + $result_nets + $collector_nets + $ring_nets \
                          + $scan_nets + $control_nets + $clock_tracks}]

set m4_pitch     [microns [[$tech findLayer M4] getPitch]]
set m6_pitch     [microns [[$tech findLayer M6] getPitch]]
set track_rate   [expr {(1.0 / $m4_pitch + 1.0 / $m6_pitch) * $strip_track_share}]
set strip_height [on_grid [expr {$strip_nets / $track_rate}] $row_height]

puts [format "floorplan: %d nets cross the spine at %.2f a um, strip %.3f um" \
          $strip_nets $track_rate $strip_height]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Tile origins stand on the least common multiple of the site, the M5
# track and the M7 track, so that pins, landings and rows fall on the
# top's grids in all eight copies. The step is the smallest on that grid
# that leaves the least channel.
proc common_step {values} {
    set step [lindex $values 0]
    foreach value [lrange $values 1 end] {
        set a $step
        set b $value
        while {$b} {
            lassign [list $b [expr {$a % $b}]] a b
        }
        set step [expr {$step / $a * $value}]
    }
    return $step
}
set origin_grid [microns [common_step [list [$site getWidth] \
                                          [[$tech findLayer M5] getPitch] [[$tech findLayer M7] getPitch]]]]
set tile_step   [on_grid [expr {$tile_width + $tile_channel_least}] $origin_grid]
set channel     [expr {$tile_step - $tile_width}]
if {$channel > $tile_channel_limit} {
    fail "floorplan: channel of $channel um over the limit of $tile_channel_limit um"
}

set die_width   [expr {($row_size - 1) * $tile_step + $tile_width}]
set die_height  [expr {2 * $tile_height + $strip_height}]
set strip_south $tile_height
set strip_north [expr {$tile_height + $strip_height}]

puts [format "floorplan: tiles %.3f x %.3f um on a %.3f um grid, step %.3f um, channel %.3f um, outline %.3f x %.3f um" \
          $tile_width $tile_height $origin_grid $tile_step $channel $die_width $die_height]

initialize_floorplan \
    -site      [$site getName] \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

# Rows only in the strip: the channels between tiles are too narrow for
# taps, and no spine cell belongs there.
foreach row [$block getRows] {
    set bottom [microns [lindex [$row getOrigin] 1]]
    if {$bottom < $strip_south - 1e-6 || $bottom + $row_height > $strip_north + 1e-6} {
        odb::dbRow_destroy $row
    }
}

# ----------------------------------------------------------------------
# Tile placement
# ----------------------------------------------------------------------

set halo [expr {round($macro_halo * $micron)}]
for {set column 0} {$column < $row_size} {incr column} {
    set x [expr {$column * $tile_step}]
    set lower u_tile_$column
    set upper u_tile_[expr {$column + $row_size}]
    place_macro -macro_name $lower -location [list $x 0] -orientation R0 -exact
    place_macro -macro_name $upper -location [list $x $strip_north] -orientation MX -exact
    foreach name [list $lower $upper] {
        set inst [$block findInst $name]
        $inst setPlacementStatus FIRM
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
}

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# Each group fills its layer's column upwards from the south of the
# strip, on the layer's tracks and a few tracks apart from the group
# below. Every pin stands wholly inside the strip, because a track can
# lie on its edge.
proc port_bits {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap bterm [$::block getBTerms] {
            expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
        }]]
    }
    return $names
}

proc place_ports {groups edge} {
    set next [dict create]
    foreach {layer tracks patterns} $groups {
        set tracks_y [[$::block findTrackGrid [$::tech findLayer $layer]] getGridPatternY 0]
        set offset   [microns [lindex $tracks_y 0]]
        set pitch    [microns [lindex $tracks_y 2]]
        set width    [microns [[$::tech findLayer $layer] getWidth]]
        if {![dict exists $next $layer]} {
            dict set next $layer [expr {$::strip_south + $width / 2}]
        }
        set y [expr {$offset + ceil(([dict get $next $layer] - $offset) / $pitch) * $pitch}]
        set x [expr {$edge eq "west" ? $::pin_length / 2 : $::die_width - $::pin_length / 2}]
        foreach port [port_bits $patterns] {
            if {$y + $width / 2 > $::strip_north} {
                fail "floorplan: $layer ports run past the north of the strip at $port"
            }
            place_pin -pin_name $port -layer $layer -location [list $x $y] \
                -pin_size [list $::pin_length $width] -force_to_die_boundary
            set y [expr {$y + $tracks * $pitch}]
        }
        dict set next $layer [expr {$y + 4 * $pitch}]
    }
}

place_ports $west_pins west
place_ports $east_pins east

set placed [llength [port_bits {*}]]
set listed [llength [port_bits [concat {*}[lmap {layer tracks patterns} [concat $west_pins $east_pins] {set patterns}]]]]
if {$placed != $listed} {
    fail "floorplan: $listed of $placed ports are listed by interface"
}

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

# Rails and M5 and M6 straps in the strip like the tile's, M7 straps that
# land on the tiles' M6 straps and on the strip's, and the M8 and M9 mesh
# that takes the bumps' current. Offsets place the centre of the first
# strap of a pair, which is VDD.
set m7_spacing [expr {$grid_landing_pitch / 2 - $grid_m7_width}]

# M9 pairs stand either side of each bump column, VDD west and VSS east,
# so that a bump covers straps of its own net on both sides.
set bump_west  [expr {$bump_pitch / 2}]
set bump_south [expr {$bump_pitch / 2}]
set m9_offset  [expr {fmod($bump_west - $mesh_m9_pitch / 4, $mesh_m9_pitch)}]
set m9_spacing [expr {$mesh_m9_pitch / 2 - $mesh_m9_width}]
set m8_offset  [expr {$mesh_m8_pitch / 4}]
set m8_spacing [expr {$mesh_m8_pitch / 2 - $mesh_m8_width}]

define_pdn_grid -name cluster -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid cluster -layer M1 -width $grid_rail_width -pitch $grid_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M2 -width $grid_rail_width -pitch $grid_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing \
    -pitch $grid_m5_pitch -offset $grid_m5_offset
add_pdn_stripe -grid cluster -layer M6 -width $grid_m6_width -spacing $grid_m6_spacing \
    -pitch $grid_m6_pitch -offset [expr {$strip_south + $grid_m6_offset}]
add_pdn_stripe -grid cluster -layer M7 -width $grid_m7_width -spacing $m7_spacing \
    -pitch $grid_landing_pitch -offset $grid_landing_offset
add_pdn_stripe -grid cluster -layer M8 -width $mesh_m8_width -spacing $m8_spacing \
    -pitch $mesh_m8_pitch -offset $m8_offset
add_pdn_stripe -grid cluster -layer M9 -width $mesh_m9_width -spacing $m9_spacing \
    -pitch $mesh_m9_pitch -offset $m9_offset
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid cluster -layers {M7 M8}
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Over each tile the M7 straps stand at the landings counted from the
# tile's west edge, where the tile's own analysis is fed.
foreach name $tiles {
    define_pdn_grid -name $name -voltage_domains CORE -macro -instances $name -starts_with POWER \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_stripe -grid $name -layer M7 -width $grid_m7_width -spacing $m7_spacing \
        -pitch $grid_landing_pitch -offset $grid_landing_offset
    add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
    add_pdn_connect -grid $name -layers {M7 M8}
}

global_connect
pdngen
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------
# Bump sites
# ----------------------------------------------------------------------

# Feed points of the drop analysis: bumps on a bump_pitch grid over the
# cluster, half a pitch in from its corner, VDD and VSS in a checkerboard. A bump feeds every M9
# strap of its net under its pad, at three heights across the pad.
set reach [expr {$bump_pad / 2}]
set m9_centres [dict create]
foreach net {VDD VSS} {
    dict set m9_centres $net {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                dict lappend m9_centres $net [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
}

set bumps [open $flow_dir/bumps.toml w]
puts $bumps {[power]}
foreach net {VDD VSS} {
    set points {}
    set parity [expr {$net eq "VDD" ? 0 : 1}]
    set row 0
    for {set y $bump_south} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
        set column 0
        for {set x $bump_west} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
            if {($row + $column) % 2 == $parity} {
                foreach strap [lsort -unique -real [dict get $m9_centres $net]] {
                    if {abs($strap - $x) > $reach} continue
                    foreach height [list [expr {$y - $reach * 3 / 4}] $y [expr {$y + $reach * 3 / 4}]] {
                        if {$height > 0 && $height < $die_height} {
                            lappend points [format {["M9", %.3f, %.3f]} $strap $height]
                        }
                    }
                }
            }
            incr column
        }
        incr row
    }
    puts $bumps "sources.$net = \[[join $points {, }]\]"
}
close $bumps
