// Reset synchronizer whose assertion and release both pass through the flops.
module eca_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic synced_n;

  eca_sync u_sync (
    .clk      (clk),
    .async_in (reset_n_in),
    .sync_out (synced_n)
  );

  // Test mode hands the pin straight to the flops, so scan controls reset.
  assign reset_n_out = test_mode ? reset_n_in : synced_n;

endmodule
