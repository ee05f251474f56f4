// Reset synchronizer whose assertion and release both pass through the flops.
module eca_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic synced_n;
  logic functional_mode;

  eca_sync u_sync (
    .clk      (clk),
    .async_in (reset_n_in),
    .sync_out (synced_n)
  );

  // TEST BYPASS
  // The bypass is built from kit cells, because a synthesized mux can come out
  // as a glitch-free form that keeps the raw pin on the reset logic in
  // functional mode, where test_mode is held at 0.
  INVx1_ASAP7_75t_R u_mode_inv (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (reset_n_in),
    .B1 (functional_mode),
    .B2 (synced_n),
    .Y  (reset_n_out)
  );

endmodule
