// Delta array: registers the SRAM outputs, merges by mask, XORs old with new and multiplies by the coefficients.
module eca_delta_array #(
  parameter int NUM_PARITY = eca_pkg::NUM_PARITY
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     enable,           // registered stall: every stage moves

  // BEAT AT THE SRAM OUTPUTS
  input  logic                     read_valid,
  input  logic                     read_crc,
  input  logic                     read_chunk_first,
  input  logic                     read_slot,
  input  logic                     read_masked,
  input  logic                     read_abandoned,
  input  logic                     read_sector_first,
  input  logic [1:0]               read_verdict_index,
  input  logic                     read_new_bank,
  input  logic [2:0]               read_sector,
  input  logic                     read_delta_last,
  input  logic [1:0][127:0]        old_bank_data,
  input  logic [1:0][127:0]        new_bank_data,

  // SECTOR VERDICTS AND COEFFICIENTS
  input  logic [3:0]               verdict_fail,
  input  logic [1:0][NUM_PARITY-1:0][7:0] slot_coefficient,

  // MERGED BEAT
  output logic                     merge_valid,
  output logic                     merge_crc,
  output logic [127:0]             merge_chunk,
  output logic                     flags_valid,
  output logic [7:0]               flags,

  // DELTA BEAT
  output logic                     delta_valid,
  output logic                     delta_crc,
  output logic                     delta_present,    // the beat carries deltas
  output logic                     delta_last,
  output logic [2:0]               delta_sector,
  output logic [NUM_PARITY*128-1:0] delta_lanes
);

  // SRAM OUTPUT STAGE
  logic         sram_valid;
  logic         sram_crc;
  logic         sram_chunk_first;
  logic         sram_slot;
  logic         sram_masked;
  logic         sram_abandoned;
  logic         sram_sector_first;
  logic [1:0]   sram_verdict_index;
  logic [2:0]   sram_sector;
  logic         sram_delta_last;
  logic [127:0] sram_old;
  logic [127:0] sram_new;

  // MERGE STAGE
  logic         sector_fail;
  logic         fail_now;
  logic         use_new;
  logic [7:0]   chunk_flags;
  logic [7:0]   flags_next;
  logic         merge_present;
  logic         merge_delta_last;
  logic [2:0]   merge_sector;
  logic [127:0] merge_delta;

  // MULTIPLY STAGE
  logic [NUM_PARITY-1:0][63:0] matrix_next;
  logic [NUM_PARITY-1:0][63:0] matrix;

  // CLOCK GATES
  logic old_clock;
  logic new_clock;
  logic merge_clock;
  logic matrix_clock;
  logic lanes_clock;
  logic sram_data_beat;
  logic matrix_load;

  assign sram_data_beat = read_valid & ~read_crc;
  assign matrix_load    = enable & sram_valid & sram_chunk_first;

  eca_clock_gate u_old_gate (
    .clk         (clk),
    .enable      ((enable & sram_data_beat) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (old_clock)
  );

  eca_clock_gate u_new_gate (
    .clk         (clk),
    .enable      ((enable & sram_data_beat & read_masked & ~read_abandoned) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (new_clock)
  );

  eca_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      ((enable & sram_valid & ~sram_crc) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (merge_clock)
  );

  eca_clock_gate u_matrix_gate (
    .clk         (clk),
    .enable      (matrix_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (matrix_clock)
  );

  eca_clock_gate u_lanes_gate (
    .clk         (clk),
    .enable      ((enable & merge_valid & merge_present) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lanes_clock)
  );

  // SRAM OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_valid <= 1'b0;
    end else if (enable) begin
      sram_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      sram_crc           <= read_crc;
      sram_chunk_first   <= read_chunk_first;
      sram_slot          <= read_slot;
      sram_masked        <= read_masked;
      sram_abandoned     <= read_abandoned;
      sram_sector_first  <= read_sector_first;
      sram_verdict_index <= read_verdict_index;
      sram_sector        <= read_sector;
      sram_delta_last    <= read_delta_last;
    end
  end

  always_ff @(posedge old_clock) begin
    sram_old <= read_slot ? old_bank_data[1] : old_bank_data[0];
  end

  always_ff @(posedge new_clock) begin
    sram_new <= read_new_bank ? new_bank_data[1] : new_bank_data[0];
  end

  // MERGE BY MASK
  // A failed or incomplete sector keeps its old data and gives zero deltas.
  assign fail_now = sram_abandoned | (sram_sector_first ? verdict_fail[sram_verdict_index] : sector_fail);
  assign use_new  = sram_masked & ~fail_now;

  always_ff @(posedge clk) begin
    if (enable && sram_valid && sram_sector_first) begin
      sector_fail <= fail_now;
    end
  end

  always_ff @(posedge merge_clock) begin
    merge_chunk <= use_new ? sram_new : sram_old;
    merge_delta <= use_new ? (sram_old ^ sram_new) : 128'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else if (enable) begin
      merge_valid <= sram_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      merge_crc        <= sram_crc;
      merge_present    <= sram_masked & ~sram_crc;
      merge_delta_last <= sram_delta_last;
      merge_sector     <= sram_sector;
    end
  end

  // SECTOR FLAGS
  always_comb begin
    flags_next = sram_chunk_first ? 8'h00 : chunk_flags;
    if (sram_sector_first && sram_masked) begin
      flags_next[sram_sector] = fail_now;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && sram_valid && !sram_crc) begin
      chunk_flags <= flags_next;
    end
  end

  assign flags_valid = enable & sram_valid & sram_crc;
  assign flags       = chunk_flags;

  // COEFFICIENT MATRICES
  // They are formed as the first beat of a chunk enters the merge stage, so the previous chunk's
  // last beats are still multiplied by their own coefficients.
  for (genvar j = 0; j < NUM_PARITY; j++) begin : g_matrix
    eca_gf_matrix u_matrix (
      .coefficient (slot_coefficient[sram_slot][j]),
      .matrix      (matrix_next[j])
    );
  end

  always_ff @(posedge matrix_clock) begin
    matrix <= matrix_next;
  end

  // GF MULTIPLY
  always_ff @(posedge lanes_clock) begin
    for (int j = 0; j < NUM_PARITY; j++) begin
      for (int i = 0; i < 16; i++) begin
        for (int b = 0; b < 8; b++) begin
          delta_lanes[128*j + 8*i + b] <= ^(matrix[j][8*b +: 8] & merge_delta[8*i +: 8]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
    end else if (enable) begin
      delta_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      delta_crc     <= merge_crc;
      delta_present <= merge_present;
      delta_last    <= merge_delta_last;
      delta_sector  <= merge_sector;
    end
  end

endmodule
