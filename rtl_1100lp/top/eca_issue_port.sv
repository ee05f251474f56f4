// Slice-side register of the issue path, placed beside the slice's iss_ pins.
module eca_issue_port
  import eca_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n_sync,
  input  logic                  scan_en,

  // FROM THE ISSUE QUEUE
  input  logic                  send_valid,
  input  logic [ISS_BITS-1:0]   send_desc,
  input  logic [ENTRY_BITS-1:0] send_entry,
  output logic                  send_credit,

  // TO THE SLICE
  output logic                  iss_valid,
  input  logic                  iss_ready,
  output logic [ISS_BITS-1:0]   iss_desc,
  output logic [ENTRY_BITS-1:0] iss_entry
);

  logic reset;
  logic held_valid;
  logic take;
  logic load_clk;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    reset <= !reset_n_sync;
  end

  // SLICE HANDSHAKE
  assign iss_valid = held_valid && !reset;
  assign take = iss_valid && iss_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
      send_credit <= 1'b0;
    end else begin
      held_valid <= (held_valid && !take) || send_valid;
      send_credit <= take;
    end
  end

  eca_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (send_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    iss_desc <= send_desc;
    iss_entry <= send_entry;
  end

endmodule
