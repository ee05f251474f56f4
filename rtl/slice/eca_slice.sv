// One aligner slice: merges new sectors into an old chunk and emits the chunk and its parity deltas.
module eca_slice
  import eca_pkg::*;
#(
  parameter int NUM_PARITY = eca_pkg::NUM_PARITY
) (
  input  logic                      clk,
  input  logic                      rst_n,        // raw core reset, synchronized here

  // TEST
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [SLICE_CHAINS-1:0]   scan_in,
  output logic [SLICE_CHAINS-1:0]   scan_out,

  // ISSUED DESCRIPTOR
  input  logic                      iss_valid,
  output logic                      iss_ready,
  input  logic [DESC_BITS-1:0]      iss_desc,
  input  logic [ENTRY_BITS-1:0]     iss_entry,

  // CHUNK DONE
  output logic                      done_valid,
  input  logic                      done_ready,
  output logic [ENTRY_BITS-1:0]     done_entry,
  output logic [TAG_BITS-1:0]       done_tag,
  output logic [STATUS_BITS-1:0]    done_status,

  // NEW SECTORS
  input  logic                      sec_valid,
  output logic                      sec_ready,
  input  logic [BEAT_BITS-1:0]      sec_data,
  input  logic                      sec_last,

  // OLD CHUNK
  input  logic                      old_valid,
  output logic                      old_ready,
  input  logic [BEAT_BITS-1:0]      old_data,

  // REWRITTEN CHUNK
  output logic                      chk_valid,
  input  logic                      chk_ready,
  output logic [BEAT_BITS-1:0]      chk_data,
  output logic                      chk_last,

  // PARITY DELTAS
  output logic                      pdl_valid,
  input  logic                      pdl_ready,
  output logic [NUM_PARITY*BEAT_BITS-1:0] pdl_data,
  output logic                      pdl_last,
  output logic [2:0]                pdl_sector
);

endmodule
