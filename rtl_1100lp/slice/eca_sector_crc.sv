// CRC-32C check of the new sectors over full and half beats of the packet.
module eca_sector_crc (
  input  logic         clk,

  // BEAT AT THE ALIGNER
  input  logic [127:0] beat,
  input  logic         start_full,       // the full beat starts a sector on a beat boundary
  input  logic         select_high,      // the half beat is bytes 8 to 15 and starts a sector
  input  logic         select_low,       // the half beat is bytes 0 to 7 and ends a sector
  input  logic         update_full,      // all 16 bytes belong to the sector
  input  logic         update_half,      // half of the beat belongs to the sector
  input  logic         take_trailer,     // bytes 8 to 11 hold the CRC of the sector that the half beat ends

  // VERDICTS
  output logic         low_match,        // bytes 0 to 3 of the beat match the running CRC
  output logic         trailer_match     // the CRC taken with the last half beat matches
);

  localparam logic [31:0] PRESET         = 32'hFFFFFFFF;
  localparam logic [31:0] POLY_REFLECTED = 32'h82F63B78;

  // State that the zero-data step over the given bits takes to the given state.
  function automatic logic [31:0] wind_back(input logic [31:0] crc, input int bits);
    logic feedback;
    for (int i = 0; i < bits; i++) begin
      feedback = crc[31];
      if (feedback) begin
        crc = crc ^ POLY_REFLECTED;
      end
      crc = {crc[30:0], feedback};
    end
    return crc;
  endfunction

  localparam logic [31:0] PRESET_HIGH = wind_back(PRESET, 64);

  logic [31:0]  state;
  logic [31:0]  trailer;

  logic [31:0]  step_input;
  logic [127:0] step_data;
  logic [31:0]  step_state_term;
  logic [31:0]  step_data_term;
  logic [31:0]  trailer_term;

  // STEP
  // The full-beat matrix also takes each half beat, with the other half at zero. Eight zero
  // bytes ahead of the high half are undone by a wound-back preset; eight zero bytes after the
  // low half are matched by stepping the trailer over the same zero bytes.
  assign step_input = start_full ? PRESET : (select_high ? PRESET_HIGH : state);
  assign step_data  = {beat[127:64] & {64{~select_low}}, beat[63:0] & {64{~select_high}}};

  eca_crc32c_step #(
    .DATA_BITS (128)
  ) u_step (
    .state      (step_input),
    .data       (step_data),
    .state_term (step_state_term),
    .data_term  (step_data_term)
  );

  // TRAILER
  eca_crc32c_step #(
    .DATA_BITS (64)
  ) u_trailer (
    .state      (~beat[95:64]),
    .data       (64'd0),
    .state_term (trailer_term),
    .data_term  ()
  );

  // RUNNING STATE
  always_ff @(posedge clk) begin
    if (update_full || update_half) begin
      state <= step_state_term ^ step_data_term;
    end
    if (take_trailer) begin
      trailer <= trailer_term;
    end
  end

  // COMPARE
  // The trailer holds the complemented CRC, least significant byte first.
  assign low_match     = (~state == beat[31:0]);
  assign trailer_match = (state == trailer);

endmodule
