// Engine port

module nbu_port #(
  parameter QUEUE_DEPTH = 2
) (
  input clk,
  input rst,
  input scan_en,
  input bist_running,
  input req_valid,
  output req_ready,
  input [1:0] req_op,
  input req_phase,
  input [5:0] req_word,
  input [3:0] req_id,
  input [63:0] req_cand,
  output rsp_valid,
  input rsp_ready,
  output [1:0] rsp_kind,
  output [3:0] rsp_id,
  output [191:0] rsp_data,
  output request_valid,
  output [1:0] request_op,
  output request_phase,
  output [5:0] request_word,
  output credit_free,
  output wait_occupied,
  input grant,
  input park,
  input handoff,
  input [191:0] read_word,
  input read_available,
  input decode_push,
  input decode_bank,
  input [3:0] decode_row,
  input [191:0] head_word,
  output open_valid,
  output open_phase,
  output [3:0] open_row,
  output [3:0] open_id,
  output [63:0] open_cand,
  input verdict_valid,
  input [1:0] verdict_kind,
  input [3:0] verdict_id,
  output verdict_take,
  output release_valid,
  output release_phase,
  output busy,
  output word_sent,
  output error_sent
);

  localparam [1:0] DEPTH = QUEUE_DEPTH[1:0];
  localparam [1:0] OP_FETCH = 2'd0;
  localparam [1:0] OP_CANDIDATE = 2'd1;
  localparam [1:0] OP_RELEASE = 2'd2;
  localparam [1:0] KIND_DATA = 2'd0;
  localparam [1:0] KIND_COMMIT = 2'd1;
  localparam [1:0] KIND_SQUASH = 2'd2;
  localparam [1:0] KIND_ERROR = 2'd3;

  wire gated_clk;
  wire accept;
  wire release_now;
  wire leave;
  wire forward_next;
  wire forward_hit;
  wire take;
  wire returned;
  wire data_load;
  wire read_fetch;
  wire read_compare;
  wire [1:0] data_kind;
  wire [3:0] data_id;
  wire [191:0] data_word;
  wire candidate_match;
  wire [1:0] push_kind;
  wire [191:0] push_word;
  wire pop;
  wire push;
  wire [1:0] push_slot;
  reg ready_q;
  reg intake_valid_q;
  reg [1:0] intake_op_q;
  reg intake_phase_q;
  reg [5:0] intake_word_q;
  reg [3:0] intake_id_q;
  reg [63:0] intake_cand_q;
  reg word_sent_q;
  reg error_sent_q;
  reg inflight_q;
  reg forward_q;
  reg wait_valid_q;
  reg wait_phase_q;
  reg [3:0] wait_row_q;
  reg [3:0] wait_id_q;
  reg [1:0] used_q;
  reg data_valid_q;
  reg data_compare_q;
  reg [1:0] data_kind_q;
  reg [3:0] data_id_q;
  reg [191:0] data_word_q;
  reg [1:0] count_q;
  reg queue_valid_q [0:QUEUE_DEPTH-1];
  reg [1:0] queue_kind_q [0:QUEUE_DEPTH-1];
  reg [3:0] queue_id_q [0:QUEUE_DEPTH-1];
  reg [191:0] queue_word_q [0:QUEUE_DEPTH-1];
  integer slot;

  // Intake on the free clock, the rest of the port behind its gate
  nbu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(rst | intake_valid_q | (used_q != 2'd0) | verdict_valid),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Take a request into the empty intake register
  assign accept = req_valid & ready_q;

  // A release waits while a fetch of its phase is parked
  assign release_now = intake_valid_q & (intake_op_q == OP_RELEASE) & ~(wait_valid_q & (wait_phase_q == intake_phase_q));
  assign leave = grant | park | handoff | release_now;

  always @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      intake_valid_q <= 1'b0;
    end else begin
      ready_q <= ~bist_running & ~(intake_valid_q & ~leave) & ~accept;
      intake_valid_q <= (intake_valid_q & ~leave) | accept;
    end
  end

  // The fields stay until the next request, so the cycle after a grant still sees them
  always @(posedge clk) begin
    if (accept) begin
      intake_op_q <= req_op;
      intake_phase_q <= req_phase;
      intake_word_q <= req_word;
      intake_id_q <= req_id;
      intake_cand_q <= req_cand;
    end
  end

  assign req_ready = ready_q;

  // Offer the request to the group arbiter
  assign request_valid = intake_valid_q & (intake_op_q != OP_RELEASE);
  assign request_op = intake_op_q;
  assign request_phase = intake_phase_q;
  assign request_word = intake_word_q;
  assign credit_free = used_q < DEPTH;
  assign wait_occupied = wait_valid_q;

  // Hand a candidate on a pending word to the scoreboard
  assign open_valid = handoff;
  assign open_phase = intake_phase_q;
  assign open_row = intake_word_q[3:0];
  assign open_id = intake_id_q;
  assign open_cand = intake_cand_q;

  assign release_valid = release_now;
  assign release_phase = intake_phase_q;

  // Park a fetch of a pending word until its late word is broadcast. Whether the next broadcast is
  // for the parked word is known while the late word is decoded, which keeps the wide broadcast
  // out of the compare.
  assign forward_next = decode_push & (park ? ((intake_phase_q == decode_bank) & (intake_word_q[3:0] == decode_row))
                                            : (wait_valid_q & ~forward_hit & (wait_phase_q == decode_bank) & (wait_row_q == decode_row)));
  assign forward_hit = forward_q;

  always @(posedge gated_clk) begin
    if (rst) begin
      forward_q <= 1'b0;
    end else begin
      forward_q <= forward_next;
    end
  end

  always @(posedge gated_clk) begin
    if (rst) begin
      wait_valid_q <= 1'b0;
    end else if (park) begin
      wait_valid_q <= 1'b1;
    end else if (forward_hit) begin
      wait_valid_q <= 1'b0;
    end
  end

  always @(posedge gated_clk) begin
    if (park) begin
      wait_phase_q <= intake_phase_q;
      wait_row_q <= intake_word_q[3:0];
      wait_id_q <= intake_id_q;
    end
  end

  // Load the port data register from the read, the broadcast or a verdict, never two at once
  assign take = verdict_valid & ~inflight_q & ~forward_hit & credit_free;
  assign verdict_take = take;
  assign data_load = inflight_q | forward_hit | take;

  // Keep the SRAM path to bank select and this mux. A candidate read parks its vectors beside the
  // candidate in the data register, and the compare is made on the way into the queue.
  assign read_fetch = inflight_q & (intake_op_q == OP_FETCH);
  assign read_compare = inflight_q & (intake_op_q == OP_CANDIDATE) & (intake_word_q[5:4] == 2'b10) & read_available;

  assign data_kind = inflight_q ? (read_fetch ? KIND_DATA : KIND_ERROR) : (forward_hit ? KIND_DATA : verdict_kind);
  assign data_id = inflight_q ? intake_id_q : (forward_hit ? wait_id_q : verdict_id);
  assign data_word[191:128] = ({64{forward_hit}} & head_word[191:128]) | ({64{read_fetch | read_compare}} & read_word[191:128]);
  assign data_word[127:64] = ({64{forward_hit}} & head_word[127:64]) | ({64{read_fetch}} & read_word[127:64])
                           | ({64{read_compare}} & intake_cand_q);
  assign data_word[63:0] = ({64{forward_hit}} & head_word[63:0]) | ({64{read_fetch}} & read_word[63:0]);

  always @(posedge gated_clk) begin
    if (rst) begin
      inflight_q <= 1'b0;
      data_valid_q <= 1'b0;
      data_compare_q <= 1'b0;
    end else begin
      inflight_q <= grant;
      data_valid_q <= data_load;
      data_compare_q <= read_compare;
    end
  end

`ifndef SYNTHESIS
  // Check that one source at most loads the port data register on an edge
  // The check waits for a reset to act, because a random start state can
  // show any mix of sources before it.
  reg reset_seen = 1'b0;

  always @(posedge gated_clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    if (~rst & reset_seen) begin
      assert ({1'b0, inflight_q} + {1'b0, forward_hit} + {1'b0, take} <= 2'd1);
    end
  end
`endif

  always @(posedge gated_clk) begin
    if (data_load) begin
      data_kind_q <= data_kind;
      data_id_q <= data_id;
      data_word_q <= data_word;
    end
  end

  // Count credits, taken when a word is committed and returned at the response handshake
  assign pop = queue_valid_q[0] & rsp_ready;
  assign returned = pop;

  always @(posedge gated_clk) begin
    if (rst) begin
      used_q <= 2'd0;
    end else begin
      used_q <= used_q + {1'b0, grant | park | take} - {1'b0, returned};
    end
  end

  // Answer a candidate read, verdicts carry zero data
  assign candidate_match = data_word_q[191:128] == data_word_q[127:64];
  assign push_kind = data_compare_q ? (candidate_match ? KIND_COMMIT : KIND_SQUASH) : data_kind_q;
  assign push_word = data_word_q & {192{~data_compare_q}};

  // Output queue, the head register drives the pins and empty entries hold zero
  assign push = data_valid_q;
  assign push_slot = count_q - {1'b0, pop};

  always @(posedge gated_clk) begin
    if (rst) begin
      count_q <= 2'd0;
    end else begin
      count_q <= count_q + {1'b0, push} - {1'b0, pop};
    end
  end

  always @(posedge gated_clk) begin
    for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin
      if (rst) begin
        queue_valid_q[slot] <= 1'b0;
        queue_kind_q[slot] <= 2'd0;
        queue_id_q[slot] <= 4'd0;
        queue_word_q[slot] <= 192'd0;
      end else if (push & (push_slot == slot[1:0])) begin
        queue_valid_q[slot] <= 1'b1;
        queue_kind_q[slot] <= push_kind;
        queue_id_q[slot] <= data_id_q;
        queue_word_q[slot] <= push_word;
      end else if (pop & (slot + 1 < QUEUE_DEPTH)) begin
        queue_valid_q[slot] <= queue_valid_q[slot + 1];
        queue_kind_q[slot] <= queue_kind_q[slot + 1];
        queue_id_q[slot] <= queue_id_q[slot + 1];
        queue_word_q[slot] <= queue_word_q[slot + 1];
      end else if (pop) begin
        queue_valid_q[slot] <= 1'b0;
        queue_kind_q[slot] <= 2'd0;
        queue_id_q[slot] <= 4'd0;
        queue_word_q[slot] <= 192'd0;
      end
    end
  end

  assign rsp_valid = queue_valid_q[0];
  assign rsp_kind = queue_kind_q[0];
  assign rsp_id = queue_id_q[0];
  assign rsp_data = queue_word_q[0];

  // Report responses for the counters
  always @(posedge clk) begin
    if (rst) begin
      word_sent_q <= 1'b0;
      error_sent_q <= 1'b0;
    end else begin
      word_sent_q <= pop & (queue_kind_q[0] == KIND_DATA);
      error_sent_q <= pop & (queue_kind_q[0] == KIND_ERROR);
    end
  end

  assign busy = intake_valid_q | (used_q != 2'd0);
  assign word_sent = word_sent_q;
  assign error_sent = error_sent_q;

endmodule
