// Lepidolite-NBU testbench runs

  // Release k from the engines of mask that are in its participation mask
  task automatic release_engines(int k, bit [7:0] mask);
    int hi;
    for (int n = 0; n < PORTS; n++) begin
      if (!mask[n])
        continue;
      if (n >= 4) begin
        hi = model.resolve_hi(k, cycle);
        if (hi == HI_OUT || hi == HI_UNKNOWN)
          continue;
      end
      push(n, release_of(k));
    end
  endtask

  // Fetch without contention, one port of each group at a time with one
  // request in flight, so that every answer comes at edge 4
  task automatic single_group(int k, int group, int first_word, int step, bit candidates, bit [7:0] ports);
    request_t r;
    for (int n = 4 * group; n < 4 * group + 4; n++) begin
      if (!ports[n])
        continue;
      for (int e = first_word + (n % 4) % step; e < 64; e += step) begin
        r = fetch(k, e);
        r.flags = F_LATENCY;
        push(n, r);
        wait_port(n);
      end
      if (candidates)
        for (int e = 32; e < 48; e++) begin
          if (!model.left_available(k, e - 32))
            continue;
          r = candidate(k, e, ((e + n) % 2) == 0);
          r.flags = F_VERDICT_AT_4;
          push(n, r);
          wait_port(n);
        end
    end
  endtask

  task automatic single_fetches(int k, int step, bit candidates);
    fork
      single_group(k, 0, 0, step, candidates, 8'hff);
      single_group(k, 1, 0, step, candidates, 8'hff);
    join
  endtask

  // Queue the right column of CTU s at set times, with the bottom row
  // after it
  task automatic timed_writeback(int s, int times [16]);
    beat_t bt;
    for (int r = 0; r < 16; r++) begin
      bt.ctu = s;
      bt.beat = 16 + r;
      bt.last = 0;
      bt.not_before = times[r];
      bt.gap = 0;
      beat_queue.push_back(bt);
    end
    for (int i = 0; i < 16; i++) begin
      bt.ctu = s;
      bt.beat = i;
      bt.last = (i == 15);
      bt.not_before = 0;
      bt.gap = 0;
      beat_queue.push_back(bt);
    end
  endtask

  int read_sweep = 0;

  localparam int ALIGN_FETCH = 0;
  localparam int ALIGN_CANDIDATE = 1;
  localparam int ALIGN_READ = 2;

  // Mark the offsets that the requests of the last sweep reached
  function automatic void align_collect();
    int offset;
    for (int i = 0; i < align_kind.size(); i++) begin
      offset = align_handshake[i] - model.beat_cycle[align_beat[i]];
      if (offset >= -4 && offset <= 4)
        align_seen[align_kind[i]][offset + 4] = 1'b1;
    end
    align_kind.delete();
    align_handshake.delete();
    align_beat.delete();
  endfunction

  // Sweep fetches and candidates around the decode and broadcast cycles
  // of late words. CTU k-1 must be released and not yet written back,
  // and k loaded with its 16 left words pending. Fetches go to one group
  // and candidates to the other, swapped on odd shifts. A port with a
  // parked fetch also reads an above word near the decode cycle of its
  // late word.
  task automatic alignment_episode(int k, int shift, bit timed);
    int t0;
    int times [16];
    int p;
    int offset;
    int s;
    int b;
    int fetch_group;
    request_t r;
    fetch_group = shift % 2;
    s = k - 1;
    t0 = cycle + 24;
    for (int i = 0; i < 16; i++)
      times[i] = t0 + 12 * i;
    for (int i = 0; i < 16; i++) begin
      b = 32 * s + 16 + i;
      p = 4 * fetch_group + (i + shift) % 4;
      offset = ((i + shift) % 9) - 4;
      r = fetch(k, 32 + i);
      r.not_before = times[i] + offset;
      r.beat = b;
      r.align = ALIGN_FETCH;
      if (offset <= -4 && timed && rsp_percent[p] == 100)
        r.flags = F_FORWARD;
      push(p, r);
      if (offset <= -3) begin
        r = fetch(k, (i + shift) % 16);
        r.not_before = times[i] + (read_sweep % 3) - 1;
        read_sweep++;
        r.beat = b;
        r.align = ALIGN_READ;
        push(p, r);
      end
      p = 4 * (1 - fetch_group) + (i + 2 * shift) % 4;
      offset = ((i + 2 * shift) % 9) - 4;
      r = candidate(k, 32 + i, ((i + shift) % 3) != 0);
      r.not_before = times[i] + offset;
      r.beat = b;
      r.align = ALIGN_CANDIDATE;
      push(p, r);
    end
    timed_writeback(s, times);
    wait_written(s);
    wait_ports();
    align_collect();
  endtask

  // Check that the sweeps reached every offset from -3 to 3
  function automatic void align_coverage(string run);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = -3; offset <= 3; offset++) begin
        if (kind == ALIGN_READ && (offset < -1 || offset > 1))
          continue;
        if (!align_seen[kind][offset + 4])
          fail($sformatf("%s: alignment %0d at offset %0d from its late word was never reached", run, kind, offset));
      end
    end
    note($sformatf("alignments reached: fetch %b, candidate %b, read on a parked port %b",
                   align_seen[ALIGN_FETCH], align_seen[ALIGN_CANDIDATE], align_seen[ALIGN_READ]));
  endfunction

  // Build k and wait until it is seen loaded
  task automatic next_ctu(int k);
    send_command(k, 0);
    push(0, fetch(k, 49));
    wait_loaded(k);
  endtask

  task automatic headers_and_release(int k);
    for (int n = 0; n < PORTS; n++) begin
      if (n >= 4 && model.resolve_hi(k, cycle) != HI_IN)
        continue;
      push(n, fetch(k, 49));
    end
    release_engines(k, 8'hff);
  endtask

  // Workload run. All eight ports stream while the writeback runs at full
  // rate, over three rows of seven CTUs checked word by word. It is also
  // the activity run for power.

  task automatic test_workload();
    int first;
    int last;
    int start;
    int stop;
    int words0;
    int words1;
    int rate0;
    int rate1;
    real start_ns;
    bring_up(0);
    stream_passes = 2;
    first = plan_picture(112, 3, 0);
    last = first + picture_size(first) - 1;
    note($sformatf("workload: picture of 448 samples, CTUs %0d to %0d", first, last));
    for (int k = first; k <= last; k++)
      send_command(k, 0);
    start_traffic(first, last, PAT_STREAM);
    start_writeback(first, last);
    while (model.ctu[first + 1].first_req_cycle == NONE)
      @(tick);
    stream_passes = measure_passes;
    while (model.ctu[first + 4].first_req_cycle == NONE)
      @(tick);
    start = cycle;
    start_ns = $realtime;
    words0 = group_words[0];
    words1 = group_words[1];
    note("measured window opens");
    while (model.ctu[first + 10].first_req_cycle == NONE)
      @(tick);
    stop = cycle;
    stream_passes = 2;
    rate0 = (group_words[0] - words0) * 1000 / (stop - start);
    rate1 = (group_words[1] - words1) * 1000 / (stop - start);
    note($sformatf("measured window of %0d cycles: group 0 %0d, group 1 %0d words per 1000 cycles",
                   stop - start, rate0, rate1));
    $display("FIGURE workload_start_ns %0d", int'(start_ns));
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    $display("FIGURE context_words_per_kcycle %0d", (rate0 < rate1) ? rate0 : rate1);
    wait_done(first, last);
    final_checks();
  endtask

  // Latency run. Fetches and verdicts without contention are answered at
  // edge 4. Every word is fetched from the cycle after the CTU handshake,
  // after reset and in steady state. One port streams, and QUEUE_DEPTH is
  // checked under back-pressure.

  task automatic queue_depth_check(int k, int n);
    int earlier;
    request_t r;
    rsp_hold[n] = 1;
    earlier = handshakes[n];
    for (int i = 0; i < QUEUE_DEPTH + 3; i++)
      push(n, fetch(k, (3 * i + n) % 48));
    cycles(60);
    if (handshakes[n] - earlier != QUEUE_DEPTH + 1)
      fail($sformatf("port %0d took %0d fetches with rsp_ready low, expected QUEUE_DEPTH + 1 = %0d",
                     n, handshakes[n] - earlier, QUEUE_DEPTH + 1));
    rsp_hold[n] = 0;
    wait_port(n);
  endtask

  task automatic streaming_check(int k, int n);
    int start;
    int count;
    count = 32;
    start = cycle;
    for (int i = 0; i < count; i++)
      push(n, fetch(k, (i * 7) % 64));
    wait_port(n);
    note($sformatf("port %0d streamed %0d words in %0d cycles", n, count, cycle - start));
    if (cycle - start > 2 * count + 10)
      fail($sformatf("port %0d took %0d cycles for %0d words, more than one word every second cycle",
                     n, cycle - start, count));
  endtask

  task automatic test_latency();
    int first;
    int k;
    request_t r;
    bring_up(0);
    first = plan_picture(32, 2, 0);

    // Fetch CTU (0,0) from the cycle after its handshake
    k = first;
    send_command(k, 0);
    for (int n = 0; n < PORTS; n++)
      for (int i = 0; i < 8; i++) begin
        r = fetch(k, 8 * n + i);
        r.after_accept = (i == 0);
        push(n, r);
      end
    wait_ports();
    note("after reset: every word fetched from the cycle after the CTU handshake");
    single_fetches(k, 1, 0);
    for (int n = 0; n < PORTS; n++)
      push(n, candidate(k, 32 + 2 * n, 1));
    wait_ports();
    release_engines(k, 8'hff);
    writeback_when_done(k, 0, 0);
    wait_written(k);

    // Build CTU (1,0) after its left neighbor is written back
    k = first + 1;
    next_ctu(k);
    single_fetches(k, 1, 1);
    note("CTU (1,0): uncontended fetches and verdicts done");

    // Fetch CTU (0,1) from the cycle after its handshake
    release_engines(k, 8'hff);
    send_command(first + 2, 0);
    for (int n = 0; n < PORTS; n++)
      for (int i = 0; i < 8; i++) begin
        r = fetch(first + 2, 63 - 8 * n - i);
        r.after_accept = (i == 0);
        push(n, r);
      end
    writeback_when_done(k, 2, 0);
    wait_ports();
    k = first + 2;
    single_fetches(k, 3, 0);
    release_engines(k, 8'hff);
    writeback_when_done(k, 1, 0);
    wait_written(k);

    // Stream and back-pressure CTU (1,1)
    k = first + 3;
    next_ctu(k);
    single_fetches(k, 3, 0);
    fork
      streaming_check(k, 0);
      streaming_check(k, 5);
    join
    fork
      queue_depth_check(k, 1);
      queue_depth_check(k, 6);
    join
    release_engines(k, 8'hff);
    writeback_when_done(k, 3, 0);
    wait_written(k);
    note($sformatf("%0d uncontended fetches, %0d verdicts on final words", request_latency_count, verdict_latency_count));
    if (request_latency_count == 0)
      fail("no uncontended fetch was measured");
    $display("FIGURE request_latency_cycles %0d", max_request_latency);
    final_checks();
  endtask

  // Late run. Late left words reach parked fetches at edge 4, a forwarded
  // word and a bank read fall due on one port, and fetches and candidates
  // come at every offset around the decode and broadcast cycles.

  task automatic parked_round(int k, bit pressure);
    int t0;
    int times [16];
    int words [PORTS];
    int p;
    int d;
    int q;
    int earlier;
    request_t r;
    p = k % 4;
    q = (p + 2) % 4;
    earlier = handshakes[q];
    for (int n = 0; n < PORTS; n++) begin
      words[n] = ((n % 4) * 5 + k) % 16;
      r = fetch(k, 32 + words[n]);
      if (!pressure || (n % 4) != 1)
        r.flags = F_FORWARD;
      push(n, r);
    end
    // Hold a second pending fetch in the intake
    push(q, fetch(k, 32 + (words[q] + 8) % 16));
    push(q, fetch(k, 49));
    cycles(12);
    if (handshakes[q] - earlier != 2)
      fail($sformatf("port %0d took %0d requests with one fetch parked and another pending, expected 2",
                     q, handshakes[q] - earlier));
    if (pressure) begin
      rsp_hold[1] = 1;
      rsp_hold[5] = 1;
    end
    t0 = cycle + 6;
    for (int i = 0; i < 16; i++)
      times[i] = t0 + 2 * i;
    // Read a bank word in the decode cycle of the parked word
    d = (k % 4) - 1;
    for (int n = p; n < PORTS; n += 4) begin
      r = fetch(k, (k + n) % 16);
      r.not_before = times[words[n]] + d;
      push(n, r);
    end
    if (pressure) begin
      push(1, fetch(k, 20));
      push(5, fetch(k, 21));
    end
    timed_writeback(k - 1, times);
    wait_written(k - 1);
    cycles(20);
    rsp_hold[1] = 0;
    rsp_hold[5] = 0;
    wait_ports();
  endtask

  task automatic test_late();
    int first;
    int last;
    int k;
    int round;
    bring_up(0);
    first = plan_picture(64, 3, 0);
    last = first + picture_size(first) - 1;
    send_command(first, 0);
    headers_and_release(first);
    round = 0;
    for (k = first + 1; k <= last; k++) begin
      next_ctu(k);
      if (model.ctu[k].edge_left) begin
        writeback_when_done(k - 1, 0, 0);
        wait_written(k - 1);
      end else begin
        case (round % 3)
          0: parked_round(k, 0);
          1: alignment_episode(k, round, 1);
          default: parked_round(k, 1);
        endcase
        round++;
      end
      single_fetches(k, 9, 0);
      headers_and_release(k);
    end
    writeback_when_done(last, 0, 0);
    wait_written(last);
    note($sformatf("%0d parked fetches measured", forward_latency_count));
    if (forward_latency_count == 0)
      fail("no parked fetch was measured");
    align_coverage("late");
    $display("FIGURE forward_latency_cycles %0d", max_forward_latency);
    $display("FIGURE request_latency_cycles %0d", max_request_latency);
    final_checks();
  endtask

  // Open four candidates on each port from first_port on and send the
  // finals of CTU k-1 in the given order. Verdict 0 mixes commit and
  // squash, 1 squashes every one and 2 commits every one. The entries of
  // a port ascend, so with the right column in reverse (order 4) the
  // youngest candidate is decided first, while the older ones still wait.
  task automatic open_round(int k, int shift, int order, int verdict, int first_port);
    request_t r;
    bit match;
    for (int n = first_port; n < PORTS; n++)
      for (int i = 0; i < 4; i++) begin
        match = (verdict == 0) ? ((n + i + shift) % 2) == 0 : verdict == 2;
        r = candidate(k, 32 + (5 * n + shift) % 4 + 3 * i, match);
        r.flags = F_ORDER;
        push(n, r);
      end
    cycles(30);
    queue_writeback(k - 1, order, 0, 0);
    wait_written(k - 1);
    wait_ports();
  endtask

  // Reconcile run. Candidates come before, in the same cycle as and after
  // their final, with commit, squash and error verdicts. Open candidates
  // are answered in order, a fifth waits in the intake and a release
  // squashes.
  task automatic test_reconcile();
    int first;
    int last;
    int k;
    int earlier;
    request_t r;
    bring_up(0);
    first = plan_picture(112, 2, 0);
    last = first + picture_size(first) - 1;

    // Ask CTU (0,0), whose words no writeback carries
    k = first;
    send_command(k, 0);
    for (int n = 0; n < PORTS; n++) begin
      push(n, fetch(k, 49));
      push(n, candidate(k, (n < 4) ? 32 + 5 * n : 4 * n, 1));
    end
    wait_ports();
    release_engines(k, 8'hff);

    // Open candidates of CTU (1,0) before their final
    k = first + 1;
    next_ctu(k);
    earlier = handshakes[0];
    for (int i = 0; i < 4; i++) begin
      r = candidate(k, 32 + i, (i % 2) == 0);
      r.flags = F_ORDER;
      push(0, r);
      push(1, candidate(k, 44 + i, 1));
    end
    r = release_of(k);
    r.wait_verdicts = 0;
    push(1, r);
    push(0, candidate(k, 36, 1));
    push(0, fetch(k, 0));
    cycles(20);
    if (handshakes[0] - earlier != 5)
      fail($sformatf("port 0 took %0d requests, expected 5: four open candidates and a fifth that waits in the intake",
                     handshakes[0] - earlier));
    note("four candidates open on port 0, four squashed by a release on port 1");

    // Send the right column in reverse, so the oldest final comes last
    open_round(k, 0, 4, 0, 2);
    if (ordered_verdicts != 28)
      fail($sformatf("%0d ordered verdicts seen, expected 28", ordered_verdicts));

    // Ask after the final
    single_group(k, 0, 64, 1, 1, 8'hfd);
    single_group(k, 1, 64, 1, 1, 8'hfd);
    release_engines(k, 8'hfd);

    // Squash on every slot with the finals reversed, then commit on every slot
    k = first + 2;
    next_ctu(k);
    open_round(k, 1, 4, 1, 0);
    headers_and_release(k);
    k = first + 3;
    next_ctu(k);
    open_round(k, 2, 2, 2, 0);
    if (ordered_verdicts != 92)
      fail($sformatf("%0d ordered verdicts seen, expected 92", ordered_verdicts));
    headers_and_release(k);

    // Sweep CTU (4,0) around its finals
    k = first + 4;
    next_ctu(k);
    alignment_episode(k, 5, 1);
    headers_and_release(k);

    // Sweep CTU (5,0) from another offset
    k = first + 5;
    next_ctu(k);
    alignment_episode(k, 2, 1);
    headers_and_release(k);

    // Commit more open candidates, so that every stored bit of a
    // candidate meets a final of either value
    k = first + 6;
    next_ctu(k);
    open_round(k, 3, 4, 2, 0);
    headers_and_release(k);
    writeback_when_done(k, 0, 0);
    wait_written(k);
    k = first + 7;
    next_ctu(k);
    headers_and_release(k);
    for (k = first + 8; k <= first + 9; k++) begin
      next_ctu(k);
      open_round(k, k - first - 4, (k % 2) ? 1 : 3, 2, 0);
      headers_and_release(k);
    end
    writeback_when_done(first + 9, 3, 0);
    wait_written(first + 9);

    // Run the rest with many candidates
    random_gap = 2;
    for (int n = 0; n < PORTS; n++)
      rsp_percent[n] = 80;
    run_ctus(first + 10, last, PAT_RANDOM);
    for (int n = 0; n < PORTS; n++)
      rsp_percent[n] = 100;
    note($sformatf("%0d verdicts on final words checked at edge 4", verdict_latency_count));
    final_checks();
  endtask

  // Region run. The block powers up isolated. Isolation is lowered, raised
  // in mid-CTU while ports 4 to 7 hold fetches and open candidates, and
  // lowered again in mid-traffic with a fetch waiting on each of ports 4
  // to 7. Group 0 throughput is measured while the region is isolated.

  // End isolation once every accepted CTU is seen loaded, so that every
  // later build holds engines 4 to 7 in its mask
  task automatic rejoin_region(int last);
    int m;
    request_t r;
    command_hold = 1;
    while (command_valid)
      @(tick);
    m = NONE;
    for (int k = 0; k < model.ctu.size(); k++)
      if (model.ctu[k].live && model.ctu[k].accept_cycle != NONE)
        m = k;
    if (m != NONE)
      wait_loaded(m);
    note($sformatf("CTUs up to %0d loaded, ending isolation", m));
    // Give fetches before the ports are ready
    for (int n = 4; n < PORTS; n++) begin
      r = fetch(m + 1, 32 + n);
      push(n, r);
    end
    end_isolation();
    command_hold = 0;
    for (int n = 4; n < PORTS; n++) begin
      automatic int engine = n;
      automatic int from = m + 1;
      fork
        engine_loop(engine, from, last, PAT_STREAM);
      join_none
    end
  endtask

  task automatic test_region();
    int first;
    int last;
    int start;
    int words0;
    int rate0;
    logic [31:0] status;
    bring_up(1);
    cycles(20);
    read_reg(REG_STATUS, status);
    if (status[1] !== 1'b1)
      fail($sformatf("STATUS 0x%08h does not report the region isolated at power-up", status));
    end_isolation();
    read_reg(REG_STATUS, status);
    if (status[1] !== 1'b0)
      fail($sformatf("STATUS 0x%08h reports the region isolated after isolation ended", status));

    stream_passes = 2;
    first = plan_picture(112, 3, 0);
    last = first + picture_size(first) - 1;
    for (int k = first; k <= last; k++)
      send_command(k, 0);
    start_traffic(first, last, PAT_STREAM);
    start_writeback(first, last);

    // Isolate in mid-CTU
    while (model.ctu[first + 4].first_req_cycle == NONE)
      @(tick);
    cycles(70);
    note($sformatf("ports 4 to 7 hold %0d, %0d, %0d, %0d requests", outstanding(4), outstanding(5),
                   outstanding(6), outstanding(7)));
    isolate_region();
    cycles(30);
    read_reg(REG_STATUS, status);
    if (status[1] !== 1'b1)
      fail($sformatf("STATUS 0x%08h does not report the region isolated", status));

    // Measure group 0 alone
    stream_passes = measure_passes;
    while (model.ctu[first + 7].first_req_cycle == NONE)
      @(tick);
    start = cycle;
    words0 = group_words[0];
    while (model.ctu[first + 11].first_req_cycle == NONE)
      @(tick);
    rate0 = (group_words[0] - words0) * 1000 / (cycle - start);
    note($sformatf("isolated: group 0 delivered %0d words per 1000 cycles over %0d cycles", rate0, cycle - start));
    $display("FIGURE swoff_words_per_kcycle %0d", rate0);
    stream_passes = 2;

    // Rejoin in mid-traffic
    rejoin_region(last);
    wait_done(first, last);
    final_checks();
  endtask

  // Edges run. Pictures 64, 128, 192, 256, 200 and 3840 samples wide, with
  // top rows, rows below the picture, a partial last CTU and two small
  // pictures back to back. Every word of every context is checked.

  task automatic edge_picture(int width, int rows_of_ctus, int last_rows);
    int first;
    int last;
    first = plan_picture(width, rows_of_ctus, last_rows);
    last = first + picture_size(first) - 1;
    note($sformatf("picture %0d samples wide, %0d CTU rows, last rows field %0d: CTUs %0d to %0d",
                   4 * width, rows_of_ctus, last_rows, first, last));
    run_ctus(first, last, PAT_ALL);
  endtask

  task automatic test_edges();
    bring_up(0);
    writeback_order = -1;
    edge_picture(16, 3, 12);
    edge_picture(32, 2, 0);
    edge_picture(48, 2, 8);
    edge_picture(64, 1, 0);
    edge_picture(64, 1, 0);
    edge_picture(64, 2, 3);
    edge_picture(50, 2, 15);
    edge_picture(960, 2, 4);
    final_checks();
  endtask

  // Resets run. rst_n alone in mid-build, presetn alone in mid-traffic,
  // the region reset through isolation and rst_n with the region
  // isolated. Each is followed by an access in the first cycle that the
  // port is ready.

  logic [31:0] background_data;
  bit background_err;

  task automatic background_read(logic [11:0] addr);
    apb_read(addr, background_data, background_err);
  endtask

  task automatic test_resets();
    int first;
    int last;
    int ready_cycle;
    int start;
    int low;
    int high;
    int unused;
    logic [31:0] words;
    bit err;
    request_t r;
    bring_up(0);
    stream_passes = 1;

    // Reset the core in mid-build
    first = plan_picture(64, 2, 0);
    last = first + picture_size(first) - 1;
    for (int k = first; k <= last; k++)
      send_command(k, 0);
    start_traffic(first, last, PAT_STREAM);
    start_writeback(first, last);
    wait_accepted(first + 3);
    cycles(15);
    note("rst_n asserted in mid-build");
    core_reset_begin();
    fork
      background_read(REG_ID);
    join_none
    cycles(4);

    // Repeat the picture size, so that old left-store tags would match
    first = plan_picture(64, 2, 0);
    last = first + picture_size(first) - 1;
    send_command(first, 0);
    for (int n = 0; n < 4; n++)
      push(n, fetch(first, 16 * n + 5));
    cycles(8);
    core_reset_end();
    ready_cycle = first_ready_cycle;
    if (model.ctu[first].accept_cycle != ready_cycle)
      fail($sformatf("command not taken in the first cycle of ctu_ready (accepted at %0d, ready at %0d)",
                     model.ctu[first].accept_cycle, ready_cycle));
    wait_region_ready(ready_cycle);
    for (int k = first + 1; k <= last; k++)
      send_command(k, 0);
    start_traffic(first, last, PAT_STREAM);
    start_writeback(first, last);
    while (apb_busy)
      @(tick);
    if (background_err || background_data !== ID_VALUE)
      fail($sformatf("APB read given during the core reset returned 0x%08h, error %0d", background_data,
                     background_err));

    // Reset the APB side with a read waiting
    wait_accepted(first + 2);
    note("presetn asserted in mid-traffic");
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    model.bounds(CNT_WORD, low, unused);
    fork
      begin
        apb_read(REG_WORD_COUNT, words, err);
      end
      begin
        repeat (3) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    model.bounds(CNT_WORD, unused, high);
    if (err || int'(words) < low || int'(words) > high)
      fail($sformatf("WORD_COUNT read through presetn gave %0d, error %0d, expected %0d to %0d",
                     words, err, low, high));

    // Reset the region through isolation
    wait_accepted(first + 4);
    isolate_region();
    cycles(40);
    rejoin_region(last);
    wait_done(first, last);
    check_counters("after the core reset:");

    // Reset the core with the region isolated
    isolate_region();
    cycles(10);
    core_reset_begin();
    cycles(12);
    first = plan_picture(32, 1, 0);
    last = first + 1;
    send_command(first, 0);
    core_reset_end();
    cycles(30);
    run_ctus_low(first, last);
    end_isolation();
    first = plan_picture(32, 1, 0);
    run_ctus(first, first + 1, PAT_ALL);
    final_checks();
  endtask

  // Run CTUs with engines 0 to 3 only
  task automatic run_ctus_low(int first, int last);
    for (int k = first; k <= last; k++)
      if (model.ctu[k].accept_cycle == NONE && k != first)
        send_command(k, 0);
    start_traffic(first, last, PAT_ALL);
    start_writeback(first, last);
    wait_done(first, last);
  endtask

  // APB run. Every register, refused accesses, counters against the
  // model, CLEAR, and accesses given during either reset.

  task automatic test_apb();
    int first;
    int k;
    logic [31:0] data;
    logic [31:0] held [COUNTERS];
    int clear_start;
    bit err;
    bring_up(0);

    // Read the registers after reset
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(12'h003, ID_VALUE, "ID at 0x003");
    expect_read(REG_STATUS, 32'h0000_0001, "STATUS after reset");
    for (int i = 0; i < COUNTERS; i++)
      expect_read(REG_CTU_COUNT + 12'(4 * i), 32'd0, "counter after reset");
    expect_read(REG_BIST_PASS, 32'd0, "BIST_PASS after reset");
    expect_read(REG_BIST_FAIL, 32'd0, "BIST_FAIL after reset");

    // Refuse bad accesses
    expect_refused(0, REG_CTRL, 0, "read of CTRL");
    expect_refused(1, REG_ID, 32'hffff_ffff, "write of ID");
    expect_refused(1, REG_STATUS, 32'hffff_ffff, "write of STATUS");
    for (int i = 0; i < COUNTERS; i++)
      expect_refused(1, REG_CTU_COUNT + 12'(4 * i), 32'h1234_5678, "write of a counter");
    expect_refused(1, REG_BIST_PASS, 32'h1fff, "write of BIST_PASS");
    expect_refused(1, REG_BIST_FAIL, 32'h1fff, "write of BIST_FAIL");
    expect_refused(0, 12'h00C, 0, "read of an unused address");
    expect_refused(1, 12'h00E, 32'h2, "write of an unused address");
    expect_refused(0, 12'h02C, 0, "read of an unused address");
    expect_refused(0, 12'h400, 0, "read of an unused address");
    expect_refused(1, 12'hFFC, 32'h3, "write of an unused address");
    expect_read(REG_ID, ID_VALUE, "ID after a refused write");
    for (int i = 0; i < COUNTERS; i++)
      expect_read(REG_CTU_COUNT + 12'(4 * i), 32'd0, "counter after a refused write");
    apb_write(REG_CTRL, 32'h0, err);
    if (err)
      fail("write of 0 to CTRL refused");
    expect_read(REG_STATUS, 32'h0000_0001, "STATUS after CTRL = 0");

    // Move every counter in a picture two CTUs wide
    first = plan_picture(32, 2, 0);
    k = first;
    push(0, release_of(NONE));
    cycles(20);
    send_command(k, 0);
    send_command(k + 1, 0);
    for (int n = 0; n < PORTS; n++) begin
      push(n, fetch(k, 49));
      push(n, fetch(k, 3 * n));
      push(n, candidate(k, (n % 2) ? 5 : 33, 1));
    end
    wait_ports();
    read_reg(REG_STATUS, data);
    if (data[0] !== 1'b0 || data[4 + model.ctu[k].phase] !== 1'b1)
      fail($sformatf("STATUS 0x%08h with CTU (0,0) loaded and held", data));
    release_engines(k, 8'hff);
    push(2, release_of(k));
    writeback_when_done(k, 0, 0);

    // Hold back the writeback of CTU (1,0) so that (0,1) waits on it
    k = first + 1;
    for (int n = 0; n < PORTS; n++) begin
      push(n, fetch(k, 49));
      push(n, fetch(k, 32 + 2 * n));
      push(n, candidate(k, 33 + 2 * n, n % 2));
    end
    wait_ports();
    release_engines(k, 8'hff);
    while (!model.engines_done(k, cycle))
      @(tick);
    send_command(k + 1, 0);
    cycles(100);
    read_reg(REG_STATUS, data);
    if (data[6] !== 1'b1)
      fail($sformatf("STATUS 0x%08h does not report a build waiting on its dependency", data));
    queue_writeback(k, 3, 0, 0);
    wait_written(k);
    cycles(100);
    read_reg(REG_STATUS, data);
    if (data[6] !== 1'b0)
      fail($sformatf("STATUS 0x%08h still reports a build waiting after the writeback", data));
    run_ctus_sent(first + 2, first + 3);
    check_counters("after traffic:");

    // Clear the counters
    clear_start = cycle;
    apb_write(REG_CTRL, 32'h1, err);
    model.clear(clear_start, cycle + SLACK);
    if (err)
      fail("CTRL.CLEAR refused on an idle block");
    for (int i = 0; i < COUNTERS; i++)
      expect_read(REG_CTU_COUNT + 12'(4 * i), 32'd0, "counter after CLEAR");

    // Refuse CLEAR with BIST_START on a busy block
    first = plan_picture(32, 1, 0);
    send_command(first, 0);
    push(0, fetch(first, 49));
    wait_ports();
    for (int i = 0; i < COUNTERS; i++)
      read_reg(REG_CTU_COUNT + 12'(4 * i), held[i]);
    expect_refused(1, REG_CTRL, 32'h3, "CLEAR with BIST_START in mid-CTU");
    for (int i = 0; i < COUNTERS; i++)
      expect_read(REG_CTU_COUNT + 12'(4 * i), held[i], "counter after a refused CTRL write");
    read_reg(REG_STATUS, data);
    if (data[2] !== 1'b0)
      fail($sformatf("STATUS 0x%08h: BIST running after a refused start", data));
    send_command(first + 1, 0);
    run_ctus_sent(first, first + 1);
    check_counters("after a refused CTRL write:");

    // Access during either reset
    apb_in_reset();
    final_checks();
  endtask

  // Finish CTUs whose commands may already be queued
  task automatic run_ctus_sent(int first, int last);
    start_traffic(first, last, PAT_ALL);
    start_writeback(first, last);
    for (int k = first; k <= last; k++)
      if (model.ctu[k].accept_cycle == NONE && !command_queued(k))
        send_command(k, 0);
    wait_done(first, last);
  endtask

  function automatic bit command_queued(int k);
    for (int i = 0; i < command_queue.size(); i++)
      if (command_queue[i] == k)
        return 1;
    return command_valid && command_ctu == k;
  endfunction

  // Read during each reset. A read given while presetn is low completes
  // after presetn rises, and one given while rst_n is low completes after
  // the core leaves reset.
  task automatic apb_in_reset();
    logic [31:0] data;
    bit err;
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    fork
      apb_read(REG_ID, data, err);
      begin
        repeat (4) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    if (err || data !== ID_VALUE)
      fail($sformatf("read given during presetn returned 0x%08h, error %0d", data, err));
    core_reset_begin();
    fork
      background_read(REG_ID);
    join_none
    cycles(40);
    core_reset_end();
    wait_region_ready(cycle);
    while (apb_busy)
      @(tick);
    if (background_err || background_data !== ID_VALUE)
      fail($sformatf("read given during rst_n returned 0x%08h, error %0d", background_data, background_err));
  endtask

  // BIST run. A run on all 13 macros, a start refused in mid-CTU, results
  // cleared by rst_n, and a run with the region isolated.

  task automatic run_bist(logic [31:0] expected_pass, logic [31:0] expected_fail);
    logic [31:0] data;
    bit err;
    int started;
    int last_busy;
    int read_start;
    int busy_reads;
    int write_start;
    bist_tested = expected_pass[12:0] | expected_fail[12:0];
    bist_window = 1;
    write_start = cycle;
    apb_write(REG_CTRL, 32'h2, err);
    if (err) begin
      bist_window = 0;
      fail("BIST start refused on an idle block");
      return;
    end
    started = cycle;
    bist_from = cycle + 3;
    bist_ready_cycle = NONE;
    last_busy = NONE;
    busy_reads = 0;
    note("BIST started");
    forever begin
      read_start = cycle;
      read_reg(REG_STATUS, data);
      if (data[2] === 1'b1) begin
        last_busy = read_start;
        busy_reads++;
      end else if (data[3] === 1'b1)
        break;
      if (cycle - started > 20000) begin
        fail("BIST not done 20000 cycles after its start");
        break;
      end
    end
    note($sformatf("BIST done within %0d cycles, %0d reads saw it running", cycle - started, busy_reads));
    if (busy_reads == 0)
      fail("no STATUS read saw the BIST running");
    // March C- makes ten passes over the 256 words of the line store,
    // one operation a cycle at most
    if (cycle - write_start < 2560)
      fail($sformatf("BIST done %0d cycles after the start was given, shorter than March C- over 256 words",
                     cycle - write_start));
    if (last_busy != NONE && bist_ready_cycle != NONE && bist_ready_cycle <= last_busy)
      fail($sformatf("a ready output was high at cycle %0d while the BIST ran", bist_ready_cycle));
    bist_from = NONE;
    bist_window = 0;
    expect_read(REG_BIST_PASS, expected_pass, "BIST_PASS");
    expect_read(REG_BIST_FAIL, expected_fail, "BIST_FAIL");
  endtask

  task automatic test_bist();
    int first;
    logic [31:0] data;
    bit err;
    bring_up(0);
    run_bist(32'h0000_1fff, 32'd0);

    // Start a picture after the BIST
    first = plan_picture(32, 1, 0);
    run_ctus(first, first + 1, PAT_ALL);

    // Refuse a start in mid-CTU
    first = plan_picture(32, 1, 0);
    send_command(first, 0);
    push(0, fetch(first, 49));
    wait_loaded(first);
    expect_refused(1, REG_CTRL, 32'h2, "BIST start in mid-CTU");
    read_reg(REG_STATUS, data);
    if (data[2] !== 1'b0 || data[3] !== 1'b1)
      fail($sformatf("STATUS 0x%08h after a refused BIST start", data));
    expect_read(REG_BIST_PASS, 32'h0000_1fff, "BIST_PASS after a refused start");
    send_command(first + 1, 0);
    start_traffic(first, first + 1, PAT_ALL);
    start_writeback(first, first + 1);
    wait_done(first, first + 1);

    // Clear the results with rst_n
    core_reset_begin();
    cycles(10);
    core_reset_end();
    wait_region_ready(cycle);
    expect_read(REG_BIST_PASS, 32'd0, "BIST_PASS after rst_n");
    expect_read(REG_BIST_FAIL, 32'd0, "BIST_FAIL after rst_n");
    read_reg(REG_STATUS, data);
    if (data[3] !== 1'b0)
      fail($sformatf("STATUS 0x%08h: BIST done still set after rst_n", data));

    // Test with the region isolated
    isolate_region();
    cycles(20);
    run_bist(32'h0000_13ff, 32'd0);
    end_isolation();
    first = plan_picture(64, 1, 0);
    run_ctus(first, first + 3, PAT_ALL);
    final_checks();
  endtask

  // BIST fault run, in the stuck-cell bench. A stuck cell in each macro in
  // turn fails that macro alone, a stuck cell in a region macro isolated at
  // the start is not tested, and once the cells are freed every macro
  // passes and a picture runs.

  task automatic test_bist_fault();
    int first;
    logic [31:0] all;
    bring_up(0);
    if (!fault_bench) begin
      fail("run bist_fault needs the stuck-cell bench built around nbu_tb");
      return;
    end
    all = 32'h0000_1fff;

    // Stick one cell of each macro
    for (int m = 0; m < 13; m++) begin
      fault_macro = m;
      note($sformatf("stuck cell in macro %0d", m));
      run_bist(all & ~(32'd1 << m), 32'd1 << m);
    end

    // Isolate the region around a stuck cell in group 1
    fault_macro = 10;
    isolate_region();
    cycles(20);
    run_bist(32'h0000_13ff, 32'd0);
    end_isolation();

    // Free the cells
    fault_macro = NONE;
    run_bist(all, 32'd0);
    first = plan_picture(32, 1, 0);
    run_ctus(first, first + 1, PAT_ALL);
    final_checks();
  endtask

  // Misuse run. A release of a bank never loaded, a double release, a
  // fetch of an unloaded phase, candidates that no writeback answers, a
  // release behind a parked fetch and an engine that runs ahead.

  function automatic bit answered(int n);
    for (int i = 0; i < 16; i++)
      if (open_request[n][i].busy && open_request[n][i].first != NONE)
        return 1;
    return 0;
  endfunction

  task automatic test_misuse();
    int first;
    int last;
    int k;
    int earlier;
    request_t r;
    bring_up(0);
    first = plan_picture(48, 2, 4);
    last = first + picture_size(first) - 1;
    k = first;

    // Release a bank never loaded
    r = release_of(NONE);
    r.phase = 1;
    push(3, r);

    // Fetch a phase that is not loaded
    push(1, fetch(k, 5));
    cycles(150);
    if (outstanding(1) != 1 || answered(1))
      fail("fetch of an unloaded phase was answered or not taken");
    send_command(k, 0);
    wait_port(1);

    // Ask about words that no writeback carries
    push(0, candidate(k, 5, 1));
    push(0, candidate(k, 20, 0));
    push(1, candidate(k, 33, 1));
    push(2, candidate(k, 48, 1));
    push(3, candidate(k, 49, 1));
    push(4, candidate(k, 63, 1));
    push(5, candidate(k, 47, 1));
    push(6, candidate(k, 0, 1));
    push(7, candidate(k, 40, 0));
    for (int n = 0; n < PORTS; n++)
      push(n, fetch(k, 49));
    wait_ports();

    // Release twice while engine 0 holds CTU (0,0)
    release_engines(k, 8'hfe);
    push(2, release_of(k));
    send_command(k + 1, 0);

    // Run engine 3 ahead to CTU (2,0) while (0,0) is held
    for (int n = 1; n < PORTS; n++)
      push(n, fetch(k + 1, 49));
    release_engines(k + 1, 8'b1111_0110);
    push(3, release_of(k + 1));
    r = fetch(k + 2, 17);
    push(3, r);
    send_command(k + 2, 0);
    cycles(200);
    if (outstanding(3) != 1 || answered(3))
      fail("engine 3's fetch for CTU (2,0) was not waiting while the bank held (0,0)");
    push(0, release_of(k));
    push(0, fetch(k + 1, 49));
    release_engines(k + 1, 8'b0000_0001);
    writeback_when_done(k, 0, 0);
    wait_port(3);

    // Release behind a parked fetch
    k = first + 2;
    for (int n = 0; n < PORTS; n++)
      if (n != 3)
        push(n, fetch(k, 49));
    wait_ports();
    earlier = handshakes[4];
    push(4, fetch(k, 35));
    r = release_of(k);
    r.wait_verdicts = 0;
    push(4, r);
    push(4, fetch(k + 1, 49));
    cycles(40);
    if (handshakes[4] - earlier != 2)
      fail($sformatf("port 4 took %0d requests with a fetch parked and a release behind it, expected 2",
                     handshakes[4] - earlier));
    release_engines(k, 8'b1110_1111);
    writeback_when_done(k - 1, 1, 0);

    // Finish the picture, whose second row is 16 samples high
    for (int j = first + 3; j <= last; j++)
      send_command(j, 0);
    start_traffic(first + 3, last, PAT_ALL);
    writeback_when_done(k, 2, 0);
    start_writeback(first + 3, last);
    wait_done(first, last);
    final_checks();
  endtask

  // Stress run. Seeded pictures with random back-pressure, random request
  // mixes, and delayed commands and beats, followed by sweeps of the
  // collision cases.

  task automatic test_stress();
    int first;
    int last;
    int width;
    int rows;
    bring_up(0);
    random_gap = 4;
    command_gap = 150;
    writeback_gap = 6;
    writeback_order = 3;
    for (int picture = 0; picture < 4; picture++) begin
      width = urand(17, 80);
      rows = urand(1, 2);
      for (int n = 0; n < PORTS; n++)
        rsp_percent[n] = urand(40, 100);
      first = plan_picture(width, rows, urand(0, 15));
      last = first + picture_size(first) - 1;
      note($sformatf("stress picture %0d: %0d groups wide, %0d rows, CTUs %0d to %0d", picture, width, rows, first, last));
      run_ctus(first, last, PAT_RANDOM);
      stress_alignment(picture);
    end
    stager_sweep();
    for (int n = 0; n < PORTS; n++)
      rsp_percent[n] = 100;
    align_coverage("stress");
    final_checks();
  endtask

  // Time the writeback of CTU k-1 around the build of k, so that its right
  // column meets the stager's copy of the slot or lands in the bank while
  // it is being built
  task automatic stager_sweep();
    int first;
    int last;
    int start;
    int offset;
    command_gap = 0;
    first = plan_picture(96, 2, 0);
    last = first + picture_size(first) - 1;
    send_command(first, 0);
    headers_and_release(first);
    for (int k = first + 1; k <= last; k++) begin
      offset = 8 * (k - first) - 48;
      while (!model.engines_done(k - 1, cycle))
        @(tick);
      start = cycle + 45;
      queue_writeback(k - 1, (k % 2) ? 1 : 2, 0, start);
      send_command(k, start + offset);
      wait_accepted(k);
      note($sformatf("CTU %0d accepted %0d cycles after the writeback of %0d began", k,
                     model.ctu[k].accept_cycle - start, k - 1));
      for (int n = 0; n < PORTS; n++)
        for (int e = 32; e < 48; e += 3)
          push(n, fetch(k, e + (n % 3)));
      headers_and_release(k);
    end
    writeback_when_done(last, 0, 0);
    wait_written(last);
    command_gap = 150;
  endtask

  // Sweep a picture two CTUs wide with port 0 under back-pressure
  task automatic stress_alignment(int shift);
    int first;
    command_gap = 0;
    writeback_order = 0;
    first = plan_picture(32, 1, 0);
    send_command(first, 0);
    headers_and_release(first);
    next_ctu(first + 1);
    rsp_percent[0] = 60;
    alignment_episode(first + 1, shift, 0);
    rsp_percent[0] = 100;
    headers_and_release(first + 1);
    writeback_when_done(first + 1, 0, 0);
    wait_written(first + 1);
    command_gap = 150;
    writeback_order = 3;
  endtask

  // Idle run. The clock runs with both rails on and no CTU in flight.

  task automatic test_idle();
    int first;
    int judged;
    int busy;
    logic [31:0] status;
    bit ready_ctu;
    bit ready_wb;
    bit ready_req [PORTS];
    bit idle_out;
    bring_up(0);

    // Read STATUS through pictures of one CTU and the idle cycles after
    // each last writeback beat, moving the beats against the reads
    judged = status_judged;
    busy = status_judged_busy;
    status_watch = 1;
    fork
      watch_status();
    join_none
    for (int i = 0; i < 6; i++) begin
      first = plan_picture(16, 1, 0);
      cycles(7 * i);
      run_ctus(first, first, PAT_ALL);
      cycles(120);
    end
    status_watch = 0;
    while (apb_busy)
      @(tick);
    note($sformatf("STATUS read back to back: idle bit judged busy in %0d reads and idle in %0d",
                   status_judged_busy - busy, status_judged - judged - (status_judged_busy - busy)));

    first = plan_picture(16, 1, 0);
    run_ctus(first, first, PAT_ALL);
    cycles(100);
    read_reg(REG_STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("STATUS 0x%08h not idle before the idle window", status));
    cycles(20);
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    ready_ctu = ctu_ready;
    ready_wb = wb_ready;
    idle_out = pwr_sw_idle;
    for (int n = 0; n < PORTS; n++)
      ready_req[n] = req_ready[n];
    if (!ready_ctu || !ready_wb || !idle_out)
      fail("idle block without ctu_ready, wb_ready or pwr_sw_idle");
    for (int i = 0; i < 3000; i++) begin
      @(tick);
      if (ctu_ready !== ready_ctu || wb_ready !== ready_wb || pwr_sw_idle !== idle_out || apb_pready !== 1'b0)
        fail("an output moved while the block was idle");
      for (int n = 0; n < PORTS; n++)
        if (req_ready[n] !== ready_req[n] || rsp_valid[n] !== 1'b0 || !ready_req[n])
          fail($sformatf("port %0d moved or was not ready while the block was idle", n));
      if (errors > 0)
        break;
    end
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    final_checks();
  endtask
