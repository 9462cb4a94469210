Clamp control of release 1.1

--- a/rtl/nbu_clamp_control.v	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/nbu_clamp_control.v	2026-12-21 14:00:00.337300877 +0000
@@ -0,0 +1,65 @@
+// Clamp control
+
+module nbu_clamp_control #(
+  parameter WIDTH = 10
+) (
+  input [WIDTH-1:0] clamp_closed_q,
+  input pwr_sw_iso,
+  input rst_n,
+  input scan_mode,
+  output [WIDTH-1:0] clamp_n
+);
+
+  wire [WIDTH-1:0] clamp_open_q;
+  wire iso_n;
+  wire scan_mode_n;
+  wire functional_open;
+  wire scan_open;
+
+  assign clamp_open_q = ~clamp_closed_q;
+
+  // Shared terms
+  INVx2_ASAP7_75t_R iso_inv (
+    .A(pwr_sw_iso),
+    .Y(iso_n)
+  );
+
+  INVx1_ASAP7_75t_R scan_mode_inv (
+    .A(scan_mode),
+    .Y(scan_mode_n)
+  );
+
+  AO21x2_ASAP7_75t_R open_gate (
+    .A1(scan_mode_n),
+    .A2(rst_n),
+    .B(iso_n),
+    .Y(functional_open)
+  );
+
+  AND2x2_ASAP7_75t_R scan_and (
+    .A(scan_mode),
+    .B(iso_n),
+    .Y(scan_open)
+  );
+
+  // Drive each group's enable from its register
+  // The enable is ~q & (~iso | ~scan_mode & rst_n) | scan_mode & ~iso. While
+  // both sources close the clamps, pwr_sw_iso at 1 holds scan_open at 0, and
+  // the register at 1 or rst_n low holds the first product at 0 (rst_n low
+  // holds functional_open at 0), whatever scan_mode does, so a change of
+  // scan_mode never opens a closed clamp for a moment. Expanded, the cover also holds the consensus term ~q & ~iso, so
+  // the clamps don't close for a moment either while both sources keep them
+  // open. The cells are instantiated so that synthesis keeps this structure.
+  genvar index;
+  generate
+    for (index = 0; index < WIDTH; index = index + 1) begin : slice
+      AO21x2_ASAP7_75t_R clamp_gate (
+        .A1(clamp_open_q[index]),
+        .A2(functional_open),
+        .B(scan_open),
+        .Y(clamp_n[index])
+      );
+    end
+  endgenerate
+
+endmodule
--- a/rtl/nbu_top.v	2026-12-21 14:00:00.332543778 +0000
+++ b/rtl/nbu_top.v	2026-12-21 14:00:00.337940896 +0000
@@ -371,8 +371,17 @@
     clamp_closed_q <= {10{core_rst | iso_sync | (hold_count_q != 2'd0)}};
   end
 
-  // Close the clamps from the raw pins while rst_n is low, before any clock edge
-  assign clamp_n = ~((clamp_closed_q | {10{pwr_sw_iso & ~rst_n}}) & {10{~scan_mode}});
+  // Close the clamps from the raw pins while rst_n is low, before any clock
+  // edge; in scan mode the clamps follow the pwr_sw_iso port
+  nbu_clamp_control #(
+    .WIDTH(10)
+  ) u_iso_control (
+    .clamp_closed_q(clamp_closed_q),
+    .pwr_sw_iso(pwr_sw_iso),
+    .rst_n(rst_n),
+    .scan_mode(scan_mode),
+    .clamp_n(clamp_n)
+  );
 
   // Gather the engine pins
   assign req_valid = {eng7_req_valid, eng6_req_valid, eng5_req_valid, eng4_req_valid, eng3_req_valid, eng2_req_valid, eng1_req_valid, eng0_req_valid};
