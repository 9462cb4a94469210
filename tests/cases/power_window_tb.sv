// Activity window of a testbench run

`timescale 1ns/1ps

module power_window_tb;

  nbu_tb bench();

  real start_ns;
  real end_ns;
  string vcd_file;

  // Dump the block between the window's edges, then end the run
  // Without +vcd= the run is the plain testbench run.
  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      if (!$value$plusargs("window_start_ns=%f", start_ns) || !$value$plusargs("window_end_ns=%f", end_ns)) begin
        $display("POWER no window given");
        $fatal(1);
      end
      #(start_ns);
      $display("POWER window opens at %0.3f ns", $realtime);
      $dumpfile(vcd_file);
      $dumpvars(1, bench.dut);
      #(end_ns - start_ns);
      $dumpflush;
      $display("POWER window closes at %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
