// Stuck-cell and March C- bench

`timescale 1ns/1ps

module bist_fault_tb;

  nbu_tb bench();

  localparam int MACROS = 13;

  initial bench.fault_bench = 1'b1;

  // Stuck cell of each macro: word, bit and stuck value
  function automatic int stuck_word(int index, int words);
    return (37 * index + 5) % words;
  endfunction

  function automatic int stuck_bit(int index, int width);
    return (29 * index + 7) % width;
  endfunction

  function automatic bit stuck_value(int index);
    return (index % 2) == 1;
  endfunction

  // Number a macro by its instance path, in BIST_PASS bit order
  function automatic bit path_has(string path, string text);
    for (int i = 0; i + text.len() <= path.len(); i++)
      if (path.substr(i, i + text.len() - 1) == text)
        return 1;
    return 0;
  endfunction

  function automatic int macro_index(string path);
    for (int i = 0; i < 4; i++) begin
      if (path_has(path, $sformatf("u_linestore.bank[%0d].u_samples", i)))
        return i;
      if (path_has(path, $sformatf("u_linestore.bank[%0d].u_vectors", i)))
        return 4 + i;
    end
    for (int i = 0; i < 2; i++) begin
      if (path_has(path, $sformatf("u_group0.bank_port[%0d]", i)))
        return 8 + i;
      if (path_has(path, $sformatf("u_region.u_group.bank_port[%0d]", i)))
        return 10 + i;
    end
    if (path_has(path, "u_leftstore"))
      return 12;
    return -1;
  endfunction

  int operations [MACROS];
  int depths [MACROS];
  bit watched [MACROS];
  bit window = 1'b0;

  function automatic int watch(string path, int words);
    int index;
    index = macro_index(path);
    if (index < 0 || watched[index]) begin
      $display("BENCH FAIL: no single BIST_PASS bit for the macro at %s", path);
      $finish;
    end
    watched[index] = 1'b1;
    depths[index] = words;
    return index;
  endfunction

  // March C- over words: element 0 writes 0 upwards, 1 to 4 read and write
  // in pairs (r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down) and 5 reads 0
  // upwards, ten operations for each word
  function automatic void march_step(int operation, int words, output bit write, output bit value,
                                     output int address);
    int pair;
    int element;
    int step;
    if (operation < words) begin
      write = 1'b1;
      value = 1'b0;
      address = operation;
      return;
    end
    if (operation >= 9 * words) begin
      write = 1'b0;
      value = 1'b0;
      address = operation - 9 * words;
      return;
    end
    pair = (operation - words) / 2;
    element = 1 + pair / words;
    step = pair % words;
    write = ((operation - words) % 2) == 1;
    address = (element <= 2) ? step : words - 1 - step;
    value = (element == 2 || element == 4) ^ write;
  endfunction

  // Check one access of macro index against March C- over its words
  function automatic void march_check(int index, bit write_enable, int address, bit zeros, bit ones);
    bit write;
    bit value;
    int expected;
    string where;
    if (!window)
      return;
    where = $sformatf("macro %0d, BIST operation %0d", index, operations[index]);
    if (operations[index] >= 10 * depths[index]) begin
      bench.fail($sformatf("%s: more accesses than March C- makes", where));
      return;
    end
    march_step(operations[index], depths[index], write, value, expected);
    operations[index]++;
    a_no_write_in_read: assert (write || !write_enable)
      else bench.fail($sformatf("%s: macro written in a BIST read cycle", where));
    if (write && !write_enable)
      bench.fail($sformatf("%s: macro not written in a BIST write cycle", where));
    if (address != expected)
      bench.fail($sformatf("%s: address %0d, expected %0d", where, address, expected));
    if (write && !(value ? ones : zeros))
      bench.fail($sformatf("%s: write data is not solid %0d", where, value));
  endfunction

  // Count the accesses of every macro while the bench runs a BIST
  always @(bench.bist_window) begin
    if (bench.bist_window) begin
      for (int i = 0; i < MACROS; i++) begin
        if (!watched[i])
          bench.fail($sformatf("macro %0d has no watch", i));
        operations[i] = 0;
      end
      window = 1'b1;
    end else if (window) begin
      window = 1'b0;
      for (int i = 0; i < MACROS; i++)
        if (operations[i] != (bench.bist_tested[i] ? 10 * depths[i] : 0))
          bench.fail($sformatf("macro %0d saw %0d BIST accesses, expected %0d", i, operations[i],
                               bench.bist_tested[i] ? 10 * depths[i] : 0));
      $display("[%0d] March C- sequence checked on every macro", bench.cycle);
    end
  end

endmodule

// Watch of one SRAM model, bound into every instance of it. The watch finds
// its macro by path, which holds in the RTL and in a flattened netlist
// alike. Its stuck cell is held at the read port: after an access of the
// cell's word the read data is forced with the bit stuck, and the next
// access of another word frees it.
`define NBU_MACRO_WATCH(model, words, width, address_bits) \
module model``_watch ( \
  input clk, \
  input ce_in, \
  input we_in, \
  input [address_bits-1:0] addr_in, \
  input [width-1:0] wd_in \
); \
  int index; \
  logic [width-1:0] stuck; \
  initial index = bist_fault_tb.watch($sformatf("%m"), words); \
  always @(posedge clk) begin \
    if (ce_in === 1'b1) begin \
      bist_fault_tb.march_check(index, we_in, int'(addr_in), wd_in == '0, &wd_in); \
      if (bist_fault_tb.bench.fault_macro == index && int'(addr_in) == bist_fault_tb.stuck_word(index, words)) begin \
        stuck = model.mem[addr_in]; \
        stuck[bist_fault_tb.stuck_bit(index, width)] = bist_fault_tb.stuck_value(index); \
        force model.rd_out = stuck; \
      end else begin \
        release model.rd_out; \
      end \
    end \
  end \
endmodule \
bind model model``_watch u_watch (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in));

`NBU_MACRO_WATCH(fakeram_256x128, 256, 128, 8)
`NBU_MACRO_WATCH(fakeram_256x64, 256, 64, 8)
`NBU_MACRO_WATCH(fakeram7_64x256, 64, 256, 6)

`undef NBU_MACRO_WATCH
