// Left store

module nbu_leftstore (
  input clk,
  input rst,
  input scan_mode,
  input update_valid,
  input [1:0] update_slot,
  input [3:0] update_row,
  input [2:0] update_tag,
  input [191:0] update_word,
  input clear_valid,
  input [1:0] clear_slot,
  input read_valid,
  input [1:0] read_slot,
  input [3:0] read_row,
  output read_grant,
  output read_entry_valid,
  output [2:0] read_tag,
  output [191:0] read_word,
  input bist_active,
  input bist_ce,
  input bist_we,
  input [7:0] bist_addr,
  input bist_data,
  input bist_check,
  input bist_clear,
  output bist_fail
);

  wire [5:0] update_entry;
  wire [5:0] read_entry;
  wire [63:0] update_mask;
  wire [63:0] clear_mask;
  wire [255:0] memory_wdata;
  wire [255:0] memory_rdata;
  reg [63:0] entry_valid_q;
  reg read_entry_valid_q;

  // Entry is slot * 16 + row
  assign update_entry = {update_slot, update_row};
  assign read_entry = {read_slot, read_row};

  // Give the writeback priority, the stager retries a read that collides
  assign read_grant = read_valid & ~update_valid;

  // Keep the writer's tag beside the word
  assign memory_wdata = {61'd0, update_tag, update_word};

  nbu_sram_64x256 u_column (
    .clk(clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .ce(update_valid | read_grant),
    .we(update_valid),
    .addr(update_valid ? update_entry : read_entry),
    .wdata(memory_wdata),
    .rdata(memory_rdata),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  // Update the valid bits, a write wins over the clear of its slot
  genvar entry;
  generate
    for (entry = 0; entry < 64; entry = entry + 1) begin : valid_bit
      localparam [5:0] INDEX = entry;

      assign update_mask[entry] = update_valid & (update_entry == INDEX);
      assign clear_mask[entry] = clear_valid & (clear_slot == INDEX[5:4]);
    end
  endgenerate

  always @(posedge clk) begin
    if (rst | bist_active) begin
      entry_valid_q <= 64'd0;
    end else begin
      entry_valid_q <= (entry_valid_q & ~clear_mask) | update_mask;
    end
  end

  // Sample the valid bit with the read
  always @(posedge clk) begin
    if (rst) begin
      read_entry_valid_q <= 1'b0;
    end else if (read_grant) begin
      read_entry_valid_q <= entry_valid_q[read_entry];
    end
  end

  assign read_entry_valid = read_entry_valid_q;
  assign read_tag = memory_rdata[194:192];
  assign read_word = memory_rdata[191:0];

endmodule
