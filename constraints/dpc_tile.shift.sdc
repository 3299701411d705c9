# ----------------------------------------------------------------------
# dpc_tile.shift.sdc    scan shift constraints of the tile
# ----------------------------------------------------------------------

# Times in ps and capacitances in fF, the units of the kit's Liberty.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  5  [get_clocks clk]

# Shift mode: scan_en is high, so every flop loads its scan input and
# every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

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

# The spine drives and captures the tile's ports from its own registers
# in this mode too, so the budgets of the functional mode stand.
set outside [at_mean_arrival clk]

# Beat and load interfaces
set input_ports [get_ports {beat_* chunk_* load_*}]
set_input_delay {*}$outside -max 300 $input_ports
set_input_delay {*}$outside -min 0   $input_ports

# Results
set result_ports [get_ports result_*]
set_output_delay {*}$outside -max 300 $result_ports
set_output_delay {*}$outside -min 0   $result_ports

# Reset and scan
set control_ports [get_ports {rst_n scan_in*}]
set_input_delay {*}$outside -max 300 $control_ports
set_input_delay {*}$outside -min 0   $control_ports

set scan_ports [get_ports scan_out*]
set_output_delay {*}$outside -max 300 $scan_ports
set_output_delay {*}$outside -min 0   $scan_ports
