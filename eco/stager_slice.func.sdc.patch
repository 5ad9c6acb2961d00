--- constraints/stager_slice.func.sdc
+++ constraints/stager_slice.func.sdc
@@ -1,11 +1,11 @@
 create_clock -name clk -period 1000 [get_ports clk]
 set_clock_uncertainty -setup 30 [get_clocks clk]
-set_clock_uncertainty -hold 5 [get_clocks clk]
+set_clock_uncertainty -hold 10 [get_clocks clk]
 
 # scan shift is timed in its own mode, so the functional mode holds the enable low
 set_case_analysis 0 [get_ports scan_en]
 
-set_max_transition 150 [current_design]
+set_max_transition 100 [current_design]
 
 # on-chip variation
 set_timing_derate -early 0.95 -cell_delay
