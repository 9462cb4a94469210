// CTU command and bank control

module nbu_ctu_ctrl (
  input clk,
  input rst,
  input bist_running,
  input region_off,
  input ctu_valid,
  output ctu_ready,
  input [31:0] ctu_cmd,
  input stager_busy,
  input stager_done,
  input ctu_written,
  input [7:0] release_valid,
  input [7:0] release_phase,
  output build_start,
  output build_active,
  output build_phase,
  output [2:0] build_number,
  output [5:0] build_x,
  output [5:0] build_y,
  output [9:0] build_width,
  output build_edge_top,
  output build_edge_left,
  output [3:0] build_rows,
  output build_group1,
  output [1:0] bank_holds,
  output [2:0] bank0_owner,
  output [2:0] bank1_owner,
  output [2:0] written_number,
  output [15:0] serve_ok,
  output [1:0] loaded,
  output build_waiting,
  output building_group1,
  output ctu_built,
  output [3:0] releases_ignored,
  output idle
);

  wire accept;
  wire [7:0] accepted_next;
  wire [7:0] written_next;
  wire [7:0] waiting_after_write;
  wire [5:0] command_x;
  wire [5:0] command_y;
  wire [9:0] command_width;
  wire command_phase;
  wire command_edge_top;
  wire [5:0] row_ctus;
  wire last_column;
  wire [7:0] needed_count;
  wire [7:0] written_gap;
  wire dependency_ok;
  wire [1:0] bank_free;
  wire start;
  wire [1:0] start_bank;
  wire [1:0] done_bank;
  wire [1:0] all_released;
  wire [7:0] region_mask;
  wire [7:0] release_taken;
  wire [7:0] release_ignored;
  reg ready_q;
  reg command_valid_q;
  reg [24:0] command_q;
  reg [3:0] command_rows_q;
  reg [7:0] accepted_count_q;
  reg [7:0] started_count_q;
  reg [7:0] written_count_q;
  reg build_phase_q;
  reg [1:0] loaded_q;
  reg [1:0] building_q;
  reg [7:0] mask0_q;
  reg [7:0] mask1_q;
  reg [7:0] released0_q;
  reg [7:0] released1_q;
  reg [2:0] owner0_q;
  reg [2:0] owner1_q;
  reg [3:0] ignored_count_q;

  // Accept a command into the empty command register
  assign accept = ctu_valid & ready_q;

  // Keep at most four accepted CTUs waiting for their writeback, which bounds the writeback lag and
  // keeps the 3-bit CTU numbers of the left store and the late-word owners unique
  assign accepted_next = accepted_count_q + {7'd0, accept};
  assign written_next = written_count_q + {7'd0, ctu_written};
  // Leave the accepted command out of the count, since ready falls after an
  // accept anyway; this keeps the ctu_valid pin off the subtractor
  assign waiting_after_write = accepted_count_q - written_next;

  always @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      command_valid_q <= 1'b0;
      accepted_count_q <= 8'd0;
    end else begin
      ready_q <= ~bist_running & ~(command_valid_q & ~start) & ~accept & (waiting_after_write < 8'd4);
      command_valid_q <= (command_valid_q & ~start) | accept;
      accepted_count_q <= accepted_next;
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      command_q <= ctu_cmd[24:0];
      command_rows_q <= ctu_cmd[31:28];
    end
  end

  assign ctu_ready = ready_q;

  // Decode the held command
  assign command_x = command_q[5:0];
  assign command_y = command_q[11:6];
  assign command_width = command_q[21:12];
  assign command_phase = command_q[22];
  assign command_edge_top = command_q[23];

  // Wait for CTU (min(x+1, W-1), y-1), which is command k-W+1, or k-W in the last column
  assign row_ctus = command_width[9:4] + {5'd0, command_width[3:0] != 4'd0};
  assign last_column = command_x == (row_ctus - 6'd1);
  assign needed_count = started_count_q - {2'd0, row_ctus} + (last_column ? 8'd1 : 8'd2);
  assign written_gap = needed_count - written_count_q;
  assign dependency_ok = command_edge_top | written_gap[7] | (written_gap == 8'd0);

  // Start a build once its bank is free and the stager is idle
  assign bank_free = ~loaded_q & ~building_q;
  assign start = command_valid_q & ~stager_busy & bank_free[command_phase] & dependency_ok & ~bist_running;
  assign start_bank = {start & command_phase, start & ~command_phase};
  assign done_bank = {stager_done & build_phase_q, stager_done & ~build_phase_q};

  always @(posedge clk) begin
    if (rst) begin
      started_count_q <= 8'd0;
      written_count_q <= 8'd0;
      build_phase_q <= 1'b0;
    end else begin
      if (start) begin
        started_count_q <= started_count_q + 8'd1;
        build_phase_q <= command_phase;
      end
      written_count_q <= written_next;
    end
  end

  // Serve engine e from bank p while it is loaded, e is in the mask and e has not released it
  genvar engine;
  generate
    for (engine = 0; engine < 8; engine = engine + 1) begin : engine_state
      assign serve_ok[2 * engine] = loaded_q[0] & mask0_q[engine] & ~released0_q[engine];
      assign serve_ok[2 * engine + 1] = loaded_q[1] & mask1_q[engine] & ~released1_q[engine];
      assign release_taken[engine] = release_valid[engine] & serve_ok[2 * engine + release_phase[engine]];
      assign release_ignored[engine] = release_valid[engine] & ~serve_ok[2 * engine + release_phase[engine]];
    end
  endgenerate

  // Count ignored releases
  always @(posedge clk) begin
    if (rst) begin
      ignored_count_q <= 4'd0;
    end else begin
      ignored_count_q <= {3'd0, release_ignored[0]} + {3'd0, release_ignored[1]}
                       + {3'd0, release_ignored[2]} + {3'd0, release_ignored[3]}
                       + {3'd0, release_ignored[4]} + {3'd0, release_ignored[5]}
                       + {3'd0, release_ignored[6]} + {3'd0, release_ignored[7]};
    end
  end

  // Free a bank once every engine of its mask has released it
  assign all_released[0] = &(released0_q | ~mask0_q);
  assign all_released[1] = &(released1_q | ~mask1_q);

  always @(posedge clk) begin
    if (rst) begin
      loaded_q <= 2'b00;
      building_q <= 2'b00;
    end else begin
      loaded_q <= (loaded_q & ~all_released) | done_bank;
      building_q <= (building_q & ~done_bank) | start_bank;
    end
  end

  // Latch the participation mask, engines 4 to 7 only with the region up
  assign region_mask = {{4{~region_off}}, 4'hf};

  always @(posedge clk) begin
    if (rst) begin
      mask0_q <= 8'd0;
      released0_q <= 8'd0;
    end else if (start_bank[0]) begin
      mask0_q <= region_mask;
      released0_q <= 8'd0;
    end else begin
      mask0_q <= mask0_q & region_mask;
      released0_q <= released0_q | (release_taken & ~release_phase);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      mask1_q <= 8'd0;
      released1_q <= 8'd0;
    end else if (start_bank[1]) begin
      mask1_q <= region_mask;
      released1_q <= 8'd0;
    end else begin
      mask1_q <= mask1_q & region_mask;
      released1_q <= released1_q | (release_taken & release_phase);
    end
  end

  // Record the number of the CTU held by each bank, k mod 8
  always @(posedge clk) begin
    if (start_bank[0]) begin
      owner0_q <= started_count_q[2:0];
    end
  end

  always @(posedge clk) begin
    if (start_bank[1]) begin
      owner1_q <= started_count_q[2:0];
    end
  end

  // Hand the command to the stager
  assign build_start = start;
  assign build_active = command_valid_q | stager_busy;
  assign build_phase = command_phase;
  assign build_number = started_count_q[2:0];
  assign build_x = command_x;
  assign build_y = command_y;
  assign build_width = command_width;
  assign build_edge_top = command_edge_top;
  assign build_edge_left = command_q[24];
  assign build_rows = command_rows_q;
  assign build_group1 = build_phase_q ? mask1_q[4] : mask0_q[4];

  assign bank_holds = loaded_q | building_q;
  assign bank0_owner = owner0_q;
  assign bank1_owner = owner1_q;
  assign written_number = written_count_q[2:0];
  assign loaded = loaded_q;
  assign build_waiting = command_valid_q & ~dependency_ok;
  assign building_group1 = |(building_q & {mask1_q[4], mask0_q[4]});
  assign ctu_built = stager_done;
  assign releases_ignored = ignored_count_q;
  assign idle = ~command_valid_q & ~(|loaded_q) & ~(|building_q) & (started_count_q == written_count_q);

endmodule
