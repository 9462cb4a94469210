// BIST start and response count bench

`timescale 1ns/1ps

module start_count_tb;

  localparam int PORTS = 8;
  localparam int WATCHDOG_CYCLES = 150000;
  localparam int MAX_FAILURES = 12;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CTU_COUNT = 12'h010;
  localparam logic [11:0] REG_WORD_COUNT = 12'h014;
  localparam logic [11:0] REG_LATE_COUNT = 12'h018;
  localparam logic [11:0] REG_DOUBLE_RELEASE = 12'h01C;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h020;
  localparam logic [11:0] REG_BIST_PASS = 12'h024;
  localparam logic [11:0] REG_BIST_FAIL = 12'h028;

  // Picture start at (0,0), 48 groups wide, and its entries
  localparam int PICTURE_WIDTH = 48;
  localparam int PICTURE_CTUS = PICTURE_WIDTH / 16;
  localparam logic [191:0] FILL_WORD = {112'd0, {8{10'd512}}};
  localparam logic [191:0] HEADER_WORD = 192'(PICTURE_WIDTH) << 12;

  // Clocks
  real period_ns = 0.909;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // Start pclk at an odd offset so that its edges drift against clk
  initial begin
    #3.271;
    forever #5.0 pclk = ~pclk;
  end

  // Design ports
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic pwr_sw_iso = 1'b0;
  logic pwr_sw_idle;
  logic [15:0] scan_out;

  logic req_valid [PORTS];
  logic req_ready [PORTS];
  logic [1:0] req_op [PORTS];
  logic req_phase [PORTS];
  logic [5:0] req_word [PORTS];
  logic [3:0] req_id [PORTS];
  logic rsp_valid [PORTS];
  logic rsp_ready [PORTS];
  logic [1:0] rsp_kind [PORTS];
  logic [3:0] rsp_id [PORTS];
  logic [191:0] rsp_data [PORTS];

  logic ctu_valid = 1'b0;
  logic ctu_ready;
  logic [31:0] ctu_cmd = '0;

  logic wb_valid = 1'b0;
  logic wb_ready;
  logic [1:0] wb_kind = '0;
  logic wb_last = 1'b0;
  logic [7:0] wb_index = '0;
  logic [255:0] wb_data = '0;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

`define START_COUNT_ENGINE(n) \
    .eng``n``_req_valid (req_valid[n]), \
    .eng``n``_req_ready (req_ready[n]), \
    .eng``n``_req_op    (req_op[n]), \
    .eng``n``_req_phase (req_phase[n]), \
    .eng``n``_req_word  (req_word[n]), \
    .eng``n``_req_id    (req_id[n]), \
    .eng``n``_req_cand  (64'd0), \
    .eng``n``_rsp_valid (rsp_valid[n]), \
    .eng``n``_rsp_ready (rsp_ready[n]), \
    .eng``n``_rsp_kind  (rsp_kind[n]), \
    .eng``n``_rsp_id    (rsp_id[n]), \
    .eng``n``_rsp_data  (rsp_data[n]),

  nbu_top dut (
    `START_COUNT_ENGINE(0)
    `START_COUNT_ENGINE(1)
    `START_COUNT_ENGINE(2)
    `START_COUNT_ENGINE(3)
    `START_COUNT_ENGINE(4)
    `START_COUNT_ENGINE(5)
    `START_COUNT_ENGINE(6)
    `START_COUNT_ENGINE(7)
    .ctu_valid   (ctu_valid),
    .ctu_ready   (ctu_ready),
    .ctu_cmd     (ctu_cmd),
    .wb_valid    (wb_valid),
    .wb_ready    (wb_ready),
    .wb_kind     (wb_kind),
    .wb_index    (wb_index),
    .wb_last     (wb_last),
    .wb_data     (wb_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .pwr_sw_iso  (pwr_sw_iso),
    .pwr_sw_idle (pwr_sw_idle),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

`undef START_COUNT_ENGINE

  // Run state
  string test_name = "";
  int cycle = 0;
  int failures = 0;
  int trials = 0;

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic void fail(string check, string message);
    failures++;
    $display("BENCH FAIL: %s: %s", check, message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL: stopped after %0d failures in run %s", failures, test_name);
      $finish;
    end
  endfunction

  // Transfers seen at each clk edge
  // Every input changes at a clk negedge, so the values read at the rising
  // edge are those of the handshake.
  bit ctu_taken = 0;
  bit wb_taken = 0;
  bit req_taken [PORTS];
  bit rsp_taken [PORTS];
  logic [1:0] taken_kind [PORTS];
  logic [3:0] taken_id [PORTS];
  logic [191:0] taken_data [PORTS];
  int transfer_cycle [$];
  string transfer_port [$];
  event edge_seen;

  // Ready outputs watched across a start
  // Index PORTS is ctu_ready and PORTS+1 wb_ready. A port leaves the watch
  // at its first transfer, because its ready may then fall for its own reasons.
  localparam int READIES = PORTS + 2;
  bit watch_readies = 0;
  bit watched [READIES];
  int low_run [READIES];
  int longest_low [READIES];
  int offer_blocked = 0;

  function automatic logic ready_output(int index);
    if (index < PORTS)
      return req_ready[index];
    return index == PORTS ? ctu_ready : wb_ready;
  endfunction

  function automatic void follow_ready(int index, bit taken);
    if (!watched[index])
      return;
    if (ready_output(index) === 1'b1)
      low_run[index] = 0;
    else if (++low_run[index] > longest_low[index])
      longest_low[index] = low_run[index];
    if (taken)
      watched[index] = 0;
  endfunction

  function automatic void log_transfer(string port);
    transfer_cycle.push_back(cycle);
    transfer_port.push_back(port);
  endfunction

  always @(posedge clk) begin
    cycle++;
    ctu_taken = ctu_valid === 1'b1 && ctu_ready === 1'b1;
    wb_taken = wb_valid === 1'b1 && wb_ready === 1'b1;
    if (ctu_taken)
      log_transfer("ctu");
    if (wb_taken)
      log_transfer("wb");
    for (int n = 0; n < PORTS; n++) begin
      req_taken[n] = req_valid[n] === 1'b1 && req_ready[n] === 1'b1;
      rsp_taken[n] = rsp_valid[n] === 1'b1 && rsp_ready[n] === 1'b1;
      taken_kind[n] = rsp_kind[n];
      taken_id[n] = rsp_id[n];
      taken_data[n] = rsp_data[n];
      if (req_taken[n])
        log_transfer($sformatf("eng%0d_req", n));
    end
    if (watch_readies) begin
      for (int n = 0; n < PORTS; n++) begin
        follow_ready(n, req_taken[n]);
        if (req_valid[n] === 1'b1 && req_ready[n] !== 1'b1)
          offer_blocked++;
      end
      follow_ready(PORTS, ctu_taken);
      follow_ready(PORTS + 1, wb_taken);
      if (ctu_valid === 1'b1 && ctu_ready !== 1'b1)
        offer_blocked++;
    end
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog", $sformatf("run %s longer than %0d cycles", test_name, WATCHDOG_CYCLES));
      $display("BENCH FAIL: watchdog in run %s", test_name);
      $finish;
    end
    ->edge_seen;
  end

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // APB master, driven at pclk negedges
  int setup_cycle = 0;
  int sample_cycle = 0;
  event apb_setup;

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    int waited;
    @(negedge pclk);
    setup_cycle = cycle;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    ->apb_setup;
    @(posedge pclk);
    sample_cycle = cycle;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 400) begin
      @(negedge pclk);
      waited++;
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      fail("apb", $sformatf("access to 0x%03h not completed in 400 pclk cycles", addr));
      err = 1'b1;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    bit err;
    apb_access(1'b0, addr, 32'd0, data, err);
    if (err)
      fail("apb", $sformatf("read of 0x%03h ended with apb_pslverr", addr));
  endtask

  // Core reset and bring-up
  task automatic core_reset(int hold);
    @(negedge clk);
    rst_n = 1'b0;
    cycles(hold);
    rst_n = 1'b1;
    wait_ready(40);
  endtask

  // Wait until every port is ready, the region's included unless isolated
  task automatic wait_ready(int limit);
    bit all;
    for (int waited = 0; waited <= limit; waited++) begin
      @(negedge clk);
      all = ctu_ready === 1'b1 && wb_ready === 1'b1;
      for (int n = 0; n < active_ports(); n++)
        if (req_ready[n] !== 1'b1)
          all = 0;
      if (all)
        return;
    end
    fail("setup", $sformatf("ports not ready %0d cycles after reset", limit));
  endtask

  // Engines in the masks, 0 to 3 while the region is isolated
  function automatic int active_ports();
    return pwr_sw_iso ? 4 : PORTS;
  endfunction

  // CTU commands, requests and beats
  function automatic logic [31:0] picture_start(bit phase);
    return {4'd0, 3'd0, 1'b1, 1'b1, phase, 10'(PICTURE_WIDTH), 6'd0, 6'd0};
  endfunction

  function automatic logic [31:0] first_row_command(int x, bit phase);
    if (x == 0)
      return picture_start(phase);
    return {4'd0, 2'd0, x == PICTURE_CTUS - 1, 1'b0, 1'b1, phase, 10'(PICTURE_WIDTH), 6'd0, 6'(x)};
  endfunction

  task automatic send_command(bit phase, int limit, int x = 0);
    int waited;
    @(negedge clk);
    ctu_valid = 1'b1;
    ctu_cmd = first_row_command(x, phase);
    waited = 0;
    do begin
      @(edge_seen);
      waited++;
    end while (!ctu_taken && waited < limit);
    @(negedge clk);
    ctu_valid = 1'b0;
    ctu_cmd = '0;
    if (waited >= limit && !ctu_taken)
      fail("setup", $sformatf("CTU command not taken in %0d cycles", limit));
  endtask

  task automatic send_request(int n, int op, bit phase, int word, int id, int limit);
    int waited;
    @(negedge clk);
    req_valid[n] = 1'b1;
    req_op[n] = 2'(op);
    req_phase[n] = phase;
    req_word[n] = 6'(word);
    req_id[n] = 4'(id);
    waited = 0;
    do begin
      @(edge_seen);
      waited++;
    end while (!req_taken[n] && waited < limit);
    @(negedge clk);
    req_valid[n] = 1'b0;
    req_op[n] = '0;
    req_phase[n] = 1'b0;
    req_word[n] = '0;
    req_id[n] = '0;
    if (waited >= limit && !req_taken[n])
      fail("setup", $sformatf("port %0d request not taken in %0d cycles", n, limit));
  endtask

  task automatic send_beat(int limit, int kind = 0, int index = 3, bit last = 0, int x = 0);
    int waited;
    @(negedge clk);
    wb_valid = 1'b1;
    wb_kind = 2'(kind);
    wb_index = 8'(index);
    wb_last = last;
    wb_data = {52'd0, 6'd0, 6'(x), FILL_WORD};
    waited = 0;
    do begin
      @(edge_seen);
      waited++;
    end while (!wb_taken && waited < limit);
    @(negedge clk);
    wb_valid = 1'b0;
    wb_kind = '0;
    wb_index = '0;
    wb_last = 1'b0;
    wb_data = '0;
    if (waited >= limit && !wb_taken)
      fail("setup", $sformatf("writeback beat not taken in %0d cycles", limit));
  endtask

  // Wait for the next response that port n hands over
  task automatic take_response(int n, int limit, output bit taken, output logic [1:0] kind,
                               output logic [191:0] data);
    taken = 0;
    kind = '0;
    data = '0;
    for (int waited = 0; waited < limit && !taken; waited++) begin
      @(edge_seen);
      if (rsp_taken[n]) begin
        taken = 1;
        kind = taken_kind[n];
        data = taken_data[n];
      end
    end
  endtask

  function automatic logic [191:0] expected_entry(int entry);
    if (entry < 49)
      return FILL_WORD;
    if (entry == 49)
      return HEADER_WORD;
    return '0;
  endfunction

  // Fetch a few entries of the picture start from port n
  // Only the first wrong entry is reported, with the number of wrong ones.
  task automatic check_entries(string check, string trial, int n, bit phase);
    int entries [5] = '{49, 0, 20, 40, 55};
    int wrong;
    string first;
    bit taken;
    logic [1:0] kind;
    logic [191:0] data;
    wrong = 0;
    first = "";
    foreach (entries[i]) begin
      fork
        send_request(n, 0, phase, entries[i], i, 4000);
        take_response(n, 4000, taken, kind, data);
      join
      if (!taken || kind !== 2'd0 || data !== expected_entry(entries[i])) begin
        if (wrong == 0)
          first = $sformatf("entry %0d of bank %0d on port %0d read %0s kind %0d data %h, expected %h", entries[i], phase, n,
                            taken ? "as" : "nothing,", kind, data, expected_entry(entries[i]));
        wrong++;
      end
    end
    if (wrong > 0)
      fail(check, $sformatf("%s: %0d of %0d fetched entries wrong, first %s", trial, wrong, $size(entries), first));
  endtask

  // BIST start against a transfer
  // Interface specification, Memory BIST: a start is refused with
  // apb_pslverr unless the block is idle, and every ready output is low while
  // the BIST runs. Ordering and collisions: a BIST start during traffic is
  // refused and nothing changes. A CTU command or an engine request taken
  // before the start takes effect leaves the block busy, so once the start
  // is taken no such transfer may be seen from the write's setup phase until
  // the BIST ends. A lone writeback beat can leave the block idle again, and
  // is held to this only from the third clk edge after the pclk edge that
  // samples the setup phase. The start passes a two-flop synchronizer into
  // clk, so it cannot take effect earlier.
  localparam int OFFER_COMMAND = 0;
  localparam int OFFER_REQUEST = 1;
  localparam int OFFER_BEAT = 2;

  int refused_trials [3] = '{0, 0, 0};
  int started_trials [3] = '{0, 0, 0};

  task automatic start_trial(int offer, int offset, int port);
    string what;
    string trial;
    bit err;
    bit phase;
    bit taken;
    bit all_low;
    logic [1:0] kind;
    logic [31:0] data;
    logic [31:0] status;
    logic [191:0] word;
    int start_setup;
    int start_sample;
    int running_until;
    int from;
    int waited;
    bit offer_done;

    what = offer == OFFER_COMMAND ? "CTU command" : offer == OFFER_REQUEST ? $sformatf("port %0d fetch", port)
           : "writeback beat";
    trial = $sformatf("%s offered %0d cycles after the CTRL setup phase", what, offset);
    phase = 1'(offset);
    trials++;
    core_reset(10);
    transfer_cycle.delete();
    transfer_port.delete();
    offer_done = 0;

    // Offer the transfer while the start crosses into the core
    fork
      begin
        @(apb_setup);
        cycles(offset);
        case (offer)
          OFFER_COMMAND: send_command(phase, 8000);
          OFFER_REQUEST: send_request(port, 0, phase, 49, 7, 8000);
          default: send_beat(8000);
        endcase
        offer_done = 1;
      end
    join_none
    apb_access(1'b1, REG_CTRL, 32'h2, data, err);
    start_setup = setup_cycle;
    start_sample = sample_cycle;

    if (err) begin
      refused_trials[offer]++;
      note($sformatf("start: %s: start refused", trial));
      read_reg(REG_STATUS, status);
      read_reg(REG_BIST_PASS, data);
      if (status[3:2] !== 2'b00 || data !== 32'd0)
        fail("start_collision", $sformatf("%s: start refused, yet STATUS 0x%08h and BIST_PASS 0x%08h show a BIST",
                                          trial, status, data));
    end else begin
      started_trials[offer]++;
      all_low = ctu_ready === 1'b0 && wb_ready === 1'b0;
      for (int n = 0; n < PORTS; n++)
        if (req_ready[n] !== 1'b0)
          all_low = 0;
      if (!all_low)
        fail("start_collision", $sformatf("%s: a ready output is high when the start completes", trial));

      // Follow the run until STATUS reports it done
      running_until = 0;
      waited = 0;
      do begin
        from = cycle;
        read_reg(REG_STATUS, status);
        if (status[2] === 1'b1)
          running_until = from;
        waited++;
      end while (status[3] !== 1'b1 && waited < 200);
      read_reg(REG_BIST_PASS, data);
      note($sformatf("start: %s: BIST ran, seen running until cycle %0d, BIST_PASS 0x%04h",
                     trial, running_until, data));
      if (status[3] !== 1'b1)
        fail("start_collision", $sformatf("%s: start taken, but the BIST never reports done", trial));
      if (data !== 32'h1fff)
        fail("start_collision", $sformatf("%s: BIST_PASS 0x%08h after the run, expected 0x00001fff", trial, data));

      // Look for a transfer taken while the start was in effect
      from = offer == OFFER_BEAT ? start_sample + 3 : start_setup + 1;
      foreach (transfer_cycle[i])
        if (transfer_cycle[i] >= from && transfer_cycle[i] <= running_until)
          fail("start_collision", $sformatf("%s: start taken without apb_pslverr, and %s taken at cycle %0d (setup %0d, BIST seen running at %0d)",
                                            trial, transfer_port[i], transfer_cycle[i], start_setup, running_until));
    end

    // Check the data that the block serves afterwards
    waited = 0;
    while (!offer_done && waited < 8000) begin
      @(negedge clk);
      waited++;
    end
    case (offer)
      OFFER_COMMAND:
        check_entries("start_collision", trial, 0, phase);
      OFFER_REQUEST: begin
        fork
          send_command(phase, 4000);
          take_response(port, 4000, taken, kind, word);
        join
        if (!taken || kind !== 2'd0 || word !== HEADER_WORD)
          fail("start_collision", $sformatf("%s: the held fetch of entry 49 answered %0d, kind %0d, data %h",
                                            trial, taken, kind, word));
        check_entries("start_collision", trial, port, phase);
      end
      default: begin
        send_command(phase, 4000);
        check_entries("start_collision", trial, 3, phase);
      end
    endcase
  endtask

  // Require refused and taken starts in a sweep, or it missed the edge
  function automatic void check_sweep(int offer, string what);
    note($sformatf("start: %s sweep, %0d starts refused and %0d taken", what, refused_trials[offer], started_trials[offer]));
    if (refused_trials[offer] == 0 || started_trials[offer] == 0)
      fail("start_collision", $sformatf("%s sweep: %0d starts refused and %0d taken, so it missed the edge at which the start takes effect",
                                        what, refused_trials[offer], started_trials[offer]));
  endfunction

  task automatic test_start_command();
    for (int offset = 1; offset <= 16; offset++)
      start_trial(OFFER_COMMAND, offset, 0);
    check_sweep(OFFER_COMMAND, "CTU command");
  endtask

  task automatic test_start_port();
    for (int offset = 1; offset <= 14; offset++)
      start_trial(OFFER_REQUEST, offset, (offset % 2) ? 5 : 1);
    check_sweep(OFFER_REQUEST, "engine request");
    for (int offset = 1; offset <= 14; offset++)
      start_trial(OFFER_BEAT, offset, 0);
    check_sweep(OFFER_BEAT, "writeback beat");
  endtask

  // BIST start or STATUS read in flight across rst_n
  // Interface specification, Resets: an access in flight across rst_n waits
  // until the core leaves reset and is then completed. Memory BIST: a start
  // is refused only when the block is not idle, and the block is idle after
  // a reset (Registers). The region is still isolated just after the reset,
  // so its two bank macros are not tested.
  task automatic reset_trial(bit write, int offset, int hold);
    string trial;
    bit err;
    logic [31:0] data;
    logic [31:0] status;
    int waited;

    trial = $sformatf("with rst_n low from clk negedge %0d after the setup phase, for %0d cycles", offset + 1, hold);
    trial = write ? {"BIST start ", trial} : {"STATUS read ", trial};
    trials++;
    core_reset(10);
    fork
      begin
        @(apb_setup);
        cycles(offset + 1);
        rst_n = 1'b0;
        cycles(hold);
        rst_n = 1'b1;
      end
    join_none
    apb_access(write, write ? REG_CTRL : REG_STATUS, write ? 32'h2 : 32'h0, data, err);

    if (!write) begin
      note($sformatf("reset: %s: STATUS 0x%08h, error %0d", trial, data, err));
      if (err || data[0] !== 1'b1)
        fail("reset_start", $sformatf("%s: STATUS 0x%08h, error %0d, expected the idle bit set", trial, data, err));
      else if (data[1] !== 1'b1)
        fail("reset_start", $sformatf("%s: STATUS 0x%08h does not show the region isolated, so the read was not held across the reset",
                                      trial, data));
      wait_ready(60);
      return;
    end
    if (err) begin
      fail("reset_start", $sformatf("%s: the start ended with apb_pslverr on an idle block", trial));
      wait_ready(60);
      return;
    end
    waited = 0;
    do begin
      read_reg(REG_STATUS, status);
      waited++;
    end while (status[3] !== 1'b1 && waited < 200);
    read_reg(REG_BIST_PASS, data);
    note($sformatf("reset: %s: BIST_PASS 0x%04h", trial, data));
    if (status[3] !== 1'b1)
      fail("reset_start", $sformatf("%s: start taken, but the BIST never reports done", trial));
    else if (data !== 32'h13ff)
      fail("reset_start", $sformatf("%s: BIST_PASS 0x%08h, expected 0x000013ff with the region isolated", trial, data));
    read_reg(REG_BIST_FAIL, data);
    if (data !== 32'd0)
      fail("reset_start", $sformatf("%s: BIST_FAIL 0x%08h, expected 0", trial, data));
    wait_ready(60);
  endtask

  task automatic test_reset();
    int holds [5] = '{8, 11, 14, 17, 20};
    for (int offset = 0; offset < 5; offset++)
      reset_trial(1'b0, offset, holds[offset]);
    for (int offset = 0; offset < 5; offset++)
      reset_trial(1'b1, offset, holds[4 - offset]);
  endtask

  // Response taken while the clamps close
  // Interface specification, Registers: WORD_COUNT and ERROR_COUNT count the
  // kind 0 and kind 3 responses of all ports at the handshake. Switched
  // region: the clamps close a few cycles after pwr_sw_iso rises, so a
  // response can still be taken in between.
  int late_handshakes [2];
  int clamped_misses [2];

  task automatic count_trial(int port, int kind, int delay);
    string trial;
    bit taken;
    logic [1:0] seen_kind;
    logic [191:0] seen_data;
    logic [31:0] words_before;
    logic [31:0] errors_before;
    logic [31:0] words_after;
    logic [31:0] errors_after;
    int edge_cycle;
    int waited;

    trial = $sformatf("port %0d kind %0d response with rsp_ready for the edge %0d after pwr_sw_iso", port, kind, delay);
    trials++;
    rsp_ready[port] = 1'b0;
    core_reset(10);
    send_command(1'b0, 200);

    // Hold one response in the port
    send_request(port, kind == 3 ? 3 : 0, 1'b0, 49, 9, 400);
    waited = 0;
    while (rsp_valid[port] !== 1'b1 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (rsp_valid[port] !== 1'b1) begin
      fail("response_count", $sformatf("%s: no response held in the port", trial));
      rsp_ready[port] = 1'b1;
      return;
    end
    read_reg(REG_WORD_COUNT, words_before);
    read_reg(REG_ERROR_COUNT, errors_before);

    // Isolate just after edge e and take the response at edge e+delay
    @(posedge clk);
    edge_cycle = cycle;
    #(period_ns / 8.0);
    pwr_sw_iso = 1'b1;
    while (cycle < edge_cycle + delay - 1)
      @(posedge clk);
    @(negedge clk);
    rsp_ready[port] = 1'b1;
    @(edge_seen);
    taken = rsp_taken[port];
    seen_kind = taken_kind[port];
    seen_data = taken_data[port];
    @(negedge clk);
    rsp_ready[port] = 1'b0;
    cycles(8);

    read_reg(REG_WORD_COUNT, words_after);
    read_reg(REG_ERROR_COUNT, errors_after);
    note($sformatf("count: %s: taken %0d, WORD_COUNT %0d to %0d, ERROR_COUNT %0d to %0d",
                   trial, taken, words_before, words_after, errors_before, errors_after));
    if (taken) begin
      late_handshakes[kind == 3]++;
      if (seen_kind !== 2'(kind) || seen_data !== (kind == 0 ? HEADER_WORD : '0))
        fail("response_count", $sformatf("%s: response kind %0d data %h", trial, seen_kind, seen_data));
    end else
      clamped_misses[kind == 3]++;
    if (words_after - words_before !== ((taken && kind == 0) ? 32'd1 : 32'd0)
        || errors_after - errors_before !== ((taken && kind == 3) ? 32'd1 : 32'd0))
      fail("response_count", $sformatf("%s: taken %0d, WORD_COUNT %0d to %0d, ERROR_COUNT %0d to %0d",
                                       trial, taken, words_before, words_after, errors_before, errors_after));

    // Bring the region back
    @(negedge clk);
    pwr_sw_iso = 1'b0;
    rsp_ready[port] = 1'b1;
    wait_ready(60);
  endtask

  task automatic test_count();
    for (int port = 4; port < PORTS; port++)
      for (int delay = 1; delay <= 5; delay++) begin
        count_trial(port, 0, delay);
        count_trial(port, 3, delay);
      end
    // Straddle the clamp edge, or the sweep proves nothing
    for (int kind = 0; kind < 2; kind++)
      if (late_handshakes[kind] == 0 || clamped_misses[kind] == 0)
        fail("response_count", $sformatf("kind %0d: %0d responses taken and %0d clamped, the sweep missed the clamp edge",
                                         kind == 0 ? 0 : 3, late_handshakes[kind], clamped_misses[kind]));
  endtask

  // Counters cleared alone and with a BIST start
  // Interface specification, Registers: CTRL.CLEAR clears the counters, and a
  // CTRL write that is refused clears nothing. Memory BIST: a start is refused
  // unless the block is idle and no port takes a transfer at the edge that
  // ends the cycle in which the core handles it. From that edge the readies
  // are low for one cycle if the start is refused.
  localparam int COUNTERS = 5;
  localparam logic [11:0] COUNTER_ADDRESS [COUNTERS] = '{REG_CTU_COUNT, REG_WORD_COUNT, REG_LATE_COUNT,
                                                         REG_DOUBLE_RELEASE, REG_ERROR_COUNT};

  typedef logic [31:0] counters_t [COUNTERS];

  function automatic string counter_name(int index);
    case (index)
      0: return "CTU_COUNT";
      1: return "WORD_COUNT";
      2: return "LATE_COUNT";
      3: return "DOUBLE_RELEASE";
      default: return "ERROR_COUNT";
    endcase
  endfunction

  function automatic string show_counters(counters_t values);
    string text;
    text = "";
    foreach (values[i]) begin
      if (i > 0)
        text = {text, ", "};
      text = {text, $sformatf("%s %0d", counter_name(i), values[i])};
    end
    return text;
  endfunction

  // Compare two readings, CTU_COUNT only if no command can finish its build in between
  function automatic bit counters_differ(counters_t counts_before, counters_t counts_after, bit with_ctus);
    foreach (counts_before[i])
      if ((with_ctus || i != 0) && counts_after[i] !== counts_before[i])
        return 1;
    return 0;
  endfunction

  function automatic bit counters_clear(counters_t values, bit with_ctus);
    foreach (values[i])
      if ((with_ctus || i != 0) && values[i] !== 32'd0)
        return 0;
    return 1;
  endfunction

  task automatic read_counters(output counters_t values);
    foreach (values[i])
      read_reg(COUNTER_ADDRESS[i], values[i]);
  endtask

  // Fetch the header of a bank and release it on every port in the mask
  // Port 2 also sends a reserved op and port 3 a second release, so that
  // ERROR_COUNT and DOUBLE_RELEASE move too.
  task automatic release_bank(bit phase, bit extra);
    fork
      begin
        for (int n = 0; n < active_ports(); n++)
          fork
            automatic int port = n;
            begin
              send_request(port, 0, phase, 49, 1, 4000);
              if (extra && port == 2)
                send_request(port, 3, phase, 0, 2, 4000);
              send_request(port, 2, phase, 0, 3, 4000);
              if (extra && port == 3)
                send_request(port, 2, phase, 0, 4, 4000);
            end
          join_none
        wait fork;
      end
    join
  endtask

  task automatic write_back(int x);
    for (int beat = 0; beat < 32; beat++)
      send_beat(4000, beat / 16, beat % 16, beat == 31, x);
  endtask

  task automatic wait_idle(string trial);
    logic [31:0] status;
    int waited;
    waited = 0;
    do begin
      read_reg(REG_STATUS, status);
      waited++;
    end while (status[0] !== 1'b1 && waited < 20);
    if (status[0] !== 1'b1)
      fail("setup", $sformatf("%s: block not idle after its traffic, STATUS 0x%08h", trial, status));
  endtask

  // Move every counter with CTUs (0,0) and (1,0)
  // The right column of CTU (0,0) is written back while bank 1 still waits
  // for it, which gives the late words. Without drain, bank 1 stays loaded
  // and CTU (1,0) unwritten, so the block is busy.
  task automatic load_counters(string trial, bit drain);
    send_command(1'b0, 400);
    send_command(1'b1, 400, 1);
    release_bank(1'b0, 1'b1);
    write_back(0);
    if (!drain) begin
      cycles(20);
      return;
    end
    release_bank(1'b1, 1'b0);
    write_back(1);
    wait_idle(trial);
  endtask

  // Require every counter to have moved, or a clear of it shows nothing
  task automatic check_loaded(string trial, counters_t values);
    note($sformatf("clear: %s: before the write %s", trial, show_counters(values)));
    foreach (values[i])
      if (values[i] === 32'd0 || $isunknown(values[i])) begin
        fail("setup", $sformatf("%s: %s, every counter must be nonzero before the write", trial, show_counters(values)));
        return;
      end
  endtask

  function automatic bit readies_low();
    for (int index = 0; index < READIES; index++)
      if (ready_output(index) !== 1'b0)
        return 0;
    return 1;
  endfunction

  // CLEAR with BIST_START, then CLEAR alone, on a busy block
  localparam int HOLD_BANK = 0;
  localparam int HOLD_RESPONSE = 1;
  localparam int HOLD_COMMAND = 2;

  task automatic busy_clear_trial(int hold);
    string trial;
    bit err;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] pass;
    logic [31:0] failed;
    counters_t counts_before;
    counters_t counts_after;
    int waited;

    trial = hold == HOLD_RESPONSE ? "CTRL write with a response held in port 5"
            : hold == HOLD_COMMAND ? "CTRL write with a CTU command held" : "CTRL write with bank 1 loaded";
    trials++;
    core_reset(10);
    load_counters(trial, 1'b0);

    // Hold a response or a command on top of the loaded bank
    case (hold)
      HOLD_RESPONSE: begin
        rsp_ready[5] = 1'b0;
        send_request(5, 0, 1'b1, 49, 5, 400);
        waited = 0;
        while (rsp_valid[5] !== 1'b1 && waited < 400) begin
          @(negedge clk);
          waited++;
        end
        if (rsp_valid[5] !== 1'b1)
          fail("setup", $sformatf("%s: no response held in port 5", trial));
      end
      HOLD_COMMAND:
        send_command(1'b1, 400, 2);
      default: ;
    endcase
    read_counters(counts_before);
    check_loaded(trial, counts_before);
    read_reg(REG_STATUS, status);
    if (status[0] !== 1'b0)
      fail("setup", $sformatf("%s: STATUS 0x%08h reads idle", trial, status));

    // Clear with a start, which the busy block must refuse
    apb_access(1'b1, REG_CTRL, 32'h3, data, err);
    read_counters(counts_after);
    read_reg(REG_STATUS, status);
    read_reg(REG_BIST_PASS, pass);
    read_reg(REG_BIST_FAIL, failed);
    note($sformatf("clear: %s: CTRL 0x3 error %0d, then %s, STATUS 0x%02h", trial, err, show_counters(counts_after), status));
    if (!err)
      fail("clear_refused", $sformatf("%s: CTRL 0x3 taken without apb_pslverr on a busy block", trial));
    if (counters_differ(counts_before, counts_after, 1'b1))
      fail("clear_refused", $sformatf("%s: CTRL 0x3 moved the counters from %s to %s", trial,
                                      show_counters(counts_before), show_counters(counts_after)));
    if (status[3:2] !== 2'b00 || pass !== 32'd0 || failed !== 32'd0)
      fail("clear_refused", $sformatf("%s: CTRL 0x3, yet STATUS 0x%08h, BIST_PASS 0x%08h and BIST_FAIL 0x%08h show a BIST",
                                      trial, status, pass, failed));

    // Clear alone, which is never refused
    apb_access(1'b1, REG_CTRL, 32'h1, data, err);
    read_counters(counts_after);
    note($sformatf("clear: %s: CTRL 0x1 error %0d, then %s", trial, err, show_counters(counts_after)));
    if (err)
      fail("clear_busy", $sformatf("%s: CTRL 0x1 ended with apb_pslverr", trial));
    if (!counters_clear(counts_after, 1'b1))
      fail("clear_busy", $sformatf("%s: CTRL 0x1 left %s", trial, show_counters(counts_after)));
    rsp_ready[5] = 1'b1;
  endtask

  // CLEAR with BIST_START against an offered transfer
  // On a busy block every start is refused. On an idle one the offer decides
  // whether the start is refused or taken, and the sweep must see both.
  int refused_clears = 0;
  int taken_clears = 0;
  int blocked_offers = 0;
  int dropped_readies = 0;

  task automatic clear_start_trial(bit idle, int offer, int offset, int port);
    string what;
    string trial;
    string check;
    bit err;
    bit all_low;
    bit taken;
    bit offer_done;
    logic [1:0] kind;
    logic [191:0] word;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] pass;
    logic [31:0] failed;
    counters_t counts_before;
    counters_t counts_after;
    int longest;
    int waited;

    what = offer == OFFER_COMMAND ? "CTU command" : $sformatf("port %0d fetch", port);
    trial = $sformatf("CTRL 0x3 on %s block, %s offered %0d cycles after the setup phase",
                      idle ? string'("an idle") : string'("a busy"), what, offset);
    trials++;
    core_reset(10);
    if (idle)
      load_counters(trial, 1'b1);
    else begin
      send_command(1'b0, 400);
      check_entries("setup", trial, 0, 1'b0);
    end
    read_counters(counts_before);
    if (idle)
      check_loaded(trial, counts_before);
    rsp_ready[port] = 1'b0;

    // Offer the transfer and watch the readies from the setup phase
    offer_done = 0;
    offer_blocked = 0;
    fork
      begin
        @(apb_setup);
        for (int index = 0; index < READIES; index++) begin
          watched[index] = ready_output(index) === 1'b1;
          low_run[index] = 0;
          longest_low[index] = 0;
        end
        watch_readies = 1;
        cycles(offset);
        if (offer == OFFER_COMMAND)
          send_command(!idle, 8000);
        else
          send_request(port, 0, 1'b0, 20, 6, 8000);
        offer_done = 1;
      end
    join_none
    apb_access(1'b1, REG_CTRL, 32'h3, data, err);
    all_low = readies_low();
    read_counters(counts_after);
    read_reg(REG_STATUS, status);
    watch_readies = 0;
    longest = 0;
    for (int index = 0; index < READIES; index++)
      if (longest_low[index] > longest)
        longest = longest_low[index];

    if (err) begin
      refused_clears++;
      check = "refused_ready";
      if (offer_blocked > 0)
        blocked_offers++;
      if (longest > 0)
        dropped_readies++;
      read_reg(REG_BIST_PASS, pass);
      read_reg(REG_BIST_FAIL, failed);
      note($sformatf("clear: %s: refused, readies low for up to %0d cycles, offer held %0d cycles, %s",
                     trial, longest, offer_blocked, show_counters(counts_after)));
      if (counters_differ(counts_before, counts_after, offer != OFFER_COMMAND))
        fail("clear_refused", $sformatf("%s: refused CTRL 0x3 moved the counters from %s to %s", trial,
                                        show_counters(counts_before), show_counters(counts_after)));
      if (status[3:2] !== 2'b00 || pass !== 32'd0 || failed !== 32'd0)
        fail("clear_refused", $sformatf("%s: refused CTRL 0x3, yet STATUS 0x%08h, BIST_PASS 0x%08h and BIST_FAIL 0x%08h show a BIST",
                                        trial, status, pass, failed));
      if (longest > 1)
        fail("refused_ready", $sformatf("%s: a ready output stayed low for %0d cycles around a refused start", trial, longest));
    end else begin
      taken_clears++;
      check = "clear_start";
      if (!idle)
        fail("clear_refused", $sformatf("%s: CTRL 0x3 taken without apb_pslverr on a busy block", trial));
      if (!all_low)
        fail("clear_start", $sformatf("%s: a ready output is high when the start completes", trial));
      if (!counters_clear(counts_after, 1'b1))
        fail("clear_start", $sformatf("%s: CTRL 0x3 taken, yet %s", trial, show_counters(counts_after)));

      // Follow the run to its end
      waited = 0;
      while (status[3] !== 1'b1 && waited < 200) begin
        read_reg(REG_STATUS, status);
        waited++;
      end
      read_reg(REG_BIST_PASS, pass);
      read_reg(REG_BIST_FAIL, failed);
      read_counters(counts_after);
      note($sformatf("clear: %s: BIST ran, BIST_PASS 0x%04h, BIST_FAIL 0x%04h, then %s",
                     trial, pass, failed, show_counters(counts_after)));
      if (status[3] !== 1'b1)
        fail("clear_start", $sformatf("%s: start taken, but the BIST never reports done", trial));
      if (pass !== 32'h1fff || failed !== 32'd0)
        fail("clear_start", $sformatf("%s: BIST_PASS 0x%08h and BIST_FAIL 0x%08h, expected 0x00001fff and 0", trial, pass, failed));
      if (!counters_clear(counts_after, offer != OFFER_COMMAND))
        fail("clear_start", $sformatf("%s: counters moved during the BIST, %s", trial, show_counters(counts_after)));
    end

    // Check that the offered transfer is served
    waited = 0;
    while (!offer_done && waited < 8000) begin
      @(negedge clk);
      waited++;
    end
    if (!offer_done)
      fail(check, $sformatf("%s: the offered %s was never taken", trial, what));
    rsp_ready[port] = 1'b1;
    if (offer == OFFER_COMMAND)
      check_entries(check, trial, 2, !idle);
    else begin
      fork
        if (idle)
          send_command(1'b0, 4000);
        take_response(port, 4000, taken, kind, word);
      join
      if (!taken || kind !== 2'd0 || word !== expected_entry(20))
        fail(check, $sformatf("%s: the offered fetch of entry 20 answered %0d, kind %0d, data %h", trial, taken, kind, word));
    end
  endtask

  // CLEAR with BIST_START on an idle block, with no transfer offered
  task automatic idle_clear_trial(bit isolated);
    string trial;
    bit err;
    bit all_low;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] pass;
    logic [31:0] failed;
    logic [31:0] expected;
    counters_t counts_before;
    counters_t counts_after;
    int waited;

    trial = isolated ? "CTRL 0x3 on an idle block with the region isolated" : "CTRL 0x3 on an idle block";
    expected = isolated ? 32'h13ff : 32'h1fff;
    trials++;
    pwr_sw_iso = isolated;
    core_reset(10);
    load_counters(trial, 1'b1);
    read_counters(counts_before);
    check_loaded(trial, counts_before);

    apb_access(1'b1, REG_CTRL, 32'h3, data, err);
    all_low = readies_low();
    read_counters(counts_after);
    read_reg(REG_STATUS, status);
    note($sformatf("clear: %s: error %0d, then %s", trial, err, show_counters(counts_after)));
    if (err) begin
      fail("clear_start", $sformatf("%s: CTRL 0x3 ended with apb_pslverr", trial));
      pwr_sw_iso = 1'b0;
      return;
    end
    if (!all_low)
      fail("clear_start", $sformatf("%s: a ready output is high when the start completes", trial));
    if (!counters_clear(counts_after, 1'b1))
      fail("clear_start", $sformatf("%s: CTRL 0x3 taken, yet %s", trial, show_counters(counts_after)));

    // Follow the run to its end
    waited = 0;
    while (status[3] !== 1'b1 && waited < 200) begin
      read_reg(REG_STATUS, status);
      waited++;
    end
    read_reg(REG_BIST_PASS, pass);
    read_reg(REG_BIST_FAIL, failed);
    read_counters(counts_after);
    note($sformatf("clear: %s: BIST_PASS 0x%04h, BIST_FAIL 0x%04h, then %s", trial, pass, failed, show_counters(counts_after)));
    if (status[3] !== 1'b1)
      fail("clear_start", $sformatf("%s: start taken, but the BIST never reports done", trial));
    else if (pass !== expected || failed !== 32'd0)
      fail("clear_start", $sformatf("%s: BIST_PASS 0x%08h and BIST_FAIL 0x%08h, expected 0x%08h and 0",
                                    trial, pass, failed, expected));
    if (!counters_clear(counts_after, 1'b1))
      fail("clear_start", $sformatf("%s: counters moved during the BIST, %s", trial, show_counters(counts_after)));

    // Check that a picture start is served afterwards
    send_command(1'b0, 4000);
    check_entries("clear_start", trial, 0, 1'b0);
    pwr_sw_iso = 1'b0;
  endtask

  // Register accesses that start no BIST leave every ready alone
  // Interface specification, Memory BIST: the readies fall at a handled
  // write of CTRL.BIST_START = 1, and at nothing else of the APB. Each
  // access here carries bit 1 in apb_pwdata.
  task automatic access_ready_trial();
    logic [31:0] data;
    bit err;
    string name;
    trials++;
    wait_ready(200);
    for (int index = 0; index < READIES; index++) begin
      watched[index] = 1;
      low_run[index] = 0;
      longest_low[index] = 0;
    end
    watch_readies = 1;
    apb_access(1'b1, 12'h000, 32'h0000_0002, data, err);
    if (!err)
      fail("access_ready", "a write of 0x2 to ID ended without apb_pslverr");
    apb_access(1'b1, REG_STATUS, 32'hffff_ffff, data, err);
    apb_access(1'b0, REG_STATUS, 32'hffff_ffff, data, err);
    apb_access(1'b0, REG_WORD_COUNT, 32'h0000_0002, data, err);
    apb_access(1'b1, REG_CTRL, 32'h0000_0001, data, err);
    cycles(4);
    watch_readies = 0;
    for (int index = 0; index < READIES; index++) begin
      name = index < PORTS ? $sformatf("eng%0d_req_ready", index) : (index == PORTS ? "ctu_ready" : "wb_ready");
      if (longest_low[index] != 0)
        fail("access_ready", $sformatf("%s low for %0d cycles in register accesses that start no BIST", name,
                                       longest_low[index]));
    end
  endtask

  task automatic test_clear();
    access_ready_trial();
    busy_clear_trial(HOLD_BANK);
    busy_clear_trial(HOLD_RESPONSE);
    busy_clear_trial(HOLD_COMMAND);
    idle_clear_trial(1'b0);
    idle_clear_trial(1'b1);

    // Refused starts against a transfer
    for (int offset = 1; offset <= 16; offset++) begin
      clear_start_trial(1'b0, OFFER_REQUEST, offset, (offset % 2) ? 5 : 1);
      clear_start_trial(1'b0, OFFER_COMMAND, offset, 1);
    end
    note($sformatf("clear: busy sweep, %0d starts refused, readies dropped in %0d, offer held in %0d",
                   refused_clears, dropped_readies, blocked_offers));
    if (dropped_readies > 0 && blocked_offers == 0)
      fail("refused_ready", "busy sweep: no offered transfer met the dropped readies, so the sweep missed them");

    // Starts at the edge of an offered fetch
    refused_clears = 0;
    taken_clears = 0;
    for (int offset = 1; offset <= 16; offset++)
      clear_start_trial(1'b1, OFFER_REQUEST, offset, (offset % 2) ? 6 : 2);
    note($sformatf("clear: idle sweep, %0d starts refused and %0d taken", refused_clears, taken_clears));
    if (refused_clears == 0 || taken_clears == 0)
      fail("clear_start", $sformatf("idle sweep: %0d starts refused and %0d taken, so it missed the edge at which the start takes effect",
                                    refused_clears, taken_clears));
  endtask

  initial begin
    for (int n = 0; n < PORTS; n++) begin
      req_valid[n] = 1'b0;
      req_op[n] = '0;
      req_phase[n] = 1'b0;
      req_word[n] = '0;
      req_id[n] = '0;
      rsp_ready[n] = 1'b1;
      req_taken[n] = 0;
      rsp_taken[n] = 0;
    end
    late_handshakes = '{0, 0};
    clamped_misses = '{0, 0};
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    $display("run %s, clk period %0.3f ns", test_name, period_ns);

    // Power up with presetn low ahead of rst_n
    repeat (5) @(negedge pclk);
    presetn = 1'b1;
    cycles(4);
    rst_n = 1'b1;
    wait_ready(60);
    repeat (4) @(negedge pclk);

    case (test_name)
      "start_command": test_start_command();
      "start_port": test_start_port();
      "reset": test_reset();
      "count": test_count();
      "clear": test_clear();
      default: fail("run", $sformatf("unknown run '%s', expected start_command, start_port, reset, count or clear", test_name));
    endcase
    if (trials == 0)
      fail("run", "no trial ran");
    if (failures == 0) begin
      $display("run %s ended after %0d cycles and %0d trials", test_name, cycle, trials);
      $display("BENCH PASS");
    end else
      $display("BENCH FAIL: %0d failures in run %s", failures, test_name);
    $finish;
  end

endmodule
