// Context group, one bank pair and its four ports' arbiter

module nbu_ctx_group (
  input clk,
  input rst,
  input scan_en,
  input scan_mode,
  input bist_running,
  input [3:0] request_valid,
  input [7:0] request_op,
  input [3:0] request_phase,
  input [23:0] request_word,
  input [3:0] credit_free,
  input [3:0] wait_occupied,
  input [7:0] serve_ok,
  input [3:0] open_room,
  input [3:0] verdict_valid,
  output [3:0] grant,
  output [3:0] park,
  output [3:0] handoff,
  output [191:0] read_word,
  output read_available,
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
  input [1:0] bist_active,
  input bist_ce,
  input bist_we,
  input [7:0] bist_addr,
  input bist_data,
  input bist_check,
  input bist_clear,
  output [1:0] bist_fail
);

  localparam [1:0] OP_FETCH = 2'd0;
  localparam [1:0] OP_CANDIDATE = 2'd1;

  wire gated_clk;
  wire [3:0] served;
  wire [3:0] pending;
  wire [3:0] want;
  wire [3:0] granted_port;
  reg [1:0] grant_index;
  reg granted;
  reg [1:0] offset_index;
  integer offset;
  wire grant_phase;
  wire [5:0] grant_word;
  wire [1:0] head_write;
  wire [1:0] stager_write;
  wire [1:0] bank_read;
  wire [1:0] bank_ce;
  wire [1:0] bank_we;
  wire [5:0] bank_addr [0:1];
  wire [255:0] bank_wdata [0:1];
  wire [255:0] bank_rdata [0:1];
  wire [15:0] head_bit;
  wire [15:0] mark_bit;
  reg [15:0] pending0_q;
  reg [15:0] pending1_q;
  reg [1:0] last_grant_q;
  reg [3:0] stuck_q;
  reg read_phase_q;

  nbu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(rst | bist_running | (|request_valid) | head_valid | build_active),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Offer each served port to the round robin, on state that does not wait for the pending lookup
  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : port_check
      wire [1:0] op;
      wire phase;
      wire [5:0] word;
      wire left_entry;
      wire pending_bit;
      wire long_wait;

      assign op = request_op[2 * port +: 2];
      assign phase = request_phase[port];
      assign word = request_word[6 * port +: 6];

      // Verdicts go ahead, and a parked port gets nothing while the writeback holds a right-column beat,
      // which covers the cycle in which a late word is decoded. No port reads the bank that the late word
      // writes, so a check in its broadcast cycle waits a cycle and then reads the written bank.
      assign served[port] = request_valid[port] & serve_ok[2 * port + phase];
      assign want[port] = served[port] & credit_free[port] & ~verdict_valid[port] & ~stuck_q[port]
                        & ~(right_beat & wait_occupied[port]) & ~(head_valid & (head_bank == phase));

      // Look up the pending bit beside the arbiter, it only decides what the granted port does
      assign left_entry = word[5:4] == 2'b10;
      assign pending_bit = phase ? pending1_q[word[3:0]] : pending0_q[word[3:0]];
      assign pending[port] = left_entry & pending_bit & ((op == OP_FETCH) | (op == OP_CANDIDATE));

      assign grant[port] = granted_port[port] & ~pending[port];
      assign park[port] = granted_port[port] & pending[port] & (op == OP_FETCH) & ~wait_occupied[port];
      assign handoff[port] = granted_port[port] & pending[port] & (op == OP_CANDIDATE) & open_room[port];
      assign long_wait = granted_port[port] & pending[port] & ~park[port] & ~handoff[port];

      // Keep a port that waits for its wait register or for scoreboard room out of the round robin
      always @(posedge gated_clk) begin
        if (rst) begin
          stuck_q[port] <= 1'b0;
        end else if (~request_valid[port] | head_valid | ((op == OP_CANDIDATE) ? open_room[port] : ~wait_occupied[port])) begin
          stuck_q[port] <= 1'b0;
        end else if (long_wait) begin
          stuck_q[port] <= 1'b1;
        end
      end
    end
  endgenerate

  // Grant one port per cycle, round robin from the port after the last one granted
  always @(*) begin
    granted = 1'b0;
    grant_index = last_grant_q;
    for (offset = 1; offset < 5; offset = offset + 1) begin
      offset_index = last_grant_q + offset[1:0];
      if (~granted & want[offset_index]) begin
        granted = 1'b1;
        grant_index = offset_index;
      end
    end
  end

  // The bank is read for every grant, and the port drops the word if the entry was pending
  assign granted_port = {4{granted}} & (4'b0001 << grant_index);
  assign grant_phase = request_phase[grant_index];
  assign grant_word = request_word[6 * grant_index +: 6];

  always @(posedge gated_clk) begin
    if (rst) begin
      last_grant_q <= 2'd0;
    end else if (granted) begin
      last_grant_q <= grant_index;
    end
  end

  always @(posedge gated_clk) begin
    if (granted) begin
      read_phase_q <= grant_phase;
    end
  end

  // Share each macro among the late write, the stager and the granted read, which never meet
  genvar bank;
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : bank_port
      assign head_write[bank] = head_valid & (head_bank == bank);
      assign stager_write[bank] = write_valid & (write_phase == bank);
      assign bank_read[bank] = granted & (grant_phase == bank);
      assign bank_ce[bank] = ~rst & (head_write[bank] | stager_write[bank] | bank_read[bank]);
      assign bank_we[bank] = head_write[bank] | stager_write[bank];
      assign bank_addr[bank] = head_write[bank] ? {2'b10, head_row} : (stager_write[bank] ? write_entry : grant_word);
      assign bank_wdata[bank] = head_write[bank] ? {63'd0, 1'b1, head_word} : {63'd0, write_available, write_word};

      nbu_sram_64x256 u_bank (
        .clk(gated_clk),
        .rst(rst),
        .scan_mode(scan_mode),
        .ce(bank_ce[bank]),
        .we(bank_we[bank]),
        .addr(bank_addr[bank]),
        .wdata(bank_wdata[bank]),
        .rdata(bank_rdata[bank]),
        .bist_active(bist_active[bank]),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_check(bist_check),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail[bank])
      );
    end
  endgenerate

  // Select the bank of the read for the port data registers
  assign read_word = read_phase_q ? bank_rdata[1][191:0] : bank_rdata[0][191:0];
  assign read_available = read_phase_q ? bank_rdata[1][192] : bank_rdata[0][192];

  // Follow the pending vector with the same events as the forwarding buffer's copy
  assign head_bit = {16{head_valid}} & (16'd1 << head_row);
  assign mark_bit = {16{write_valid & write_pending}} & (16'd1 << write_entry[3:0]);

  always @(posedge gated_clk) begin
    if (rst | (build_clear & ~build_phase)) begin
      pending0_q <= 16'd0;
    end else begin
      pending0_q <= (pending0_q | (mark_bit & {16{~write_phase}})) & ~(head_bit & {16{~head_bank}});
    end
  end

  always @(posedge gated_clk) begin
    if (rst | (build_clear & build_phase)) begin
      pending1_q <= 16'd0;
    end else begin
      pending1_q <= (pending1_q | (mark_bit & {16{write_phase}})) & ~(head_bit & {16{head_bank}});
    end
  end

endmodule
