--- constraints/stager.func.sdc
+++ constraints/stager.func.sdc
@@ -2,13 +2,13 @@
 create_clock -name clk -period 1000 [get_ports clk]
 create_clock -name reg_clk -period 10000 [get_ports reg_clk]
 set_clock_uncertainty -setup 30 [all_clocks]
-set_clock_uncertainty -hold 5 [all_clocks]
+set_clock_uncertainty -hold 10 [all_clocks]
 
 # functional mode: scan chains hold still
 set_case_analysis 0 [get_ports scan_en]
 
 # limits and variation
-set_max_transition 150 [current_design]
+set_max_transition 100 [current_design]
 set_timing_derate -early 0.95 -cell_delay
 set_timing_derate -late 1.05 -cell_delay
 set_timing_derate -early 0.95 -net_delay
