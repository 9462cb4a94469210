// Isolation clamp to zero

module nbu_iso_clamp #(
  parameter WIDTH = 1
) (
  input [WIDTH-1:0] data_in,
  input clamp_n,
  output [WIDTH-1:0] data_out
);

  // Instantiate one AND cell per bit, so that the clamps stay visible as cells
  genvar index;
  generate
    for (index = 0; index < WIDTH; index = index + 1) begin : slice
      AND2x2_ASAP7_75t_R bit_clamp (
        .A(data_in[index]),
        .B(clamp_n),
        .Y(data_out[index])
      );
    end
  endgenerate

endmodule
