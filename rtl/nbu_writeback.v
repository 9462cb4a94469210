// Reconstruction writeback

module nbu_writeback (
  input clk,
  input rst,
  input scan_en,
  input bist_running,
  input wb_valid,
  output wb_ready,
  input [1:0] wb_kind,
  input [7:0] wb_index,
  input wb_last,
  input [255:0] wb_data,
  input [2:0] ctu_number,
  output line_valid,
  output line_write,
  output [9:0] line_group,
  output [191:0] line_word,
  output [2:0] line_tag,
  output left_valid,
  output [1:0] left_slot,
  output [3:0] left_row,
  output [2:0] left_tag,
  output [191:0] left_word,
  input lock_valid,
  input [1:0] lock_slot,
  output decode_valid,
  output [2:0] decode_owner,
  output [3:0] decode_row,
  output [191:0] decode_word,
  output right_beat,
  output ctu_written,
  output busy
);

  localparam [1:0] KIND_BOTTOM = 2'd0;
  localparam [1:0] KIND_RIGHT = 2'd1;

  wire gated_clk;
  wire accept;
  wire is_bottom;
  wire is_right;
  wire needs_save;
  wire locked;
  wire stall;
  wire complete;
  wire main_free;
  wire skid_next_valid;
  reg ready_q;
  reg main_valid_q;
  reg [1:0] main_kind_q;
  reg [3:0] main_index_q;
  reg main_last_q;
  reg [197:0] main_data_q;
  reg skid_valid_q;
  reg [1:0] skid_kind_q;
  reg [3:0] skid_index_q;
  reg skid_last_q;
  reg [197:0] skid_data_q;
  reg saved_q;

  // Clock the beat registers only while beats are offered or held
  nbu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(rst | wb_valid | main_valid_q | skid_valid_q),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  assign accept = wb_valid & ready_q;

  // Decode the beat held for processing
  assign is_bottom = main_valid_q & (main_kind_q == KIND_BOTTOM);
  assign is_right = main_valid_q & (main_kind_q == KIND_RIGHT);
  assign needs_save = is_bottom & (main_index_q == 4'd15) & ~saved_q;
  assign locked = is_right & lock_valid & (ctu_number[1:0] == lock_slot);

  // Hold the beat for the above-left save or the stager's check of its slot
  assign stall = needs_save | locked;
  assign complete = main_valid_q & ~stall;
  assign main_free = ~main_valid_q | complete;
  assign skid_next_valid = main_valid_q & stall & (skid_valid_q | accept);

  // Registered ready, a beat taken while the main register stalls waits in the skid register
  always @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~bist_running & ~skid_next_valid;
    end
  end

  always @(posedge gated_clk) begin
    if (rst) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      saved_q <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid_q <= skid_valid_q | accept;
      end
      skid_valid_q <= skid_next_valid;
      saved_q <= needs_save;
    end
  end

  // Load the beat registers straight from the pins or from the skid register
  always @(posedge gated_clk) begin
    if (main_free & skid_valid_q) begin
      main_kind_q <= skid_kind_q;
      main_index_q <= skid_index_q;
      main_last_q <= skid_last_q;
      main_data_q <= skid_data_q;
    end else if (main_free & accept) begin
      main_kind_q <= wb_kind;
      main_index_q <= wb_index[3:0];
      main_last_q <= wb_last;
      main_data_q <= wb_data[197:0];
    end
  end

  always @(posedge gated_clk) begin
    if (~main_free & accept) begin
      skid_kind_q <= wb_kind;
      skid_index_q <= wb_index[3:0];
      skid_last_q <= wb_last;
      skid_data_q <= wb_data[197:0];
    end
  end

  assign wb_ready = ready_q;

  // Bottom row group 16x+i into the line store, with a read of the old group first for i = 15
  assign line_valid = needs_save | (is_bottom & complete);
  assign line_write = ~needs_save;
  assign line_group = {main_data_q[197:192], main_index_q};
  assign line_word = main_data_q[191:0];
  assign line_tag = ctu_number;

  // Right column group r into slot k mod 4 of the left store, tagged with the CTU number k mod 8
  assign left_valid = is_right & complete;
  assign left_slot = ctu_number[1:0];
  assign left_row = main_index_q;
  assign left_tag = ctu_number;
  assign left_word = main_data_q[191:0];

  // Offer the word to the forwarding buffer for entry 32+r of the next CTU
  assign decode_valid = is_right & ~locked;
  assign decode_owner = ctu_number + 3'd1;
  assign decode_row = main_index_q;
  assign decode_word = main_data_q[191:0];
  assign right_beat = is_right;

  assign ctu_written = complete & main_last_q;
  assign busy = main_valid_q | skid_valid_q;

endmodule
