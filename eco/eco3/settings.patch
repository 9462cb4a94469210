Release 1.1's layout settings: SRAM clock trims balanced against the macros' read paths in the routed repair

--- a/flow/settings.tcl
+++ b/flow/settings.tcl
@@ -106,7 +106,9 @@
 
 # Clock tree
 set scan_order_band 3.0
-set macro_trim_balance 0
+# Take SRAM clock trims back in the routed repair where a macro's read paths
+# need the time more than the paths into it
+set macro_trim_balance 1
 set synchronized_ports {clk pclk scan_en scan_mode rst_n presetn pwr_sw_iso}
 set held_ports {scan_en scan_mode}
 set port_delay_cell HB2xp67_ASAP7_75t_R
