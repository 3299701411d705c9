# ----------------------------------------------------------------------
# dpc.shift.sdc    scan shift constraints of the cluster
# ----------------------------------------------------------------------

# Times in ps and loads in fF, the units of the ASAP7 Liberty files.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# The tester drives both internal resets from the pins in scan test.
set_case_analysis 1 [get_ports test_mode]

# Every scan flop takes its chain input, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Electrical
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load         10                                 [all_outputs]
set_max_transition 120 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories inside the tiles have typical timing only, so their
# derate is doubled. The Liberty is loaded only where the tiles are
# timed flat, so the lines stand behind a test.
set memories [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_256x32}]
if {[llength $memories]} {
    set_timing_derate -early 0.90 -cell_delay $memories
    set_timing_derate -late  1.10 -cell_delay $memories
}

# ----------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# The last chain is the ring domain's, and the others shift on clk.
set chains     [llength [get_ports scan_in[*]]]
set ring_chain [expr {$chains - 1}]
set core_chain_inputs  {}
set core_chain_outputs {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
    lappend core_chain_inputs  scan_in[$chain]
    lappend core_chain_outputs scan_out[$chain]
}

set core_inputs  [get_ports [concat {a_valid a_data[*] a_scale[*] a_format[*] b_valid b_data[*] b_addr[*] res_ready} $core_chain_inputs]]
set core_outputs [get_ports [concat {a_ready b_ready res_valid res_data[*] res_tag[*]} $core_chain_outputs]]

set_input_delay  {*}$core -max 5000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ----------------------------------------------------------------------
# Ring clock ports
# ----------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set ring_inputs  [get_ports [list ring_in_valid ring_in_data[*] ring_id[*] scan_in[$ring_chain]]]
set ring_outputs [get_ports [list ring_out_valid ring_out_data[*] scan_out[$ring_chain]]]
set_input_delay  {*}$ring -max 5000 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# The reset pins are asynchronous to both clocks, and with test_mode
# high they drive the internal resets straight through the bypass. The
# tester holds them steady while it shifts, so they are bounded to one
# shift period with no hold check, as in functional mode.
set_max_delay  10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The ring reset likewise
set_max_delay  10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------

# The two clocks stay asynchronous in scan shift, and each has chains
# of its own. The handshake and reset indicator paths between them end
# in two-flop synchronizers, so they are bounded to one shift period
# with no hold check, as in functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The same bound applies from the core to the ring domain.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
