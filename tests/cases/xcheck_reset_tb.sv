// Reset X check testbench

`timescale 1ns/1ps

module xcheck_reset_tb;
  localparam real CLK_PERIOD_NS = 0.909;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 200;
  localparam int PORTS = 8;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic pwr_sw_iso = 1'b1;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic [11:0] apb_paddr = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire ctu_ready;
  wire wb_ready;
  wire pwr_sw_idle;
  wire [PORTS-1:0] req_ready;
  wire [PORTS-1:0] rsp_valid;
  wire [1:0] rsp_kind [PORTS];

  nbu_top dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .pwr_sw_iso(pwr_sw_iso),
    .pwr_sw_idle(pwr_sw_idle),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(1'b0),
    .apb_paddr(apb_paddr),
    .apb_pwdata('0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .ctu_valid(1'b0),
    .ctu_cmd('0),
    .ctu_ready(ctu_ready),
    .wb_valid(1'b0),
    .wb_last(1'b0),
    .wb_index('0),
    .wb_kind('0),
    .wb_data('0),
    .wb_ready(wb_ready),
    .eng0_req_valid(1'b0), .eng0_req_phase(1'b0), .eng0_req_op('0), .eng0_req_id('0),
    .eng0_req_word('0), .eng0_req_cand('0), .eng0_req_ready(req_ready[0]),
    .eng0_rsp_valid(rsp_valid[0]), .eng0_rsp_ready(1'b1), .eng0_rsp_kind(rsp_kind[0]),
    .eng0_rsp_id(), .eng0_rsp_data(),
    .eng1_req_valid(1'b0), .eng1_req_phase(1'b0), .eng1_req_op('0), .eng1_req_id('0),
    .eng1_req_word('0), .eng1_req_cand('0), .eng1_req_ready(req_ready[1]),
    .eng1_rsp_valid(rsp_valid[1]), .eng1_rsp_ready(1'b1), .eng1_rsp_kind(rsp_kind[1]),
    .eng1_rsp_id(), .eng1_rsp_data(),
    .eng2_req_valid(1'b0), .eng2_req_phase(1'b0), .eng2_req_op('0), .eng2_req_id('0),
    .eng2_req_word('0), .eng2_req_cand('0), .eng2_req_ready(req_ready[2]),
    .eng2_rsp_valid(rsp_valid[2]), .eng2_rsp_ready(1'b1), .eng2_rsp_kind(rsp_kind[2]),
    .eng2_rsp_id(), .eng2_rsp_data(),
    .eng3_req_valid(1'b0), .eng3_req_phase(1'b0), .eng3_req_op('0), .eng3_req_id('0),
    .eng3_req_word('0), .eng3_req_cand('0), .eng3_req_ready(req_ready[3]),
    .eng3_rsp_valid(rsp_valid[3]), .eng3_rsp_ready(1'b1), .eng3_rsp_kind(rsp_kind[3]),
    .eng3_rsp_id(), .eng3_rsp_data(),
    .eng4_req_valid(1'b0), .eng4_req_phase(1'b0), .eng4_req_op('0), .eng4_req_id('0),
    .eng4_req_word('0), .eng4_req_cand('0), .eng4_req_ready(req_ready[4]),
    .eng4_rsp_valid(rsp_valid[4]), .eng4_rsp_ready(1'b1), .eng4_rsp_kind(rsp_kind[4]),
    .eng4_rsp_id(), .eng4_rsp_data(),
    .eng5_req_valid(1'b0), .eng5_req_phase(1'b0), .eng5_req_op('0), .eng5_req_id('0),
    .eng5_req_word('0), .eng5_req_cand('0), .eng5_req_ready(req_ready[5]),
    .eng5_rsp_valid(rsp_valid[5]), .eng5_rsp_ready(1'b1), .eng5_rsp_kind(rsp_kind[5]),
    .eng5_rsp_id(), .eng5_rsp_data(),
    .eng6_req_valid(1'b0), .eng6_req_phase(1'b0), .eng6_req_op('0), .eng6_req_id('0),
    .eng6_req_word('0), .eng6_req_cand('0), .eng6_req_ready(req_ready[6]),
    .eng6_rsp_valid(rsp_valid[6]), .eng6_rsp_ready(1'b1), .eng6_rsp_kind(rsp_kind[6]),
    .eng6_rsp_id(), .eng6_rsp_data(),
    .eng7_req_valid(1'b0), .eng7_req_phase(1'b0), .eng7_req_op('0), .eng7_req_id('0),
    .eng7_req_word('0), .eng7_req_cand('0), .eng7_req_ready(req_ready[7]),
    .eng7_rsp_valid(rsp_valid[7]), .eng7_rsp_ready(1'b1), .eng7_rsp_kind(rsp_kind[7]),
    .eng7_rsp_id(), .eng7_rsp_data()
  );

  // Hold clk stopped at first, with the region isolated and unknown
  localparam real STOPPED_NS = 20.0;
  logic clk_running = 1'b0;

  initial #(STOPPED_NS) clk_running = 1'b1;

  always #(CLK_PERIOD_NS / 2) clk = clk_running ? ~clk : 1'b0;
  always #(PCLK_PERIOD_NS / 2) pclk = ~pclk;

  // Check the clamps before clk has run
  // With rst_n low and pwr_sw_iso high, the raw term of the clamp enable
  // must hold the outputs of engines 4 to 7 at 0 without a clock edge.
  int stopped_unclamped = 0;

  initial begin
    #(STOPPED_NS / 2);
    for (int port = 4; port < PORTS; port++) begin
      if (req_ready[port] !== 1'b0 || rsp_valid[port] !== 1'b0 || rsp_kind[port] !== 2'b00) begin
        $display("XCHECK eng%0d outputs not clamped with clk stopped", port);
        stopped_unclamped++;
      end
    end
    $display("XCHECK clamps checked with clk stopped at %0t ps", $realtime);
  end

  // Apply the resets
  // rst_n rises 10 clk cycles after presetn, so presetn has been low for
  // 4 pclk cycles before the core leaves reset, as power-up requires.
  event checking;

  initial begin
    $display("XCHECK resets low, region isolated");
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("XCHECK rst_n released at %0t ps", $realtime);
    repeat (2) @(posedge clk);
    @(negedge clk);
    pwr_sw_iso = 1'b0;
    $display("XCHECK isolation lowered at %0t ps", $realtime);
    repeat (SETTLE_CYCLES - 2) @(posedge clk);
    -> checking;
  end

  // Read registers while the outputs are watched
  task automatic apb_read(input logic [11:0] address);
    int waited = 0;
    @(negedge pclk);
    apb_paddr = address;
    apb_psel = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 12);
    $display("XCHECK read 0x%03h: pready %b after %0d pclk cycles, prdata %h, pslverr %b",
             address, apb_pready, waited, apb_prdata, apb_pslverr);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    @(checking);
    apb_read(12'h000);
    apb_read(12'h004);
  end

  // Check every control output once a cycle
  localparam int SIGNALS = 5 + 3 * PORTS;
  int unknown [SIGNALS];
  string names [SIGNALS];

  function automatic logic [SIGNALS-1:0] sample();
    logic [SIGNALS-1:0] values;
    values[0] = apb_pready;
    values[1] = apb_pslverr;
    values[2] = ctu_ready;
    values[3] = wb_ready;
    values[4] = pwr_sw_idle;
    for (int port = 0; port < PORTS; port++) begin
      values[5 + port] = req_ready[port];
      values[5 + PORTS + port] = rsp_valid[port];
      values[5 + 2 * PORTS + port] = ^rsp_kind[port];
    end
    return values;
  endfunction

  initial begin
    names[0] = "apb_pready";
    names[1] = "apb_pslverr";
    names[2] = "ctu_ready";
    names[3] = "wb_ready";
    names[4] = "pwr_sw_idle";
    for (int port = 0; port < PORTS; port++) begin
      names[5 + port] = $sformatf("eng%0d_req_ready", port);
      names[5 + PORTS + port] = $sformatf("eng%0d_rsp_valid", port);
      names[5 + 2 * PORTS + port] = $sformatf("eng%0d_rsp_kind", port);
    end
    foreach (unknown[index]) unknown[index] = 0;

    // Show that the run starts from unknowns
    @(negedge clk);
    begin
      automatic logic [SIGNALS-1:0] values = sample();
      automatic int count = 0;
      for (int index = 0; index < SIGNALS; index++) count += $isunknown(values[index]);
      $display("XCHECK first cycle: %0d of %0d outputs unknown", count, SIGNALS);
    end

    @(checking);
    $display("XCHECK checking %0d outputs for %0d cycles from %0t ps", SIGNALS, CHECK_CYCLES, $realtime);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      begin
        automatic logic [SIGNALS-1:0] values = sample();
        for (int index = 0; index < SIGNALS; index++) begin
          if ($isunknown(values[index])) begin
            if (unknown[index] == 0) begin
              $display("XCHECK %s unknown at cycle %0d", names[index], cycle);
            end
            unknown[index]++;
          end
        end
      end
      if (cycle % 50 == 0) begin
        $display("XCHECK cycle %0d of %0d", cycle, CHECK_CYCLES);
      end
    end

    for (int index = 0; index < SIGNALS; index++) begin
      $display("XCHECK signal %s unknown %0d of %0d", names[index], unknown[index], CHECK_CYCLES);
    end
    $display("XCHECK signal stopped_clock_clamps unknown %0d of %0d", stopped_unclamped, PORTS - 4);
    $display("XCHECK done");
    $finish;
  end
endmodule
