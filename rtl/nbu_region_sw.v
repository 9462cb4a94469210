// Switched region, group 1 and engines 4 to 7

module nbu_region_sw #(
  parameter QUEUE_DEPTH = 2,
  parameter REGION_CHAINS = 5
) (
  input clk,
  input rst,
  input scan_en,
  input scan_mode,
  input bist_running,
  input [3:0] req_valid,
  output [3:0] req_ready,
  input [7:0] req_op,
  input [3:0] req_phase,
  input [23:0] req_word,
  input [15:0] req_id,
  input [255:0] req_cand,
  output [3:0] rsp_valid,
  input [3:0] rsp_ready,
  output [7:0] rsp_kind,
  output [15:0] rsp_id,
  output [767:0] rsp_data,
  input [7:0] serve_ok,
  input decode_push,
  input decode_bank,
  input [3:0] decode_row,
  input head_valid,
  input head_bank,
  input [3:0] head_row,
  input [191:0] head_word,
  input right_beat,
  input build_active,
  input build_clear,
  input build_phase,
  input write_valid,
  input write_phase,
  input [5:0] write_entry,
  input [191:0] write_word,
  input write_available,
  input write_pending,
  output [3:0] open_valid,
  output [3:0] open_phase,
  output [15:0] open_row,
  output [15:0] open_id,
  output [255:0] open_cand,
  input [3:0] open_room,
  input [3:0] verdict_valid,
  input [7:0] verdict_kind,
  input [15:0] verdict_id,
  output [3:0] verdict_take,
  output [3:0] release_valid,
  output [3:0] release_phase,
  output [3:0] port_busy,
  output [3:0] word_sent,
  output [3:0] error_sent,
  input [1:0] bist_active,
  input bist_ce,
  input bist_we,
  input [7:0] bist_addr,
  input bist_data,
  input bist_check,
  input bist_clear,
  output [1:0] bist_fail,
  output [REGION_CHAINS-1:0] scan_chain_out
);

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

  nbu_ctx_group u_group (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .bist_running(bist_running),
    .request_valid(request_valid),
    .request_op(request_op),
    .request_phase(request_phase),
    .request_word(request_word),
    .credit_free(credit_free),
    .wait_occupied(wait_occupied),
    .serve_ok(serve_ok),
    .open_room(open_room),
    .verdict_valid(verdict_valid),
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
    .build_clear(build_clear),
    .build_phase(build_phase),
    .write_valid(write_valid),
    .write_phase(write_phase),
    .write_entry(write_entry),
    .write_word(write_word),
    .write_available(write_available),
    .write_pending(write_pending),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : engine
      nbu_port #(
        .QUEUE_DEPTH(QUEUE_DEPTH)
      ) u_port (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .bist_running(bist_running),
        .req_valid(req_valid[index]),
        .req_ready(req_ready[index]),
        .req_op(req_op[2 * index +: 2]),
        .req_phase(req_phase[index]),
        .req_word(req_word[6 * index +: 6]),
        .req_id(req_id[4 * index +: 4]),
        .req_cand(req_cand[64 * index +: 64]),
        .rsp_valid(rsp_valid[index]),
        .rsp_ready(rsp_ready[index]),
        .rsp_kind(rsp_kind[2 * index +: 2]),
        .rsp_id(rsp_id[4 * index +: 4]),
        .rsp_data(rsp_data[192 * index +: 192]),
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

  // Chains are stitched after placement and reconnected here
  assign scan_chain_out = {REGION_CHAINS{1'b0}};

endmodule
