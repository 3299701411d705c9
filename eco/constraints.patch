# ----------------------------------------------------------------------
# constraints.patch    B0 hold uncertainty and transition limit
# ----------------------------------------------------------------------

diff -ru a/constraints/dpc.func.sdc b/constraints/dpc.func.sdc
--- a/constraints/dpc.func.sdc
+++ b/constraints/dpc.func.sdc
@@ -12,7 +12,7 @@
 create_clock -name ring_clk -period 10000 [get_ports ring_clk]
 
 set_clock_uncertainty -setup 33 [all_clocks]
-set_clock_uncertainty -hold  5  [all_clocks]
+set_clock_uncertainty -hold  10 [all_clocks]
 
 # ----------------------------------------------------------------------
 # Mode
@@ -30,7 +30,7 @@
 
 set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
 set_load         10                                 [all_outputs]
-set_max_transition 120 [current_design]
+set_max_transition 90 [current_design]
 
 # On-chip variation
 set_timing_derate -early 0.95 -cell_delay
diff -ru a/constraints/dpc.shift.sdc b/constraints/dpc.shift.sdc
--- a/constraints/dpc.shift.sdc
+++ b/constraints/dpc.shift.sdc
@@ -12,7 +12,7 @@
 create_clock -name ring_clk -period 10000 [get_ports ring_clk]
 
 set_clock_uncertainty -setup 33 [all_clocks]
-set_clock_uncertainty -hold  5  [all_clocks]
+set_clock_uncertainty -hold  10 [all_clocks]
 
 # ----------------------------------------------------------------------
 # Mode
@@ -30,7 +30,7 @@
 
 set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
 set_load         10                                 [all_outputs]
-set_max_transition 120 [current_design]
+set_max_transition 90 [current_design]
 
 # On-chip variation
 set_timing_derate -early 0.95 -cell_delay
diff -ru a/constraints/dpc_tile.func.sdc b/constraints/dpc_tile.func.sdc
--- a/constraints/dpc_tile.func.sdc
+++ b/constraints/dpc_tile.func.sdc
@@ -12,7 +12,7 @@
 
 create_clock -name clk -period 1111 [get_ports clk]
 set_clock_uncertainty -setup 33 [get_clocks clk]
-set_clock_uncertainty -hold  5  [get_clocks clk]
+set_clock_uncertainty -hold  10 [get_clocks clk]
 
 # Functional mode. scan_en stays free here, so that the layout also
 # repairs the paths through the scan inputs of the flops.
@@ -31,7 +31,7 @@
 set_timing_derate -early 0.90 -cell_delay $memories
 set_timing_derate -late  1.10 -cell_delay $memories
 
-set_max_transition 120 [current_design]
+set_max_transition 90 [current_design]
 
 # ----------------------------------------------------------------------
 # Drivers and loads
diff -ru a/constraints/dpc_tile.shift.sdc b/constraints/dpc_tile.shift.sdc
--- a/constraints/dpc_tile.shift.sdc
+++ b/constraints/dpc_tile.shift.sdc
@@ -12,7 +12,7 @@
 
 create_clock -name clk -period 10000 [get_ports clk]
 set_clock_uncertainty -setup 33 [get_clocks clk]
-set_clock_uncertainty -hold  5  [get_clocks clk]
+set_clock_uncertainty -hold  10 [get_clocks clk]
 
 # Shift mode: scan_en is high, so every flop loads its scan input and
 # every clock gate passes the clock.
@@ -32,7 +32,7 @@
 set_timing_derate -early 0.90 -cell_delay $memories
 set_timing_derate -late  1.10 -cell_delay $memories
 
-set_max_transition 120 [current_design]
+set_max_transition 90 [current_design]
 
 # ----------------------------------------------------------------------
 # Drivers and loads
