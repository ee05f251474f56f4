// Shared sizes, field positions and codes of the erasure-code aligner.
package eca_pkg;

  // SIZES
  localparam int NUM_SLICES   = 4;
  localparam int NUM_PARITY   = 4;     // parity columns per slice, 2 to 4
  localparam int BEAT_BITS    = 128;
  localparam int DESC_BITS    = 112;
  localparam int TAG_BITS     = 16;
  localparam int STATUS_BITS  = 9;
  localparam int ENTRY_BITS   = 5;     // conflict tracker index
  localparam int NUM_ENTRIES  = 32;
  localparam int DEFER_DEPTH  = 256;
  localparam int SECTORS      = 8;     // sectors per chunk
  localparam int SECTOR_BEATS = 32;    // aligned 128-bit beats per sector
  localparam int CHUNK_BEATS  = 256;

  // SCAN CHAINS
  localparam int SLICE_CHAINS     = 24;
  localparam int TOP_CLK_CHAINS   = 16;
  localparam int TOP_HCLK_CHAINS  = 2;
  localparam int TOP_CHAINS       = NUM_SLICES * SLICE_CHAINS + TOP_CLK_CHAINS + TOP_HCLK_CHAINS;

  // DESCRIPTOR FIELDS
  localparam int DESC_TAG_LSB    = 0;
  localparam int DESC_STRIPE_LSB = 16;   // 48 bits
  localparam int DESC_FRAG_LSB   = 64;   // 8 bits
  localparam int DESC_MASK_LSB   = 72;   // 8 bits
  localparam int DESC_COEF_LSB   = 80;   // coefficient j at DESC_COEF_LSB + 8*j
  localparam int KEY_BITS        = 56;   // stripe and fragment, descriptor bits 71:16

  // ISSUED DESCRIPTOR
  // A slice never reads the key, so iss_ carries tag, mask and coefficients.
  localparam int ISS_BITS     = 56;
  localparam int ISS_TAG_LSB  = 0;
  localparam int ISS_MASK_LSB = 16;
  localparam int ISS_COEF_LSB = 24;    // coefficient j at ISS_COEF_LSB + 8*j

  function automatic logic [ISS_BITS-1:0] issue_fields(input logic [DESC_BITS-1:0] desc);
    return {desc[DESC_COEF_LSB +: 32], desc[DESC_MASK_LSB +: 8], desc[DESC_TAG_LSB +: TAG_BITS]};
  endfunction

  // COMPLETION KINDS
  localparam logic CPL_ISSUED = 1'b0;
  localparam logic CPL_DONE   = 1'b1;

  // DONE STATUS: bit i is the CRC flag of sector i, bit 8 the framing flag
  localparam int STATUS_FRAMING = 8;

endpackage
