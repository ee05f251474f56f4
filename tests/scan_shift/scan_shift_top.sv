`timescale 1ns/1ps

module scan_shift_top;

  import eca_pkg::*;

  logic                  clk = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  // Both clocks shift at the same rate. Functional inputs are held at zero
  // and their outputs are left open.
  eca_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (clk),
    .hresetn       (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .dsc_valid     ('0),
    .dsc_ready     (),
    .dsc_data      ('0),
    .cpl_valid     (),
    .cpl_ready     ('0),
    .cpl_kind      (),
    .cpl_tag       (),
    .cpl_status    (),
    .sec_valid     ('0),
    .sec_ready     (),
    .sec_data      ('0),
    .sec_last      ('0),
    .old_valid     ('0),
    .old_ready     (),
    .old_data      ('0),
    .chk_valid     (),
    .chk_ready     ('0),
    .chk_data      (),
    .chk_last      (),
    .pdl_valid     (),
    .pdl_ready     ('0),
    .pdl_data      (),
    .pdl_last      (),
    .pdl_sector    (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    ()
  );

  scan_shift_check #(
    .LEVEL  ("eca_top"),
    .CHAINS (TOP_CHAINS)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
