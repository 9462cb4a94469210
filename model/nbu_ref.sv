// Lepidolite-NBU reference model

`timescale 1ns/1ps

package nbu_ref_pkg;

  typedef logic [191:0] word_t;

  localparam int NONE = -1;

  // Request ops
  localparam int OP_FETCH = 0;
  localparam int OP_CANDIDATE = 1;
  localparam int OP_RELEASE = 2;

  // Response kinds
  localparam int KIND_DATA = 0;
  localparam int KIND_COMMIT = 1;
  localparam int KIND_SQUASH = 2;
  localparam int KIND_ERROR = 3;

  // Engines 4 to 7 in a participation mask
  localparam int HI_UNKNOWN = 0;
  localparam int HI_IN = 1;
  localparam int HI_OUT = 2;
  localparam int HI_EITHER = 3;

  // Left entry when its word is written back
  localparam int LEFT_NONE = 0;
  localparam int LEFT_COPIED = 1;
  localparam int LEFT_PENDING = 2;
  localparam int LEFT_EITHER = 3;

  // Counters in register order
  localparam int CNT_CTU = 0;
  localparam int CNT_WORD = 1;
  localparam int CNT_LATE = 2;
  localparam int CNT_DOUBLE = 3;
  localparam int CNT_ERROR = 4;
  localparam int COUNTERS = 5;

  // Effect of a release
  localparam int RELEASE_TAKEN = 0;
  localparam int RELEASE_IGNORED = 1;
  localparam int RELEASE_EITHER = 2;

  // Margin in cycles around a step that the ports do not show, such as a
  // pipeline stage or a crossing, before an order of events is certain
  localparam int SLACK = 8;

  // Idle outputs in a cycle
  localparam int IDLE_SURE = 0;
  localparam int BUSY_SURE = 1;
  localparam int IDLE_EITHER = 2;

  // Cycles from a request or command until the idle outputs must show it
  localparam int IDLE_ONSET = 3;

  // Cycles of idle history kept for STATUS reads
  localparam int IDLE_HISTORY = 4096;

  typedef struct {
    int x;
    int y;
    int width;
    int rows;
    int phase;
    bit edge_top;
    bit edge_left;
    bit edge_right;
    int picture;
    int base;
    int cols;
    bit live;
    int accept_cycle;
    int load_cycle;
    int first_req_cycle;
    int done_cycle;
    int beats;
    int hi;
    bit [7:0] need;
    bit [7:0] decided;
    bit [7:0] released;
    int release_lo;
    int release_hi;
    int outstanding;
  } ctu_t;

  // Hash one 32-bit key
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] v;
    v = value;
    v = v ^ (v >> 16);
    v = v * 32'h7feb_352d;
    v = v ^ (v >> 15);
    v = v * 32'h846c_a68b;
    v = v ^ (v >> 16);
    return v;
  endfunction

  // Make the word of beat b, 0 to 15 bottom row and 16 to 31 right column
  function automatic word_t make_beat(int picture, int x, int y, int beat);
    word_t w;
    logic [31:0] key;
    for (int lane = 0; lane < 6; lane++) begin
      key = {picture[11:0], y[5:0], x[5:0], beat[4:0], lane[2:0]};
      w[32*lane +: 32] = mix32(key ^ 32'h5bd1_e995);
    end
    return w;
  endfunction

  // Make the substitution word of an edge
  function automatic word_t fill_word();
    word_t w;
    w = '0;
    for (int i = 0; i < 8; i++)
      w[10*i +: 10] = 10'd512;
    return w;
  endfunction

  class nbu_ref;
    ctu_t ctu[$];
    word_t beat_word[$];
    int beat_cycle[$];
    int pictures;

    int count_min[COUNTERS];
    int count_max[COUNTERS];
    int clear_from;
    int clear_to;
    int region_iso_cycle;
    int region_ready_cycle;

    byte block_history [IDLE_HISTORY];
    int block_history_cycle [IDLE_HISTORY];
    int block_busy_from;
    int block_quiet_from;
    int region_busy_from;
    int region_quiet_from;
    int flying[$];
    int unloaded[$];

    function new();
      pictures = 0;
      block_busy_from = NONE;
      block_quiet_from = NONE;
      region_busy_from = NONE;
      region_quiet_from = NONE;
      for (int i = 0; i < IDLE_HISTORY; i++)
        block_history_cycle[i] = NONE;
      clear_from = 0;
      clear_to = 0;
      region_iso_cycle = 0;
      region_ready_cycle = NONE;
      for (int i = 0; i < COUNTERS; i++) begin
        count_min[i] = 0;
        count_max[i] = 0;
      end
    endfunction

    // Add one CTU command of a picture, in raster order
    function int add_ctu(int x, int y, int width, int rows, int phase, int picture, int base);
      ctu_t c;
      c.x = x;
      c.y = y;
      c.width = width;
      c.rows = rows;
      c.phase = phase;
      c.cols = (width + 15) / 16;
      c.edge_top = (y == 0);
      c.edge_left = (x == 0);
      c.edge_right = (x == c.cols - 1);
      c.picture = picture;
      c.base = base;
      c.live = 1;
      c.accept_cycle = NONE;
      c.load_cycle = NONE;
      c.first_req_cycle = NONE;
      c.done_cycle = NONE;
      c.beats = 0;
      c.hi = HI_UNKNOWN;
      c.need = 8'h0f;
      c.decided = 8'h0f;
      c.released = 8'h00;
      c.release_lo = NONE;
      c.release_hi = NONE;
      c.outstanding = 0;
      ctu.push_back(c);
      for (int b = 0; b < 32; b++) begin
        beat_word.push_back('0);
        beat_cycle.push_back(NONE);
      end
      return ctu.size() - 1;
    endfunction

    function int new_picture();
      pictures++;
      return pictures;
    endfunction

    function logic [31:0] command(int k);
      logic [31:0] cmd;
      cmd = '0;
      cmd[5:0] = ctu[k].x[5:0];
      cmd[11:6] = ctu[k].y[5:0];
      cmd[21:12] = ctu[k].width[9:0];
      cmd[22] = ctu[k].phase[0];
      cmd[23] = ctu[k].edge_top;
      cmd[24] = ctu[k].edge_left;
      cmd[25] = ctu[k].edge_right;
      cmd[31:28] = ctu[k].rows[3:0];
      return cmd;
    endfunction

    function word_t header(int k);
      word_t w;
      w = '0;
      w[5:0] = ctu[k].x[5:0];
      w[11:6] = ctu[k].y[5:0];
      w[21:12] = ctu[k].width[9:0];
      w[31:28] = ctu[k].rows[3:0];
      return w;
    endfunction

    // Make beat b of CTU k
    function word_t beat_data(int k, int b);
      return make_beat(ctu[k].picture, ctu[k].x, ctu[k].y, b);
    endfunction

    function int index_of(int k, int x, int y);
      return ctu[k].base + y * ctu[k].cols + x;
    endfunction

    // Find the CTU whose writeback the build of k waits for
    function int dependency(int k);
      int x;
      if (ctu[k].edge_top)
        return NONE;
      x = ctu[k].x + 1;
      if (x > ctu[k].cols - 1)
        x = ctu[k].cols - 1;
      return index_of(k, x, ctu[k].y - 1);
    endfunction

    // Find the CTU built in the same bank before k
    function int previous_in_bank(int k);
      for (int j = k - 1; j >= 0; j--)
        if (ctu[j].live && ctu[j].phase == ctu[k].phase)
          return j;
      return NONE;
    endfunction

    function bit left_available(int k, int r);
      if (ctu[k].edge_left)
        return 0;
      if (ctu[k].rows != 0 && r >= ctu[k].rows)
        return 0;
      return 1;
    endfunction

    // Find the beat that carries entry e of k
    function int source_beat(int k, int e);
      int g;
      if (e < 16) begin
        g = 16 * ctu[k].x + e;
        if (ctu[k].edge_top || g >= ctu[k].width)
          return NONE;
        return 32 * index_of(k, ctu[k].x, ctu[k].y - 1) + e;
      end
      if (e < 32) begin
        g = 16 * ctu[k].x + e;
        if (ctu[k].edge_top || g >= ctu[k].width)
          return NONE;
        return 32 * index_of(k, ctu[k].x + 1, ctu[k].y - 1) + (e - 16);
      end
      if (e < 48) begin
        if (!left_available(k, e - 32))
          return NONE;
        return 32 * index_of(k, ctu[k].x - 1, ctu[k].y) + 16 + (e - 32);
      end
      if (e == 48) begin
        if (ctu[k].edge_top || ctu[k].edge_left)
          return NONE;
        return 32 * index_of(k, ctu[k].x - 1, ctu[k].y - 1) + 15;
      end
      return NONE;
    endfunction

    // Expected entry e of CTU k. Returns 0 while its source has not been
    // written back, which no response may run ahead of.
    function bit entry(int k, int e, output word_t w, output bit available);
      int b;
      available = 0;
      w = '0;
      if (e == 49) begin
        w = header(k);
        return 1;
      end
      if (e > 49)
        return 1;
      b = source_beat(k, e);
      if (b == NONE) begin
        w = fill_word();
        return 1;
      end
      available = 1;
      if (beat_cycle[b] == NONE)
        return 0;
      w = beat_word[b];
      return 1;
    endfunction

    // Get the final vectors of left entry 32+r
    function logic [63:0] final_vectors(int k, int r);
      word_t w;
      int b;
      b = source_beat(k, 32 + r);
      if (b == NONE)
        return '0;
      w = make_beat(ctu[b / 32].picture, ctu[b / 32].x, ctu[b / 32].y, b % 32);
      return w[191:128];
    endfunction

    // Verdict of a candidate once its final word is known. Sets known to
    // 0 when the final has not been written back yet.
    function int verdict(int k, int e, logic [63:0] cand, output bit known);
      word_t w;
      bit available;
      known = 1;
      if (e < 32 || e > 47)
        return KIND_ERROR;
      if (!left_available(k, e - 32))
        return KIND_ERROR;
      known = entry(k, e, w, available);
      if (!known)
        return KIND_SQUASH;
      return (cand == w[191:128]) ? KIND_COMMIT : KIND_SQUASH;
    endfunction

    // Get the cycle at which k was freed
    function int free_cycle(int k);
      if ((ctu[k].decided & 8'hf0) != 8'hf0)
        return NONE;
      if ((ctu[k].released & ctu[k].need) != ctu[k].need)
        return NONE;
      if (ctu[k].release_hi > ctu[k].release_lo)
        return ctu[k].release_hi;
      return ctu[k].release_lo;
    endfunction

    // Tell whether left entry r of k was copied or pending
    function int left_state(int k, int r);
      int s;
      int b;
      if (ctu[k].edge_left || !left_available(k, r))
        return LEFT_NONE;
      s = index_of(k, ctu[k].x - 1, ctu[k].y);
      b = beat_cycle[32 * s + 16 + r];
      if (b == NONE)
        return LEFT_PENDING;
      if (ctu[k].accept_cycle == NONE || b + SLACK < ctu[k].accept_cycle)
        return LEFT_COPIED;
      if (ctu[k].load_cycle != NONE && ctu[k].load_cycle < b)
        return LEFT_PENDING;
      return LEFT_EITHER;
    endfunction

    // Record region events
    function void region_down(int cycle);
      region_iso_cycle = cycle;
      region_ready_cycle = NONE;
      for (int k = 0; k < ctu.size(); k++)
        if (ctu[k].live && (ctu[k].load_cycle != NONE || ctu[k].hi == HI_IN || ctu[k].hi == HI_EITHER))
          set_hi(k, HI_OUT);
    endfunction

    function void region_up(int cycle);
      region_ready_cycle = cycle;
    endfunction

    // Decide whether engines 4 to 7 are in the mask of k. The mask is
    // latched at build start, which the ports do not show, so a build
    // that may have started on either side of the region becoming ready
    // is HI_EITHER.
    function int resolve_hi(int k, int now);
      int earliest;
      int p;
      int d;
      int f;
      if (ctu[k].hi != HI_UNKNOWN)
        return ctu[k].hi;
      if (region_ready_cycle == NONE) begin
        if (ctu[k].load_cycle == NONE)
          return HI_UNKNOWN;
        set_hi(k, HI_OUT);
        return HI_OUT;
      end
      if (ctu[k].load_cycle != NONE && ctu[k].load_cycle <= region_ready_cycle) begin
        set_hi(k, HI_OUT);
        return HI_OUT;
      end
      earliest = now;
      if (ctu[k].accept_cycle != NONE)
        earliest = ctu[k].accept_cycle + 1;
      p = previous_in_bank(k);
      if (p != NONE) begin
        f = free_cycle(p);
        if (f == NONE)
          f = now;
        if (f > earliest)
          earliest = f;
      end
      d = dependency(k);
      if (d != NONE) begin
        f = ctu[d].done_cycle;
        if (f == NONE)
          f = now;
        if (f > earliest)
          earliest = f;
      end
      if (earliest >= region_ready_cycle)
        set_hi(k, HI_IN);
      else
        set_hi(k, HI_EITHER);
      return ctu[k].hi;
    endfunction

    function void set_hi(int k, int hi);
      ctu[k].hi = hi;
      ctu[k].decided = ctu[k].decided | 8'hf0;
      if (hi == HI_IN || hi == HI_EITHER)
        ctu[k].need = ctu[k].need | 8'hf0;
      else
        ctu[k].need = ctu[k].need & 8'h0f;
    endfunction

    // Tell whether the engines of the mask are done with k
    function bit engines_done(int k, int now);
      if (resolve_hi(k, now) == HI_UNKNOWN)
        return 0;
      if ((ctu[k].released & ctu[k].need) != ctu[k].need)
        return 0;
      return ctu[k].outstanding == 0;
    endfunction

    // Classify a release by engine n of the bank holding k
    function int release_effect(int k, int n, int now);
      int hi;
      if (k == NONE)
        return RELEASE_IGNORED;
      if (ctu[k].released[n])
        return RELEASE_IGNORED;
      if (n < 4)
        return RELEASE_TAKEN;
      hi = resolve_hi(k, now);
      if (hi == HI_IN)
        return RELEASE_TAKEN;
      if (hi == HI_EITHER)
        return RELEASE_EITHER;
      return RELEASE_IGNORED;
    endfunction

    // Idle outputs
    // An output may lag its cause by a few cycles, so a cycle is judged only
    // once the cause has stood for IDLE_ONSET cycles (busy) or SLACK cycles
    // (idle). A writeback starts only after its bank is released, so a CTU
    // in flight also covers the command register, its build and its bank.

    function bit ctu_in_flight();
      while (flying.size() > 0 && (!ctu[flying[0]].live || ctu[flying[0]].done_cycle != NONE))
        void'(flying.pop_front());
      for (int i = 0; i < flying.size(); i++)
        if (ctu[flying[i]].live && ctu[flying[i]].done_cycle == NONE)
          return 1;
      return 0;
    endfunction

    // A build may write group 1 from its acceptance until the bank is seen
    // loaded, unless engines 4 to 7 are surely out of its mask
    function bit group1_build_possible();
      int k;
      while (unloaded.size() > 0 && (!ctu[unloaded[0]].live || ctu[unloaded[0]].load_cycle != NONE ||
                                     ctu[unloaded[0]].done_cycle != NONE))
        void'(unloaded.pop_front());
      for (int i = 0; i < unloaded.size(); i++) begin
        k = unloaded[i];
        if (ctu[k].live && ctu[k].hi != HI_OUT && ctu[k].load_cycle == NONE && ctu[k].done_cycle == NONE)
          return 1;
      end
      return 0;
    endfunction

    function int judge(int cycle, bit busy, bit maybe, inout int busy_from, inout int quiet_from);
      if (busy) begin
        quiet_from = NONE;
        if (busy_from == NONE)
          busy_from = cycle;
        return (cycle - busy_from >= IDLE_ONSET) ? BUSY_SURE : IDLE_EITHER;
      end
      busy_from = NONE;
      if (maybe) begin
        quiet_from = NONE;
        return IDLE_EITHER;
      end
      if (quiet_from == NONE)
        quiet_from = cycle;
      return (cycle - quiet_from >= SLACK) ? IDLE_SURE : IDLE_EITHER;
    endfunction

    // Predict STATUS bit 0 for this cycle and keep it for later reads. held
    // marks a core reset, after which the prediction waits SLACK cycles.
    function int block_idle_step(int cycle, int open_requests, bit held);
      int state;
      state = judge(cycle, !held && (open_requests > 0 || ctu_in_flight()), held,
                    block_busy_from, block_quiet_from);
      block_history[cycle % IDLE_HISTORY] = byte'(state);
      block_history_cycle[cycle % IDLE_HISTORY] = cycle;
      return state;
    endfunction

    // Predict pwr_sw_idle for this cycle. isolated means the region is
    // surely isolated, and moving that isolation is changing or the
    // region is not yet ready.
    function int region_idle_step(int cycle, int open_requests, bit isolated, bit moving);
      if (isolated) begin
        region_busy_from = NONE;
        region_quiet_from = NONE;
        return IDLE_SURE;
      end
      return judge(cycle, !moving && open_requests > 0, moving || group1_build_possible(),
                   region_busy_from, region_quiet_from);
    endfunction

    // Check a STATUS bit 0 read against every cycle from first to last,
    // in one of which the core sampled it. judged is 0 when the window
    // holds a cycle that either value fits, or left the history.
    function bit status_idle_fits(int first, int last, bit value, output bit judged);
      bit all_busy;
      bit all_idle;
      int state;
      judged = 0;
      if (last - first >= IDLE_HISTORY)
        return 1;
      all_busy = 1;
      all_idle = 1;
      for (int c = first; c <= last; c++) begin
        if (block_history_cycle[c % IDLE_HISTORY] != c)
          return 1;
        state = int'(block_history[c % IDLE_HISTORY]);
        if (state != BUSY_SURE)
          all_busy = 0;
        if (state != IDLE_SURE)
          all_idle = 0;
      end
      judged = all_busy || all_idle;
      return value ? !all_busy : !all_idle;
    endfunction

    // Count events

    function void count(int idx, int cycle, bit surely);
      if (cycle < clear_from)
        return;
      count_max[idx]++;
      if (surely && cycle > clear_to)
        count_min[idx]++;
    endfunction

    function void accepted(int k, int cycle);
      ctu[k].accept_cycle = cycle;
      flying.push_back(k);
      unloaded.push_back(k);
    endfunction

    function void loaded(int k, int cycle);
      if (ctu[k].load_cycle == NONE)
        ctu[k].load_cycle = cycle;
    endfunction

    function void released(int k, int n, int cycle, int effect);
      if (effect != RELEASE_TAKEN)
        count(CNT_DOUBLE, cycle, effect == RELEASE_IGNORED);
      if (k == NONE)
        return;
      if (effect != RELEASE_IGNORED || !ctu[k].released[n]) begin
        ctu[k].released[n] = 1;
        if (n < 4 && cycle > ctu[k].release_lo)
          ctu[k].release_lo = cycle;
        if (n >= 4 && cycle > ctu[k].release_hi)
          ctu[k].release_hi = cycle;
      end
    endfunction

    function void response(int kind, int cycle);
      if (kind == KIND_DATA)
        count(CNT_WORD, cycle, 1);
      if (kind == KIND_ERROR)
        count(CNT_ERROR, cycle, 1);
    endfunction

    // A response that a reset or isolation dropped may have been counted
    function void dropped(int kind, int cycle);
      if (kind == KIND_DATA)
        count(CNT_WORD, cycle, 0);
      if (kind == KIND_ERROR || kind == NONE)
        count(CNT_ERROR, cycle, 0);
    endfunction

    function void written(int k, int b, word_t w, int cycle, bit last);
      beat_word[32 * k + b] = w;
      beat_cycle[32 * k + b] = cycle;
      ctu[k].beats++;
      if (last)
        ctu[k].done_cycle = cycle;
    endfunction

    // A core reset forgets every CTU and clears the counters. Events from
    // cycle from on are cleared, those after cycle to are surely counted.
    function void core_reset(int from, int to);
      for (int k = 0; k < ctu.size(); k++)
        ctu[k].live = 0;
      clear(from, to);
    endfunction

    function void clear(int from, int to);
      clear_from = from;
      clear_to = to;
      for (int i = 0; i < COUNTERS; i++) begin
        count_min[i] = 0;
        count_max[i] = 0;
      end
    endfunction

    // Late words follow from the order of builds, beats and releases, so
    // they are counted when the counter is read.
    function void late_bounds(output int low, output int high);
      int s;
      int b;
      int state;
      int f;
      low = 0;
      high = 0;
      for (int k = 0; k < ctu.size(); k++) begin
        if (!ctu[k].live || ctu[k].edge_left || ctu[k].accept_cycle == NONE)
          continue;
        s = index_of(k, ctu[k].x - 1, ctu[k].y);
        for (int r = 0; r < 16; r++) begin
          if (!left_available(k, r))
            continue;
          b = beat_cycle[32 * s + 16 + r];
          if (b == NONE || b < clear_from)
            continue;
          state = left_state(k, r);
          if (state == LEFT_COPIED)
            continue;
          f = free_cycle(k);
          if (f != NONE && f + SLACK < b)
            continue;
          high++;
          if (state == LEFT_PENDING && (f == NONE || f > b + SLACK) && b > clear_to)
            low++;
        end
      end
    endfunction

    function void ctu_bounds(output int low, output int high);
      low = 0;
      high = 0;
      for (int k = 0; k < ctu.size(); k++) begin
        if (!ctu[k].live || ctu[k].accept_cycle == NONE || ctu[k].accept_cycle < clear_from)
          continue;
        high++;
        if (ctu[k].load_cycle != NONE && ctu[k].accept_cycle > clear_to)
          low++;
      end
    endfunction

    function void bounds(int idx, output int low, output int high);
      if (idx == CNT_LATE)
        late_bounds(low, high);
      else if (idx == CNT_CTU)
        ctu_bounds(low, high);
      else begin
        low = count_min[idx];
        high = count_max[idx];
      end
    endfunction
  endclass

endpackage
