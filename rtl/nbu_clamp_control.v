// Clamp control

module nbu_clamp_control #(
  parameter WIDTH = 10
) (
  input [WIDTH-1:0] clamp_closed_q,
  input pwr_sw_iso,
  input rst_n,
  input scan_mode,
  output [WIDTH-1:0] clamp_n
);

  wire [WIDTH-1:0] clamp_open_q;
  wire iso_n;
  wire scan_mode_n;
  wire functional_run;

  assign clamp_open_q = ~clamp_closed_q;

  // Shared terms: the inverted isolation port, and ~scan_mode & rst_n
  INVx2_ASAP7_75t_R iso_inv (
    .A(pwr_sw_iso),
    .Y(iso_n)
  );

  INVx1_ASAP7_75t_R scan_mode_inv (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AND2x2_ASAP7_75t_R run_and (
    .A(scan_mode_n),
    .B(rst_n),
    .Y(functional_run)
  );

  // Drive each group's enable with one complex gate
  // The clamps close on scan_mode ? pwr_sw_iso : (clamp_closed_q |
  // (pwr_sw_iso & ~rst_n)). The cover keeps the consensus term ~q & ~iso
  // (pwr_sw_iso & clamp_closed_q in the closed sense), so while both sources
  // close the clamps every product term is held at 0 by an input other than
  // scan_mode, and a change of scan_mode never opens a clamp for a moment.
  // The cells are instantiated so that synthesis keeps that cover.
  genvar index;
  generate
    for (index = 0; index < WIDTH; index = index + 1) begin : slice
      AO222x2_ASAP7_75t_R clamp_gate (
        .A1(clamp_open_q[index]),
        .A2(iso_n),
        .B1(clamp_open_q[index]),
        .B2(functional_run),
        .C1(scan_mode),
        .C2(iso_n),
        .Y(clamp_n[index])
      );
    end
  endgenerate

endmodule
