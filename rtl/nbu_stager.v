// Context stager

module nbu_stager (
  input clk,
  input rst,
  input scan_en,
  input start,
  input start_phase,
  input [2:0] start_number,
  input [5:0] start_x,
  input [5:0] start_y,
  input [9:0] start_width,
  input start_edge_top,
  input start_edge_left,
  input [3:0] start_rows,
  input group1_enable,
  input head_valid,
  input head_bank,
  output line_read_valid,
  output [9:0] line_read_group,
  input line_read_grant,
  input [191:0] line_read_word,
  input saved_valid,
  input [2:0] saved_tag,
  input [191:0] saved_word,
  output left_read_valid,
  output [1:0] left_read_slot,
  output [3:0] left_read_row,
  input left_read_grant,
  input left_entry_valid,
  input [2:0] left_tag,
  input [191:0] left_word,
  output lock_valid,
  output [1:0] lock_slot,
  output write_valid,
  output write_group1,
  output write_phase,
  output [5:0] write_entry,
  output [191:0] write_word,
  output write_available,
  output write_pending,
  output busy,
  output done
);

  localparam [2:0] SOURCE_LEFT = 3'd0;
  localparam [2:0] SOURCE_LINE = 3'd1;
  localparam [2:0] SOURCE_SAVED = 3'd2;
  localparam [2:0] SOURCE_FILL = 3'd3;
  localparam [2:0] SOURCE_HEADER = 3'd4;
  localparam [2:0] SOURCE_ZERO = 3'd5;

  localparam [191:0] FILL_WORD = {112'd0, {8{10'd512}}};

  wire gated_clk;
  wire [5:0] step;
  wire stepping;
  wire left_step;
  wire above_step;
  wire corner_step;
  wire [3:0] left_row;
  wire left_substituted;
  wire [9:0] above_group;
  wire above_substituted;
  wire corner_substituted;
  wire [2:0] left_number;
  wire corner_saved;
  reg [2:0] source;
  wire read_line;
  wire read_left;
  wire stall;
  wire issue;
  wire [5:0] entry;
  wire left_copy;
  reg [191:0] word;
  reg busy_q;
  reg phase_q;
  reg [2:0] number_q;
  reg [5:0] x_q;
  reg [5:0] y_q;
  reg [9:0] width_q;
  reg edge_top_q;
  reg edge_left_q;
  reg [3:0] rows_q;
  reg [6:0] count_q;
  reg stage_valid_q;
  reg [5:0] stage_step_q;
  reg [2:0] stage_source_q;

  // Clock the stager only during a build
  nbu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(rst | start | busy_q),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Latch the command at the start of the build
  always @(posedge gated_clk) begin
    if (start) begin
      phase_q <= start_phase;
      number_q <= start_number;
      x_q <= start_x;
      y_q <= start_y;
      width_q <= start_width;
      edge_top_q <= start_edge_top;
      edge_left_q <= start_edge_left;
      rows_q <= start_rows;
    end
  end

  // Steps 0-15 build entries 32-47, steps 16-47 entries 0-31, steps 48-63 entries 48-63
  assign step = count_q[5:0];
  assign stepping = busy_q & ~count_q[6];
  assign left_step = step[5:4] == 2'd0;
  assign above_step = (step[5:4] == 2'd1) | (step[5:4] == 2'd2);
  assign corner_step = step == 6'd48;

  // Left column from the slot of the CTU before, above row and above-right from the line store
  assign left_row = step[3:0];
  assign left_substituted = edge_left_q | ((rows_q != 4'd0) & (left_row >= rows_q));
  assign above_group = {x_q, 4'd0} + {4'd0, step - 6'd16};
  assign above_substituted = edge_top_q | (above_group >= width_q);
  assign corner_substituted = edge_top_q | edge_left_q;
  assign left_number = number_q - 3'd1;
  assign corner_saved = saved_valid & (saved_tag == left_number);

  always @(*) begin
    if (left_step) begin
      source = left_substituted ? SOURCE_FILL : SOURCE_LEFT;
    end else if (above_step) begin
      source = above_substituted ? SOURCE_FILL : SOURCE_LINE;
    end else if (corner_step) begin
      source = corner_substituted ? SOURCE_FILL : (corner_saved ? SOURCE_SAVED : SOURCE_LINE);
    end else if (step == 6'd49) begin
      source = SOURCE_HEADER;
    end else begin
      source = SOURCE_ZERO;
    end
  end

  // Replay the entry in the write stage when a late word takes the bank port
  assign stall = stage_valid_q & head_valid & (head_bank == phase_q);

  assign read_line = stepping & ~stall & (source == SOURCE_LINE);
  assign read_left = stepping & ~stall & (source == SOURCE_LEFT);
  assign issue = stepping & ~stall & (read_line ? line_read_grant : (read_left ? left_read_grant : 1'b1));

  assign line_read_valid = read_line;
  assign line_read_group = corner_step ? ({x_q, 4'd0} - 10'd1) : above_group;
  assign left_read_valid = read_left;
  assign left_read_slot = left_number[1:0];
  assign left_read_row = left_row;

  always @(posedge gated_clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      count_q <= 7'd0;
      stage_valid_q <= 1'b0;
    end else if (start) begin
      busy_q <= 1'b1;
      count_q <= 7'd0;
      stage_valid_q <= 1'b0;
    end else begin
      if (stall) begin
        count_q <= {1'b0, stage_step_q};
      end else if (issue) begin
        count_q <= count_q + 7'd1;
      end
      if (done) begin
        busy_q <= 1'b0;
      end
      stage_valid_q <= issue;
    end
  end

  always @(posedge gated_clk) begin
    if (issue) begin
      stage_step_q <= step;
      stage_source_q <= source;
    end
  end

  // Write the entry into the bank of both groups
  assign entry = (stage_step_q[5:4] == 2'd0) ? {2'b10, stage_step_q[3:0]}
               : ((stage_step_q[5:4] == 2'd3) ? stage_step_q : (stage_step_q - 6'd16));
  assign left_copy = left_entry_valid & (left_tag == left_number);

  always @(*) begin
    case (stage_source_q)
      SOURCE_LEFT: word = left_word;
      SOURCE_LINE: word = line_read_word;
      SOURCE_SAVED: word = saved_word;
      SOURCE_FILL: word = FILL_WORD;
      SOURCE_HEADER: word = {160'd0, rows_q, 6'd0, width_q, y_q, x_q};
      default: word = 192'd0;
    endcase
  end

  assign write_valid = stage_valid_q & ~stall;
  assign write_group1 = write_valid & group1_enable;
  assign write_phase = phase_q;
  assign write_entry = entry;
  assign write_word = word;
  assign write_available = (stage_source_q == SOURCE_LEFT) | (stage_source_q == SOURCE_LINE) | (stage_source_q == SOURCE_SAVED);
  assign write_pending = (stage_source_q == SOURCE_LEFT) & ~left_copy;

  // Keep right-column beats of the slot out from the first read to the last pending mark
  assign lock_valid = busy_q & ~edge_left_q & ((stepping & left_step) | (stage_valid_q & (stage_step_q[5:4] == 2'd0)));
  assign lock_slot = left_number[1:0];

  assign busy = busy_q;
  assign done = write_valid & (stage_step_q == 6'd63);

endmodule
