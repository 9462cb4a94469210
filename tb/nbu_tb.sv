// Lepidolite-NBU top-level testbench

`timescale 1ns/1ps

module nbu_tb;
  import nbu_ref_pkg::*;

  localparam int PORTS = 8;

  // Keep equal to the default QUEUE_DEPTH of nbu_top, which the bench may
  // not read from the design
  localparam int QUEUE_DEPTH = 2;

  // Request flags
  localparam int F_LATENCY = 1;
  localparam int F_FORWARD = 2;
  localparam int F_ORDER = 4;
  localparam int F_VERDICT_AT_4 = 8;

  // Stall limit in cycles
  localparam int STALL_CYCLES = 20000;

  // Clocks
  real period_ns = 0.909;
  real clk_high_ns;
  real clk_low_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    clk_high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // Start pclk at an odd offset so its edges drift against clk
  initial begin
    #3.271;
    forever #5.0 pclk = ~pclk;
  end

  // Design ports
  logic rst_n;
  logic presetn;
  logic pwr_sw_iso;
  logic pwr_sw_idle;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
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

  logic ctu_valid;
  logic ctu_ready;
  logic [31:0] ctu_cmd;

  logic wb_valid;
  logic wb_ready;
  logic [1:0] wb_kind;
  logic [7:0] wb_index;
  logic wb_last;
  logic [255:0] wb_data;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

`define NBU_ENGINE(n) \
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
    `NBU_ENGINE(0)
    `NBU_ENGINE(1)
    `NBU_ENGINE(2)
    `NBU_ENGINE(3)
    `NBU_ENGINE(4)
    `NBU_ENGINE(5)
    `NBU_ENGINE(6)
    `NBU_ENGINE(7)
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
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

`undef NBU_ENGINE

  // Run state

  nbu_ref model = new();

  string test_name = "";
  int cycle = 0;
  int errors = 0;
  int max_errors = 3;
  int max_cycles = 400000;
  int progress_cycle = 0;
  bit checks_on = 0;
  bit apb_checks_on = 0;
  event tick;

  // Cycles and reads in which the idle outputs were judged
  int idle_low_cycles = 0;
  int idle_high_cycles = 0;
  int status_reads = 0;
  int status_judged = 0;
  int status_judged_busy = 0;

  // Draw random numbers the same way in every simulator
  logic [31:0] random_state = 32'h1234_5678;

  function automatic int unsigned rand32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int urand(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  // Report the verdict

  task automatic finish_run();
    note($sformatf("pwr_sw_idle judged in %0d busy and %0d idle cycles, STATUS idle bit judged in %0d of %0d reads (%0d busy)",
                   idle_low_cycles, idle_high_cycles, status_judged, status_reads, status_judged_busy));
    if (errors == 0) begin
      $display("run %s ended after %0d cycles", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0t, cycle %0d, run %s: %s", $realtime, cycle, test_name, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: stopped at %0d errors in run %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Engine requests

  typedef struct {
    int op;
    int phase;
    int word;
    int ctu;
    logic [63:0] cand;
    int not_before;
    int gap;
    bit after_accept;
    bit after_load;
    bit wait_verdicts;
    int flags;
    int beat;
    int effect;
    int align;
    int id;
    int handshake;
    int first;
    bit released_while;
    int release_handshake;
    bit release_held;
    bit busy;
  } request_t;

  request_t request_queue [PORTS][$];
  request_t shown [PORTS];
  bit shown_valid [PORTS];
  bit head_armed [PORTS];
  int head_time [PORTS];
  request_t open_request [PORTS][16];
  int next_id [PORTS];
  bit port_on [PORTS];
  int handshakes [PORTS];
  int engine_epoch [PORTS];

  // Response side
  int rsp_percent [PORTS];
  bit rsp_hold [PORTS];
  int rsp_block_until [PORTS];
  bit prev_wait [PORTS];
  logic [1:0] prev_kind [PORTS];
  logic [3:0] prev_id [PORTS];
  logic [191:0] prev_data [PORTS];

  // Measurements
  int group_words [2];
  int max_request_latency = 0;
  int request_latency_count = 0;
  int max_forward_latency = 0;
  int forward_latency_count = 0;
  int verdict_latency_count = 0;
  int ordered_verdicts = 0;

  // Alignment of requests against late words
  int align_kind [$];
  int align_handshake [$];
  int align_beat [$];
  bit [8:0] align_seen [3];

  // CTU commands and writeback beats
  typedef struct {
    int ctu;
    int beat;
    bit last;
    int not_before;
    int gap;
  } beat_t;

  // Traffic settings
  int stream_passes = 3;

  // Fetch passes of each engine over its context in a measured window. A
  // CTU has a budget near 9,000 cycles, and fewer passes would weigh its
  // 16 late-write cycles too heavily.
  int measure_passes = 8;
  int random_gap = 0;
  int command_gap = 0;
  int writeback_gap = 0;
  int writeback_order = 0;

  int command_queue [$];
  int command_not_before [$];
  int command_delay [$];
  bit command_armed = 0;
  int command_time = 0;
  bit command_valid = 0;
  int command_ctu = NONE;
  bit command_hold = 0;
  int next_phase = 0;

  beat_t beat_queue [$];
  bit beat_armed = 0;
  int beat_time = 0;
  bit beat_valid = 0;
  beat_t beat_shown;

  // Reset, isolation and BIST history, in clk negedges
  int reset_low = 0;
  int reset_high = 0;
  int isolation_high = 0;
  int isolation_low = 1000;
  bit isolation_seen = 0;
  int region_ready_cycle = NONE;
  int epoch = 0;
  int bist_from = NONE;
  int bist_ready_cycle = NONE;
  int apb_reset_low = 0;
  int apb_reset_high = 0;
  int core_reset_pclk = 0;

  // Stuck cells for a bench built around this one, which sets fault_bench,
  // holds a stuck cell in macro fault_macro and checks the pins of the
  // macros in bist_tested while bist_window is high
  bit fault_bench = 0;
  int fault_macro = NONE;
  bit bist_window = 0;
  logic [12:0] bist_tested = '0;

  function automatic request_t blank(int op, int k, int e);
    request_t r;
    r.op = op;
    r.ctu = k;
    r.phase = (k == NONE) ? 0 : model.ctu[k].phase;
    r.word = e;
    r.cand = '0;
    r.not_before = 0;
    r.gap = 0;
    r.after_accept = 0;
    r.after_load = 0;
    r.wait_verdicts = 0;
    r.flags = 0;
    r.beat = NONE;
    r.effect = NONE;
    r.align = NONE;
    r.id = 0;
    r.handshake = NONE;
    r.first = NONE;
    r.released_while = 0;
    r.release_handshake = NONE;
    r.release_held = 0;
    r.busy = 0;
    return r;
  endfunction

  function automatic request_t fetch(int k, int e);
    return blank(OP_FETCH, k, e);
  endfunction

  // Build a candidate with the final vectors or one bit off them
  function automatic request_t candidate(int k, int e, bit match);
    request_t r;
    r = blank(OP_CANDIDATE, k, e);
    if (e >= 32 && e <= 47)
      r.cand = model.final_vectors(k, e - 32);
    else
      r.cand = {rand32(), rand32()};
    if (!match) begin
      int bit_index;
      bit_index = urand(0, 63);
      r.cand[bit_index] = ~r.cand[bit_index];
    end
    return r;
  endfunction

  function automatic request_t release_of(int k);
    request_t r;
    r = blank(OP_RELEASE, k, 0);
    r.wait_verdicts = 1;
    return r;
  endfunction

  function automatic void push(int n, request_t r);
    request_queue[n].push_back(r);
  endfunction

  function automatic int outstanding(int n);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++)
      if (open_request[n][i].busy)
        count++;
    return count;
  endfunction

  function automatic bit port_idle(int n);
    return request_queue[n].size() == 0 && !shown_valid[n] && outstanding(n) == 0;
  endfunction

  function automatic bit candidates_open(int n, int k);
    for (int i = 0; i < 16; i++)
      if (open_request[n][i].busy && open_request[n][i].op == OP_CANDIDATE && open_request[n][i].ctu == k)
        return 1;
    return 0;
  endfunction

  function automatic int left_beat(int k, int e);
    int b;
    b = model.source_beat(k, e);
    if (e < 32 || e > 47 || b == NONE)
      return NONE;
    return b;
  endfunction

  // All ports are served at the clk negedge. The outputs are sampled
  // there, the transfers of the next rising edge are settled from them
  // and the inputs for that edge are driven, so no race with the design's
  // own edge can arise.

  function automatic bit core_held();
    return reset_low >= 3 || (reset_high >= 1 && reset_high <= 2);
  endfunction

  function automatic bit clamped(int n);
    if (n < 4)
      return 0;
    return isolation_high >= 4 || (isolation_seen && isolation_high == 0 && isolation_low <= 5);
  endfunction

  function automatic void track_inputs();
    if (!rst_n) begin
      reset_low++;
      reset_high = 0;
    end else begin
      reset_high++;
      reset_low = 0;
    end
    if (pwr_sw_iso) begin
      isolation_high++;
      isolation_low = 0;
      isolation_seen = 1;
    end else begin
      isolation_low++;
      isolation_high = 0;
    end
    if (!checks_on && reset_low >= 6)
      checks_on = 1;
  endfunction

  function automatic void check_outputs();
    if (!checks_on)
      return;
    if ($isunknown({ctu_ready, wb_ready, pwr_sw_idle}))
      fail("ctu_ready, wb_ready or pwr_sw_idle is unknown");
    for (int n = 0; n < PORTS; n++) begin
      if ($isunknown({req_ready[n], rsp_valid[n], rsp_kind[n], rsp_id[n], rsp_data[n]}))
        fail($sformatf("port %0d drives an unknown value", n));
      if (!rsp_valid[n] && (rsp_kind[n] != 0 || rsp_id[n] != 0 || rsp_data[n] != '0))
        fail($sformatf("port %0d: rsp_kind, rsp_id or rsp_data is not 0 while rsp_valid is 0", n));
      if (clamped(n) && (req_ready[n] || rsp_valid[n]))
        fail($sformatf("port %0d: ready or valid while the region is isolated", n));
    end
    if (core_held()) begin
      if (ctu_ready || wb_ready)
        fail("ctu_ready or wb_ready high while the core is in reset");
      for (int n = 0; n < PORTS; n++)
        if (req_ready[n] || rsp_valid[n])
          fail($sformatf("port %0d: req_ready or rsp_valid high while the core is in reset", n));
    end
    // Note the first ready after a BIST start, because the end of the run
    // is only known later
    if (bist_from != NONE && cycle >= bist_from && bist_ready_cycle == NONE) begin
      if (ctu_ready || wb_ready)
        bist_ready_cycle = cycle;
      for (int n = 0; n < PORTS; n++)
        if (req_ready[n])
          bist_ready_cycle = cycle;
    end
    check_idle();
  endfunction

  // Judge both idle outputs in every cycle. pwr_sw_idle is seen here, and
  // STATUS bit 0 is kept for the reads that sample it.
  function automatic bit region_moving();
    if (reset_low > 0 || core_held())
      return 1;
    if (isolation_high > 0 && isolation_high < 4)
      return 1;
    return !pwr_sw_iso && region_ready_cycle == NONE;
  endfunction

  function automatic void check_idle();
    int open_low;
    int open_high;
    int block;
    int region;
    open_low = 0;
    open_high = 0;
    for (int n = 0; n < PORTS; n++)
      if (n < 4)
        open_low += outstanding(n);
      else
        open_high += outstanding(n);
    block = model.block_idle_step(cycle, open_low + open_high, reset_low > 0 || core_held());
    region = model.region_idle_step(cycle, open_high, isolation_high >= 4 || reset_low >= 4, region_moving());
    if (region == IDLE_SURE && pwr_sw_idle !== 1'b1) begin
      if (isolation_high >= 4 || reset_low >= 4)
        fail("pwr_sw_idle is 0 while the region is isolated");
      else
        fail("pwr_sw_idle is 0 while ports 4 to 7 hold nothing and no build can write group 1");
    end
    if (region == BUSY_SURE && pwr_sw_idle !== 1'b0)
      fail($sformatf("pwr_sw_idle is 1 while ports 4 to 7 hold %0d requests", open_high));
    if (region == IDLE_SURE)
      idle_high_cycles++;
    if (region == BUSY_SURE)
      idle_low_cycles++;
  endfunction

  function automatic void check_response(int n, request_t r, int kind, logic [191:0] data);
    word_t w;
    bit available;
    bit known;
    int expected;
    int b;
    int latency;
    string what;
    what = $sformatf("port %0d id %0d (op %0d, CTU %0d (%0d,%0d), entry %0d, request at cycle %0d)",
                     n, r.id, r.op, r.ctu, model.ctu[r.ctu].x, model.ctu[r.ctu].y, r.word, r.handshake);
    if (r.op == OP_FETCH) begin
      if (kind != KIND_DATA) begin
        fail($sformatf("%s: kind %0d for a fetch", what, kind));
        return;
      end
      if (!model.entry(r.ctu, r.word, w, available)) begin
        fail($sformatf("%s: data returned before its source was written back", what));
        return;
      end
      if (data !== w)
        fail($sformatf("%s: data %h, expected %h", what, data, w));
      if (r.flags & F_LATENCY) begin
        latency = r.first - r.handshake;
        request_latency_count++;
        if (latency > max_request_latency)
          max_request_latency = latency;
        if (latency != 4)
          fail($sformatf("%s: uncontended fetch answered at edge %0d, not 4", what, latency));
      end
      if (r.flags & F_FORWARD) begin
        b = left_beat(r.ctu, r.word);
        latency = r.first - model.beat_cycle[b];
        forward_latency_count++;
        if (latency > max_forward_latency)
          max_forward_latency = latency;
        if (latency != 4)
          fail($sformatf("%s: parked fetch answered at edge %0d after its writeback beat, not 4", what, latency));
      end
      return;
    end
    if (data != '0)
      fail($sformatf("%s: verdict with nonzero data", what));
    expected = model.verdict(r.ctu, r.word, r.cand, known);
    if (expected == KIND_ERROR) begin
      if (kind != KIND_ERROR)
        fail($sformatf("%s: verdict %0d, expected error (3)", what, kind));
      return;
    end
    if (kind == KIND_ERROR || kind == KIND_DATA) begin
      fail($sformatf("%s: verdict %0d on an available left entry", what, kind));
      return;
    end
    if (r.released_while) begin
      // A release squashes a candidate still open when it is taken. The
      // candidate was surely open if its bank was loaded before it came,
      // its final came well after the release, and no parked fetch held
      // the release back.
      b = left_beat(r.ctu, r.word);
      if (!r.release_held && model.ctu[r.ctu].load_cycle != NONE && model.ctu[r.ctu].load_cycle < r.handshake &&
          (model.beat_cycle[b] == NONE || model.beat_cycle[b] > r.release_handshake + 2)) begin
        if (kind != KIND_SQUASH)
          fail($sformatf("%s: verdict %0d for a candidate open at its release (loaded %0d, released %0d, final %0d), expected squash",
                         what, kind, model.ctu[r.ctu].load_cycle, r.release_handshake, model.beat_cycle[b]));
      end else if (known && kind != expected && kind != KIND_SQUASH)
        fail($sformatf("%s: verdict %0d, expected %0d or squash", what, kind, expected));
    end else begin
      if (!known)
        fail($sformatf("%s: verdict %0d given before the final was written back", what, kind));
      else if (kind != expected)
        fail($sformatf("%s: verdict %0d, expected %0d", what, kind, expected));
    end
    if (r.flags & F_VERDICT_AT_4) begin
      verdict_latency_count++;
      if (r.first - r.handshake != 4)
        fail($sformatf("%s: verdict on a final entry at edge %0d, not 4", what, r.first - r.handshake));
    end
    if (r.flags & F_ORDER) begin
      ordered_verdicts++;
      for (int i = 0; i < 16; i++)
        if (open_request[n][i].busy && (open_request[n][i].flags & F_ORDER) && open_request[n][i].handshake < r.handshake)
          fail($sformatf("%s: answered ahead of candidate id %0d opened at cycle %0d", what, i, open_request[n][i].handshake));
    end
  endfunction

  function automatic bit want_ready(int n);
    if (cycle < rsp_block_until[n] || rsp_hold[n])
      return 0;
    if (n >= 4 && (isolation_high > 0 || (isolation_seen && isolation_high == 0 && isolation_low <= 5)))
      return 0;
    return chance(rsp_percent[n]);
  endfunction

  function automatic void port_responses(int n);
    bit valid;
    bit ready;
    int id;
    int k;
    // Drop responses still shown before a reset or the clamps act
    valid = checks_on && rsp_valid[n] === 1'b1 && cycle >= rsp_block_until[n] && !(n >= 4 && pwr_sw_iso);
    id = rsp_id[n];
    if (prev_wait[n] && !core_held() && !clamped(n) && rst_n && (n < 4 || !pwr_sw_iso)) begin
      if (!valid || rsp_kind[n] != prev_kind[n] || rsp_id[n] != prev_id[n] || rsp_data[n] != prev_data[n])
        fail($sformatf("port %0d: response id %0d changed or withdrawn before it was taken", n, prev_id[n]));
    end
    if (valid) begin
      if (!open_request[n][id].busy)
        fail($sformatf("port %0d: response kind %0d id %0d answers no open request", n, rsp_kind[n], id));
      else if (open_request[n][id].first == NONE) begin
        open_request[n][id].first = cycle;
        k = open_request[n][id].ctu;
        if (k != NONE)
          model.loaded(k, cycle);
      end
    end
    ready = want_ready(n);
    rsp_ready[n] = ready;
    if (valid && ready && open_request[n][id].busy) begin
      check_response(n, open_request[n][id], rsp_kind[n], rsp_data[n]);
      open_request[n][id].busy = 0;
      k = open_request[n][id].ctu;
      if (k != NONE)
        model.ctu[k].outstanding--;
      model.response(rsp_kind[n], cycle);
      if (rsp_kind[n] == KIND_DATA)
        group_words[n / 4]++;
      progress_cycle = cycle;
    end
    prev_wait[n] = valid && !ready;
    prev_kind[n] = rsp_kind[n];
    prev_id[n] = rsp_id[n];
    prev_data[n] = rsp_data[n];
  endfunction

  function automatic bit head_allowed(int n, request_t r);
    if (cycle < r.not_before)
      return 0;
    if (r.after_accept && (r.ctu == NONE || model.ctu[r.ctu].accept_cycle == NONE || cycle <= model.ctu[r.ctu].accept_cycle))
      return 0;
    if (r.after_load && (r.ctu == NONE || model.ctu[r.ctu].load_cycle == NONE))
      return 0;
    if (r.wait_verdicts && candidates_open(n, r.ctu))
      return 0;
    if (r.op != OP_RELEASE && open_request[n][next_free_id(n)].busy)
      return 0;
    return 1;
  endfunction

  function automatic int next_free_id(int n);
    for (int i = 0; i < 16; i++)
      if (!open_request[n][(next_id[n] + i) % 16].busy)
        return (next_id[n] + i) % 16;
    return next_id[n];
  endfunction

  function automatic void port_handshake(int n);
    request_t r;
    int k;
    int b;
    bit held;
    r = shown[n];
    r.handshake = cycle;
    shown_valid[n] = 0;
    head_armed[n] = 0;
    handshakes[n]++;
    progress_cycle = cycle;
    k = r.ctu;
    if (r.align != NONE) begin
      align_kind.push_back(r.align);
      align_handshake.push_back(cycle);
      align_beat.push_back(r.beat);
    end
    if (k != NONE && model.ctu[k].first_req_cycle == NONE)
      model.ctu[k].first_req_cycle = cycle;
    if (r.op == OP_RELEASE) begin
      if (r.effect == NONE)
        r.effect = model.release_effect(k, n, cycle);
      model.released(k, n, cycle, r.effect);
      // A fetch of this CTU that may be parked holds the release back
      held = 0;
      for (int i = 0; i < 16; i++)
        if (open_request[n][i].busy && open_request[n][i].op == OP_FETCH && open_request[n][i].ctu == k) begin
          b = left_beat(k, open_request[n][i].word);
          if (b != NONE && (model.beat_cycle[b] == NONE || model.beat_cycle[b] > cycle - SLACK))
            held = 1;
        end
      for (int i = 0; i < 16; i++)
        if (open_request[n][i].busy && open_request[n][i].op == OP_CANDIDATE && open_request[n][i].ctu == k) begin
          open_request[n][i].released_while = 1;
          open_request[n][i].release_handshake = cycle;
          open_request[n][i].release_held = held;
        end
      return;
    end
    r.busy = 1;
    r.first = NONE;
    open_request[n][r.id] = r;
    next_id[n] = (r.id + 1) % 16;
    if (k != NONE)
      model.ctu[k].outstanding++;
  endfunction

  function automatic void port_requests(int n);
    if (!shown_valid[n] && port_on[n] && request_queue[n].size() > 0) begin
      if (!head_armed[n]) begin
        head_armed[n] = 1;
        head_time[n] = cycle + request_queue[n][0].gap;
      end
      if (cycle >= head_time[n] && head_allowed(n, request_queue[n][0])) begin
        shown[n] = request_queue[n].pop_front();
        shown[n].id = (shown[n].op == OP_RELEASE) ? urand(0, 15) : next_free_id(n);
        shown_valid[n] = 1;
      end
    end
    req_valid[n] = shown_valid[n];
    if (shown_valid[n]) begin
      req_op[n] = shown[n].op[1:0];
      req_phase[n] = shown[n].phase[0];
      req_word[n] = shown[n].word[5:0];
      req_id[n] = shown[n].id[3:0];
      req_cand[n] = (shown[n].op == OP_CANDIDATE) ? shown[n].cand : '0;
    end else begin
      req_op[n] = '0;
      req_phase[n] = '0;
      req_word[n] = '0;
      req_id[n] = '0;
      req_cand[n] = '0;
    end
    if (shown_valid[n] && req_ready[n] === 1'b1 && checks_on)
      port_handshake(n);
  endfunction

  function automatic void drive_ctu();
    if (!command_valid && !command_hold && command_queue.size() > 0) begin
      if (!command_armed) begin
        command_armed = 1;
        command_time = cycle + command_delay[0];
        if (command_not_before[0] > command_time)
          command_time = command_not_before[0];
      end
      if (cycle >= command_time) begin
        command_ctu = command_queue.pop_front();
        void'(command_not_before.pop_front());
        void'(command_delay.pop_front());
        command_armed = 0;
        command_valid = 1;
      end
    end
    ctu_valid = command_valid;
    ctu_cmd = command_valid ? model.command(command_ctu) : '0;
    if (command_valid && ctu_ready === 1'b1 && checks_on) begin
      model.accepted(command_ctu, cycle);
      command_valid = 0;
      progress_cycle = cycle;
    end
  endfunction

  function automatic void drive_wb();
    word_t w;
    if (!beat_valid && beat_queue.size() > 0) begin
      if (!beat_armed) begin
        beat_armed = 1;
        beat_time = cycle + beat_queue[0].gap;
        if (beat_queue[0].not_before > beat_time)
          beat_time = beat_queue[0].not_before;
      end
      if (cycle >= beat_time) begin
        beat_shown = beat_queue.pop_front();
        beat_armed = 0;
        beat_valid = 1;
      end
    end
    wb_valid = beat_valid;
    if (beat_valid) begin
      w = model.beat_data(beat_shown.ctu, beat_shown.beat);
      wb_kind = (beat_shown.beat >= 16) ? 2'd1 : 2'd0;
      wb_index = 8'(beat_shown.beat % 16);
      wb_last = beat_shown.last;
      wb_data = {52'd0, model.ctu[beat_shown.ctu].y[5:0], model.ctu[beat_shown.ctu].x[5:0], w};
    end else begin
      wb_kind = '0;
      wb_index = '0;
      wb_last = 1'b0;
      wb_data = '0;
    end
    if (beat_valid && wb_ready === 1'b1 && checks_on) begin
      model.written(beat_shown.ctu, beat_shown.beat, w, cycle, beat_shown.last);
      beat_valid = 0;
      progress_cycle = cycle;
    end
  endfunction

  function automatic bit work_left();
    if (command_queue.size() > 0 || command_valid || beat_queue.size() > 0 || beat_valid)
      return 1;
    for (int n = 0; n < PORTS; n++)
      if (!port_idle(n) && (port_on[n] || outstanding(n) > 0))
        return 1;
    return 0;
  endfunction

  function automatic void dump_ports();
    for (int n = 0; n < PORTS; n++) begin
      $display("  port %0d: on %0d, queued %0d, valid %0d (op %0d entry %0d CTU %0d), ready %0d, open %0d",
               n, port_on[n], request_queue[n].size(), shown_valid[n], shown[n].op, shown[n].word, shown[n].ctu,
               req_ready[n], outstanding(n));
      for (int i = 0; i < 16; i++)
        if (open_request[n][i].busy)
          $display("    id %0d: op %0d entry %0d CTU %0d, request at cycle %0d", i, open_request[n][i].op,
                   open_request[n][i].word, open_request[n][i].ctu, open_request[n][i].handshake);
    end
    $display("  commands queued %0d, valid %0d (CTU %0d), ctu_ready %0d; beats queued %0d, valid %0d, wb_ready %0d",
             command_queue.size(), command_valid, command_ctu, ctu_ready, beat_queue.size(), beat_valid, wb_ready);
  endfunction

  task automatic step();
    cycle++;
    track_inputs();
    check_outputs();
    for (int n = 0; n < PORTS; n++)
      port_responses(n);
    for (int n = 0; n < PORTS; n++)
      port_requests(n);
    drive_ctu();
    drive_wb();
    if (work_left() && cycle - progress_cycle > STALL_CYCLES) begin
      $display("no transfer for %0d cycles with work outstanding:", STALL_CYCLES);
      dump_ports();
      fail("stalled");
      finish_run();
    end
    if (cycle > max_cycles) begin
      dump_ports();
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      finish_run();
    end
    ->tick;
  endtask

  always @(negedge clk)
    step();

  // Check the APB outputs at pclk negedges

  always @(negedge pclk) begin
    if (!presetn) begin
      apb_reset_low++;
      apb_reset_high = 0;
    end else begin
      apb_reset_high++;
      apb_reset_low = 0;
    end
    if (!rst_n)
      core_reset_pclk++;
    else
      core_reset_pclk = 0;
    if (!apb_checks_on && apb_reset_low >= 4)
      apb_checks_on = 1;
    if (apb_checks_on) begin
      if ($isunknown({apb_pready, apb_pslverr, apb_prdata}))
        fail("APB output unknown");
      if (!apb_pready && (apb_pslverr || apb_prdata != 0))
        fail("apb_pslverr or apb_prdata not 0 while apb_pready is 0");
      if (apb_pready && apb_pwrite && apb_psel && apb_penable && apb_prdata != 0)
        fail("apb_prdata not 0 on a write");
      if ((apb_reset_low >= 3 || (apb_reset_high >= 1 && apb_reset_high <= 2)) && apb_pready)
        fail("apb_pready high while the APB side is in reset");
      if (core_reset_pclk >= 2 && apb_pready)
        fail("apb_pready high while the core is in reset");
    end
  end

  // Registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CTU_COUNT = 12'h010;
  localparam logic [11:0] REG_WORD_COUNT = 12'h014;
  localparam logic [11:0] REG_LATE_COUNT = 12'h018;
  localparam logic [11:0] REG_DOUBLE_RELEASE = 12'h01C;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h020;
  localparam logic [11:0] REG_BIST_PASS = 12'h024;
  localparam logic [11:0] REG_BIST_FAIL = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h4E42_5501;

  bit apb_busy = 0;

  // Check STATUS bit 0 against the cycles in which the core may have
  // sampled it
  function automatic void check_status_idle(int first, int last, logic [31:0] data);
    bit judged;
    status_reads++;
    if (!model.status_idle_fits(first, last, data[0], judged))
      fail($sformatf("STATUS 0x%08h read over cycles %0d to %0d: idle bit %0d, model gives %s throughout",
                     data, first, last, data[0], data[0] ? "busy" : "idle"));
    if (judged)
      status_judged++;
    if (judged && !data[0])
      status_judged_busy++;
  endfunction

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    int waited;
    int first;
    while (apb_busy)
      @(negedge pclk);
    apb_busy = 1;
    @(negedge pclk);
    first = cycle;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("APB access to 0x%03h never completed", addr));
        break;
      end
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    if (!write && addr[11:2] == REG_STATUS[11:2] && apb_pready === 1'b1 && !err)
      check_status_idle(first, cycle, rdata);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    progress_cycle = cycle;
    apb_busy = 0;
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data, output bit err);
    apb_access(1'b0, addr, 32'd0, data, err);
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data, output bit err);
    logic [31:0] unused;
    apb_access(1'b1, addr, data, unused, err);
  endtask

  // Read STATUS back to back while status_watch is set, so that the idle
  // bit is sampled all along
  bit status_watch = 0;

  task automatic watch_status();
    logic [31:0] data;
    bit err;
    while (status_watch)
      apb_read(REG_STATUS, data, err);
  endtask

  // Read a register that must answer without an error
  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    bit err;
    apb_read(addr, data, err);
    if (err)
      fail($sformatf("read of 0x%03h ended with apb_pslverr", addr));
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] value, string name);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== value)
      fail($sformatf("%s read 0x%08h, expected 0x%08h", name, data, value));
  endtask

  // Expect an access refused with apb_pslverr and 0
  task automatic expect_refused(bit write, logic [11:0] addr, logic [31:0] wdata, string what);
    logic [31:0] data;
    bit err;
    apb_access(write, addr, wdata, data, err);
    if (!err)
      fail($sformatf("%s at 0x%03h was not refused with apb_pslverr", what, addr));
    if (data !== 0)
      fail($sformatf("%s at 0x%03h returned 0x%08h, not 0", what, addr, data));
  endtask

  // Compare the counters with the model
  task automatic check_counters(string when);
    logic [31:0] data;
    int low;
    int high;
    string names [COUNTERS];
    names[CNT_CTU] = "CTU_COUNT";
    names[CNT_WORD] = "WORD_COUNT";
    names[CNT_LATE] = "LATE_COUNT";
    names[CNT_DOUBLE] = "DOUBLE_RELEASE";
    names[CNT_ERROR] = "ERROR_COUNT";
    for (int i = 0; i < COUNTERS; i++) begin
      read_reg(REG_CTU_COUNT + 12'(4 * i), data);
      model.bounds(i, low, high);
      note($sformatf("%s %s = %0d (model %0d to %0d)", when, names[i], data, low, high));
      if (int'(data) < low || int'(data) > high)
        fail($sformatf("%s: %s is %0d, model gives %0d to %0d", when, names[i], data, low, high));
    end
  endtask

  // Scenario steps

  task automatic cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_port(int n);
    while (!port_idle(n))
      @(tick);
  endtask

  task automatic wait_ports();
    for (int n = 0; n < PORTS; n++)
      wait_port(n);
  endtask

  // Plan a picture in raster order and return the index of CTU (0,0)
  function automatic int plan_picture(int width, int rows_of_ctus, int last_rows);
    int picture;
    int base;
    int cols;
    int k;
    picture = model.new_picture();
    base = model.ctu.size();
    cols = (width + 15) / 16;
    for (int y = 0; y < rows_of_ctus; y++)
      for (int x = 0; x < cols; x++) begin
        k = model.add_ctu(x, y, width, (y == rows_of_ctus - 1) ? last_rows : 0, next_phase, picture, base);
        next_phase ^= 1;
      end
    return base;
  endfunction

  function automatic int picture_size(int first);
    int count;
    count = 0;
    for (int k = first; k < model.ctu.size() && model.ctu[k].base == first; k++)
      count++;
    return count;
  endfunction

  function automatic void send_command(int k, int not_before);
    command_queue.push_back(k);
    command_not_before.push_back(not_before);
    command_delay.push_back((command_gap > 0 && chance(50)) ? urand(1, command_gap) : 0);
  endfunction

  // Queue the 32 beats of CTU k. Order 0 sends the bottom row first, 1
  // the right column first, 2 interleaves them, 3 shuffles them and 4
  // sends the right column in reverse. Up to gap idle cycles are added
  // before some beats.
  function automatic void queue_writeback(int k, int order, int gap, int start);
    int beats [32];
    int j;
    int t;
    beat_t bt;
    for (int i = 0; i < 32; i++)
      beats[i] = i;
    if (order == 1)
      for (int i = 0; i < 32; i++)
        beats[i] = (i + 16) % 32;
    if (order == 2)
      for (int i = 0; i < 32; i++)
        beats[i] = (i % 2) ? 16 + i / 2 : i / 2;
    if (order == 4)
      for (int i = 0; i < 32; i++)
        beats[i] = (i < 16) ? 31 - i : i - 16;
    if (order == 3)
      for (int i = 31; i > 0; i--) begin
        j = urand(0, i);
        t = beats[i];
        beats[i] = beats[j];
        beats[j] = t;
      end
    for (int i = 0; i < 32; i++) begin
      bt.ctu = k;
      bt.beat = beats[i];
      bt.last = (i == 31);
      bt.not_before = (i == 0) ? start : 0;
      bt.gap = (gap > 0 && chance(30)) ? urand(1, gap) : 0;
      beat_queue.push_back(bt);
    end
  endfunction

  task automatic wait_written(int k);
    while (model.ctu[k].done_cycle == NONE)
      @(tick);
  endtask

  task automatic wait_loaded(int k);
    while (model.ctu[k].load_cycle == NONE)
      @(tick);
  endtask

  task automatic wait_accepted(int k);
    while (model.ctu[k].accept_cycle == NONE)
      @(tick);
  endtask

  // Write k back once its engines are done with it
  task automatic writeback_when_done(int k, int order, int gap);
    while (!model.engines_done(k, cycle))
      @(tick);
    queue_writeback(k, order, gap, 0);
  endtask

  // Resets and isolation

  task automatic clear_bench();
    epoch++;
    for (int n = 0; n < PORTS; n++) begin
      engine_epoch[n]++;
      request_queue[n].delete();
      shown_valid[n] = 0;
      head_armed[n] = 0;
      for (int i = 0; i < 16; i++)
        if (open_request[n][i].busy) begin
          open_request[n][i].busy = 0;
          model.dropped((open_request[n][i].op == OP_FETCH) ? KIND_DATA : NONE, cycle);
        end
      prev_wait[n] = 0;
    end
    command_queue.delete();
    command_not_before.delete();
    command_delay.delete();
    command_armed = 0;
    command_valid = 0;
    beat_queue.delete();
    beat_armed = 0;
    beat_valid = 0;
  endtask

  // Assert rst_n between two edges
  task automatic core_reset_begin();
    clear_bench();
    for (int n = 0; n < PORTS; n++)
      rsp_block_until[n] = cycle + 6;
    #(clk_low_ns / 3.0);
    rst_n = 1'b0;
    model.region_down(cycle);
    region_ready_cycle = NONE;
    @(tick);
    model.core_reset(cycle, cycle + 100000);
  endtask

  int first_ready_cycle;

  task automatic core_reset_end();
    int start;
    @(tick);
    #(clk_low_ns / 5.0);
    rst_n = 1'b1;
    start = cycle;
    model.clear_to = cycle;
    first_ready_cycle = NONE;
    while (ctu_ready !== 1'b1 || req_ready[0] !== 1'b1) begin
      @(tick);
      if (ctu_ready === 1'b1 && first_ready_cycle == NONE)
        first_ready_cycle = cycle;
      if (cycle - start > 40) begin
        fail("the core did not come out of reset within 40 cycles");
        break;
      end
    end
    if (first_ready_cycle == NONE)
      first_ready_cycle = cycle;
  endtask

  // Wait for ports 4 to 7 to come ready after isolation or reset
  task automatic wait_region_ready(int since);
    bit all;
    forever begin
      all = 1;
      for (int n = 4; n < PORTS; n++)
        if (req_ready[n] !== 1'b1)
          all = 0;
      if (all)
        break;
      if (cycle - since > 60) begin
        fail("ports 4 to 7 not ready 60 cycles after isolation ended");
        break;
      end
      @(tick);
    end
    region_ready_cycle = cycle;
    model.region_up(cycle);
    note($sformatf("region ready %0d cycles after isolation ended", cycle - since));
  endtask

  // Raise isolation between two edges and drop the work of engines 4 to 7
  task automatic isolate_region();
    for (int n = 4; n < PORTS; n++) begin
      engine_epoch[n]++;
      rsp_block_until[n] = cycle + 6;
      port_on[n] = 0;
      request_queue[n].delete();
      shown_valid[n] = 0;
      head_armed[n] = 0;
      for (int i = 0; i < 16; i++)
        if (open_request[n][i].busy) begin
          open_request[n][i].busy = 0;
          if (open_request[n][i].ctu != NONE)
            model.ctu[open_request[n][i].ctu].outstanding--;
          model.dropped((open_request[n][i].op == OP_FETCH) ? KIND_DATA : NONE, cycle);
        end
      prev_wait[n] = 0;
    end
    #(clk_low_ns / 2.0);
    pwr_sw_iso = 1'b1;
    model.region_down(cycle);
    region_ready_cycle = NONE;
    note("region isolated");
  endtask

  task automatic end_isolation();
    int since;
    #(clk_low_ns / 4.0);
    pwr_sw_iso = 1'b0;
    @(tick);
    since = cycle;
    for (int n = 4; n < PORTS; n++)
      port_on[n] = 1;
    wait_region_ready(since);
  endtask

  // Reset at time 0 and wait for every port to come ready
  task automatic bring_up(bit isolated);
    int start;
    rst_n = 1'b0;
    presetn = 1'b0;
    pwr_sw_iso = isolated;
    cycles(10);
    while (apb_reset_low < 4)
      @(tick);
    presetn = 1'b1;
    #(clk_low_ns / 5.0);
    rst_n = 1'b1;
    start = cycle;
    while (ctu_ready !== 1'b1 || wb_ready !== 1'b1 || req_ready[0] !== 1'b1 || req_ready[3] !== 1'b1) begin
      @(tick);
      if (cycle - start > 40) begin
        fail("no ready 40 cycles after reset");
        break;
      end
    end
    for (int n = 0; n < 4; n++)
      port_on[n] = 1;
    if (!isolated) begin
      for (int n = 4; n < PORTS; n++)
        port_on[n] = 1;
      wait_region_ready(start);
    end
    note("out of reset");
  endtask

  // Engine traffic

  localparam int PAT_HEADER = 0;
  localparam int PAT_STREAM = 1;
  localparam int PAT_ALL = 2;
  localparam int PAT_RANDOM = 3;


  // Queue the requests of engine n for CTU k
  function automatic void queue_work(int n, int k, int pattern);
    request_t r;
    int lane;
    int e;
    int count;
    lane = n % 4;
    r = fetch(k, 49);
    push(n, r);
    case (pattern)
      PAT_STREAM: begin
        for (int pass = 0; pass < stream_passes; pass++) begin
          if (pass == 1 && model.left_available(k, (n + k) % 16)) begin
            r = candidate(k, 32 + (n + k) % 16, ((n + k) % 3) != 0);
            push(n, r);
          end
          for (int i = 0; i < 48; i++) begin
            e = (i + 12 * lane + 5 * pass) % 48;
            push(n, fetch(k, e));
          end
        end
      end
      PAT_ALL: begin
        for (int i = 0; i < 16; i++)
          push(n, fetch(k, 4 * i + lane));
        if (lane == 1) begin
          r = candidate(k, 32 + (k % 16), (k % 2) == 0);
          push(n, r);
        end
      end
      PAT_RANDOM: begin
        count = urand(2, 20);
        for (int i = 0; i < count; i++) begin
          if (chance(75))
            r = fetch(k, chance(60) ? urand(32, 47) : urand(0, 63));
          else
            r = candidate(k, chance(85) ? urand(32, 47) : urand(0, 63), chance(50));
          r.gap = chance(30) ? urand(0, random_gap) : 0;
          push(n, r);
        end
      end
      default: ;
    endcase
    r = release_of(k);
    if (pattern == PAT_RANDOM) begin
      r.wait_verdicts = chance(70);
      r.gap = chance(30) ? urand(0, random_gap) : 0;
    end
    push(n, r);
  endfunction

  task automatic engine_loop(int n, int first, int last, int pattern);
    int mine;
    int hi;
    request_t r;
    mine = engine_epoch[n];
    for (int k = first; k <= last; k++) begin
      if (engine_epoch[n] != mine)
        return;
      if (n >= 4) begin
        hi = model.resolve_hi(k, cycle);
        while (hi == HI_UNKNOWN || region_ready_cycle == NONE) begin
          @(tick);
          if (engine_epoch[n] != mine)
            return;
          hi = model.resolve_hi(k, cycle);
        end
        if (hi == HI_OUT)
          continue;
        if (hi == HI_EITHER) begin
          // Release a CTU whose mask is unknown once it is loaded. The
          // release is either taken or counted as ignored.
          r = release_of(k);
          r.after_load = 1;
          push(n, r);
          continue;
        end
      end
      queue_work(n, k, pattern);
      while (request_queue[n].size() > 24) begin
        @(tick);
        if (engine_epoch[n] != mine)
          return;
      end
    end
  endtask

  task automatic writeback_loop(int first, int last, int order, int gap);
    int mine;
    mine = epoch;
    for (int k = first; k <= last; k++) begin
      while (model.ctu[k].accept_cycle == NONE || !model.engines_done(k, cycle)) begin
        @(tick);
        if (epoch != mine)
          return;
      end
      queue_writeback(k, (order < 0) ? k % 4 : order, gap, 0);
    end
  endtask

  task automatic start_traffic(int first, int last, int pattern);
    for (int n = 0; n < PORTS; n++) begin
      automatic int engine = n;
      if (n >= 4 && !port_on[n])
        continue;
      fork
        engine_loop(engine, first, last, pattern);
      join_none
    end
  endtask

  task automatic start_writeback(int first, int last);
    fork
      writeback_loop(first, last, writeback_order, writeback_gap);
    join_none
  endtask

  // Wait until first to last are written back and all is quiet
  task automatic wait_done(int first, int last);
    for (int k = first; k <= last; k++)
      if (model.ctu[k].live)
        wait_written(k);
    while (work_left())
      @(tick);
    cycles(20);
  endtask

  // Run CTUs with all engines and the writeback
  task automatic run_ctus(int first, int last, int pattern);
    for (int k = first; k <= last; k++)
      send_command(k, 0);
    start_traffic(first, last, pattern);
    start_writeback(first, last);
    wait_done(first, last);
  endtask

  // Check the idle block and its counters at the end of a run
  task automatic final_checks();
    logic [31:0] status;
    cycles(30);
    for (int i = 0; i < 20; i++) begin
      if (pwr_sw_idle !== 1'b1 && !pwr_sw_iso)
        fail("pwr_sw_idle is 0 with nothing in flight");
      @(tick);
    end
    read_reg(REG_STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("STATUS 0x%08h does not report idle at the end", status));
    if (status[2] !== 1'b0)
      fail($sformatf("STATUS 0x%08h reports the BIST running", status));
    expect_read(REG_ID, ID_VALUE, "ID");
    check_counters("end:");
  endtask

  // Runs

  `include "nbu_tb_tests.svh"

  initial begin
    int seed;
    rst_n = 1'b0;
    presetn = 1'b0;
    pwr_sw_iso = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    ctu_valid = 1'b0;
    ctu_cmd = '0;
    wb_valid = 1'b0;
    wb_kind = '0;
    wb_index = '0;
    wb_last = 1'b0;
    wb_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    for (int n = 0; n < PORTS; n++) begin
      req_valid[n] = 1'b0;
      req_op[n] = '0;
      req_phase[n] = '0;
      req_word[n] = '0;
      req_id[n] = '0;
      req_cand[n] = '0;
      rsp_ready[n] = 1'b0;
      rsp_percent[n] = 100;
      rsp_hold[n] = 0;
      rsp_block_until[n] = 0;
      port_on[n] = 0;
      shown_valid[n] = 0;
      head_armed[n] = 0;
      next_id[n] = 0;
      handshakes[n] = 0;
      engine_epoch[n] = 0;
      prev_wait[n] = 0;
      for (int i = 0; i < 16; i++)
        open_request[n][i].busy = 0;
    end
    group_words[0] = 0;
    group_words[1] = 0;
    for (int i = 0; i < 3; i++)
      align_seen[i] = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h9e37_79b9 ^ seed;
    void'($value$plusargs("max_errors=%d", max_errors));
    $display("run %s, clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "late": test_late();
      "reconcile": test_reconcile();
      "region": test_region();
      "edges": test_edges();
      "resets": test_resets();
      "apb": test_apb();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "misuse": test_misuse();
      "stress": test_stress();
      "idle": test_idle();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
