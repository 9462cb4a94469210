// Line-store SRAM wrapper, 256x64

module nbu_sram_256x64 (
  input clk,
  input rst,
  input scan_mode,
  input ce,
  input we,
  input [7:0] addr,
  input [63:0] wdata,
  output [63:0] rdata,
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
  wire [7:0] macro_addr;
  wire [63:0] macro_wdata;
  wire [63:0] macro_rdata;
  wire [63:0] gated_rdata;
  wire mismatch;
  reg check_q;
  reg expected_q;
  reg fail_q;

  // Select the BIST or the functional port
  assign macro_ce = bist_active ? bist_ce : ce;
  assign macro_we = bist_active ? bist_we : we;
  assign macro_addr = bist_active ? bist_addr : addr;
  assign macro_wdata = bist_active ? {64{bist_data}} : wdata;

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(macro_rdata)
  );

  // Gate the read data first, so that in scan mode no macro output reaches a register
  assign gated_rdata = macro_rdata & {64{~scan_mode}};
  assign rdata = gated_rdata;

  // Remember which access is a checked read
  always @(posedge clk) begin
    if (rst) begin
      check_q <= 1'b0;
      expected_q <= 1'b0;
    end else begin
      check_q <= bist_active & bist_ce & bist_check;
      expected_q <= bist_data;
    end
  end

  // Compare the word with the solid background
  assign mismatch = |(gated_rdata ^ {64{expected_q}});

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
