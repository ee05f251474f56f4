// Bit matrix of the multiplication by one GF(2^8) coefficient, field polynomial 0x11D.
module eca_gf_matrix (
  input  logic [7:0]  coefficient,
  output logic [63:0] matrix          // row j at bits 8j+7:8j, column i is the coefficient times x^i
);

  logic [7:0][7:0] column;

  // POWERS OF X
  assign column[0] = coefficient;

  for (genvar i = 1; i < 8; i++) begin : g_power
    assign column[i] = {column[i-1][6:0], 1'b0} ^ (column[i-1][7] ? 8'h1D : 8'h00);
  end

  // TRANSPOSE TO ROWS
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 8; i++) begin
        matrix[8*j+i] = column[i][j];
      end
    end
  end

endmodule
