// Clock multiplexer built on one kit cell so that the clock tree sees a fixed instance.
module jbd_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  sg13g2_mux2_2 u_mux (
    .X (clk_out),
    .A0(clk0),
    .A1(clk1),
    .S (select)
  );

endmodule
