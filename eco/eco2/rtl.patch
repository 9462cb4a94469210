Mend of the BIST start's refusal and the readies' hold, and of the count of region responses at isolation

--- a/rtl/nbu_apb_regs.v
+++ b/rtl/nbu_apb_regs.v
@@ -14,6 +14,7 @@
   output apb_pready,
   output apb_pslverr,
   input status_idle,
+  input transfer_now,
   input status_isolated,
   input status_bist_running,
   input status_bist_done,
@@ -26,7 +27,8 @@
   input late_written,
   input [3:0] releases_ignored,
   input [3:0] errors_sent,
-  output bist_start
+  output bist_start,
+  output bist_request
 );
 
   // Word addresses
@@ -64,8 +66,11 @@
   reg [31:0] read_data;
   reg readable;
   wire ctrl_write;
+  wire bist_write;
   wire bist_refused;
   wire ctrl_commit;
+  wire clear_now;
+  reg clear_start_q;
   wire clear_counters;
   wire access_error;
   reg [31:0] ctu_count_q;
@@ -153,10 +158,16 @@
     endcase
   end
 
+  // Refuse a BIST start unless the block is idle now and takes no transfer at the edge that
+  // commits the start; the readies fall at that edge, so none is taken after it
   assign ctrl_write = held_write_q & (held_address_q == ADDRESS_CTRL);
-  assign bist_refused = ctrl_write & held_wdata_q[1] & ~status_idle;
+  assign bist_write = ctrl_write & held_wdata_q[1];
+  assign bist_refused = bist_write & (~status_idle | transfer_now);
   assign ctrl_commit = handle & ctrl_write & ~bist_refused;
-  assign clear_counters = ctrl_commit & held_wdata_q[0];
+  // A clear written with a start acts one edge later, when the start has been taken, which keeps
+  // the port pins of the refusal off the counters
+  assign clear_now = handle & ctrl_write & held_wdata_q[0] & ~held_wdata_q[1];
+  assign clear_counters = clear_now | clear_start_q;
   assign access_error = held_write_q ? (~ctrl_write | bist_refused) : ~readable;
 
   // Acknowledge after the access; during rst the acknowledge can only fall
@@ -177,12 +188,14 @@
     end
   end
 
-  // Pulse the BIST start
+  // Pulse the BIST start, and the clear written with it
   always @(posedge clk) begin
     if (rst) begin
       bist_start_q <= 1'b0;
+      clear_start_q <= 1'b0;
     end else begin
       bist_start_q <= ctrl_commit & held_wdata_q[1];
+      clear_start_q <= ctrl_commit & held_wdata_q[1] & held_wdata_q[0];
     end
   end
 
@@ -213,5 +226,6 @@
   assign apb_pready = pready_q;
   assign apb_pslverr = pslverr_q;
   assign bist_start = bist_start_q;
+  assign bist_request = handle & bist_write;
 
 endmodule
--- a/rtl/nbu_ctu_ctrl.v
+++ b/rtl/nbu_ctu_ctrl.v
@@ -3,6 +3,7 @@
 module nbu_ctu_ctrl (
   input clk,
   input rst,
+  input bist_hold,
   input bist_running,
   input region_off,
   input ctu_valid,
@@ -94,7 +95,7 @@
       command_valid_q <= 1'b0;
       accepted_count_q <= 8'd0;
     end else begin
-      ready_q <= ~bist_running & ~(command_valid_q & ~start) & ~accept & (waiting_after_write < 8'd4);
+      ready_q <= ~bist_hold & ~(command_valid_q & ~start) & ~accept & (waiting_after_write < 8'd4);
       command_valid_q <= (command_valid_q & ~start) | accept;
       accepted_count_q <= accepted_next;
     end
--- a/rtl/nbu_top.v
+++ b/rtl/nbu_top.v
@@ -273,6 +273,10 @@
   wire [7:0] port_busy;
   wire [7:0] word_sent;
   wire [7:0] error_sent;
+  wire [3:0] region_word_report;
+  wire [3:0] region_error_report;
+  reg [3:0] region_word_taken_q;
+  reg [3:0] region_error_taken_q;
 
   // Region outputs ahead of the clamps
   wire [3:0] region_open_valid;
@@ -294,6 +298,8 @@
   wire bist_clk;
   wire bist_start;
   wire bist_running;
+  wire bist_request;
+  wire bist_hold;
   wire bist_done;
   wire [12:0] bist_pass;
   wire [12:0] bist_fail;
@@ -309,7 +315,7 @@
 
   // Status
   wire block_idle;
-  reg idle_q;
+  wire transfer_now;
   reg region_idle_q;
   reg [3:0] words_served_q;
   reg [3:0] errors_sent_q;
@@ -396,6 +402,7 @@
   nbu_ctu_ctrl u_ctu_ctrl (
     .clk(clk),
     .rst(core_rst),
+    .bist_hold(bist_hold),
     .bist_running(bist_running),
     .region_off(region_off_q),
     .ctu_valid(ctu_valid),
@@ -532,7 +539,7 @@
     .clk(clk),
     .rst(core_rst),
     .scan_en(scan_en),
-    .bist_running(bist_running),
+    .bist_running(bist_hold),
     .wb_valid(wb_valid),
     .wb_ready(wb_ready),
     .wb_kind(wb_kind),
@@ -667,7 +674,7 @@
         .clk(clk),
         .rst(core_rst),
         .scan_en(scan_en),
-        .bist_running(bist_running),
+        .bist_running(bist_hold),
         .req_valid(req_valid[index]),
         .req_ready(group0_req_ready[index]),
         .req_op(req_op[2 * index +: 2]),
@@ -743,7 +750,7 @@
     .rst(region_off_q),
     .scan_en(scan_en),
     .scan_mode(scan_mode),
-    .bist_running(bist_running),
+    .bist_running(bist_hold),
     .req_valid(req_valid[7:4]),
     .req_ready(region_req_ready),
     .req_op(req_op[15:8]),
@@ -862,7 +869,7 @@
   ) u_clamp_status (
     .data_in({region_port_busy, region_word_sent, region_error_sent}),
     .clamp_n(clamp_n[7]),
-    .data_out({port_busy[7:4], word_sent[7:4], error_sent[7:4]})
+    .data_out({port_busy[7:4], region_word_report, region_error_report})
   );
 
   nbu_iso_clamp #(
@@ -916,14 +923,59 @@
   // Idle when no command, build, bank, beat, late word, candidate or port is in use
   assign block_idle = ctrl_idle & ~stager_busy & ~writeback_busy & ~forward_busy & ~scoreboard_busy & ~(|port_busy);
 
+  // A transfer taken at a port at the coming edge, which a BIST start handled now must see
+  assign transfer_now = (ctu_valid & ctu_ready) | (wb_valid & wb_ready)
+                      | (|(req_valid & {eng7_req_ready, eng6_req_ready, eng5_req_ready, eng4_req_ready,
+                                        eng3_req_ready, eng2_req_ready, eng1_req_ready, eng0_req_ready}));
+
+  // Hold every ready low from the edge that ends a handled start until the BIST ends
+  // A start is taken only on an idle block with no transfer at that edge, so no command is held
+  // and no build can start before the readies rise again.
+  assign bist_hold = bist_request | bist_start | bist_running;
+
+`ifndef SYNTHESIS
+  // Check that a taken start finds the block idle at the edge after its commit
+  // The check waits for a reset to act, as the port's check does.
+  reg reset_seen = 1'b0;
+
+  always @(posedge clk) begin
+    if (core_rst) begin
+      reset_seen <= 1'b1;
+    end
+    if (~core_rst & reset_seen) begin
+      assert (~bist_start | block_idle);
+    end
+  end
+`endif
+
+  // Count the responses of engines 4 to 7 on the always-on side at their handshakes, from the
+  // clamped pins, so that a handshake at the edge at which the clamps close is counted too. The
+  // region's own reports pass the status clamp one edge after their handshake and are not counted.
+  always @(posedge clk) begin
+    if (core_rst) begin
+      region_word_taken_q <= 4'd0;
+      region_error_taken_q <= 4'd0;
+    end else begin
+      region_word_taken_q <= {eng7_rsp_valid & eng7_rsp_ready & (eng7_rsp_kind == 2'd0),
+                              eng6_rsp_valid & eng6_rsp_ready & (eng6_rsp_kind == 2'd0),
+                              eng5_rsp_valid & eng5_rsp_ready & (eng5_rsp_kind == 2'd0),
+                              eng4_rsp_valid & eng4_rsp_ready & (eng4_rsp_kind == 2'd0)};
+      region_error_taken_q <= {eng7_rsp_valid & eng7_rsp_ready & (eng7_rsp_kind == 2'd3),
+                               eng6_rsp_valid & eng6_rsp_ready & (eng6_rsp_kind == 2'd3),
+                               eng5_rsp_valid & eng5_rsp_ready & (eng5_rsp_kind == 2'd3),
+                               eng4_rsp_valid & eng4_rsp_ready & (eng4_rsp_kind == 2'd3)};
+    end
+  end
+
+  assign word_sent[7:4] = region_word_taken_q;
+  assign error_sent[7:4] = region_error_taken_q;
+
   always @(posedge clk) begin
     if (core_rst) begin
-      idle_q <= 1'b0;
       region_idle_q <= 1'b1;
       words_served_q <= 4'd0;
       errors_sent_q <= 4'd0;
     end else begin
-      idle_q <= block_idle;
       region_idle_q <= region_off_q | ~(|port_busy[7:4] | scoreboard_region_busy | building_group1);
       words_served_q <= {3'd0, word_sent[0]} + {3'd0, word_sent[1]} + {3'd0, word_sent[2]} + {3'd0, word_sent[3]}
                       + {3'd0, word_sent[4]} + {3'd0, word_sent[5]} + {3'd0, word_sent[6]} + {3'd0, word_sent[7]};
@@ -948,7 +1000,8 @@
     .apb_prdata(apb_prdata),
     .apb_pready(apb_pready),
     .apb_pslverr(apb_pslverr),
-    .status_idle(idle_q),
+    .status_idle(block_idle),
+    .transfer_now(transfer_now),
     .status_isolated(iso_sync),
     .status_bist_running(bist_running),
     .status_bist_done(bist_done),
@@ -961,7 +1014,8 @@
     .late_written(head_valid),
     .releases_ignored(releases_ignored),
     .errors_sent(errors_sent_q),
-    .bist_start(bist_start)
+    .bist_start(bist_start),
+    .bist_request(bist_request)
   );
 
 endmodule
