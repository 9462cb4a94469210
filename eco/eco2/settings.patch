Layout settings of release 1.1's new layout

--- a/flow/settings.tcl
+++ b/flow/settings.tcl
@@ -51,7 +51,8 @@
 set east_strip 14.04
 set domain_gap 1.08
 set min_port_zone 20.0
-set pin_script ""
+# Pins copied from release 1.0's floorplan, for the same slot
+set pin_script flow/pin_copy.tcl
 
 # Switched region
 set region_name PD_SW
@@ -112,11 +113,17 @@
 set port_delay_setup_slack 150.0
 
 # SRAM clock lead at the fast corner
-# The lead covers the macros' 50 ps input hold without hold cells, and
-# trim buffers take off what overshoots it by more than a step.
-set macro_lead_target 50.0
-set macro_lead_trim_step 25.0
-set macro_lead_limit 45.0
+# Release 1.0's lead of 50 ps covered the macros' input hold without hold
+# cells, but release 1.1's own tree cannot give it to group 0's second bank:
+# the group's root gate reaches the clock root for the first. A lead of
+# 20 ps, as the 1.2 GHz grade takes, leaves about 30 ps of the macros' input
+# hold to the data paths, whose fastest takes about 70 ps from its clock
+# edge; hold repair pads any input that falls short, trim buffers take off
+# overshoot in steps of 8 ps, and the limit only stops a macro clocked with
+# or after its launching registers.
+set macro_lead_target 20.0
+set macro_lead_trim_step 8.0
+set macro_lead_limit 5.0
 
 # Repair margins
 set slew_margin 15
