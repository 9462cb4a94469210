// Output queue order bench

`timescale 1ns/1ps

module queue_order_tb;
  import nbu_ref_pkg::*;

  nbu_tb bench();

  localparam int PORTS = 8;
  localparam int HOLD_CYCLES = 16;
  localparam int DRAIN_CYCLES = 40;
  localparam int SETTLE_CYCLES = 3000;
  localparam int WATCHDOG_CYCLES = 20000;

  int ports_checked = 0;
  int mismatches = 0;

  function automatic void mismatch(string message);
    mismatches++;
    bench.fail($sformatf("queue-order: %s", message));
    $display("BENCH FAIL: queue-order: %s", message);
    $error("queue-order: %s", message);
  endfunction

  // Oldest open request of port n other than the one at the head
  function automatic int next_open(int n, int head);
    int oldest;
    oldest = NONE;
    for (int i = 0; i < 16; i++)
      if (i != head && bench.open_request[n][i].busy &&
          (oldest == NONE || bench.open_request[n][i].handshake < bench.open_request[n][oldest].handshake))
        oldest = i;
    return oldest;
  endfunction

  // Fill the queue of port n behind its first answer, then drain it
  // The hold starts after the answer with id 0 is taken, so that both
  // entries carry nonzero ids and the second differs from the first.
  task automatic hold_and_drain(int n);
    int head;
    int second;
    int taken;
    int waited;
    int ids [2];
    int kinds [2];
    word_t words [2];
    word_t expected;
    bit available;
    int earlier;

    // Wait for the first answer to be taken
    do
      @(bench.tick);
    while (!(bench.rsp_valid[n] === 1'b1 && bench.rsp_ready[n] === 1'b1));
    bench.rsp_hold[n] = 1;
    bench.note($sformatf("queue-order: port %0d holds rsp_ready low after id %0d", n, bench.rsp_id[n]));
    repeat (HOLD_CYCLES)
      @(bench.tick);

    // Check that the queue is full and the intake waits for a credit
    if (bench.rsp_valid[n] !== 1'b1 || bench.req_ready[n] !== 1'b0) begin
      mismatch($sformatf("port %0d not full after %0d held cycles (rsp_valid %b, req_ready %b)",
                         n, HOLD_CYCLES, bench.rsp_valid[n], bench.req_ready[n]));
      bench.rsp_hold[n] = 0;
      return;
    end
    head = int'(bench.rsp_id[n]);
    second = next_open(n, head);
    if (head == 0 || second == NONE || second == 0 || bench.open_request[n][second].op != OP_FETCH) begin
      mismatch($sformatf("port %0d: head id %0d and next open id %0d do not make a pair of fetches with nonzero ids",
                         n, head, second));
      bench.rsp_hold[n] = 0;
      return;
    end
    if (!bench.model.entry(bench.open_request[n][second].ctu, bench.open_request[n][second].word, expected, available)) begin
      mismatch($sformatf("port %0d: no model word for id %0d", n, second));
      bench.rsp_hold[n] = 0;
      return;
    end
    bench.note($sformatf("queue-order: port %0d queue holds ids %0d and %0d (entry %0d), releasing",
                         n, head, second, bench.open_request[n][second].word));

    // Release and take the two queued answers
    bench.rsp_hold[n] = 0;
    taken = 0;
    waited = 0;
    while (taken < 2 && waited < DRAIN_CYCLES) begin
      @(bench.tick);
      waited++;
      if (bench.rsp_valid[n] === 1'b1 && bench.rsp_ready[n] === 1'b1) begin
        ids[taken] = int'(bench.rsp_id[n]);
        kinds[taken] = int'(bench.rsp_kind[n]);
        words[taken] = bench.rsp_data[n];
        taken++;
      end
    end
    if (taken < 2) begin
      mismatch($sformatf("port %0d gave %0d answers in %0d cycles after the release, expected 2", n, taken, DRAIN_CYCLES));
      return;
    end

    // Compare both answers with the queued requests
    earlier = mismatches;
    if (ids[0] != head)
      mismatch($sformatf("port %0d: first answer after the release has id %0d, expected %0d", n, ids[0], head));
    if (ids[1] != second)
      mismatch($sformatf("port %0d: second answer has id %0d, expected %0d", n, ids[1], second));
    if (kinds[1] != KIND_DATA)
      mismatch($sformatf("port %0d: second answer has kind %0d, expected data (0)", n, kinds[1]));
    if (words[1] !== expected)
      mismatch($sformatf("port %0d: second answer data %h, expected %h", n, words[1], expected));
    if (mismatches == earlier) begin
      ports_checked++;
      bench.note($sformatf("queue-order: port %0d answered ids %0d then %0d in order", n, head, second));
    end
  endtask

  // Hold every port once at the start of the latency run
  initial begin
    @(bench.tick);
    if (bench.test_name != "latency") begin
      mismatch($sformatf("run %s given, this bench needs +test=latency", bench.test_name));
    end else begin
      for (int n = 0; n < PORTS; n++) begin
        automatic int port = n;
        fork
          hold_and_drain(port);
        join_none
      end
    end
  end

  // Check that every port was drained in order
  initial begin
    while (bench.cycle < SETTLE_CYCLES && ports_checked < PORTS)
      @(bench.tick);
    if (ports_checked == PORTS)
      bench.note($sformatf("queue-order: %0d of %0d ports drained their full queue in order", ports_checked, PORTS));
    else if (mismatches == 0)
      mismatch($sformatf("%0d of %0d ports checked by cycle %0d", ports_checked, PORTS, bench.cycle));
  end

  // Stop a run that hangs
  initial begin
    while (bench.cycle < WATCHDOG_CYCLES)
      @(bench.tick);
    mismatch($sformatf("watchdog: run longer than %0d cycles", WATCHDOG_CYCLES));
    $finish;
  end

endmodule
