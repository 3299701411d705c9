# ----------------------------------------------------------------------
# dpc.func.sdc    functional mode constraints of the cluster
# ----------------------------------------------------------------------

# Times in ps and loads in fF, the units of the ASAP7 Liberty files.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk      -period 1111  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional mode runs with the reset synchronizers in circuit.
set_case_analysis 0 [get_ports test_mode]

# Functional mode keeps every scan flop and clock gate on its data path.
set_case_analysis 0 [get_ports scan_en]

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

# A in
set a_inputs [get_ports {a_valid a_data[*] a_scale[*] a_format[*]}]
set_input_delay  {*}$core -max 500 $a_inputs
set_input_delay  {*}$core -min 0   $a_inputs
set_output_delay {*}$core -max 445 [get_ports a_ready]
set_output_delay {*}$core -min 0   [get_ports a_ready]

# B load
set b_inputs [get_ports {b_valid b_data[*] b_addr[*]}]
set_input_delay  {*}$core -max 555 $b_inputs
set_input_delay  {*}$core -min 0   $b_inputs
set_output_delay {*}$core -max 445 [get_ports b_ready]
set_output_delay {*}$core -min 0   [get_ports b_ready]

# Results out
set res_outputs [get_ports {res_valid res_data[*] res_tag[*]}]
set_output_delay {*}$core -max 445 $res_outputs
set_output_delay {*}$core -min 0   $res_outputs
set_input_delay  {*}$core -max 555 [get_ports res_ready]
set_input_delay  {*}$core -min 0   [get_ports res_ready]

# Scan chains
# The last chain is the ring domain's, and the others shift on clk.
set chains     [llength [get_ports scan_in[*]]]
set ring_chain [expr {$chains - 1}]
set core_chain_inputs  {}
set core_chain_outputs {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
    lappend core_chain_inputs  scan_in[$chain]
    lappend core_chain_outputs scan_out[$chain]
}
set core_chain_inputs  [get_ports $core_chain_inputs]
set core_chain_outputs [get_ports $core_chain_outputs]
set_input_delay  {*}$core 0 $core_chain_inputs
set_output_delay {*}$core 0 $core_chain_outputs

# ----------------------------------------------------------------------
# Ring clock ports
# ----------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring -max 5000 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# Ring scan chain
set ring_chain_input  [get_ports scan_in[$ring_chain]]
set ring_chain_output [get_ports scan_out[$ring_chain]]
set_input_delay  {*}$ring 0 $ring_chain_input
set_output_delay {*}$ring 0 $ring_chain_output

# ring_id is a strap that holds the cluster's stop number and never
# changes while the ring runs. It is bounded to one ring period and has
# no hold check, because no edge of ring_clk launches it.
set_max_delay  10000 -ignore_clock_latency -from [get_ports ring_id[*]]
set_false_path -hold -from [get_ports ring_id[*]]

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# The chain ports of both clocks move data only while scan_en is 1, at
# the 10 ns shift clock, so their setup is left to the shift mode. Their
# hold is the same in both modes and stays here, where the layout
# repairs it.
set_false_path -setup -from [get_ports scan_in[*]]
set_false_path -setup -to   [get_ports scan_out[*]]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# Both resets are asynchronous at the pins and enter only the clear of
# their two-flop synchronizers. The assertion is bounded to one period
# of the clock it resets, and release is timed after the synchronizer.
set_max_delay  1111  -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay  10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------

# clk and ring_clk meet only in the ring write and refresh handshakes
# and in the two reset indicators. Each request, acknowledge and
# indicator enters a two-flop synchronizer, and the data beside a
# request is held until it is acknowledged. Every path between the two
# clocks is bounded to one core period, which keeps the held data ahead
# of its synchronized request, and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The same bound applies from the core to the ring domain.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
