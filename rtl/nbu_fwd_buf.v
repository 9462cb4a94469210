// Late-word forwarding buffer

module nbu_fwd_buf (
  input clk,
  input rst,
  input scan_en,
  input decode_valid,
  input [2:0] decode_owner,
  input [3:0] decode_row,
  input [191:0] decode_word,
  input [1:0] bank_holds,
  input [2:0] bank0_owner,
  input [2:0] bank1_owner,
  input build_active,
  input build_clear,
  input build_phase,
  input mark_valid,
  input mark_phase,
  input [3:0] mark_row,
  output decode_push,
  output decode_bank,
  output head_valid,
  output head_bank,
  output [3:0] head_row,
  output [191:0] head_word,
  output busy
);

  wire gated_clk;
  wire hit0;
  wire hit1;
  wire push;
  wire [15:0] row_bit;
  wire [15:0] mark_bit;
  wire [15:0] head_bit;
  reg [15:0] pending0_q;
  reg [15:0] pending1_q;
  reg head_valid_q;
  reg head_bank_q;
  reg [3:0] head_row_q;
  reg [191:0] head_word_q;

  nbu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(rst | decode_valid | head_valid_q | build_active),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Find the bank that holds the next CTU with entry 32+r pending
  assign row_bit = 16'd1 << decode_row;
  assign hit0 = bank_holds[0] & (bank0_owner == decode_owner) & |(pending0_q & row_bit);
  assign hit1 = bank_holds[1] & (bank1_owner == decode_owner) & |(pending1_q & row_bit);
  assign push = decode_valid & (hit0 | hit1);

  // The head writes both groups and broadcasts in the cycle after the decode. Nothing can hold it,
  // because reads, stager writes and verdicts all give way to it, so it never needs a second entry.
  always @(posedge gated_clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= push;
    end
  end

  always @(posedge gated_clk) begin
    if (push) begin
      head_bank_q <= hit1;
      head_row_q <= decode_row;
      head_word_q <= decode_word;
    end
  end

  // Keep the master pending vector of entries 32-47 of each bank
  assign mark_bit = {16{mark_valid}} & (16'd1 << mark_row);
  assign head_bit = {16{head_valid_q}} & (16'd1 << head_row_q);

  always @(posedge gated_clk) begin
    if (rst | (build_clear & ~build_phase)) begin
      pending0_q <= 16'd0;
    end else begin
      pending0_q <= (pending0_q | (mark_bit & {16{~mark_phase}})) & ~(head_bit & {16{~head_bank_q}});
    end
  end

  always @(posedge gated_clk) begin
    if (rst | (build_clear & build_phase)) begin
      pending1_q <= 16'd0;
    end else begin
      pending1_q <= (pending1_q | (mark_bit & {16{mark_phase}})) & ~(head_bit & {16{head_bank_q}});
    end
  end

  assign head_valid = head_valid_q;
  assign head_bank = head_bank_q;
  assign head_row = head_row_q;
  assign head_word = head_word_q;
  assign decode_push = push;
  assign decode_bank = hit1;
  assign busy = head_valid_q;

endmodule
