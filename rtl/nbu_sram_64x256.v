// Bank and left-store SRAM wrapper, 64x256

module nbu_sram_64x256 (
  input clk,
  input rst,
  input scan_mode,
  input ce,
  input we,
  input [5:0] addr,
  input [255:0] wdata,
  output [255:0] rdata,
  input bist_active,
  input bist_ce,
  input bist_we,
  input [7:0] bist_addr,
  input bist_data,
  input bist_check,
  input bist_clear,
  output bist_fail
);

  wire macro_ce;
  wire macro_we;
  wire [5:0] macro_addr;
  wire [255:0] macro_wdata;
  wire [255:0] macro_rdata;
  wire [255:0] gated_rdata;
  wire bist_in_range;
  wire mismatch;
  reg check_q;
  reg expected_q;
  reg fail_q;

  // Skip BIST addresses above the 64 entries
  assign bist_in_range = bist_addr[7:6] == 2'b00;

  // Select the BIST or the functional port
  assign macro_ce = bist_active ? (bist_ce & bist_in_range) : ce;
  assign macro_we = bist_active ? bist_we : we;
  assign macro_addr = bist_active ? bist_addr[5:0] : addr;
  assign macro_wdata = bist_active ? {256{bist_data}} : wdata;

  fakeram7_64x256 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(macro_rdata)
  );

  // Gate the read data first, so that in scan mode no macro output reaches a register
  assign gated_rdata = macro_rdata & {256{~scan_mode}};
  assign rdata = gated_rdata;

  // Remember which access is a checked read
  always @(posedge clk) begin
    if (rst) begin
      check_q <= 1'b0;
      expected_q <= 1'b0;
    end else begin
      check_q <= bist_active & bist_ce & bist_check & bist_in_range;
      expected_q <= bist_data;
    end
  end

  // Compare the word with the solid background
  assign mismatch = |(gated_rdata ^ {256{expected_q}});

  // Keep the fail flag until the next clear
  always @(posedge clk) begin
    if (rst) begin
      fail_q <= 1'b0;
    end else if (bist_clear) begin
      fail_q <= 1'b0;
    end else if (check_q & mismatch) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule
