// CRC-32C (Castagnoli, reflected) over one block of data bits, as two XOR matrices.
module eca_crc32c_step #(
  parameter int DATA_BITS = 128
) (
  input  logic [31:0]          state,
  input  logic [DATA_BITS-1:0] data,
  output logic [31:0]          state_term,   // next state from the state alone
  output logic [31:0]          data_term     // next state from the data alone
);

  localparam logic [31:0] POLY_REFLECTED = 32'h82F63B78;

  // SERIAL REFERENCE
  // Byte i of the data is bits 8i+7:8i, and each byte enters least significant bit first.
  function automatic logic [31:0] serial_update(input logic [31:0] start, input logic [DATA_BITS-1:0] bits);
    logic [31:0] crc;
    logic        feedback;
    crc = start;
    for (int i = 0; i < DATA_BITS; i++) begin
      feedback = crc[0] ^ bits[i];
      crc = crc >> 1;
      if (feedback) begin
        crc = crc ^ POLY_REFLECTED;
      end
    end
    return crc;
  endfunction

  // MATRIX ROWS
  function automatic logic [31:0][31:0] build_state_rows();
    logic [31:0][31:0] rows;
    logic [31:0]       column;
    rows = '0;
    for (int i = 0; i < 32; i++) begin
      column = serial_update(32'(1) << i, '0);
      for (int j = 0; j < 32; j++) begin
        rows[j][i] = column[j];
      end
    end
    return rows;
  endfunction

  function automatic logic [31:0][DATA_BITS-1:0] build_data_rows();
    logic [31:0][DATA_BITS-1:0] rows;
    logic [DATA_BITS-1:0]       unit;
    logic [31:0]                column;
    rows = '0;
    for (int i = 0; i < DATA_BITS; i++) begin
      unit = '0;
      unit[i] = 1'b1;
      column = serial_update('0, unit);
      for (int j = 0; j < 32; j++) begin
        rows[j][i] = column[j];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][31:0]          STATE_ROWS = build_state_rows();
  localparam logic [31:0][DATA_BITS-1:0] DATA_ROWS  = build_data_rows();

  // XOR TREES
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      state_term[j] = ^(state & STATE_ROWS[j]);
      data_term[j]  = ^(data & DATA_ROWS[j]);
    end
  end

endmodule
