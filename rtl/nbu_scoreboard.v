// Reconcile scoreboard

module nbu_scoreboard (
  input clk,
  input rst,
  input scan_en,
  input region_off,
  input [7:0] open_valid,
  input [7:0] open_phase,
  input [31:0] open_row,
  input [31:0] open_id,
  input [511:0] open_cand,
  output [7:0] open_room,
  input [7:0] release_valid,
  input [7:0] release_phase,
  input decode_push,
  input decode_bank,
  input [3:0] decode_row,
  input [63:0] decode_vectors,
  output [7:0] verdict_valid,
  output [15:0] verdict_kind,
  output [31:0] verdict_id,
  input [7:0] verdict_take,
  input port_active,
  output busy,
  output region_busy
);

  localparam [1:0] KIND_COMMIT = 2'd1;
  localparam [1:0] KIND_SQUASH = 2'd2;

  wire gated_clk;
  wire [7:0] engine_busy;

  nbu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(rst | (|engine_busy) | port_active),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Four open candidates per engine, oldest in slot 0, answered in that order
  genvar engine;
  generate
    for (engine = 0; engine < 8; engine = engine + 1) begin : engine_queue
      wire clear;
      wire pop;
      wire [2:0] count_after_pop;
      wire [3:0] matched;
      wire [3:0] squashed;
      wire [3:0] hit_now;
      wire [3:0] equal_now;
      wire hit_open;
      wire equal_open;
      reg [2:0] count_q;
      reg [3:0] valid_q;
      reg [3:0] resolved_q;
      reg [3:0] hit_q;
      reg [3:0] equal_q;
      reg [3:0] phase_q;
      reg [1:0] kind_q [0:3];
      reg [3:0] row_q [0:3];
      reg [3:0] id_q [0:3];
      reg [63:0] cand_q [0:3];
      integer slot;

      // Engines 4 to 7 lose their candidates while the region is off
      if (engine >= 4) begin : region_engine
        assign clear = region_off;
      end else begin : main_engine
        assign clear = 1'b0;
      end

      assign pop = verdict_take[engine];
      assign count_after_pop = count_q - {2'd0, pop};

      // Compare every candidate with the late word while it is decoded, so that in its broadcast cycle
      // the verdict is ready from registers and can go to the port in that cycle
      genvar index;
      for (index = 0; index < 4; index = index + 1) begin : compare
        assign hit_now[index] = decode_push & (decode_bank == phase_q[index]) & (decode_row == row_q[index]);
        assign equal_now[index] = cand_q[index] == decode_vectors;
        assign matched[index] = valid_q[index] & ~resolved_q[index] & hit_q[index];
        assign squashed[index] = valid_q[index] & ~resolved_q[index] & release_valid[engine]
                               & (release_phase[engine] == phase_q[index]);
      end

      assign hit_open = decode_push & (decode_bank == open_phase[engine]) & (decode_row == open_row[4 * engine +: 4]);
      assign equal_open = open_cand[64 * engine +: 64] == decode_vectors;

      always @(posedge gated_clk) begin
        if (rst | clear) begin
          count_q <= 3'd0;
        end else begin
          count_q <= count_after_pop + {2'd0, open_valid[engine]};
        end
      end

      always @(posedge gated_clk) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
          if (rst | clear) begin
            valid_q[slot] <= 1'b0;
            resolved_q[slot] <= 1'b0;
          end else if (open_valid[engine] & (count_after_pop == slot[2:0])) begin
            valid_q[slot] <= 1'b1;
            resolved_q[slot] <= 1'b0;
            hit_q[slot] <= hit_open;
            equal_q[slot] <= equal_open;
            phase_q[slot] <= open_phase[engine];
            row_q[slot] <= open_row[4 * engine +: 4];
            id_q[slot] <= open_id[4 * engine +: 4];
            cand_q[slot] <= open_cand[64 * engine +: 64];
          end else if (pop & (slot < 3)) begin
            valid_q[slot] <= valid_q[slot + 1];
            resolved_q[slot] <= resolved_q[slot + 1] | matched[slot + 1] | squashed[slot + 1];
            kind_q[slot] <= update_kind(kind_q[slot + 1], matched[slot + 1], squashed[slot + 1], equal_q[slot + 1]);
            hit_q[slot] <= hit_now[slot + 1];
            equal_q[slot] <= equal_now[slot + 1];
            phase_q[slot] <= phase_q[slot + 1];
            row_q[slot] <= row_q[slot + 1];
            id_q[slot] <= id_q[slot + 1];
            cand_q[slot] <= cand_q[slot + 1];
          end else if (pop) begin
            valid_q[slot] <= 1'b0;
            resolved_q[slot] <= 1'b0;
          end else begin
            resolved_q[slot] <= resolved_q[slot] | matched[slot] | squashed[slot];
            kind_q[slot] <= update_kind(kind_q[slot], matched[slot], squashed[slot], equal_q[slot]);
            hit_q[slot] <= hit_now[slot];
            equal_q[slot] <= equal_now[slot];
          end
        end
      end

      // The oldest candidate is answered once resolved, or at once in its broadcast cycle
      assign verdict_valid[engine] = valid_q[0] & (resolved_q[0] | matched[0]);
      assign verdict_kind[2 * engine +: 2] = resolved_q[0] ? kind_q[0] : (equal_q[0] ? KIND_COMMIT : KIND_SQUASH);
      assign verdict_id[4 * engine +: 4] = id_q[0];
      assign open_room[engine] = count_q != 3'd4;
      assign engine_busy[engine] = count_q != 3'd0;
    end
  endgenerate

  // Verdict of a candidate resolved this cycle, the broadcast decides over a release in the same cycle
  function [1:0] update_kind;
    input [1:0] kind;
    input matched;
    input squashed;
    input equal;
    begin
      if (matched) begin
        update_kind = equal ? KIND_COMMIT : KIND_SQUASH;
      end else if (squashed) begin
        update_kind = KIND_SQUASH;
      end else begin
        update_kind = kind;
      end
    end
  endfunction

  assign busy = |engine_busy;
  assign region_busy = |engine_busy[7:4];

endmodule
