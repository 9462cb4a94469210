// Lepidolite-NBU top

module nbu_top #(
  parameter QUEUE_DEPTH = 2
) (
  input eng0_req_valid,
  output eng0_req_ready,
  input [1:0] eng0_req_op,
  input eng0_req_phase,
  input [5:0] eng0_req_word,
  input [3:0] eng0_req_id,
  input [63:0] eng0_req_cand,
  output eng0_rsp_valid,
  input eng0_rsp_ready,
  output [1:0] eng0_rsp_kind,
  output [3:0] eng0_rsp_id,
  output [191:0] eng0_rsp_data,
  input eng1_req_valid,
  output eng1_req_ready,
  input [1:0] eng1_req_op,
  input eng1_req_phase,
  input [5:0] eng1_req_word,
  input [3:0] eng1_req_id,
  input [63:0] eng1_req_cand,
  output eng1_rsp_valid,
  input eng1_rsp_ready,
  output [1:0] eng1_rsp_kind,
  output [3:0] eng1_rsp_id,
  output [191:0] eng1_rsp_data,
  input eng2_req_valid,
  output eng2_req_ready,
  input [1:0] eng2_req_op,
  input eng2_req_phase,
  input [5:0] eng2_req_word,
  input [3:0] eng2_req_id,
  input [63:0] eng2_req_cand,
  output eng2_rsp_valid,
  input eng2_rsp_ready,
  output [1:0] eng2_rsp_kind,
  output [3:0] eng2_rsp_id,
  output [191:0] eng2_rsp_data,
  input eng3_req_valid,
  output eng3_req_ready,
  input [1:0] eng3_req_op,
  input eng3_req_phase,
  input [5:0] eng3_req_word,
  input [3:0] eng3_req_id,
  input [63:0] eng3_req_cand,
  output eng3_rsp_valid,
  input eng3_rsp_ready,
  output [1:0] eng3_rsp_kind,
  output [3:0] eng3_rsp_id,
  output [191:0] eng3_rsp_data,
  input eng4_req_valid,
  output eng4_req_ready,
  input [1:0] eng4_req_op,
  input eng4_req_phase,
  input [5:0] eng4_req_word,
  input [3:0] eng4_req_id,
  input [63:0] eng4_req_cand,
  output eng4_rsp_valid,
  input eng4_rsp_ready,
  output [1:0] eng4_rsp_kind,
  output [3:0] eng4_rsp_id,
  output [191:0] eng4_rsp_data,
  input eng5_req_valid,
  output eng5_req_ready,
  input [1:0] eng5_req_op,
  input eng5_req_phase,
  input [5:0] eng5_req_word,
  input [3:0] eng5_req_id,
  input [63:0] eng5_req_cand,
  output eng5_rsp_valid,
  input eng5_rsp_ready,
  output [1:0] eng5_rsp_kind,
  output [3:0] eng5_rsp_id,
  output [191:0] eng5_rsp_data,
  input eng6_req_valid,
  output eng6_req_ready,
  input [1:0] eng6_req_op,
  input eng6_req_phase,
  input [5:0] eng6_req_word,
  input [3:0] eng6_req_id,
  input [63:0] eng6_req_cand,
  output eng6_rsp_valid,
  input eng6_rsp_ready,
  output [1:0] eng6_rsp_kind,
  output [3:0] eng6_rsp_id,
  output [191:0] eng6_rsp_data,
  input eng7_req_valid,
  output eng7_req_ready,
  input [1:0] eng7_req_op,
  input eng7_req_phase,
  input [5:0] eng7_req_word,
  input [3:0] eng7_req_id,
  input [63:0] eng7_req_cand,
  output eng7_rsp_valid,
  input eng7_rsp_ready,
  output [1:0] eng7_rsp_kind,
  output [3:0] eng7_rsp_id,
  output [191:0] eng7_rsp_data,
  input ctu_valid,
  output ctu_ready,
  input [31:0] ctu_cmd,
  input wb_valid,
  output wb_ready,
  input [1:0] wb_kind,
  input [7:0] wb_index,
  input wb_last,
  input [255:0] wb_data,
  input apb_psel,
  input apb_penable,
  input apb_pwrite,
  input [11:0] apb_paddr,
  input [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output apb_pready,
  output apb_pslverr,
  input clk,
  input pclk,
  input rst_n,
  input presetn,
  input pwr_sw_iso,
  output pwr_sw_idle,
  input scan_en,
  input scan_mode,
  input [15:0] scan_in,
  output [15:0] scan_out
);

  localparam REGION_CHAINS = 5;

  // Resets and isolation
  wire core_rst_n;
  wire core_rst;
  wire apb_clk;
  wire apb_rst_n;
  wire apb_rst;
  wire iso_sync;
  (* keep *) wire [9:0] clamp_n;
  reg [1:0] hold_count_q;
  reg region_off_q;
  reg [9:0] clamp_closed_q;

  // Engine pins as buses
  wire [7:0] req_valid;
  wire [15:0] req_op;
  wire [7:0] req_phase;
  wire [47:0] req_word;
  wire [31:0] req_id;
  wire [511:0] req_cand;
  wire [7:0] rsp_ready;
  wire [3:0] group0_req_ready;
  wire [3:0] group0_rsp_valid;
  wire [7:0] group0_rsp_kind;
  wire [15:0] group0_rsp_id;
  wire [767:0] group0_rsp_data;
  wire [3:0] region_req_ready;
  wire [3:0] region_rsp_valid;
  wire [7:0] region_rsp_kind;
  wire [15:0] region_rsp_id;
  wire [767:0] region_rsp_data;

  // CTU control
  wire build_start;
  wire build_active;
  wire build_phase;
  wire [2:0] build_number;
  wire [5:0] build_x;
  wire [5:0] build_y;
  wire [9:0] build_width;
  wire build_edge_top;
  wire build_edge_left;
  wire [3:0] build_rows;
  wire build_group1;
  wire [1:0] bank_holds;
  wire [2:0] bank0_owner;
  wire [2:0] bank1_owner;
  wire [2:0] written_number;
  wire [15:0] serve_ok;
  wire [1:0] bank_loaded;
  wire build_waiting;
  wire building_group1;
  wire ctu_built;
  wire [3:0] releases_ignored;
  wire ctrl_idle;

  // Stager
  wire line_read_valid;
  wire [9:0] line_read_group;
  wire line_read_grant;
  wire [191:0] line_read_word;
  wire saved_valid;
  wire [2:0] saved_tag;
  wire [191:0] saved_word;
  wire left_read_valid;
  wire [1:0] left_read_slot;
  wire [3:0] left_read_row;
  wire left_read_grant;
  wire left_entry_valid;
  wire [2:0] left_read_tag;
  wire [191:0] left_read_word;
  wire lock_valid;
  wire [1:0] lock_slot;
  wire write_valid;
  wire write_group1;
  wire write_phase;
  wire [5:0] write_entry;
  wire [191:0] write_word;
  wire write_available;
  wire write_pending;
  wire stager_busy;
  wire stager_done;

  // Writeback
  wire update_line_valid;
  wire update_line_write;
  wire [9:0] update_line_group;
  wire [191:0] update_line_word;
  wire [2:0] update_line_tag;
  wire update_left_valid;
  wire [1:0] update_left_slot;
  wire [3:0] update_left_row;
  wire [2:0] update_left_tag;
  wire [191:0] update_left_word;
  wire decode_valid;
  wire [2:0] decode_owner;
  wire [3:0] decode_row;
  wire [191:0] decode_word;
  wire right_beat;
  wire ctu_written;
  wire writeback_busy;

  // Forwarding buffer
  wire decode_push;
  wire decode_bank;
  wire head_valid;
  wire head_bank;
  wire [3:0] head_row;
  wire [191:0] head_word;
  wire forward_busy;

  // Scoreboard
  wire [7:0] open_valid;
  wire [7:0] open_phase;
  wire [31:0] open_row;
  wire [31:0] open_id;
  wire [511:0] open_cand;
  wire [7:0] open_room;
  wire [7:0] release_valid;
  wire [7:0] release_phase;
  wire [7:0] verdict_valid;
  wire [15:0] verdict_kind;
  wire [31:0] verdict_id;
  wire [7:0] verdict_take;
  wire scoreboard_busy;
  wire scoreboard_region_busy;

  // Group 0
  wire [3:0] request_valid;
  wire [7:0] request_op;
  wire [3:0] request_phase;
  wire [23:0] request_word;
  wire [3:0] credit_free;
  wire [3:0] wait_occupied;
  wire [3:0] grant;
  wire [3:0] park;
  wire [3:0] handoff;
  wire [191:0] read_word;
  wire read_available;

  // Port status
  wire [7:0] port_busy;
  wire [7:0] word_sent;
  wire [7:0] error_sent;

  // Region outputs ahead of the clamps
  wire [3:0] region_open_valid;
  wire [3:0] region_open_phase;
  wire [15:0] region_open_row;
  wire [15:0] region_open_id;
  wire [255:0] region_open_cand;
  wire [3:0] region_verdict_take;
  wire [3:0] region_release_valid;
  wire [3:0] region_release_phase;
  wire [3:0] region_port_busy;
  wire [3:0] region_word_sent;
  wire [3:0] region_error_sent;
  wire [1:0] region_bist_fail;
  wire [REGION_CHAINS-1:0] region_scan_out;
  wire [REGION_CHAINS-1:0] clamped_scan_out;

  // BIST
  wire bist_clk;
  wire bist_start;
  wire bist_running;
  wire bist_done;
  wire [12:0] bist_pass;
  wire [12:0] bist_fail;
  wire [12:0] bist_enable;
  wire [12:0] bist_active;
  wire bist_ce;
  wire bist_we;
  wire [7:0] bist_addr;
  wire bist_data;
  wire bist_check;
  wire bist_clear;
  wire [12:0] macro_fail;

  // Status
  wire block_idle;
  reg idle_q;
  reg region_idle_q;
  reg [3:0] words_served_q;
  reg [3:0] errors_sent_q;

  // Synchronize the core reset
  nbu_sync u_sync_rst (
    .clk(clk),
    .rst(1'b0),
    .d(rst_n),
    .q(core_rst_n)
  );

  assign core_rst = ~core_rst_n;

  // Give the APB registers clk in scan mode
  nbu_clock_mux u_pclk_mux (
    .clk_func(pclk),
    .clk_test(clk),
    .select_test(scan_mode),
    .clk_out(apb_clk)
  );

  nbu_sync u_sync_preset (
    .clk(apb_clk),
    .rst(1'b0),
    .d(presetn),
    .q(apb_rst_n)
  );

  assign apb_rst = ~apb_rst_n;

  // Synchronize the isolation request, isolated from reset on
  nbu_sync #(
    .RESET_VALUE(1'b1)
  ) u_sync_iso (
    .clk(clk),
    .rst(core_rst),
    .d(pwr_sw_iso),
    .q(iso_sync)
  );

  // Hold the region in reset for 4 cycles after isolation ends
  always @(posedge clk) begin
    if (core_rst | iso_sync) begin
      hold_count_q <= 2'd3;
    end else if (hold_count_q != 2'd0) begin
      hold_count_q <= hold_count_q - 2'd1;
    end
  end

  always @(posedge clk) begin
    region_off_q <= core_rst | iso_sync | (hold_count_q != 2'd0);
  end

  // Drive the clamps from registers of their own, one for each clamp instance
  // A single enable register fans out to over 1,100 clamp cells, and its
  // buffer tree alone took half the period ahead of the engine 4 to 7 pins.
  always @(posedge clk) begin
    clamp_closed_q <= {10{core_rst | iso_sync | (hold_count_q != 2'd0)}};
  end

  // Close the clamps from the raw pins while rst_n is low, before any clock edge
  assign clamp_n = ~((clamp_closed_q | {10{pwr_sw_iso & ~rst_n}}) & {10{~scan_mode}});

  // Gather the engine pins
  assign req_valid = {eng7_req_valid, eng6_req_valid, eng5_req_valid, eng4_req_valid, eng3_req_valid, eng2_req_valid, eng1_req_valid, eng0_req_valid};
  assign req_op = {eng7_req_op, eng6_req_op, eng5_req_op, eng4_req_op, eng3_req_op, eng2_req_op, eng1_req_op, eng0_req_op};
  assign req_phase = {eng7_req_phase, eng6_req_phase, eng5_req_phase, eng4_req_phase, eng3_req_phase, eng2_req_phase, eng1_req_phase, eng0_req_phase};
  assign req_word = {eng7_req_word, eng6_req_word, eng5_req_word, eng4_req_word, eng3_req_word, eng2_req_word, eng1_req_word, eng0_req_word};
  assign req_id = {eng7_req_id, eng6_req_id, eng5_req_id, eng4_req_id, eng3_req_id, eng2_req_id, eng1_req_id, eng0_req_id};
  assign req_cand = {eng7_req_cand, eng6_req_cand, eng5_req_cand, eng4_req_cand, eng3_req_cand, eng2_req_cand, eng1_req_cand, eng0_req_cand};
  assign rsp_ready = {eng7_rsp_ready, eng6_rsp_ready, eng5_rsp_ready, eng4_rsp_ready, eng3_rsp_ready, eng2_rsp_ready, eng1_rsp_ready, eng0_rsp_ready};

  // CTU commands and bank state
  nbu_ctu_ctrl u_ctu_ctrl (
    .clk(clk),
    .rst(core_rst),
    .bist_running(bist_running),
    .region_off(region_off_q),
    .ctu_valid(ctu_valid),
    .ctu_ready(ctu_ready),
    .ctu_cmd(ctu_cmd),
    .stager_busy(stager_busy),
    .stager_done(stager_done),
    .ctu_written(ctu_written),
    .release_valid(release_valid),
    .release_phase(release_phase),
    .build_start(build_start),
    .build_active(build_active),
    .build_phase(build_phase),
    .build_number(build_number),
    .build_x(build_x),
    .build_y(build_y),
    .build_width(build_width),
    .build_edge_top(build_edge_top),
    .build_edge_left(build_edge_left),
    .build_rows(build_rows),
    .build_group1(build_group1),
    .bank_holds(bank_holds),
    .bank0_owner(bank0_owner),
    .bank1_owner(bank1_owner),
    .written_number(written_number),
    .serve_ok(serve_ok),
    .loaded(bank_loaded),
    .build_waiting(build_waiting),
    .building_group1(building_group1),
    .ctu_built(ctu_built),
    .releases_ignored(releases_ignored),
    .idle(ctrl_idle)
  );

  nbu_stager u_stager (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .start(build_start),
    .start_phase(build_phase),
    .start_number(build_number),
    .start_x(build_x),
    .start_y(build_y),
    .start_width(build_width),
    .start_edge_top(build_edge_top),
    .start_edge_left(build_edge_left),
    .start_rows(build_rows),
    .group1_enable(build_group1 & ~region_off_q),
    .head_valid(head_valid),
    .head_bank(head_bank),
    .line_read_valid(line_read_valid),
    .line_read_group(line_read_group),
    .line_read_grant(line_read_grant),
    .line_read_word(line_read_word),
    .saved_valid(saved_valid),
    .saved_tag(saved_tag),
    .saved_word(saved_word),
    .left_read_valid(left_read_valid),
    .left_read_slot(left_read_slot),
    .left_read_row(left_read_row),
    .left_read_grant(left_read_grant),
    .left_entry_valid(left_entry_valid),
    .left_tag(left_read_tag),
    .left_word(left_read_word),
    .lock_valid(lock_valid),
    .lock_slot(lock_slot),
    .write_valid(write_valid),
    .write_group1(write_group1),
    .write_phase(write_phase),
    .write_entry(write_entry),
    .write_word(write_word),
    .write_available(write_available),
    .write_pending(write_pending),
    .busy(stager_busy),
    .done(stager_done)
  );

  nbu_linestore u_linestore (
    .clk(clk),
    .rst(core_rst),
    .scan_mode(scan_mode),
    .update_valid(update_line_valid),
    .update_write(update_line_write),
    .update_group(update_line_group),
    .update_word(update_line_word),
    .update_tag(update_line_tag),
    .read_valid(line_read_valid),
    .read_group(line_read_group),
    .read_grant(line_read_grant),
    .read_word(line_read_word),
    .saved_valid(saved_valid),
    .saved_tag(saved_tag),
    .saved_word(saved_word),
    .bist_active(bist_active[7:0]),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(macro_fail[7:0])
  );

  // The build of CTU k clears slot k mod 4, which its own writeback fills
  nbu_leftstore u_leftstore (
    .clk(clk),
    .rst(core_rst),
    .scan_mode(scan_mode),
    .update_valid(update_left_valid),
    .update_slot(update_left_slot),
    .update_row(update_left_row),
    .update_tag(update_left_tag),
    .update_word(update_left_word),
    .clear_valid(build_start),
    .clear_slot(build_number[1:0]),
    .read_valid(left_read_valid),
    .read_slot(left_read_slot),
    .read_row(left_read_row),
    .read_grant(left_read_grant),
    .read_entry_valid(left_entry_valid),
    .read_tag(left_read_tag),
    .read_word(left_read_word),
    .bist_active(bist_active[12]),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(macro_fail[12])
  );

  nbu_writeback u_writeback (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .bist_running(bist_running),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_kind(wb_kind),
    .wb_index(wb_index),
    .wb_last(wb_last),
    .wb_data(wb_data),
    .ctu_number(written_number),
    .line_valid(update_line_valid),
    .line_write(update_line_write),
    .line_group(update_line_group),
    .line_word(update_line_word),
    .line_tag(update_line_tag),
    .left_valid(update_left_valid),
    .left_slot(update_left_slot),
    .left_row(update_left_row),
    .left_tag(update_left_tag),
    .left_word(update_left_word),
    .lock_valid(lock_valid),
    .lock_slot(lock_slot),
    .decode_valid(decode_valid),
    .decode_owner(decode_owner),
    .decode_row(decode_row),
    .decode_word(decode_word),
    .right_beat(right_beat),
    .ctu_written(ctu_written),
    .busy(writeback_busy)
  );

  nbu_fwd_buf u_fwd_buf (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .decode_valid(decode_valid),
    .decode_owner(decode_owner),
    .decode_row(decode_row),
    .decode_word(decode_word),
    .bank_holds(bank_holds),
    .bank0_owner(bank0_owner),
    .bank1_owner(bank1_owner),
    .build_active(build_active),
    .build_clear(build_start),
    .build_phase(build_phase),
    .mark_valid(write_valid & write_pending),
    .mark_phase(write_phase),
    .mark_row(write_entry[3:0]),
    .decode_push(decode_push),
    .decode_bank(decode_bank),
    .head_valid(head_valid),
    .head_bank(head_bank),
    .head_row(head_row),
    .head_word(head_word),
    .busy(forward_busy)
  );

  nbu_scoreboard u_scoreboard (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .region_off(region_off_q),
    .open_valid(open_valid),
    .open_phase(open_phase),
    .open_row(open_row),
    .open_id(open_id),
    .open_cand(open_cand),
    .open_room(open_room),
    .release_valid(release_valid),
    .release_phase(release_phase),
    .decode_push(decode_push),
    .decode_bank(decode_bank),
    .decode_row(decode_row),
    .decode_vectors(decode_word[191:128]),
    .verdict_valid(verdict_valid),
    .verdict_kind(verdict_kind),
    .verdict_id(verdict_id),
    .verdict_take(verdict_take),
    .port_active(|port_busy),
    .busy(scoreboard_busy),
    .region_busy(scoreboard_region_busy)
  );

  // Group 0 and engines 0 to 3
  nbu_ctx_group u_group0 (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .bist_running(bist_running),
    .request_valid(request_valid),
    .request_op(request_op),
    .request_phase(request_phase),
    .request_word(request_word),
    .credit_free(credit_free),
    .wait_occupied(wait_occupied),
    .serve_ok(serve_ok[7:0]),
    .open_room(open_room[3:0]),
    .verdict_valid(verdict_valid[3:0]),
    .grant(grant),
    .park(park),
    .handoff(handoff),
    .read_word(read_word),
    .read_available(read_available),
    .head_valid(head_valid),
    .head_bank(head_bank),
    .head_row(head_row),
    .head_word(head_word),
    .right_beat(right_beat),
    .build_active(build_active),
    .build_clear(build_start),
    .build_phase(build_phase),
    .write_valid(write_valid),
    .write_phase(write_phase),
    .write_entry(write_entry),
    .write_word(write_word),
    .write_available(write_available),
    .write_pending(write_pending),
    .bist_active(bist_active[9:8]),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(macro_fail[9:8])
  );

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : engine
      nbu_port #(
        .QUEUE_DEPTH(QUEUE_DEPTH)
      ) u_port (
        .clk(clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .bist_running(bist_running),
        .req_valid(req_valid[index]),
        .req_ready(group0_req_ready[index]),
        .req_op(req_op[2 * index +: 2]),
        .req_phase(req_phase[index]),
        .req_word(req_word[6 * index +: 6]),
        .req_id(req_id[4 * index +: 4]),
        .req_cand(req_cand[64 * index +: 64]),
        .rsp_valid(group0_rsp_valid[index]),
        .rsp_ready(rsp_ready[index]),
        .rsp_kind(group0_rsp_kind[2 * index +: 2]),
        .rsp_id(group0_rsp_id[4 * index +: 4]),
        .rsp_data(group0_rsp_data[192 * index +: 192]),
        .request_valid(request_valid[index]),
        .request_op(request_op[2 * index +: 2]),
        .request_phase(request_phase[index]),
        .request_word(request_word[6 * index +: 6]),
        .credit_free(credit_free[index]),
        .wait_occupied(wait_occupied[index]),
        .grant(grant[index]),
        .park(park[index]),
        .handoff(handoff[index]),
        .read_word(read_word),
        .read_available(read_available),
        .decode_push(decode_push),
        .decode_bank(decode_bank),
        .decode_row(decode_row),
        .head_word(head_word),
        .open_valid(open_valid[index]),
        .open_phase(open_phase[index]),
        .open_row(open_row[4 * index +: 4]),
        .open_id(open_id[4 * index +: 4]),
        .open_cand(open_cand[64 * index +: 64]),
        .verdict_valid(verdict_valid[index]),
        .verdict_kind(verdict_kind[2 * index +: 2]),
        .verdict_id(verdict_id[4 * index +: 4]),
        .verdict_take(verdict_take[index]),
        .release_valid(release_valid[index]),
        .release_phase(release_phase[index]),
        .busy(port_busy[index]),
        .word_sent(word_sent[index]),
        .error_sent(error_sent[index])
      );
    end
  endgenerate

  assign eng0_req_ready = group0_req_ready[0];
  assign eng0_rsp_valid = group0_rsp_valid[0];
  assign eng0_rsp_kind = group0_rsp_kind[1:0];
  assign eng0_rsp_id = group0_rsp_id[3:0];
  assign eng0_rsp_data = group0_rsp_data[191:0];
  assign eng1_req_ready = group0_req_ready[1];
  assign eng1_rsp_valid = group0_rsp_valid[1];
  assign eng1_rsp_kind = group0_rsp_kind[3:2];
  assign eng1_rsp_id = group0_rsp_id[7:4];
  assign eng1_rsp_data = group0_rsp_data[383:192];
  assign eng2_req_ready = group0_req_ready[2];
  assign eng2_rsp_valid = group0_rsp_valid[2];
  assign eng2_rsp_kind = group0_rsp_kind[5:4];
  assign eng2_rsp_id = group0_rsp_id[11:8];
  assign eng2_rsp_data = group0_rsp_data[575:384];
  assign eng3_req_ready = group0_req_ready[3];
  assign eng3_rsp_valid = group0_rsp_valid[3];
  assign eng3_rsp_kind = group0_rsp_kind[7:6];
  assign eng3_rsp_id = group0_rsp_id[15:12];
  assign eng3_rsp_data = group0_rsp_data[767:576];

  // Switched region, group 1 and engines 4 to 7
  nbu_region_sw #(
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .REGION_CHAINS(REGION_CHAINS)
  ) u_region (
    .clk(clk),
    .rst(region_off_q),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .bist_running(bist_running),
    .req_valid(req_valid[7:4]),
    .req_ready(region_req_ready),
    .req_op(req_op[15:8]),
    .req_phase(req_phase[7:4]),
    .req_word(req_word[47:24]),
    .req_id(req_id[31:16]),
    .req_cand(req_cand[511:256]),
    .rsp_valid(region_rsp_valid),
    .rsp_ready(rsp_ready[7:4]),
    .rsp_kind(region_rsp_kind),
    .rsp_id(region_rsp_id),
    .rsp_data(region_rsp_data),
    .serve_ok(serve_ok[15:8]),
    .decode_push(decode_push),
    .decode_bank(decode_bank),
    .decode_row(decode_row),
    .head_valid(head_valid),
    .head_bank(head_bank),
    .head_row(head_row),
    .head_word(head_word),
    .right_beat(right_beat),
    .build_active(build_active),
    .build_clear(build_start),
    .build_phase(build_phase),
    .write_valid(write_group1),
    .write_phase(write_phase),
    .write_entry(write_entry),
    .write_word(write_word),
    .write_available(write_available),
    .write_pending(write_pending),
    .open_valid(region_open_valid),
    .open_phase(region_open_phase),
    .open_row(region_open_row),
    .open_id(region_open_id),
    .open_cand(region_open_cand),
    .open_room(open_room[7:4]),
    .verdict_valid(verdict_valid[7:4]),
    .verdict_kind(verdict_kind[15:8]),
    .verdict_id(verdict_id[31:16]),
    .verdict_take(region_verdict_take),
    .release_valid(region_release_valid),
    .release_phase(region_release_phase),
    .port_busy(region_port_busy),
    .word_sent(region_word_sent),
    .error_sent(region_error_sent),
    .bist_active(bist_active[11:10]),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(region_bist_fail),
    .scan_chain_out(region_scan_out)
  );

  // Clamp every region output on the always-on side
  nbu_iso_clamp #(
    .WIDTH(200)
  ) u_clamp_eng4 (
    .data_in({region_req_ready[0], region_rsp_valid[0], region_rsp_kind[1:0], region_rsp_id[3:0], region_rsp_data[191:0]}),
    .clamp_n(clamp_n[0]),
    .data_out({eng4_req_ready, eng4_rsp_valid, eng4_rsp_kind, eng4_rsp_id, eng4_rsp_data})
  );

  nbu_iso_clamp #(
    .WIDTH(200)
  ) u_clamp_eng5 (
    .data_in({region_req_ready[1], region_rsp_valid[1], region_rsp_kind[3:2], region_rsp_id[7:4], region_rsp_data[383:192]}),
    .clamp_n(clamp_n[1]),
    .data_out({eng5_req_ready, eng5_rsp_valid, eng5_rsp_kind, eng5_rsp_id, eng5_rsp_data})
  );

  nbu_iso_clamp #(
    .WIDTH(200)
  ) u_clamp_eng6 (
    .data_in({region_req_ready[2], region_rsp_valid[2], region_rsp_kind[5:4], region_rsp_id[11:8], region_rsp_data[575:384]}),
    .clamp_n(clamp_n[2]),
    .data_out({eng6_req_ready, eng6_rsp_valid, eng6_rsp_kind, eng6_rsp_id, eng6_rsp_data})
  );

  nbu_iso_clamp #(
    .WIDTH(200)
  ) u_clamp_eng7 (
    .data_in({region_req_ready[3], region_rsp_valid[3], region_rsp_kind[7:6], region_rsp_id[15:12], region_rsp_data[767:576]}),
    .clamp_n(clamp_n[3]),
    .data_out({eng7_req_ready, eng7_rsp_valid, eng7_rsp_kind, eng7_rsp_id, eng7_rsp_data})
  );

  nbu_iso_clamp #(
    .WIDTH(296)
  ) u_clamp_cand (
    .data_in({region_open_valid, region_open_phase, region_open_row, region_open_id, region_open_cand}),
    .clamp_n(clamp_n[4]),
    .data_out({open_valid[7:4], open_phase[7:4], open_row[31:16], open_id[31:16], open_cand[511:256]})
  );

  nbu_iso_clamp #(
    .WIDTH(4)
  ) u_clamp_take (
    .data_in(region_verdict_take),
    .clamp_n(clamp_n[5]),
    .data_out(verdict_take[7:4])
  );

  nbu_iso_clamp #(
    .WIDTH(8)
  ) u_clamp_release (
    .data_in({region_release_valid, region_release_phase}),
    .clamp_n(clamp_n[6]),
    .data_out({release_valid[7:4], release_phase[7:4]})
  );

  nbu_iso_clamp #(
    .WIDTH(12)
  ) u_clamp_status (
    .data_in({region_port_busy, region_word_sent, region_error_sent}),
    .clamp_n(clamp_n[7]),
    .data_out({port_busy[7:4], word_sent[7:4], error_sent[7:4]})
  );

  nbu_iso_clamp #(
    .WIDTH(2)
  ) u_clamp_bist (
    .data_in(region_bist_fail),
    .clamp_n(clamp_n[8]),
    .data_out(macro_fail[11:10])
  );

  nbu_iso_clamp #(
    .WIDTH(REGION_CHAINS)
  ) u_clamp_scan (
    .data_in(region_scan_out),
    .clamp_n(clamp_n[9]),
    .data_out(clamped_scan_out)
  );

  // Region chains end on the top scan outputs, the rest are stitched later
  assign scan_out = {clamped_scan_out, {(16 - REGION_CHAINS){1'b0}}};

  // Memory BIST, the region's macros only when the region is up at the start
  nbu_clock_gate u_gate_bist (
    .clk(clk),
    .enable(core_rst | bist_start | bist_running),
    .test_enable(scan_en),
    .gated_clk(bist_clk)
  );

  assign bist_enable = {1'b1, ~region_off_q, ~region_off_q, 10'h3ff};

  nbu_mbist u_mbist (
    .clk(bist_clk),
    .rst(core_rst),
    .start(bist_start),
    .enable(bist_enable),
    .running(bist_running),
    .done(bist_done),
    .pass(bist_pass),
    .fail(bist_fail),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .macro_fail(macro_fail)
  );

  // Idle when no command, build, bank, beat, late word, candidate or port is in use
  assign block_idle = ctrl_idle & ~stager_busy & ~writeback_busy & ~forward_busy & ~scoreboard_busy & ~(|port_busy);

  always @(posedge clk) begin
    if (core_rst) begin
      idle_q <= 1'b0;
      region_idle_q <= 1'b1;
      words_served_q <= 4'd0;
      errors_sent_q <= 4'd0;
    end else begin
      idle_q <= block_idle;
      region_idle_q <= region_off_q | ~(|port_busy[7:4] | scoreboard_region_busy | building_group1);
      words_served_q <= {3'd0, word_sent[0]} + {3'd0, word_sent[1]} + {3'd0, word_sent[2]} + {3'd0, word_sent[3]}
                      + {3'd0, word_sent[4]} + {3'd0, word_sent[5]} + {3'd0, word_sent[6]} + {3'd0, word_sent[7]};
      errors_sent_q <= {3'd0, error_sent[0]} + {3'd0, error_sent[1]} + {3'd0, error_sent[2]} + {3'd0, error_sent[3]}
                     + {3'd0, error_sent[4]} + {3'd0, error_sent[5]} + {3'd0, error_sent[6]} + {3'd0, error_sent[7]};
    end
  end

  assign pwr_sw_idle = region_idle_q;

  // Control, status and counters
  nbu_apb_regs u_apb_regs (
    .pclk(apb_clk),
    .preset(apb_rst),
    .clk(clk),
    .rst(core_rst),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .status_idle(idle_q),
    .status_isolated(iso_sync),
    .status_bist_running(bist_running),
    .status_bist_done(bist_done),
    .status_loaded(bank_loaded),
    .status_build_waiting(build_waiting),
    .bist_pass(bist_pass),
    .bist_fail(bist_fail),
    .ctu_built(ctu_built),
    .words_served(words_served_q),
    .late_written(head_valid),
    .releases_ignored(releases_ignored),
    .errors_sent(errors_sent_q),
    .bist_start(bist_start)
  );

endmodule
