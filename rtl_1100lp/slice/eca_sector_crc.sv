// CRC-32C check of the new sectors over full and half beats of the packet.
module eca_sector_crc (
  input  logic         clk,

  // BEAT AT THE ALIGNER
  input  logic [127:0] beat,
  input  logic         start_full,       // the full beat starts a sector on a beat boundary
  input  logic         select_high,      // the half beat is bytes 8 to 15 and starts a sector, else bytes 0 to 7
  input  logic         update_full,      // all 16 bytes belong to the sector
  input  logic         update_half,      // half of the beat belongs to the sector
  input  logic         take_trailer,     // bytes 8 to 11 hold the CRC of the sector that the half beat ends

  // VERDICTS
  output logic         low_match,        // bytes 0 to 3 of the beat match the running CRC
  output logic         trailer_match     // the CRC taken with the last half beat matches
);

  localparam logic [31:0] PRESET = 32'hFFFFFFFF;

  logic [31:0] state;
  logic [31:0] trailer;

  logic [31:0] full_input;
  logic [31:0] full_state_term;
  logic [31:0] full_data_term;

  logic [31:0] half_input;
  logic [63:0] half_data;
  logic [31:0] half_state_term;
  logic [31:0] half_data_term;

  // FULL BEAT
  assign full_input = start_full ? PRESET : state;

  eca_crc32c_step #(
    .DATA_BITS (128)
  ) u_full (
    .state      (full_input),
    .data       (beat),
    .state_term (full_state_term),
    .data_term  (full_data_term)
  );

  // HALF BEAT
  // One half-beat matrix serves both ends of a sector that starts in the middle of a beat.
  // The selects follow the parser phase alone, so that the late beat checks only gate the update.
  assign half_input = select_high ? PRESET : state;
  assign half_data  = select_high ? beat[127:64] : beat[63:0];

  eca_crc32c_step #(
    .DATA_BITS (64)
  ) u_half (
    .state      (half_input),
    .data       (half_data),
    .state_term (half_state_term),
    .data_term  (half_data_term)
  );

  // RUNNING STATE
  always_ff @(posedge clk) begin
    if (update_full) begin
      state <= full_state_term ^ full_data_term;
    end else if (update_half) begin
      state <= half_state_term ^ half_data_term;
    end
    if (take_trailer) begin
      trailer <= beat[95:64];
    end
  end

  // COMPARE
  // The trailer holds the complemented CRC, least significant byte first.
  assign low_match     = (~state == beat[31:0]);
  assign trailer_match = (~state == trailer);

endmodule
