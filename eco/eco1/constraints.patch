Scan shift constraints of release 1.1

--- a/constraints/nbu_shift.sdc	2026-12-21 14:00:00.333648533 +0000
+++ b/constraints/nbu_shift.sdc	2026-12-21 14:00:00.338620989 +0000
@@ -9,7 +9,16 @@
 
 # Hold scan shift on
 set_case_analysis 1 [get_ports scan_en]   ;# scan flops take SI, root clock gates are forced open
-set_case_analysis 1 [get_ports scan_mode] ;# the clock mux gives the APB registers clk, clamps open
+set_case_analysis 1 [get_ports scan_mode] ;# the clock mux gives the APB registers clk, clamps follow pwr_sw_iso
 
 # Ports
 source $sdc_dir/ports.sdc
+
+# Bound the isolation request to one core period, as the functional modes do
+# In scan mode pwr_sw_iso drives the clamps directly. The tester holds it
+# static through a pattern set, so it is not timed against the capture clock,
+# and hold has no meaning on a pin that the power controller changes at any
+# time.
+set_input_delay -clock clk 0 [get_ports pwr_sw_iso]
+set_max_delay -ignore_clock_latency $core_period -from [get_ports pwr_sw_iso]
+set_false_path -hold -from [get_ports pwr_sw_iso]
