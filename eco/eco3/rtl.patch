Mend of the writeback's ready: it falls at the edge that loads a beat for the above-left save, so that no beat waits behind the save

--- a/rtl/nbu_writeback.v
+++ b/rtl/nbu_writeback.v
@@ -46,6 +46,7 @@
   wire complete;
   wire main_free;
   wire skid_next_valid;
+  wire save_next;
   reg ready_q;
   reg main_valid_q;
   reg [1:0] main_kind_q;
@@ -81,12 +82,20 @@
   assign main_free = ~main_valid_q | complete;
   assign skid_next_valid = main_valid_q & stall & (skid_valid_q | accept);
 
-  // Registered ready, a beat taken while the main register stalls waits in the skid register
+  // A bottom row group 15 beat that enters the main register stalls there in
+  // the next cycle for the save, from the pins or from the skid register
+  assign save_next = (accept & (wb_kind == KIND_BOTTOM) & (wb_index[3:0] == 4'd15))
+                   | (main_free & skid_valid_q & (skid_kind_q == KIND_BOTTOM) & (skid_index_q == 4'd15));
+
+  // Registered ready, which falls at the edge that loads a beat for the save,
+  // so that no beat waits behind the save; a beat taken while the main
+  // register stalls for the stager's check of its slot waits in the skid
+  // register
   always @(posedge clk) begin
     if (rst) begin
       ready_q <= 1'b0;
     end else begin
-      ready_q <= ~bist_running & ~skid_next_valid;
+      ready_q <= ~bist_running & ~skid_next_valid & ~save_next;
     end
   end
 
