// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  nbu_top dut (
    .clk(clk),
    .pclk(1'b0),
    .rst_n(1'b1),
    .presetn(1'b1),
    .pwr_sw_iso(1'b0),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .ctu_valid(1'b0),
    .ctu_cmd('0),
    .wb_valid(1'b0),
    .wb_last(1'b0),
    .wb_index('0),
    .wb_kind('0),
    .wb_data('0),
    .eng0_req_valid(1'b0), .eng0_req_phase(1'b0), .eng0_req_op('0), .eng0_req_id('0),
    .eng0_req_word('0), .eng0_req_cand('0), .eng0_rsp_ready(1'b0),
    .eng1_req_valid(1'b0), .eng1_req_phase(1'b0), .eng1_req_op('0), .eng1_req_id('0),
    .eng1_req_word('0), .eng1_req_cand('0), .eng1_rsp_ready(1'b0),
    .eng2_req_valid(1'b0), .eng2_req_phase(1'b0), .eng2_req_op('0), .eng2_req_id('0),
    .eng2_req_word('0), .eng2_req_cand('0), .eng2_rsp_ready(1'b0),
    .eng3_req_valid(1'b0), .eng3_req_phase(1'b0), .eng3_req_op('0), .eng3_req_id('0),
    .eng3_req_word('0), .eng3_req_cand('0), .eng3_rsp_ready(1'b0),
    .eng4_req_valid(1'b0), .eng4_req_phase(1'b0), .eng4_req_op('0), .eng4_req_id('0),
    .eng4_req_word('0), .eng4_req_cand('0), .eng4_rsp_ready(1'b0),
    .eng5_req_valid(1'b0), .eng5_req_phase(1'b0), .eng5_req_op('0), .eng5_req_id('0),
    .eng5_req_word('0), .eng5_req_cand('0), .eng5_rsp_ready(1'b0),
    .eng6_req_valid(1'b0), .eng6_req_phase(1'b0), .eng6_req_op('0), .eng6_req_id('0),
    .eng6_req_word('0), .eng6_req_cand('0), .eng6_rsp_ready(1'b0),
    .eng7_req_valid(1'b0), .eng7_req_phase(1'b0), .eng7_req_op('0), .eng7_req_id('0),
    .eng7_req_word('0), .eng7_req_cand('0), .eng7_rsp_ready(1'b0)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // Build each chain's pattern
  // A single one in zeros shows the exact length, the alternating bits a
  // stuck or inverted stage, and the LFSR, seeded per chain, a crossed chain.
  bit pattern [CHAINS][PATTERN_LENGTH];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [15:0] state = 16'hACE1 ^ (16'(chain) * 16'h1357);
      for (int position = 0; position < PATTERN_LENGTH; position++) begin
        if (position < WALK_END) begin
          pattern[chain][position] = (position == 3);
        end else if (position < WALK_END + 32) begin
          pattern[chain][position] = (position + chain) % 2;
        end else begin
          state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
          pattern[chain][position] = state[0];
        end
      end
    end
  end

  // Drive and sample on the falling edge
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];

  initial begin
    automatic int cycles = LONGEST + PATTERN_LENGTH;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
    end
    $display("SCAN shifting %0d cycles, longest chain %0d", cycles, LONGEST);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // Compare the bit that entered LENGTH cycles ago
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = cycle - LENGTH[chain];
        if (position >= 0 && position < PATTERN_LENGTH) begin
          automatic logic expected = pattern[chain][position] ^ INVERT[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3) begin
              $display("SCAN chain %0d bit %0d: scan_out %b, expected %b", chain, position,
                       scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle < PATTERN_LENGTH) ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle % 200 == 0) begin
        $display("SCAN cycle %0d of %0d", cycle, cycles);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d checked %0d mismatches %0d unknown %0d", chain, checked[chain],
               mismatches[chain], unknown[chain]);
    end
    $display("SCAN done");
    $finish;
  end
endmodule
