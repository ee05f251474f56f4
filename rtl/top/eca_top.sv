// Erasure-code aligner: four slices, the conflict tracker, the deferred queue and the AHB-Lite registers.
module eca_top
  import eca_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  hclk,
  input  logic                                  hresetn,

  // TEST
  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic [TOP_CHAINS-1:0]                 scan_in,
  output logic [TOP_CHAINS-1:0]                 scan_out,

  // DESCRIPTORS
  input  logic [NUM_SLICES-1:0]                 dsc_valid,
  output logic [NUM_SLICES-1:0]                 dsc_ready,
  input  logic [NUM_SLICES*DESC_BITS-1:0]       dsc_data,

  // COMPLETIONS
  output logic [NUM_SLICES-1:0]                 cpl_valid,
  input  logic [NUM_SLICES-1:0]                 cpl_ready,
  output logic [NUM_SLICES-1:0]                 cpl_kind,
  output logic [NUM_SLICES*TAG_BITS-1:0]        cpl_tag,
  output logic [NUM_SLICES*STATUS_BITS-1:0]     cpl_status,

  // NEW SECTORS
  input  logic [NUM_SLICES-1:0]                 sec_valid,
  output logic [NUM_SLICES-1:0]                 sec_ready,
  input  logic [NUM_SLICES*BEAT_BITS-1:0]       sec_data,
  input  logic [NUM_SLICES-1:0]                 sec_last,

  // OLD CHUNKS
  input  logic [NUM_SLICES-1:0]                 old_valid,
  output logic [NUM_SLICES-1:0]                 old_ready,
  input  logic [NUM_SLICES*BEAT_BITS-1:0]       old_data,

  // REWRITTEN CHUNKS
  output logic [NUM_SLICES-1:0]                 chk_valid,
  input  logic [NUM_SLICES-1:0]                 chk_ready,
  output logic [NUM_SLICES*BEAT_BITS-1:0]       chk_data,
  output logic [NUM_SLICES-1:0]                 chk_last,

  // PARITY DELTAS
  output logic [NUM_SLICES-1:0]                 pdl_valid,
  input  logic [NUM_SLICES-1:0]                 pdl_ready,
  output logic [NUM_SLICES*NUM_PARITY*BEAT_BITS-1:0] pdl_data,
  output logic [NUM_SLICES-1:0]                 pdl_last,
  output logic [NUM_SLICES*3-1:0]               pdl_sector,

  // AHB-LITE SLAVE
  input  logic                                  ahb_hsel,
  input  logic [11:0]                           ahb_haddr,
  input  logic [1:0]                            ahb_htrans,
  input  logic                                  ahb_hwrite,
  input  logic [2:0]                            ahb_hsize,
  input  logic [2:0]                            ahb_hburst,
  input  logic [3:0]                            ahb_hprot,
  input  logic [31:0]                           ahb_hwdata,
  input  logic                                  ahb_hready,
  output logic                                  ahb_hreadyout,
  output logic                                  ahb_hresp,
  output logic [31:0]                           ahb_hrdata
);

endmodule
