Design file of release 1.1

--- a/design.json	2026-12-21 14:00:00.333075870 +0000
+++ b/design.json	2026-12-21 14:00:00.338330405 +0000
@@ -2,6 +2,7 @@
   "top": "nbu_top",
   "files": [
     "rtl/nbu_apb_regs.v",
+    "rtl/nbu_clamp_control.v",
     "rtl/nbu_clock_gate.v",
     "rtl/nbu_clock_mux.v",
     "rtl/nbu_ctu_ctrl.v",
