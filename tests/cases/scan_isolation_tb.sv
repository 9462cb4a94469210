// Clamps in scan mode with the region off

`timescale 1ns/1ps

module scan_isolation_tb;

  nbu_tb bench();

  // Every output of the region, 1,127 bits
  localparam int REGION_BITS = 1127;

`define REGION_OUTPUTS { \
    bench.dut.u_region.req_ready, bench.dut.u_region.rsp_valid, bench.dut.u_region.rsp_kind, \
    bench.dut.u_region.rsp_id, bench.dut.u_region.rsp_data, bench.dut.u_region.open_valid, \
    bench.dut.u_region.open_phase, bench.dut.u_region.open_row, bench.dut.u_region.open_id, \
    bench.dut.u_region.open_cand, bench.dut.u_region.verdict_take, bench.dut.u_region.release_valid, \
    bench.dut.u_region.release_phase, bench.dut.u_region.port_busy, bench.dut.u_region.word_sent, \
    bench.dut.u_region.error_sent, bench.dut.u_region.bist_fail, bench.dut.u_region.scan_chain_out }

  // Region value while VDD_SW is off
  // A simulator with two states gets ones instead of unknowns, so that an
  // open clamp still shows.
  logic unknown_probe = 1'bx;
  logic [REGION_BITS-1:0] region_value;
  logic [REGION_BITS-1:0] off_value;
  bit switched_off = 0;
  bit driven = 0;

  // Checks made in each state
  int closed_in_scan = 0;
  int closed_while_off = 0;
  int open_in_scan = 0;
  int random_open = 0;
  int exits_while_off = 0;

  string off_name;

  initial begin
    off_value = $isunknown(unknown_probe) ? {REGION_BITS{1'bx}} : {REGION_BITS{1'b1}};
    off_name = $isunknown(unknown_probe) ? "unknown" : "ones";
  end

  task automatic drive_region();
    if (!driven)
      force `REGION_OUTPUTS = region_value;
    driven = 1;
  endtask

  task automatic free_region();
    if (driven)
      release `REGION_OUTPUTS;
    driven = 0;
  endtask

  function automatic logic [REGION_BITS-1:0] random_value();
    logic [REGION_BITS-1:0] value;
    for (int i = 0; i < REGION_BITS; i += 32)
      value[i +: 32] = $urandom;
    return value;
  endfunction

  // Switch VDD_SW off 6 clk edges after pwr_sw_iso rises, as the power
  // controller may, and on again when it falls
  always @(posedge bench.pwr_sw_iso) begin
    repeat (6) @(posedge bench.clk);
    if (bench.pwr_sw_iso === 1'b1) begin
      region_value = off_value;
      drive_region();
      switched_off = 1;
      $display("[%0d] scan-isolation: VDD_SW off, region outputs forced to %s", bench.cycle, off_name);
    end
  end

  always @(negedge bench.pwr_sw_iso) begin
    if (switched_off) begin
      switched_off = 0;
      free_region();
      $display("[%0d] scan-isolation: VDD_SW on, %0d clamp checks with VDD_SW off so far", bench.cycle,
               closed_while_off);
    end
  end

  // Give the region random outputs in a pattern set with both rails on, so
  // that every open clamp passes both values of every bit
  always @(negedge bench.clk) begin
    if (bench.scan_en === 1'b1 && bench.scan_mode === 1'b1 && bench.pwr_sw_iso === 1'b0 && !switched_off) begin
      region_value = random_value();
      drive_region();
    end else if (driven && !switched_off) begin
      free_region();
    end
  end

  // Load the clamp registers and synchronizers, while the chains shift,
  // with pattern data that contradicts pwr_sw_iso
  logic pattern_closed;

  always @(posedge bench.scan_en) begin
    pattern_closed = ~bench.pwr_sw_iso;
    force bench.dut.clamp_closed_q = {10{pattern_closed}};
    force bench.dut.hold_count_q = '0;
    force bench.dut.u_sync_iso.stage1_q = pattern_closed;
    force bench.dut.u_sync_iso.stage2_q = pattern_closed;
    force bench.dut.u_sync_rst.stage1_q = 1'b1;
    force bench.dut.u_sync_rst.stage2_q = 1'b1;
  end

  always @(negedge bench.scan_en iff bench.cycle > 0) begin
    release bench.dut.clamp_closed_q;
    release bench.dut.hold_count_q;
    release bench.dut.u_sync_iso.stage1_q;
    release bench.dut.u_sync_iso.stage2_q;
    release bench.dut.u_sync_rst.stage1_q;
    release bench.dut.u_sync_rst.stage2_q;
    $display("[%0d] scan-isolation: shift ended with clamp_closed_q %b and pwr_sw_iso %b", bench.cycle,
             bench.dut.clamp_closed_q, bench.pwr_sw_iso);
  end

  // Clamp outputs and inputs, instance by instance
`define CLAMP_CLOSED(name) \
    if (bench.dut.name.data_out !== '0) \
      return `"name`";

`define CLAMP_OPEN(name) \
    if (bench.dut.name.data_out !== bench.dut.name.data_in) \
      return `"name`";

  function automatic string clamp_not_closed();
    `CLAMP_CLOSED(u_clamp_eng4)
    `CLAMP_CLOSED(u_clamp_eng5)
    `CLAMP_CLOSED(u_clamp_eng6)
    `CLAMP_CLOSED(u_clamp_eng7)
    `CLAMP_CLOSED(u_clamp_cand)
    `CLAMP_CLOSED(u_clamp_take)
    `CLAMP_CLOSED(u_clamp_release)
    `CLAMP_CLOSED(u_clamp_status)
    `CLAMP_CLOSED(u_clamp_bist)
    `CLAMP_CLOSED(u_clamp_scan)
    return "";
  endfunction

  function automatic string clamp_not_open();
    `CLAMP_OPEN(u_clamp_eng4)
    `CLAMP_OPEN(u_clamp_eng5)
    `CLAMP_OPEN(u_clamp_eng6)
    `CLAMP_OPEN(u_clamp_eng7)
    `CLAMP_OPEN(u_clamp_cand)
    `CLAMP_OPEN(u_clamp_take)
    `CLAMP_OPEN(u_clamp_release)
    `CLAMP_OPEN(u_clamp_status)
    `CLAMP_OPEN(u_clamp_bist)
    `CLAMP_OPEN(u_clamp_scan)
    return "";
  endfunction

  wire [REGION_BITS-1:0] clamp_outputs = {
    bench.dut.u_clamp_eng4.data_out, bench.dut.u_clamp_eng5.data_out, bench.dut.u_clamp_eng6.data_out,
    bench.dut.u_clamp_eng7.data_out, bench.dut.u_clamp_cand.data_out, bench.dut.u_clamp_take.data_out,
    bench.dut.u_clamp_release.data_out, bench.dut.u_clamp_status.data_out, bench.dut.u_clamp_bist.data_out,
    bench.dut.u_clamp_scan.data_out};

  // Judge every clamp. With VDD_SW off, or in scan mode with pwr_sw_iso
  // high, each gives 0. In scan mode with pwr_sw_iso low each passes the
  // region.
  function automatic void check_clamps(string when);
    string name;
    if (switched_off || (bench.scan_mode === 1'b1 && bench.pwr_sw_iso === 1'b1)) begin
      if (bench.scan_mode === 1'b1)
        closed_in_scan++;
      if (switched_off)
        closed_while_off++;
      name = clamp_not_closed();
      if (name != "")
        bench.fail($sformatf("scan-isolation: %s not 0 %s (VDD_SW %0s, scan_mode %b, rst_n %b, pwr_sw_iso %b)",
                             name, when, switched_off ? "off" : "on", bench.scan_mode, bench.rst_n,
                             bench.pwr_sw_iso));
    end else if (bench.scan_mode === 1'b1 && bench.pwr_sw_iso === 1'b0) begin
      open_in_scan++;
      if (driven)
        random_open++;
      name = clamp_not_open();
      if (name != "")
        bench.fail($sformatf("scan-isolation: %s does not pass the region %s in scan mode with pwr_sw_iso low",
                             name, when));
    end
  endfunction

  // Check 1 ps after every clk edge and every change
  always @(posedge bench.clk or negedge bench.clk)
    #0.001 check_clamps("at a clk edge");

  always @(clamp_outputs or switched_off or bench.scan_mode or bench.pwr_sw_iso or bench.rst_n)
    #0.001 check_clamps("after a change");

  // Note each exit from scan mode
  always @(negedge bench.scan_mode) begin
    if (bench.cycle > 0) begin
      if (switched_off)
        exits_while_off++;
      $display("[%0d] scan-isolation: scan mode left with VDD_SW %0s, rst_n %b, pwr_sw_iso %b, after %0d closed and %0d open checks in scan mode (%0d with random region outputs)",
               bench.cycle, switched_off ? "off" : "on", bench.rst_n, bench.pwr_sw_iso, closed_in_scan, open_in_scan,
               random_open);
    end
  end

  // Fail a run in which a state was never judged
  final begin
    if (closed_in_scan == 0 || closed_while_off == 0 || random_open == 0 || exits_while_off == 0)
      $display("BENCH FAIL: scan-isolation judged %0d closed in scan mode, %0d with VDD_SW off, %0d open with random region outputs, %0d exits with VDD_SW off",
               closed_in_scan, closed_while_off, random_open, exits_while_off);
  end

`undef CLAMP_CLOSED
`undef CLAMP_OPEN
`undef REGION_OUTPUTS

endmodule
