// Scan capture X testbench

`timescale 1ns/1ps

module capture_x_tb;
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int PORTS = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pwr_sw_iso = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic ctu_valid = 1'b0;
  logic [31:0] ctu_cmd = '0;
  logic wb_valid = 1'b0;
  logic wb_last = 1'b0;
  logic [7:0] wb_index = '0;
  logic [1:0] wb_kind = '0;
  logic [255:0] wb_data = '0;
  logic req_valid [PORTS];
  logic req_phase [PORTS];
  logic [1:0] req_op [PORTS];
  logic [3:0] req_id [PORTS];
  logic [5:0] req_word [PORTS];
  logic [63:0] req_cand [PORTS];
  logic rsp_ready [PORTS];

  nbu_top dut (
    .clk(clk),
    .pclk(1'b0),
    .rst_n(rst_n),
    .presetn(1'b1),
    .pwr_sw_iso(pwr_sw_iso),
    .pwr_sw_idle(),
    .scan_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .ctu_valid(ctu_valid),
    .ctu_cmd(ctu_cmd),
    .ctu_ready(),
    .wb_valid(wb_valid),
    .wb_last(wb_last),
    .wb_index(wb_index),
    .wb_kind(wb_kind),
    .wb_data(wb_data),
    .wb_ready(),
    .eng0_req_valid(req_valid[0]), .eng0_req_phase(req_phase[0]), .eng0_req_op(req_op[0]),
    .eng0_req_id(req_id[0]), .eng0_req_word(req_word[0]), .eng0_req_cand(req_cand[0]),
    .eng0_rsp_ready(rsp_ready[0]), .eng0_req_ready(), .eng0_rsp_valid(), .eng0_rsp_kind(),
    .eng0_rsp_id(), .eng0_rsp_data(),
    .eng1_req_valid(req_valid[1]), .eng1_req_phase(req_phase[1]), .eng1_req_op(req_op[1]),
    .eng1_req_id(req_id[1]), .eng1_req_word(req_word[1]), .eng1_req_cand(req_cand[1]),
    .eng1_rsp_ready(rsp_ready[1]), .eng1_req_ready(), .eng1_rsp_valid(), .eng1_rsp_kind(),
    .eng1_rsp_id(), .eng1_rsp_data(),
    .eng2_req_valid(req_valid[2]), .eng2_req_phase(req_phase[2]), .eng2_req_op(req_op[2]),
    .eng2_req_id(req_id[2]), .eng2_req_word(req_word[2]), .eng2_req_cand(req_cand[2]),
    .eng2_rsp_ready(rsp_ready[2]), .eng2_req_ready(), .eng2_rsp_valid(), .eng2_rsp_kind(),
    .eng2_rsp_id(), .eng2_rsp_data(),
    .eng3_req_valid(req_valid[3]), .eng3_req_phase(req_phase[3]), .eng3_req_op(req_op[3]),
    .eng3_req_id(req_id[3]), .eng3_req_word(req_word[3]), .eng3_req_cand(req_cand[3]),
    .eng3_rsp_ready(rsp_ready[3]), .eng3_req_ready(), .eng3_rsp_valid(), .eng3_rsp_kind(),
    .eng3_rsp_id(), .eng3_rsp_data(),
    .eng4_req_valid(req_valid[4]), .eng4_req_phase(req_phase[4]), .eng4_req_op(req_op[4]),
    .eng4_req_id(req_id[4]), .eng4_req_word(req_word[4]), .eng4_req_cand(req_cand[4]),
    .eng4_rsp_ready(rsp_ready[4]), .eng4_req_ready(), .eng4_rsp_valid(), .eng4_rsp_kind(),
    .eng4_rsp_id(), .eng4_rsp_data(),
    .eng5_req_valid(req_valid[5]), .eng5_req_phase(req_phase[5]), .eng5_req_op(req_op[5]),
    .eng5_req_id(req_id[5]), .eng5_req_word(req_word[5]), .eng5_req_cand(req_cand[5]),
    .eng5_rsp_ready(rsp_ready[5]), .eng5_req_ready(), .eng5_rsp_valid(), .eng5_rsp_kind(),
    .eng5_rsp_id(), .eng5_rsp_data(),
    .eng6_req_valid(req_valid[6]), .eng6_req_phase(req_phase[6]), .eng6_req_op(req_op[6]),
    .eng6_req_id(req_id[6]), .eng6_req_word(req_word[6]), .eng6_req_cand(req_cand[6]),
    .eng6_rsp_ready(rsp_ready[6]), .eng6_req_ready(), .eng6_rsp_valid(), .eng6_rsp_kind(),
    .eng6_rsp_id(), .eng6_rsp_data(),
    .eng7_req_valid(req_valid[7]), .eng7_req_phase(req_phase[7]), .eng7_req_op(req_op[7]),
    .eng7_req_id(req_id[7]), .eng7_req_word(req_word[7]), .eng7_req_cand(req_cand[7]),
    .eng7_rsp_ready(rsp_ready[7]), .eng7_req_ready(), .eng7_rsp_valid(), .eng7_rsp_kind(),
    .eng7_rsp_id(), .eng7_rsp_data()
  );

  `include "capture_probes.svh"

  always #(PERIOD_NS / 2) clk = ~clk;

  // Drive every functional input with a fresh known value
  task automatic randomize_inputs();
    apb_psel = $urandom;
    apb_penable = $urandom;
    apb_pwrite = $urandom;
    apb_paddr = $urandom;
    apb_pwdata = $urandom;
    ctu_valid = $urandom;
    ctu_cmd = $urandom;
    wb_valid = $urandom;
    wb_last = $urandom;
    wb_index = $urandom;
    wb_kind = $urandom;
    for (int word = 0; word < 8; word++) wb_data[32 * word +: 32] = $urandom;
    for (int port = 0; port < PORTS; port++) begin
      req_valid[port] = $urandom;
      req_phase[port] = $urandom;
      req_op[port] = $urandom;
      req_id[port] = $urandom;
      req_word[port] = $urandom;
      req_cand[port] = {$urandom, $urandom};
      rsp_ready[port] = $urandom;
    end
  endtask

  // Count the unknowns of one stage
  task automatic report(string pass_name, int pattern, string stage);
    automatic int flops = unknown_flops(0);
    automatic int clamps = unknown_clamps(0);
    automatic int macros = unknown_macros(0);
    $display("CAPTURE pass %s pattern %0d %s: flops %0d of %0d, clamps %0d of %0d, macros %0d of %0d unknown",
             pass_name, pattern, stage, flops, FLOPS, clamps, CLAMPS, macros, MACROS);

    // Name the first few unknown flops and clamps
    if (flops > 0) void'(unknown_flops(10));
    if (clamps > 0) void'(unknown_clamps(10));
  endtask

  // Shift a random pattern in while the last capture comes out
  task automatic shift(string pass_name, int unload, bit check_out);
    int unknown [CHAINS];
    foreach (unknown[chain]) unknown[chain] = 0;
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      @(negedge clk);
      if (check_out) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (cycle < LENGTH[chain] && $isunknown(scan_out[chain])) unknown[chain]++;
        end
      end
      scan_in = {$urandom, $urandom};
    end
    if (check_out) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("CAPTURE pass %s unload %0d: chain %0d unknown %0d of %0d", pass_name, unload, chain,
                 unknown[chain], LENGTH[chain]);
      end
    end
  endtask

  // Load, capture and unload each pattern
  // The raw pass holds pwr_sw_iso high with rst_n low, so the pin closes
  // every clamp in scan mode and, through the raw term, outside it.
  task automatic run_pass(string pass_name, bit raw);
    pwr_sw_iso = raw;
    rst_n = !raw;
    scan_en = 1'b1;
    $display("CAPTURE pass %s: pwr_sw_iso %b, rst_n %b, scan_mode 1", pass_name, pwr_sw_iso, rst_n);
    shift(pass_name, 0, 1'b0);
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      @(negedge clk);
      randomize_inputs();
      report(pass_name, pattern, "loaded");
      scan_en = 1'b0;

      // Take the snapshot that the unknowns are traced in, ahead of the edge
      #1 $dumpon;
      #1 $dumpoff;
      @(posedge clk);
      @(negedge clk);
      report(pass_name, pattern, "captured");
      scan_en = 1'b1;
      shift(pass_name, pattern, 1'b1);
    end
  endtask

  initial begin
    $dumpfile(SNAPSHOT);
    $dumpvars(1, dut);
    $dumpoff;
    for (int port = 0; port < PORTS; port++) begin
      req_valid[port] = 1'b0;
      req_phase[port] = 1'b0;
      req_op[port] = '0;
      req_id[port] = '0;
      req_word[port] = '0;
      req_cand[port] = '0;
      rsp_ready[port] = 1'b0;
    end
    $display("CAPTURE %0d chains, longest %0d, %0d patterns in each pass", CHAINS, LONGEST, PATTERNS);
    run_pass("open", 1'b0);
    run_pass("raw", 1'b1);
    $display("CAPTURE done");
    $finish;
  end
endmodule
