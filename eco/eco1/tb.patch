Scan-mode clamp tests of release 1.1

--- a/tb/nbu_tb.sv	2026-12-21 14:00:00.332821531 +0000
+++ b/tb/nbu_tb.sv	2026-12-21 14:00:00.338162037 +0000
@@ -479,6 +479,43 @@
     check_idle();
   endfunction
 
+  // Clamped outputs of the region at the ports
+  // scan_out[15:11] are the outputs of the region's chains.
+  logic [3:0][199:0] region_engine_outputs;
+
+  for (genvar n = 4; n < PORTS; n++) begin : clamped_engine
+    assign region_engine_outputs[n - 4] = {req_ready[n], rsp_valid[n], rsp_kind[n], rsp_id[n], rsp_data[n]};
+  end
+
+  int scan_closed_checks = 0;
+
+  // Decide whether the clamps must be closed now. In scan mode they follow
+  // pwr_sw_iso at once, and while rst_n is low pwr_sw_iso closes them
+  // directly. Otherwise the clamp registers have closed them 4 cycles after
+  // pwr_sw_iso rose.
+  function automatic bit clamps_must_close();
+    if (pwr_sw_iso !== 1'b1)
+      return 0;
+    return scan_mode === 1'b1 || rst_n === 1'b0 || isolation_high >= 4;
+  endfunction
+
+  function automatic void check_clamps(string when);
+    if (cycle == 0 || !clamps_must_close())
+      return;
+    if (scan_mode === 1'b1)
+      scan_closed_checks++;
+    if (region_engine_outputs !== '0 || scan_out[15:11] !== 5'd0)
+      fail($sformatf("clamped output of the region not 0 %s (scan_mode %b, rst_n %b, pwr_sw_iso %b, scan_out %h)",
+                     when, scan_mode, rst_n, pwr_sw_iso, scan_out));
+  endfunction
+
+  // Check the clamps 1 ps after every clk edge and every change
+  always @(posedge clk or negedge clk)
+    #0.001 check_clamps("at a clk edge");
+
+  always @(region_engine_outputs or scan_out or pwr_sw_iso or scan_mode or rst_n)
+    #0.001 check_clamps("after a change");
+
   // Judge both idle outputs in every cycle. pwr_sw_idle is seen here, and
   // STATUS bit 0 is kept for the reads that sample it.
   function automatic bit region_moving();
--- a/tb/nbu_tb_tests.svh	2026-12-21 14:00:00.332960223 +0000
+++ b/tb/nbu_tb_tests.svh	2026-12-21 14:00:00.338263013 +0000
@@ -551,7 +551,9 @@
   // Region run. The block powers up isolated. Isolation is lowered, raised
   // in mid-CTU while ports 4 to 7 hold fetches and open candidates, and
   // lowered again in mid-traffic with a fetch waiting on each of ports 4
-  // to 7. Group 0 throughput is measured while the region is isolated.
+  // to 7. Group 0 throughput is measured while the region is isolated. The
+  // run ends in scan mode, first with the region up and then with it
+  // isolated, and leaves scan mode as the tester does with VDD_SW off.
 
   // End isolation once every accepted CTU is seen loaded, so that every
   // later build holds engines 4 to 7 in its mask
@@ -638,6 +640,150 @@
     rejoin_region(last);
     wait_done(first, last);
     final_checks();
+    scan_isolation();
+  endtask
+
+  // Load a pattern, capture it and unload it, which leaves scan_en high
+  // The functional checks rest until the next core reset, because the
+  // flip-flops hold pattern data.
+  task automatic pattern_set(int length);
+    checks_on = 0;
+    apb_checks_on = 0;
+    for (int pass = 0; pass < 2; pass++) begin
+      #(clk_low_ns / 3.0);
+      scan_en = 1'b1;
+      repeat (length) begin
+        scan_in = 16'(rand32());
+        @(tick);
+      end
+      if (pass == 0) begin
+        #(clk_low_ns / 3.0);
+        scan_en = 1'b0;
+        @(tick);
+      end
+    end
+  endtask
+
+  // Scan mode with the region up, then isolated with VDD_SW off. Scan mode
+  // is left while rst_n is low, as the test protocol asks, and group 0
+  // then runs with the region still isolated. The clamps are watched
+  // throughout by check_clamps.
+  task automatic scan_isolation();
+    int first;
+    int start;
+    int checks;
+    bit all;
+    logic [198:0] held [PORTS];
+
+    // Hold a fetch answer on each of ports 4 to 7
+    first = plan_picture(16, 1, 0);
+    next_ctu(first);
+    for (int n = 4; n < PORTS; n++) begin
+      rsp_hold[n] = 1;
+      push(n, fetch(first, 49));
+    end
+    start = cycle;
+    do begin
+      @(tick);
+      all = 1;
+      for (int n = 4; n < PORTS; n++)
+        if (rsp_valid[n] !== 1'b1)
+          all = 0;
+    end while (!all && cycle - start < 40);
+    if (!all)
+      fail("ports 4 to 7 gave no answer to hold within 40 cycles");
+    for (int n = 4; n < PORTS; n++)
+      held[n] = {rsp_valid[n], rsp_kind[n], rsp_id[n], rsp_data[n]};
+
+    // Enter scan mode with isolation low
+    // pwr_sw_idle is judged in every cycle, so the status clamp must pass
+    // the busy ports too.
+    #(clk_low_ns / 3.0);
+    scan_mode = 1'b1;
+    note("scan_mode raised with pwr_sw_iso low");
+    repeat (8) begin
+      @(tick);
+      for (int n = 4; n < PORTS; n++)
+        if ({rsp_valid[n], rsp_kind[n], rsp_id[n], rsp_data[n]} !== held[n])
+          fail($sformatf("port %0d: held answer not passed in scan mode with pwr_sw_iso low", n));
+    end
+
+    // Take the answers and see the ports ready again
+    for (int n = 4; n < PORTS; n++)
+      rsp_hold[n] = 0;
+    wait_ports();
+    cycles(2);
+    for (int n = 4; n < PORTS; n++)
+      if (req_ready[n] !== 1'b1)
+        fail($sformatf("port %0d not ready in scan mode with pwr_sw_iso low", n));
+    note("ports 4 to 7 passed their answers and readies in scan mode");
+
+    // Shift with both rails on
+    pattern_set(20);
+    scan_en = 1'b0;
+    scan_in = '0;
+    cycles(2);
+    note("pattern set shifted with pwr_sw_iso low");
+
+    // Isolate in scan mode, which closes the clamps at once
+    checks = scan_closed_checks;
+    isolate_region();
+    cycles(6);
+    if (scan_closed_checks == checks)
+      fail("clamps never checked in scan mode with pwr_sw_iso high");
+
+    // Shift with VDD_SW off
+    pattern_set(40);
+    note($sformatf("pattern set shifted with pwr_sw_iso high, %0d clamp checks in scan mode so far",
+                   scan_closed_checks));
+
+    // Leave scan mode with rst_n low and pwr_sw_iso high
+    // Scan mode ends before the next clk edge after the unload, so that the
+    // clamp registers still hold pattern data and only pwr_sw_iso holds the
+    // clamps closed until the synchronized reset sets them. presetn is
+    // asserted too, because the pclk registers shifted on clk.
+    scan_en = 1'b0;
+    scan_in = '0;
+    fork
+      core_reset_begin();
+      begin
+        #(clk_low_ns / 2.0);
+        scan_mode = 1'b0;
+        presetn = 1'b0;
+      end
+    join
+    note("scan_mode lowered with rst_n low and pwr_sw_iso high");
+    cycles(10);
+    while (apb_reset_low < 4)
+      @(tick);
+    presetn = 1'b1;
+    core_reset_end();
+
+    // Run group 0 with the region still isolated
+    cycles(30);
+    first = plan_picture(64, 1, 0);
+    send_command(first, 0);
+    run_ctus_low(first, first + picture_size(first) - 1);
+    note($sformatf("group 0 ran %0d CTUs after scan mode with the region isolated", picture_size(first)));
+
+    // Bring the region back
+    end_isolation();
+
+    // Assert rst_n and pwr_sw_iso in one cycle with ports 4 to 7 ready
+    // Only pwr_sw_iso closes the clamps at once here, because the clamp
+    // registers follow the reset two cycles later.
+    note("rst_n and pwr_sw_iso asserted in one cycle with the region up");
+    fork
+      core_reset_begin();
+      isolate_region();
+    join
+    cycles(10);
+    core_reset_end();
+    cycles(10);
+    end_isolation();
+    first = plan_picture(32, 1, 0);
+    run_ctus(first, first + 1, PAT_ALL);
+    final_checks();
   endtask
 
   // Edges run. Pictures 64, 128, 192, 256, 200 and 3840 samples wide, with
