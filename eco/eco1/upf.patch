Power intent of release 1.1

--- a/upf/nbu.upf	2026-12-21 14:00:00.333229912 +0000
+++ b/upf/nbu.upf	2026-12-21 14:00:00.338399632 +0000
@@ -23,9 +23,11 @@
 # Clamp the region's outputs in the parent
 # The clamps are the AND cells of the u_clamp_* instances in nbu_top, which
 # the RTL already holds, so these strategies describe them and add no cells.
-# Each clamp instance has its own enable bit of clamp_n, low while the region
-# is isolated, and the clamps then give 0. The engine bits are split by
-# engine because the four engines' outputs use bits 0 to 3.
+# Each clamp instance has its own enable bit of clamp_n, and the clamps give 0
+# while it is low. In functional use it is low while the region is isolated,
+# and in scan mode while pwr_sw_iso is 1, so the same signal and sense hold
+# in every power state. The engine bits are split by engine because the four
+# engines' outputs use bits 0 to 3.
 set_isolation iso_engines -domain PD_SW \
   -elements {u_region/req_ready u_region/rsp_valid u_region/rsp_kind u_region/rsp_id u_region/rsp_data} \
   -clamp_value 0 -isolation_signal {clamp_n[0] clamp_n[1] clamp_n[2] clamp_n[3]} -isolation_sense low \
@@ -57,8 +59,13 @@
 add_port_state VDD_SW -state {ON 0.63} -state {OFF off}
 add_port_state VSS -state {GND 0.0}
 
-# Power states of the three modes
+# Power states of the modes
 create_pst nbu_modes -supplies {VDD VDD_SW VSS}
 add_pst_state func -pst nbu_modes -state {ON ON GND}
 add_pst_state func_swoff -pst nbu_modes -state {ON OFF GND}
 add_pst_state shift -pst nbu_modes -state {ON ON GND}
+
+# Scan with VDD_SW off
+# The tester holds pwr_sw_iso at 1 through every pattern set in this state,
+# which keeps clamp_n low in scan mode.
+add_pst_state shift_swoff -pst nbu_modes -state {ON OFF GND}
