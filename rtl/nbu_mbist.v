// Memory BIST controller

module nbu_mbist (
  input clk,
  input rst,
  input start,
  input [12:0] enable,
  output running,
  output done,
  output [12:0] pass,
  output [12:0] fail,
  output [12:0] bist_active,
  output bist_ce,
  output bist_we,
  output [7:0] bist_addr,
  output bist_data,
  output bist_check,
  output bist_clear,
  input [12:0] macro_fail
);

  // March C- elements, in order
  localparam [2:0] ELEMENT_UP_W0 = 3'd0;
  localparam [2:0] ELEMENT_UP_R0_W1 = 3'd1;
  localparam [2:0] ELEMENT_UP_R1_W0 = 3'd2;
  localparam [2:0] ELEMENT_DOWN_R0_W1 = 3'd3;
  localparam [2:0] ELEMENT_DOWN_R1_W0 = 3'd4;
  localparam [2:0] ELEMENT_UP_R0 = 3'd5;

  reg running_q;
  reg sequencing_q;
  reg done_q;
  reg [2:0] element_q;
  reg [7:0] address_q;
  reg second_q;
  reg [1:0] drain_q;
  reg [12:0] active_q;
  reg [12:0] pass_q;
  reg [12:0] fail_q;
  reg ce_q;
  reg we_q;
  reg [7:0] access_address_q;
  reg data_q;
  reg check_q;
  reg clear_q;

  wire two_ops;
  wire op_write;
  wire write_value;
  wire read_value;
  wire op_value;
  wire descending;
  wire next_descending;
  wire [7:0] last_address;
  wire element_end;
  wire run_end;

  // Decode the current operation
  assign two_ops = (element_q != ELEMENT_UP_W0) & (element_q != ELEMENT_UP_R0);
  assign op_write = (element_q == ELEMENT_UP_W0) | second_q;
  assign write_value = (element_q == ELEMENT_UP_R0_W1) | (element_q == ELEMENT_DOWN_R0_W1);
  assign read_value = (element_q == ELEMENT_UP_R1_W0) | (element_q == ELEMENT_DOWN_R1_W0);
  assign op_value = second_q ? write_value : read_value;
  assign descending = (element_q == ELEMENT_DOWN_R0_W1) | (element_q == ELEMENT_DOWN_R1_W0);
  assign next_descending = (element_q == ELEMENT_UP_R1_W0) | (element_q == ELEMENT_DOWN_R0_W1);
  assign last_address = descending ? 8'd0 : 8'd255;
  assign element_end = (~two_ops | second_q) & (address_q == last_address);
  assign run_end = element_end & (element_q == ELEMENT_UP_R0);

  // Step through the march
  always @(posedge clk) begin
    if (rst) begin
      running_q <= 1'b0;
      sequencing_q <= 1'b0;
      element_q <= ELEMENT_UP_W0;
      address_q <= 8'd0;
      second_q <= 1'b0;
      drain_q <= 2'd0;
    end else if (start & ~running_q) begin
      running_q <= 1'b1;
      sequencing_q <= 1'b1;
      element_q <= ELEMENT_UP_W0;
      address_q <= 8'd0;
      second_q <= 1'b0;
      drain_q <= 2'd0;
    end else if (sequencing_q) begin
      if (two_ops & ~second_q) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        if (run_end) begin
          sequencing_q <= 1'b0;
        end else if (element_end) begin
          element_q <= element_q + 3'd1;
          address_q <= next_descending ? 8'd255 : 8'd0;
        end else if (descending) begin
          address_q <= address_q - 8'd1;
        end else begin
          address_q <= address_q + 8'd1;
        end
      end
    end else if (running_q) begin
      if (drain_q == 2'd2) begin
        running_q <= 1'b0;
      end else begin
        drain_q <= drain_q + 2'd1;
      end
    end
  end

  // Drive the shared macro controls
  always @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
      access_address_q <= 8'd0;
      data_q <= 1'b0;
      check_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      ce_q <= sequencing_q;
      we_q <= sequencing_q & op_write;
      check_q <= sequencing_q & ~op_write;
      clear_q <= start & ~running_q;
      if (sequencing_q) begin
        access_address_q <= address_q;
        data_q <= op_value;
      end
    end
  end

  // Latch the macros under test and drop any whose enable falls during the run
  always @(posedge clk) begin
    if (rst) begin
      active_q <= 13'd0;
    end else if (start & ~running_q) begin
      active_q <= enable;
    end else if (running_q & ~sequencing_q & (drain_q == 2'd2)) begin
      active_q <= 13'd0;
    end else begin
      active_q <= active_q & enable;
    end
  end

  // Record the results two cycles after the last read, when the wrappers have compared it
  always @(posedge clk) begin
    if (rst) begin
      done_q <= 1'b0;
      pass_q <= 13'd0;
      fail_q <= 13'd0;
    end else if (start & ~running_q) begin
      done_q <= 1'b0;
      pass_q <= 13'd0;
      fail_q <= 13'd0;
    end else if (running_q & ~sequencing_q & (drain_q == 2'd2)) begin
      done_q <= 1'b1;
      pass_q <= active_q & enable & ~macro_fail;
      fail_q <= active_q & enable & macro_fail;
    end
  end

  assign running = running_q;
  assign done = done_q;
  assign pass = pass_q;
  assign fail = fail_q;
  assign bist_active = active_q;
  assign bist_ce = ce_q;
  assign bist_we = we_q;
  assign bist_addr = access_address_q;
  assign bist_data = data_q;
  assign bist_check = check_q;
  assign bist_clear = clear_q;

endmodule
