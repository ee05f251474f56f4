// Merge unit: carries the rewritten chunk to the output and appends its CRC-32C beat.
module eca_merge_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,           // registered stall: every stage moves

  // MERGED BEAT
  input  logic         merge_valid,
  input  logic         merge_crc,
  input  logic [127:0] merge_chunk,

  // BEAT BESIDE THE DELTA LANES
  input  logic         delta_valid,
  input  logic         delta_crc,
  output logic [127:0] chunk_data
);

  localparam logic [31:0] PRESET = 32'hFFFFFFFF;

  logic         chunk_clock;
  logic [127:0] chunk_beat;
  logic [31:0]  data_term;
  logic [31:0]  data_term_next;
  logic [31:0]  state_term;
  logic [31:0]  crc_state;

  // CHUNK BEAT REGISTER
  eca_clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      ((enable & merge_valid & ~merge_crc) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (chunk_clock)
  );

  // The data half of the CRC step is taken one stage early, which leaves only the
  // 32-bit state matrix in the loop.
  eca_crc32c_step #(
    .DATA_BITS (128)
  ) u_step (
    .state      (crc_state),
    .data       (merge_chunk),
    .state_term (state_term),
    .data_term  (data_term_next)
  );

  always_ff @(posedge chunk_clock) begin
    chunk_beat <= merge_chunk;
    data_term  <= data_term_next;
  end

  // CHUNK CRC
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_state <= PRESET;
    end else if (enable && delta_valid) begin
      if (delta_crc) begin
        crc_state <= PRESET;
      end else begin
        crc_state <= state_term ^ data_term;
      end
    end
  end

  // OUTPUT BEAT
  assign chunk_data = delta_crc ? {96'd0, ~crc_state} : chunk_beat;

endmodule
