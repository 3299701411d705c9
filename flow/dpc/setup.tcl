# ----------------------------------------------------------------------
# setup.tcl    settings of the cluster top by stage
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Tiles and channels. The halo kept around each tile is the least
# channel between two tiles.
set macro_halo          2.0
set tile_channel_least  2.0
set tile_channel_limit  10.0

# Nets that cross the middle of the spine strip beside the ones that
# the ports and tile pins count: the collector's full flags of the four
# far tiles and its grant of tile, column and advance, and the clock
# trunk at double width and spacing in tracks. The long buses take 40% of
# the M4 and M6 tracks; the spine's cells, their pin access, the supply
# straps and spacing along the long nets keep the rest.
set collector_nets      10
set clock_tracks        3
set strip_track_share   0.40

# The first stage of each data synchronizer stays a plain flop, off the
# chains, so that no shift path ends in it.
set scan_exclude        {*.first_stage*}

# Test ports that the functional constraints hold at 0. Their nets span
# the cluster and switch in scan test, so every repair of slew frees them.
set held_ports          {test_mode scan_en}

set tap_cell            TAPCELL_ASAP7_75t_R
set tap_distance        25

# Ports by interface, listed from south to north on each end of the
# spine, with the layer and the number of tracks between pins.
set pin_length          0.48
set west_pins {
  M4 2 {res_ready res_valid res_tag* res_data*}
  M4 2 {b_ready b_valid b_addr* b_data*}
  M4 2 {a_ready a_valid a_format* a_scale* a_data*}
  M6 2 {scan_en test_mode scan_in*}
  M6 2 {rst_n clk}
  M6 2 {ring_clk ring_rst_n ring_id* ring_in_valid ring_in_data*}
}
set east_pins {
  M4 2 {scan_out*}
  M6 2 {ring_out_valid ring_out_data*}
}

# Supply mesh: M8 and M9 carry the bumps' current down to the M7 straps
# over the tiles and the strip. Widths and pitches in um.
set mesh_m8_width       2.0
set mesh_m8_pitch       6.0
set mesh_m9_width       3.0
set mesh_m9_pitch       8.0
set bump_pitch          40.0
set bump_pad            16.0

# Via cut pitches that the kit's rules above M6 need
set cut_pitch_m6_m7     {0.34 0.08}
set cut_pitch_m8_m9     0.114

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# A BUFx4 at the slow corner drives 90 um of M4, or 105 um of M6, to a
# 90 ps transition; taps along the bus and the 5% net derate leave 80 um.
set repair_slew_margin  30
set repeater_length     80

set signal_layers       M2-M7
set clock_layers        M4-M7
set place_density       0.55
set scan_out_buffer     BUFx2_ASAP7_75t_R

# The kit's weakest sizes, and the flops that no repair should add
set repair_dont_use     {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* DHL* DLL* ICG* ASYNC*}
