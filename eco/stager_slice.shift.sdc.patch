--- constraints/stager_slice.shift.sdc
+++ constraints/stager_slice.shift.sdc
@@ -1,11 +1,11 @@
 create_clock -name clk -period 10000 [get_ports clk]
 set_clock_uncertainty -setup 30 [get_clocks clk]
-set_clock_uncertainty -hold 5 [get_clocks clk]
+set_clock_uncertainty -hold 10 [get_clocks clk]
 
 # the shift mode is defined by the enable held high
 set_case_analysis 1 [get_ports scan_en]
 
-set_max_transition 150 [current_design]
+set_max_transition 100 [current_design]
 
 # on-chip variation
 set_timing_derate -early 0.95 -cell_delay
