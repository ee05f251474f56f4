// Behaviour of the kit cells that the RTL instantiates.
module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;
  bit   unknown_closes;

  // An unknown enable gives an unknown clock, whose rise still counts as an
  // edge, so flops behind a gate whose enable is unknown early in reset take
  // the reset by chance. With +unknown_enable_closes such a gate stays shut,
  // and only a gate that reset itself opens lets the reset through.
  initial unknown_closes = $test$plusargs("unknown_enable_closes");

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & (unknown_closes ? enable_latch === 1'b1 : enable_latch);

endmodule

module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule

module AO22x1_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
