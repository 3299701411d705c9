# ----------------------------------------------------------------------
# setup.tcl    settings of the tile by stage
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Utilization counts standard cells and taps over the core less the
# memories' footprints; the outline is width:height 1.2:1.
set core_utilization  0.56
set core_aspect       1.2
set core_margin       1.08

set macro_halo        2.0
set macro_top_gap     2.7
set macro_stack_gap   4.0
set macro_pin_front   10.2

# M4 end-to-end spacing between a grid via on a memory's rail and the
# memory's signal pins (M4.S.2)
set memory_via_space  0.040

set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25

# Every flop of the tile takes its scan twin
set scan_exclude      {}

set pin_layer         M5
set pin_pitch         0.144
set pin_length        0.48

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set signal_layers     M2-M6
set clock_layers      M4-M6
set place_density     0.70
set scan_out_buffer   BUFx2_ASAP7_75t_R

# Data nets are repaired to 84 ps, 30% below the 120 ps limit, so that
# the stricter slew rule of B0 needs few changes.
set repair_slew_margin 30

# The kit's weakest sizes, and flops and latches without a scan twin
set repair_dont_use   {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL*}
