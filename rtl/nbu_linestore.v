// Line store

module nbu_linestore (
  input clk,
  input rst,
  input scan_mode,
  input update_valid,
  input update_write,
  input [9:0] update_group,
  input [191:0] update_word,
  input [2:0] update_tag,
  input read_valid,
  input [9:0] read_group,
  output read_grant,
  output [191:0] read_word,
  output saved_valid,
  output [2:0] saved_tag,
  output [191:0] saved_word,
  input [7:0] bist_active,
  input bist_ce,
  input bist_we,
  input [7:0] bist_addr,
  input bist_data,
  input bist_check,
  input bist_clear,
  output [7:0] bist_fail
);

  wire [3:0] update_select;
  wire [3:0] read_select;
  wire [3:0] memory_ce;
  wire [3:0] memory_we;
  wire [7:0] memory_addr [0:3];
  wire [127:0] sample_rdata [0:3];
  wire [63:0] vector_rdata [0:3];
  wire [191:0] memory_word [0:3];
  reg [1:0] read_memory_q;
  reg save_pending_q;
  reg [2:0] save_tag_q;
  reg saved_valid_q;
  reg [2:0] saved_tag_q;
  reg [191:0] saved_word_q;

  // Decode the memory of each port, group g lives in memory g mod 4
  assign update_select = {4{update_valid}} & (4'b0001 << update_group[1:0]);
  assign read_select = {4{read_valid}} & (4'b0001 << read_group[1:0]);

  // Give the writeback priority, the stager retries a read that collides
  assign read_grant = read_valid & ~(update_valid & (update_group[1:0] == read_group[1:0]));

  assign memory_ce = update_select | (read_select & {4{read_grant}});
  assign memory_we = update_select & {4{update_write}};

  genvar memory;
  generate
    for (memory = 0; memory < 4; memory = memory + 1) begin : bank
      assign memory_addr[memory] = update_select[memory] ? update_group[9:2] : read_group[9:2];
      assign memory_word[memory] = {vector_rdata[memory], sample_rdata[memory]};

      nbu_sram_256x128 u_samples (
        .clk(clk),
        .rst(rst),
        .scan_mode(scan_mode),
        .ce(memory_ce[memory]),
        .we(memory_we[memory]),
        .addr(memory_addr[memory]),
        .wdata(update_word[127:0]),
        .rdata(sample_rdata[memory]),
        .bist_active(bist_active[memory]),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_check(bist_check),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail[memory])
      );

      nbu_sram_256x64 u_vectors (
        .clk(clk),
        .rst(rst),
        .scan_mode(scan_mode),
        .ce(memory_ce[memory]),
        .we(memory_we[memory]),
        .addr(memory_addr[memory]),
        .wdata(update_word[191:128]),
        .rdata(vector_rdata[memory]),
        .bist_active(bist_active[memory + 4]),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_check(bist_check),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail[memory + 4])
      );
    end
  endgenerate

  // Track the memory of the stager read
  always @(posedge clk) begin
    if (read_grant) begin
      read_memory_q <= read_group[1:0];
    end
  end

  assign read_word = memory_word[read_memory_q];

  // Save the above-left group read ahead of its overwrite
  always @(posedge clk) begin
    if (rst) begin
      save_pending_q <= 1'b0;
    end else begin
      save_pending_q <= update_valid & ~update_write;
    end
  end

  always @(posedge clk) begin
    if (update_valid & ~update_write) begin
      save_tag_q <= update_tag;
    end
  end

  // The save read is always group 16x+15, which is memory 3
  always @(posedge clk) begin
    if (rst) begin
      saved_valid_q <= 1'b0;
    end else if (save_pending_q) begin
      saved_valid_q <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (save_pending_q) begin
      saved_tag_q <= save_tag_q;
      saved_word_q <= memory_word[3];
    end
  end

  assign saved_valid = saved_valid_q;
  assign saved_tag = saved_tag_q;
  assign saved_word = saved_word_q;

endmodule
