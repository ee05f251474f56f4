`timescale 1ns/1ps

module scan_shift_slice;

  import eca_pkg::*;

  logic                      clk = 1'b0;
  logic [SLICE_CHAINS-1:0]   scan_in;
  logic [SLICE_CHAINS-1:0]   scan_out;

  always #5 clk = ~clk;

  // Functional inputs are held at zero and their outputs are left open.
  eca_slice dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .iss_valid   (1'b0),
    .iss_ready   (),
    .iss_desc    ('0),
    .iss_entry   ('0),
    .done_valid  (),
    .done_ready  (1'b0),
    .done_entry  (),
    .done_tag    (),
    .done_status (),
    .sec_valid   (1'b0),
    .sec_ready   (),
    .sec_data    ('0),
    .sec_last    (1'b0),
    .old_valid   (1'b0),
    .old_ready   (),
    .old_data    ('0),
    .chk_valid   (),
    .chk_ready   (1'b0),
    .chk_data    (),
    .chk_last    (),
    .pdl_valid   (),
    .pdl_ready   (1'b0),
    .pdl_data    (),
    .pdl_last    (),
    .pdl_sector  ()
  );

  scan_shift_check #(
    .LEVEL  ("eca_slice"),
    .CHAINS (SLICE_CHAINS)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
