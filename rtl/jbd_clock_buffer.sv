// Clock buffer on one kit cell, the source point of a generated clock.
module jbd_clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  sg13g2_buf_8 u_buf (
    .X(clk_out),
    .A(clk_in)
  );

endmodule
