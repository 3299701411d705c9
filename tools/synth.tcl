# ----------------------------------------------------------------------
# synth.tcl    synthesis of one level at the slow corner
# ----------------------------------------------------------------------

set top    $env(SYNTH_TOP)
set output $env(SYNTH_DIR)

set_thread_count $env(THREADS)

# Libraries
# The first file sets the time unit (ps), so the memories' views, in ns,
# are read last.
read_liberty -dont_use $env(SYNTH_DONT_USE) $env(SYNTH_LIB)
read_lef -tech $env(SYNTH_LEF)

# Sources
read_rtl -top $top -confine_includes $env(SYNTH_RTL)

# Registers stay one to one with the RTL, stored upright, so that the
# sign-off register check and the scan swap can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Build
synthesize -stages $output/stages
report_results                > $output/results.rpt
report_cell_usage             > $output/cells.rpt
report_checks -path_count 20  > $output/paths.rpt
write_netlist $output/netlist.v
