// Flat netlist with half of its cells in SLVT, for the SLVT share check.
module slvt_heavy (
  input  wire clk,
  input  wire a,
  input  wire b,
  output wire y
);

  wire a_and_b;
  wire q_n;

  AND2x2_ASAP7_75t_SL u_and (
    .A (a),
    .B (b),
    .Y (a_and_b)
  );

  DFFHQNx1_ASAP7_75t_R u_flop (
    .CLK (clk),
    .D   (a_and_b),
    .QN  (q_n)
  );

  INVx2_ASAP7_75t_SL u_inv (
    .A (q_n),
    .Y (y)
  );

  TIEHIx1_ASAP7_75t_L u_tie (
    .H ()
  );

endmodule
