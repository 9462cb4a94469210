// Late word forwarding bench

`timescale 1ns/1ps

module late_word_tb;

  localparam int PORTS = 8;
  localparam int GROUPS = 16;
  localparam int BEATS = 2 * GROUPS;
  localparam int CANDIDATES = 4;
  localparam int LATE_WORD_EDGES = 4;
  localparam int WATCHDOG_CYCLES = 150000;
  localparam int MAX_FAILURES = 12;

  localparam int OP_FETCH = 0;
  localparam int OP_CANDIDATE = 1;
  localparam int OP_RELEASE = 2;
  localparam int KIND_DATA = 0;
  localparam int KIND_COMMIT = 1;
  localparam int KIND_SQUASH = 2;
  localparam int KIND_ROW = 0;
  localparam int KIND_COLUMN = 1;
  localparam int LEFT_ENTRY = 32;
  localparam int HEADER_ENTRY = 49;
  localparam logic [3:0] RELEASE_ID = 4'hF;

  // Picture of three CTUs
  localparam int PICTURE_WIDTH = 48;
  localparam int PICTURE_CTUS = PICTURE_WIDTH / 16;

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
  logic [63:0] req_cand [PORTS];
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

`define LATE_WORD_ENGINE(n) \
    .eng``n``_req_valid (req_valid[n]), \
    .eng``n``_req_ready (req_ready[n]), \
    .eng``n``_req_op    (req_op[n]), \
    .eng``n``_req_phase (req_phase[n]), \
    .eng``n``_req_word  (req_word[n]), \
    .eng``n``_req_id    (req_id[n]), \
    .eng``n``_req_cand  (req_cand[n]), \
    .eng``n``_rsp_valid (rsp_valid[n]), \
    .eng``n``_rsp_ready (rsp_ready[n]), \
    .eng``n``_rsp_kind  (rsp_kind[n]), \
    .eng``n``_rsp_id    (rsp_id[n]), \
    .eng``n``_rsp_data  (rsp_data[n]),

  nbu_top dut (
    `LATE_WORD_ENGINE(0)
    `LATE_WORD_ENGINE(1)
    `LATE_WORD_ENGINE(2)
    `LATE_WORD_ENGINE(3)
    `LATE_WORD_ENGINE(4)
    `LATE_WORD_ENGINE(5)
    `LATE_WORD_ENGINE(6)
    `LATE_WORD_ENGINE(7)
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

`undef LATE_WORD_ENGINE

  // Run state
  string test_name = "";
  int cycle = 0;
  int failures = 0;
  int trials = 0;

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Forward latency figure, also printed when a run stops early
  int latencies = 0;
  int longest_latency = -1;
  bit figure_shown = 0;

  function automatic void show_figure();
    if (test_name != "forward" || figure_shown)
      return;
    figure_shown = 1;
    $display("FIGURE forward_latency_cycles %0d", longest_latency);
  endfunction

  function automatic void fail(string check, string message);
    if (failures >= MAX_FAILURES)
      return;
    failures++;
    $display("BENCH FAIL: %s: %s", check, message);
    if (failures >= MAX_FAILURES) begin
      show_figure();
      $display("BENCH FAIL: stopped after %0d failures in run %s", failures, test_name);
      $finish;
    end
  endfunction

  // Seeded generator, so that a seed gives the same trials in any simulator
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic logic [191:0] random_word();
    return {next_random(), next_random(), next_random(), next_random(), next_random(), next_random()};
  endfunction

  // Transfers seen at each clk edge
  // Every input changes at a clk negedge, so the values read at the rising
  // edge are those of the handshake.
  bit ctu_taken = 0;
  bit wb_taken = 0;
  bit req_taken [PORTS];
  bit rsp_taken [PORTS];
  logic [1:0] taken_kind [PORTS];
  logic [191:0] taken_data [PORTS];
  event edge_seen;

  // Responses by first rsp_valid edge
  typedef struct {
    int first_edge;
    logic [1:0] kind;
    logic [3:0] id;
    logic [191:0] data;
  } response_t;

  bit logging = 0;
  bit presented [PORTS];
  response_t responses [PORTS][$];

  // wb_ready low edges
  bit watch_ready = 0;
  int ready_low_edges [$];

  always @(posedge clk) begin
    cycle++;
    ctu_taken = ctu_valid === 1'b1 && ctu_ready === 1'b1;
    wb_taken = wb_valid === 1'b1 && wb_ready === 1'b1;
    for (int n = 0; n < PORTS; n++) begin
      req_taken[n] = req_valid[n] === 1'b1 && req_ready[n] === 1'b1;
      rsp_taken[n] = rsp_valid[n] === 1'b1 && rsp_ready[n] === 1'b1;
      taken_kind[n] = rsp_kind[n];
      taken_data[n] = rsp_data[n];
      if (logging && rsp_valid[n] === 1'b1 && !presented[n])
        responses[n].push_back('{cycle, rsp_kind[n], rsp_id[n], rsp_data[n]});
      presented[n] = rsp_valid[n] === 1'b1 && !rsp_taken[n];
    end
    if (watch_ready && wb_ready !== 1'b1)
      ready_low_edges.push_back(cycle);
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog", $sformatf("run %s longer than %0d cycles", test_name, WATCHDOG_CYCLES));
      show_figure();
      $display("BENCH FAIL: watchdog in run %s", test_name);
      $finish;
    end
    ->edge_seen;
  end

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Core reset and bring-up
  task automatic core_reset(int hold);
    @(negedge clk);
    rst_n = 1'b0;
    cycles(hold);
    rst_n = 1'b1;
    wait_ready(40);
  endtask

  // Wait until every port is ready, the region's included
  task automatic wait_ready(int limit);
    bit all;
    for (int waited = 0; waited <= limit; waited++) begin
      @(negedge clk);
      all = ctu_ready === 1'b1 && wb_ready === 1'b1;
      for (int n = 0; n < PORTS; n++)
        if (req_ready[n] !== 1'b1)
          all = 0;
      if (all)
        return;
    end
    fail("setup", $sformatf("ports not ready %0d cycles after reset", limit));
  endtask

  // CTU commands and requests
  function automatic logic [31:0] first_row_command(int x, bit phase);
    return {4'd0, 2'd0, x == PICTURE_CTUS - 1, x == 0, 1'b1, phase, 10'(PICTURE_WIDTH), 6'd0, 6'(x)};
  endfunction

  function automatic logic [191:0] header_word(int x);
    return (192'(PICTURE_WIDTH) << 12) | 192'(x);
  endfunction

  int command_edge;

  task automatic send_command(int x, bit phase, int limit);
    int waited;
    @(negedge clk);
    ctu_valid = 1'b1;
    ctu_cmd = first_row_command(x, phase);
    waited = 0;
    do begin
      @(edge_seen);
      waited++;
    end while (!ctu_taken && waited < limit);
    command_edge = cycle;
    @(negedge clk);
    ctu_valid = 1'b0;
    ctu_cmd = '0;
    if (!ctu_taken)
      fail("setup", $sformatf("command for CTU (%0d,0) not taken in %0d cycles", x, limit));
  endtask

  task automatic idle_request(int n);
    req_valid[n] = 1'b0;
    req_op[n] = '0;
    req_phase[n] = 1'b0;
    req_word[n] = '0;
    req_id[n] = '0;
    req_cand[n] = '0;
  endtask

  task automatic send_request(int n, int op, bit phase, int word, logic [3:0] id, int limit,
                              logic [63:0] cand = '0);
    int waited;
    @(negedge clk);
    req_valid[n] = 1'b1;
    req_op[n] = 2'(op);
    req_phase[n] = phase;
    req_word[n] = 6'(word);
    req_id[n] = id;
    req_cand[n] = cand;
    waited = 0;
    do begin
      @(edge_seen);
      waited++;
    end while (!req_taken[n] && waited < limit);
    @(negedge clk);
    idle_request(n);
    if (!req_taken[n])
      fail("setup", $sformatf("port %0d request of op %0d not taken in %0d cycles", n, op, limit));
  endtask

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

  task automatic fetch_header(int n, bit phase, int x);
    bit taken;
    logic [1:0] kind;
    logic [191:0] data;
    fork
      send_request(n, OP_FETCH, phase, HEADER_ENTRY, 4'd0, 4000);
      take_response(n, 4000, taken, kind, data);
    join
    if (!taken || kind !== 2'(KIND_DATA) || data !== header_word(x))
      fail("setup", $sformatf("port %0d header of bank %0d: taken %0d kind %0d data %h", n, phase, taken, kind, data));
  endtask

  // Words of the writeback of CTU (0,0)
  logic [191:0] column_word [GROUPS];
  logic [191:0] row_word [GROUPS];

  function automatic void new_words();
    for (int i = 0; i < GROUPS; i++) begin
      column_word[i] = random_word();
      row_word[i] = random_word();
    end
  endfunction

  function automatic logic [63:0] final_vectors(int column);
    return column_word[column][191:128];
  endfunction

  // Beat order of the writeback
  int plan_slot [BEATS];
  int plan_kind [BEATS];
  int plan_index [BEATS];
  int plan_gap [BEATS];
  int beat_position [2][GROUPS];

  function automatic void clear_plan();
    for (int p = 0; p < BEATS; p++) begin
      plan_slot[p] = -1;
      plan_gap[p] = 0;
    end
  endfunction

  function automatic void place(int kind, int index, int position);
    plan_slot[position] = kind * GROUPS + index;
  endfunction

  // Fill the free positions in order, bottom row first
  function automatic void fill_plan();
    bit used [BEATS];
    int code;
    for (int i = 0; i < BEATS; i++)
      used[i] = 0;
    for (int p = 0; p < BEATS; p++)
      if (plan_slot[p] >= 0)
        used[plan_slot[p]] = 1;
    code = 0;
    for (int p = 0; p < BEATS; p++) begin
      if (plan_slot[p] < 0) begin
        while (used[code])
          code++;
        plan_slot[p] = code;
        used[code] = 1;
      end
      plan_kind[p] = plan_slot[p] / GROUPS;
      plan_index[p] = plan_slot[p] % GROUPS;
      beat_position[plan_kind[p]][plan_index[p]] = p;
    end
  endfunction

  function automatic string show_plan();
    string text;
    text = "";
    for (int p = 0; p < BEATS; p++)
      text = {text, plan_gap[p] > 0 ? $sformatf(" _%0d", plan_gap[p]) : string'(""),
              $sformatf(" %s%0d", plan_kind[p] == KIND_ROW ? "b" : "r", plan_index[p])};
    return text;
  endfunction

  // Requests per port
  int fetch_column [PORTS];
  logic [3:0] fetch_id [PORTS];
  int candidate_count [PORTS];
  int candidate_column [PORTS][CANDIDATES];
  logic [3:0] candidate_id [PORTS][CANDIDATES];
  logic [63:0] candidate_vectors [PORTS][CANDIDATES];

  // Releases of bank 1
  bit release_planned [PORTS];
  int release_column [PORTS];
  int release_offset [PORTS];
  bit release_shown [PORTS];
  int release_edge [PORTS];

  function automatic void clear_roles();
    for (int n = 0; n < PORTS; n++) begin
      fetch_column[n] = -1;
      fetch_id[n] = '0;
      candidate_count[n] = 0;
      release_planned[n] = 0;
      release_column[n] = 0;
      release_offset[n] = 0;
    end
  endfunction

  function automatic void add_fetch(int n, int column);
    fetch_column[n] = column;
    fetch_id[n] = 4'(column);
  endfunction

  function automatic void add_candidate(int n, int column, bit match);
    int k;
    logic [63:0] flip;
    k = candidate_count[n];
    candidate_count[n] = k + 1;
    candidate_column[n][k] = column;
    candidate_id[n][k] = 4'(8 + k);
    flip = 64'(1) << pick(0, 63);
    candidate_vectors[n][k] = match ? final_vectors(column) : final_vectors(column) ^ flip;
  endfunction

  function automatic void plan_release(int n, int column, int offset);
    release_planned[n] = 1;
    release_column[n] = column;
    release_offset[n] = offset;
  endfunction

  // Build CTUs (0,0) and (1,0) and move every engine onto bank 1
  task automatic prepare_banks();
    logging = 0;
    core_reset(10);
    send_command(0, 1'b0, 400);
    send_command(1, 1'b1, 400);
    fork
      begin
        for (int n = 0; n < PORTS; n++)
          fork
            automatic int port = n;
            begin
              fetch_header(port, 1'b0, 0);
              send_request(port, OP_RELEASE, 1'b0, 0, RELEASE_ID, 400);
              fetch_header(port, 1'b1, 1);
            end
          join_none
        wait fork;
      end
    join
    for (int n = 0; n < PORTS; n++) begin
      responses[n].delete();
      presented[n] = 0;
    end
    logging = 1;
  endtask

  // Park the fetches and open the candidates, all on pending entries
  task automatic open_requests();
    fork
      begin
        for (int n = 0; n < PORTS; n++)
          fork
            automatic int port = n;
            begin
              if (fetch_column[port] >= 0)
                send_request(port, OP_FETCH, 1'b1, LEFT_ENTRY + fetch_column[port], fetch_id[port], 400);
              for (int k = 0; k < candidate_count[port]; k++)
                send_request(port, OP_CANDIDATE, 1'b1, LEFT_ENTRY + candidate_column[port][k],
                             candidate_id[port][k], 400, candidate_vectors[port][k]);
            end
          join_none
        wait fork;
      end
    join
    cycles(6);
  endtask

  // Writeback of CTU (0,0)
  // A release at offset d > 0 is driven for edge W+d once the handshake W of
  // its beat is seen, and one at d = 0 in the cycle in which the beat is
  // offered with wb_ready high. Earlier releases go out with an earlier beat,
  // so they are judged by the edges measured.
  int beat_edge [2][GROUPS];
  int stream_start;
  int stream_end;

  function automatic bit release_due(int n, int position, bit offered, bit first_offer);
    int target;
    int offset;
    target = beat_position[KIND_COLUMN][release_column[n]];
    offset = release_offset[n];
    if (offset > 0)
      return beat_edge[KIND_COLUMN][release_column[n]] >= 0
             && cycle + 1 == beat_edge[KIND_COLUMN][release_column[n]] + offset;
    if (offset == 0)
      return offered && position == target && wb_ready === 1'b1;
    return offered && first_offer && position == (target + offset < 0 ? 0 : target + offset);
  endfunction

  function automatic bit releases_waiting();
    for (int n = 0; n < PORTS; n++)
      if (release_planned[n] && release_edge[n] < 0)
        return 1;
    return 0;
  endfunction

  task automatic offer_beat(int position);
    int index;
    index = plan_index[position];
    wb_valid = 1'b1;
    wb_kind = 2'(plan_kind[position]);
    wb_index = 8'(index);
    wb_last = position == BEATS - 1;
    wb_data = {52'd0, 6'd0, 6'd0, plan_kind[position] == KIND_ROW ? row_word[index] : column_word[index]};
  endtask

  task automatic idle_beat();
    wb_valid = 1'b0;
    wb_kind = '0;
    wb_index = '0;
    wb_last = 1'b0;
    wb_data = '0;
  endtask

  task automatic write_back();
    int position;
    int gap_left;
    int after;
    bit offered;
    bit first_offer;
    for (int k = 0; k < 2; k++)
      for (int i = 0; i < GROUPS; i++)
        beat_edge[k][i] = -1;
    for (int n = 0; n < PORTS; n++) begin
      release_shown[n] = 0;
      release_edge[n] = -1;
    end
    position = 0;
    gap_left = plan_gap[0];
    first_offer = 1;
    after = 0;
    @(negedge clk);
    stream_start = cycle + 1;
    while ((position < BEATS || releases_waiting()) && after < 200) begin
      // Offer the beat or a gap
      offered = position < BEATS && gap_left == 0;
      if (offered)
        offer_beat(position);
      else begin
        idle_beat();
        if (gap_left > 0)
          gap_left--;
      end
      if (position >= BEATS)
        after++;

      // Drive the releases due at the next edge
      for (int n = 0; n < PORTS; n++)
        if (release_planned[n] && !release_shown[n] && release_due(n, position, offered, first_offer)) begin
          req_valid[n] = 1'b1;
          req_op[n] = 2'(OP_RELEASE);
          req_phase[n] = 1'b1;
          req_word[n] = '0;
          req_id[n] = RELEASE_ID;
          release_shown[n] = 1;
        end

      // Record the handshakes
      @(edge_seen);
      if (offered && wb_taken) begin
        beat_edge[plan_kind[position]][plan_index[position]] = cycle;
        stream_end = cycle;
        position++;
        gap_left = position < BEATS ? plan_gap[position] : 0;
        first_offer = 1;
      end else if (offered)
        first_offer = 0;
      for (int n = 0; n < PORTS; n++)
        if (release_shown[n] && release_edge[n] < 0 && req_taken[n])
          release_edge[n] = cycle;

      @(negedge clk);
      for (int n = 0; n < PORTS; n++)
        if (release_edge[n] == cycle)
          idle_request(n);
    end
    idle_beat();
    if (position < BEATS)
      fail("setup", $sformatf("writeback stopped after %0d of %0d beats", position, BEATS));
    for (int n = 0; n < PORTS; n++)
      if (release_planned[n] && release_edge[n] < 0) begin
        fail("setup", $sformatf("port %0d release not taken", n));
        idle_request(n);
      end
  endtask

  // Forwarded words of the parked fetches
  // Interface specification, Fetches: a parked fetch whose word the
  // writeback delivers is answered with kind 0 and the word, rsp_valid first
  // sampled high at edge 4 after the wb handshake of that beat.
  int next_to_row15 = 0;

  function automatic int find_response(int n, logic [3:0] id);
    for (int i = 0; i < responses[n].size(); i++)
      if (responses[n][i].id === id)
        return i;
    return -1;
  endfunction

  // Report the first wrong fetch and the count
  function automatic void check_fetches(string trial);
    int column;
    int handshake;
    int found;
    int latency;
    int wrong;
    string first;
    response_t seen;
    wrong = 0;
    first = "";
    for (int n = 0; n < PORTS; n++) begin
      if (fetch_column[n] < 0)
        continue;
      column = fetch_column[n];
      handshake = beat_edge[KIND_COLUMN][column];
      if (beat_position[KIND_COLUMN][column] == beat_position[KIND_ROW][15] + 1
          && plan_gap[beat_position[KIND_COLUMN][column]] == 0)
        next_to_row15++;
      found = find_response(n, fetch_id[n]);
      if (found < 0) begin
        if (wrong == 0)
          first = $sformatf("port %0d fetch of entry %0d (id %0d) never answered, word taken at edge %0d",
                            n, LEFT_ENTRY + column, fetch_id[n], handshake);
        wrong++;
        continue;
      end
      seen = responses[n][found];
      latency = seen.first_edge - handshake;
      latencies++;
      if (latency > longest_latency)
        longest_latency = latency;
      if (latency != LATE_WORD_EDGES) begin
        if (wrong == 0)
          first = $sformatf("port %0d fetch of entry %0d: rsp_valid first high at edge %0d after the handshake of right-column group %0d (edge %0d, group 15 at edge %0d), expected %0d",
                            n, LEFT_ENTRY + column, latency, column, handshake, beat_edge[KIND_ROW][15], LATE_WORD_EDGES);
        wrong++;
      end else if (seen.kind !== 2'(KIND_DATA) || seen.data !== column_word[column]) begin
        if (wrong == 0)
          first = $sformatf("port %0d fetch of entry %0d answered kind %0d data %h, expected kind 0 data %h",
                            n, LEFT_ENTRY + column, seen.kind, seen.data, column_word[column]);
        wrong++;
      end else if (responses[n].size() != 1) begin
        if (wrong == 0)
          first = $sformatf("port %0d gave %0d responses for its one parked fetch", n, responses[n].size());
        wrong++;
      end
    end
    if (wrong > 0)
      fail("forward_latency", $sformatf("%s: %0d parked fetches wrong, first %s", trial, wrong, first));
  endfunction

  // Verdicts of the open candidates
  // Interface specification, Ordering and collisions: a release taken at or
  // before the edge of the wb handshake of the candidate's word squashes it,
  // and one taken later leaves it to be answered against the word.
  // Candidates: commit when req_cand equals bits 191:128 of the word.
  // Open candidates of one engine are answered in the order they were opened.
  int verdicts = 0;
  int commits = 0;
  int release_spread [4];

  function automatic int spread_bucket(int distance);
    return distance < 0 ? 0 : distance == 0 ? 1 : distance == 1 ? 2 : 3;
  endfunction

  function automatic void check_candidates(string trial);
    int column;
    int handshake;
    int found;
    int previous;
    int expected;
    int wrong;
    bit squashed;
    string first;
    response_t seen;
    wrong = 0;
    first = "";
    for (int n = 0; n < PORTS; n++) begin
      previous = -1;
      for (int k = 0; k < candidate_count[n]; k++) begin
        column = candidate_column[n][k];
        handshake = beat_edge[KIND_COLUMN][column];
        squashed = release_planned[n] && release_edge[n] <= handshake;
        if (release_planned[n])
          release_spread[spread_bucket(release_edge[n] - handshake)]++;
        expected = !squashed && candidate_vectors[n][k] === final_vectors(column) ? KIND_COMMIT : KIND_SQUASH;
        found = find_response(n, candidate_id[n][k]);
        if (found < 0) begin
          if (wrong == 0)
            first = $sformatf("port %0d candidate on entry %0d (id %0d) never answered",
                              n, LEFT_ENTRY + column, candidate_id[n][k]);
          wrong++;
          continue;
        end
        seen = responses[n][found];
        verdicts++;
        if (seen.kind === 2'(KIND_COMMIT))
          commits++;
        if (seen.kind !== 2'(expected) || seen.data !== '0) begin
          if (wrong == 0)
            first = $sformatf("port %0d candidate on entry %0d, %s, word taken at edge %0d (group 15 at edge %0d), %s: kind %0d data %h, expected kind %0d",
                              n, LEFT_ENTRY + column,
                              candidate_vectors[n][k] === final_vectors(column) ? string'("vectors equal") : string'("vectors differ"),
                              handshake, beat_edge[KIND_ROW][15],
                              release_planned[n] ? $sformatf("release taken at edge %0d", release_edge[n]) : string'("no release"),
                              seen.kind, seen.data, expected);
          wrong++;
        end else if (found < previous) begin
          if (wrong == 0)
            first = $sformatf("port %0d candidate %0d (id %0d) answered before the one opened ahead of it",
                              n, k, candidate_id[n][k]);
          wrong++;
        end
        previous = found;
      end
      if (candidate_count[n] > 0 && responses[n].size() != candidate_count[n]) begin
        if (wrong == 0)
          first = $sformatf("port %0d gave %0d responses for %0d candidates", n, responses[n].size(), candidate_count[n]);
        wrong++;
      end
    end
    if (wrong > 0)
      fail("candidate_verdict", $sformatf("%s: %0d verdicts wrong, first %s", trial, wrong, first));
  endfunction

  // Run one trial
  task automatic run_trial(string trial);
    trials++;
    fill_plan();
    prepare_banks();
    open_requests();
    for (int n = 0; n < PORTS; n++)
      if (responses[n].size() != 0)
        fail(candidate_count[n] > 0 ? "candidate_verdict" : "forward_latency",
             $sformatf("%s: port %0d answered id %0d before its word was written back", trial, n, responses[n][0].id));
    write_back();
    cycles(60);
    logging = 0;
    note($sformatf("%s: group 15 at edge %0d, beats%s", trial, beat_edge[KIND_ROW][15], show_plan()));
    check_fetches(trial);
    check_candidates(trial);
  endtask

  // Parked fetches around group 15
  // Gap patterns: none, one idle cycle after group 15, two before it, and
  // short random gaps.
  localparam int SPREAD [PORTS] = '{-3, -2, -1, 1, 2, 3, 4, 5};

  task automatic test_forward();
    int row15_positions [3] = '{3, 15, 26};
    int gaps;
    int column;
    string trial;

    // Every port on one word right after group 15
    for (int r = 0; r < GROUPS; r++) begin
      new_words();
      clear_plan();
      clear_roles();
      place(KIND_ROW, 15, 15);
      place(KIND_COLUMN, r, 16);
      for (int n = 0; n < PORTS; n++)
        add_fetch(n, r);
      run_trial($sformatf("forward: all ports on entry %0d, its beat next after group 15", LEFT_ENTRY + r));
    end

    // Every port on one word at other offsets
    foreach (SPREAD[i]) begin
      if (SPREAD[i] == 1)
        continue;
      column = (5 * i + 3) % GROUPS;
      new_words();
      clear_plan();
      clear_roles();
      place(KIND_ROW, 15, 15);
      place(KIND_COLUMN, column, 15 + SPREAD[i]);
      for (int n = 0; n < PORTS; n++)
        add_fetch(n, column);
      run_trial($sformatf("forward: all ports on entry %0d, its beat %0d after group 15", LEFT_ENTRY + column, SPREAD[i]));
    end

    // One word per port, spread around group 15
    foreach (row15_positions[p])
      for (gaps = 0; gaps < 4; gaps++) begin
        new_words();
        clear_plan();
        clear_roles();
        place(KIND_ROW, 15, row15_positions[p]);
        for (int n = 0; n < PORTS; n++) begin
          column = (5 * n + 3 * p + gaps) % GROUPS;
          place(KIND_COLUMN, column, row15_positions[p] + SPREAD[n]);
          add_fetch(n, column);
        end
        case (gaps)
          1: plan_gap[row15_positions[p] + 1] = 1;
          2: plan_gap[row15_positions[p]] = 2;
          3: for (int b = 1; b < BEATS; b++)
               plan_gap[b] = pick(0, 3) == 0 ? pick(1, 3) : 0;
          default: ;
        endcase
        run_trial($sformatf("forward: spread around group 15 at position %0d, gap pattern %0d", row15_positions[p], gaps));
      end

    // Group 15 first and last but one
    for (int i = 0; i < 2; i++) begin
      new_words();
      clear_plan();
      clear_roles();
      place(KIND_ROW, 15, i == 0 ? 0 : 30);
      place(KIND_COLUMN, 6 + i, i == 0 ? 1 : 31);
      for (int n = 0; n < PORTS; n++)
        add_fetch(n, 6 + i);
      run_trial($sformatf("forward: group 15 at position %0d, entry %0d next", i == 0 ? 0 : 30, LEFT_ENTRY + 6 + i));
    end

    show_figure();
    note($sformatf("forward: %0d latencies measured, %0d of them on a word offered right after group 15",
                   latencies, next_to_row15));
    if (latencies == 0)
      fail("forward_latency", "no forwarded word was measured");
  endtask

  // Candidate and release around the word's handshake
  // The other seven ports park fetches of the same word.
  task automatic verdict_trial(int offset, int gap, int release_at, bit match, int engine, int column);
    string trial;
    new_words();
    clear_plan();
    clear_roles();
    place(KIND_ROW, 15, 15);
    place(KIND_COLUMN, column, 15 + offset);
    if (gap > 0)
      plan_gap[15 + offset] = gap;
    for (int n = 0; n < PORTS; n++)
      if (n == engine)
        add_candidate(n, column, match);
      else
        add_fetch(n, column);
    plan_release(engine, column, release_at);
    trial = $sformatf("verdict: port %0d candidate on entry %0d, beat %0d after group 15%s, release %0d edges after the word%s",
                      engine, LEFT_ENTRY + column, offset, gap > 0 ? $sformatf(" behind a gap of %0d", gap) : string'(""),
                      release_at, match ? string'("") : string'(", vectors differ"));
    run_trial(trial);
    note($sformatf("verdict: release at edge %0d, word at edge %0d", release_edge[engine],
                   beat_edge[KIND_COLUMN][column]));
  endtask

  task automatic test_verdict();
    int offsets [5] = '{1, -1, 2, -2, 3};
    int releases [6] = '{-2, -1, 0, 1, 2, 3};
    int count;
    // Sweep the word's beat and the release
    count = 0;
    foreach (offsets[i])
      foreach (releases[j]) begin
        verdict_trial(offsets[i], 0, releases[j], 1'b1, count % PORTS, (3 * count + 1) % GROUPS);
        count++;
      end
    // Offer the word after a gap, then with vectors that differ
    for (int release_at = 0; release_at <= 2; release_at++)
      verdict_trial(1, 1, release_at, 1'b1, release_at + 2, 9);
    verdict_trial(1, 0, 1, 1'b0, 3, 12);
    verdict_trial(1, 0, 3, 1'b0, 6, 4);
    note($sformatf("verdict: %0d verdicts, %0d commits; releases before, at, one after and later than the word: %0d %0d %0d %0d",
                   verdicts, commits, release_spread[0], release_spread[1], release_spread[2], release_spread[3]));
    foreach (release_spread[i])
      if (release_spread[i] == 0)
        fail("candidate_verdict", "the sweep missed a release offset that the ordering rule tells apart");
  endtask

  // wb_ready across a CTU's beats with wb_valid held high
  // Interface specification, Writeback: one beat per cycle, and wb_ready
  // dropped for one cycle for the save of the above-left group, so no beat is
  // taken at edge t+1 after the handshake of group 15 at edge t. Ordering and
  // collisions puts that save before every write of group 15, the last beat
  // included. The stager's hold on a left-store slot cannot show here, because
  // both builds have ended (their headers were fetched) before the writeback.
  // The 32 beats take 33 edges, or 32 when group 15 is the last beat.
  task automatic ready_trial(int row15_position);
    string trial;
    string lows;
    int row15_edge;
    int drop_edge;
    string drop_beat;
    int expected_end;
    int taken;
    trial = $sformatf("ready: group 15 at position %0d", row15_position);
    trials++;
    new_words();
    clear_plan();
    clear_roles();
    place(KIND_ROW, 15, row15_position);
    fill_plan();
    prepare_banks();
    ready_low_edges.delete();
    watch_ready = 1;
    write_back();
    cycles(6);
    watch_ready = 0;
    logging = 0;

    // Count the beats and the low edges
    taken = 0;
    for (int k = 0; k < 2; k++)
      for (int i = 0; i < GROUPS; i++)
        if (beat_edge[k][i] >= 0)
          taken++;
    row15_edge = beat_edge[KIND_ROW][15];
    lows = "";
    foreach (ready_low_edges[i])
      lows = {lows, ready_low_edges[i] >= row15_edge ? $sformatf(" t+%0d", ready_low_edges[i] - row15_edge)
                                                     : $sformatf(" t-%0d", row15_edge - ready_low_edges[i])};
    note($sformatf("%s: first offer at edge %0d, group 15 taken at edge t = %0d, last beat at edge %0d, wb_ready low at%s",
                   trial, stream_start, row15_edge, stream_end, lows == "" ? string'(" no edge") : lows));

    // Check the drop and the span of the stream
    if (taken != BEATS)
      fail("ready_drop", $sformatf("%s: %0d of %0d beats taken", trial, taken, BEATS));
    if (row15_edge != stream_start + row15_position)
      fail("ready_drop", $sformatf("%s: group 15 taken at edge %0d, expected %0d with no drop ahead of it",
                                   trial, row15_edge, stream_start + row15_position));
    drop_edge = row15_edge + 1;
    drop_beat = "no beat";
    for (int p = 0; p < BEATS; p++)
      if (beat_edge[plan_kind[p]][plan_index[p]] == drop_edge)
        drop_beat = $sformatf("beat %s%0d", plan_kind[p] == KIND_ROW ? "b" : "r", plan_index[p]);
    if (drop_beat != "no beat" || ready_low_edges.size() != 1 || ready_low_edges[0] != drop_edge)
      fail("ready_drop", $sformatf("%s: wb_ready low at%s and %s taken at edge t+1, expected wb_ready low at t+1 alone and no beat taken there",
                                   trial, lows == "" ? string'(" no edge") : lows, drop_beat));
    expected_end = stream_start + BEATS - 1 + (row15_position < BEATS - 1);
    if (stream_end != expected_end)
      fail("ready_drop", $sformatf("%s: %0d beats took %0d edges, expected %0d", trial, BEATS,
                                   stream_end - stream_start + 1, expected_end - stream_start + 1));
  endtask

  task automatic test_ready();
    int positions [9] = '{0, 1, 8, 14, 15, 16, 29, 30, 31};
    foreach (positions[i])
      ready_trial(positions[i]);
  endtask

  // Build of CTU (1,0) against the writeback of CTU (0,0)
  // Every engine fetches the header of CTU (0,0) and releases bank 0 right
  // away, so that the writeback can start while bank 1 is still being built.
  task automatic lock_setup();
    logging = 0;
    core_reset(10);
    send_command(0, 1'b0, 400);
    fork
      begin
        for (int n = 0; n < PORTS; n++)
          fork
            automatic int port = n;
            begin
              fetch_header(port, 1'b0, 0);
              send_request(port, OP_RELEASE, 1'b0, 0, RELEASE_ID, 400);
            end
          join_none
        wait fork;
      end
    join
  endtask

  // Offer the beats back to back with wb_valid held high
  task automatic lock_stream(int limit);
    int position;
    int waited;
    for (int k = 0; k < 2; k++)
      for (int i = 0; i < GROUPS; i++)
        beat_edge[k][i] = -1;
    position = 0;
    waited = 0;
    @(negedge clk);
    stream_start = cycle + 1;
    stream_end = -1;
    while (position < BEATS && waited < limit) begin
      offer_beat(position);
      @(edge_seen);
      waited++;
      if (wb_taken) begin
        beat_edge[plan_kind[position]][plan_index[position]] = cycle;
        stream_end = cycle;
        position++;
      end
      @(negedge clk);
    end
    idle_beat();
  endtask

  function automatic bit ready_low_at(int edge_number);
    foreach (ready_low_edges[i])
      if (ready_low_edges[i] == edge_number)
        return 1;
    return 0;
  endfunction

  // wb_ready around group 15 while a right-column beat waits
  // Interface specification, Writeback: no beat is taken at edge t+1 after
  // the handshake of group 15 at edge t. A group 15 beat taken while a
  // right-column beat waits for the stager's check of its left-store slot is
  // saved when the check ends, with wb_ready still low, so wb_ready does not
  // fall again for that save once it has risen. Specification, Data flow,
  // and interface specification, Ordering and collisions: the build of CTU
  // (1,0) checks the slot of CTU (0,0) once, so no other check can hold a
  // later beat of the same writeback.
  // A trial whose pair is taken before the check starts can see a later
  // right-column beat held, which is allowed, so the rise is judged only in
  // trials that held the pair's beat (wb_ready low at t+1 and t+2).
  int lock_held = 0;

  task automatic lock_trial(int position, int column, int offset);
    string trial;
    string lows;
    string drop_beat;
    int row15_edge;
    int low_run;
    int rise_edge;
    int taken;
    bit held;
    trial = $sformatf("lock: beat r%0d at position %0d, group 15 next, first beat %0d edges after the command",
                      column, position, offset);
    trials++;
    new_words();
    clear_plan();
    clear_roles();
    place(KIND_COLUMN, column, position);
    place(KIND_ROW, 15, position + 1);
    fill_plan();
    lock_setup();

    // Command for CTU (1,0) in bank 1 and the writeback of CTU (0,0)
    ready_low_edges.delete();
    watch_ready = 1;
    fork
      begin
        cycles(offset < 0 ? -offset : 0);
        send_command(1, 1'b1, 400);
      end
      begin
        cycles(offset > 0 ? offset : 0);
        lock_stream(400);
      end
    join
    cycles(4);
    watch_ready = 0;

    // Measure the drop after group 15
    taken = 0;
    for (int k = 0; k < 2; k++)
      for (int i = 0; i < GROUPS; i++)
        if (beat_edge[k][i] >= 0)
          taken++;
    row15_edge = beat_edge[KIND_ROW][15];
    low_run = 0;
    while (row15_edge >= 0 && ready_low_at(row15_edge + 1 + low_run))
      low_run++;
    rise_edge = row15_edge + 1 + low_run;
    held = low_run > 1;
    if (held)
      lock_held++;
    lows = "";
    foreach (ready_low_edges[i])
      lows = {lows, ready_low_edges[i] >= row15_edge ? $sformatf(" t+%0d", ready_low_edges[i] - row15_edge)
                                                     : $sformatf(" t-%0d", row15_edge - ready_low_edges[i])};
    note($sformatf("%s: command at edge %0d, first offer at edge %0d, group 15 at edge t = %0d, last beat at edge %0d, wb_ready low at%s%s",
                   trial, command_edge, stream_start, row15_edge, stream_end,
                   lows == "" ? string'(" no edge") : lows, held ? string'(", beat held") : string'("")));

    // Check the beats, the drop and the rise
    if (taken != BEATS) begin
      fail("lock_drop", $sformatf("%s: %0d of %0d beats taken", trial, taken, BEATS));
      return;
    end
    drop_beat = "";
    for (int p = 0; p < BEATS; p++)
      if (beat_edge[plan_kind[p]][plan_index[p]] == row15_edge + 1)
        drop_beat = $sformatf("%s%0d", plan_kind[p] == KIND_ROW ? "b" : "r", plan_index[p]);
    if (drop_beat != "")
      fail("lock_drop", $sformatf("%s: beat %s taken at edge t+1 after group 15 (edge %0d), wb_ready low at%s",
                                  trial, drop_beat, row15_edge, lows == "" ? string'(" no edge") : lows));
    foreach (ready_low_edges[i])
      if (held && ready_low_edges[i] > rise_edge && ready_low_edges[i] < stream_end) begin
        fail("lock_drop", $sformatf("%s: wb_ready rose at t+%0d after group 15 (edge %0d) and fell again at t+%0d, before the last beat at t+%0d",
                                    trial, rise_edge - row15_edge, row15_edge, ready_low_edges[i] - row15_edge,
                                    stream_end - row15_edge));
        break;
      end
  endtask

  // Sweep the pair across the build of CTU (1,0)
  // The slot check has no documented cycle, so the right-column beat is
  // offered at every edge from 4 before the command handshake to 79 after it.
  task automatic test_lock();
    int positions [3] = '{0, 6, 13};
    int columns [3] = '{4, 15, 9};
    foreach (positions[i])
      for (int beat_time = -4; beat_time < 80; beat_time++)
        lock_trial(positions[i], columns[i], beat_time - positions[i]);
    note($sformatf("lock: %0d of %0d trials took group 15 while a right-column beat was held", lock_held, trials));
    if (lock_held == 0)
      fail("lock_coverage", "no trial took group 15 while a right-column beat waited for the slot check");
  endtask

  // Random beat orders, gaps, fetches, candidates and releases
  // A port parks a fetch or opens candidates, never both, because a release
  // behind a parked fetch is timed by the intake register and not by its
  // handshake. Half of the trials put a waited-for word right after group 15.
  task automatic random_trial(int number);
    int order [BEATS];
    int waited [$];
    int swap;
    int hold;
    int column;
    int role;
    int row15;
    int next_column;
    bit on_next;

    new_words();
    clear_plan();
    clear_roles();

    // Pick the roles
    waited.delete();
    for (int n = 0; n < PORTS; n++) begin
      role = n == 0 ? 0 : n == 1 ? 2 : pick(0, 4);
      if (role <= 1) begin
        column = pick(0, GROUPS - 1);
        add_fetch(n, column);
        waited.push_back(column);
      end else if (role <= 3) begin
        repeat (pick(1, CANDIDATES)) begin
          column = pick(0, GROUPS - 1);
          add_candidate(n, column, pick(0, 3) != 0);
          waited.push_back(column);
        end
      end
    end

    // Shuffle the beats
    for (int p = 0; p < BEATS; p++)
      order[p] = p;
    for (int p = BEATS - 1; p > 0; p--) begin
      swap = pick(0, p);
      hold = order[p];
      order[p] = order[swap];
      order[swap] = hold;
    end
    row15 = 0;
    for (int p = 0; p < BEATS; p++)
      if (order[p] == 15)
        row15 = p;
    next_column = -1;
    if (row15 < BEATS - 1 && pick(0, 1) == 1) begin
      next_column = waited[pick(0, waited.size() - 1)];
      for (int p = 0; p < BEATS; p++)
        if (order[p] == KIND_COLUMN * GROUPS + next_column) begin
          order[p] = order[row15 + 1];
          order[row15 + 1] = KIND_COLUMN * GROUPS + next_column;
          break;
        end
    end
    for (int p = 0; p < BEATS; p++) begin
      plan_slot[p] = order[p];
      plan_gap[p] = p > 0 && pick(0, 3) == 0 ? pick(1, 3) : 0;
    end

    // Place the releases
    for (int n = 0; n < PORTS; n++) begin
      if (candidate_count[n] == 0 || pick(0, 4) == 0)
        continue;
      on_next = 0;
      for (int k = 0; k < candidate_count[n]; k++)
        if (candidate_column[n][k] == next_column)
          on_next = 1;
      if (on_next && pick(0, 1) == 1)
        plan_release(n, next_column, pick(0, 2));
      else
        plan_release(n, candidate_column[n][pick(0, candidate_count[n] - 1)], pick(-3, 4));
    end
    run_trial($sformatf("random: trial %0d", number));
  endtask

  task automatic test_random();
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545_f491 ^ 32'(seed * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 1;
    note($sformatf("random: seed %0d", seed));
    for (int number = 0; number < 40; number++)
      random_trial(number);
    note($sformatf("random: %0d latencies measured, %0d on a word offered right after group 15, longest %0d",
                   latencies, next_to_row15, longest_latency));
    note($sformatf("random: %0d verdicts, %0d commits, releases before, at, one after and later than the word: %0d %0d %0d %0d",
                   verdicts, commits, release_spread[0], release_spread[1], release_spread[2], release_spread[3]));
    if (latencies == 0 || verdicts == 0)
      fail("forward_latency", "random trials measured no forwarded word or no verdict");
  endtask

  initial begin
    for (int n = 0; n < PORTS; n++) begin
      idle_request(n);
      rsp_ready[n] = 1'b1;
      req_taken[n] = 0;
      rsp_taken[n] = 0;
      presented[n] = 0;
    end
    release_spread = '{0, 0, 0, 0};
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    $display("run %s, clk period %0.3f ns", test_name, period_ns);

    // Power up with presetn low ahead of rst_n
    repeat (5) @(negedge pclk);
    presetn = 1'b1;
    cycles(4);
    rst_n = 1'b1;
    wait_ready(60);

    case (test_name)
      "forward": test_forward();
      "verdict": test_verdict();
      "ready": test_ready();
      "random": test_random();
      "lock": test_lock();
      default: fail("run", $sformatf("unknown run '%s', expected forward, verdict, ready, random or lock", test_name));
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
