# ----------------------------------------------------------------------
# dpc_tile.func.sdc    functional mode constraints of the tile
# ----------------------------------------------------------------------

# Times in ps and capacitances in fF, the units of the kit's Liberty.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  5  [get_clocks clk]

# Functional mode. scan_en stays free here, so that the layout also
# repairs the paths through the scan inputs of the flops.

# ----------------------------------------------------------------------
# Derates and limits
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so they carry 10%.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories

set_max_transition 120 [current_design]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Every input leaves a register of the spine and arrives at most 300 ps
# after the clock; every output must reach its pin 300 ps before the next
# edge.
set outside [at_mean_arrival clk]

# Beat interface
set beat_ports [get_ports {beat_* chunk_*}]
set_input_delay {*}$outside -max 300 $beat_ports
set_input_delay {*}$outside -min 0   $beat_ports

# Load interface
set load_ports [get_ports load_*]
set_input_delay {*}$outside -max 300 $load_ports
set_input_delay {*}$outside -min 0   $load_ports

# Results
set result_ports [get_ports result_*]
set_output_delay {*}$outside -max 300 $result_ports
set_output_delay {*}$outside -min 0   $result_ports

# Reset and scan
set control_ports [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 300 $control_ports
set_input_delay {*}$outside -min 0   $control_ports

set scan_ports [get_ports scan_out*]
set_output_delay {*}$outside -max 300 $scan_ports
set_output_delay {*}$outside -min 0   $scan_ports
