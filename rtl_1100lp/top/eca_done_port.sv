// Slice-side register of the write-back path, placed beside the slice's done_ pins.
module eca_done_port
  import eca_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n_sync,

  // FROM THE SLICE
  input  logic                   done_valid,
  output logic                   done_ready,
  input  logic [ENTRY_BITS-1:0]  done_entry,
  input  logic [TAG_BITS-1:0]    done_tag,
  input  logic [STATUS_BITS-1:0] done_status,

  // TO THE COMPLETION QUEUE
  output logic                   arrive_valid,
  output logic [ENTRY_BITS-1:0]  arrive_entry,
  output logic [TAG_BITS-1:0]    arrive_tag,
  output logic [STATUS_BITS-1:0] arrive_status,
  input  logic                   credit
);

  logic reset;
  logic ready_q;
  logic accept;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    reset <= !reset_n_sync;
  end

  // SLICE HANDSHAKE
  // A single credit circulates. It sits here after reset and comes back once the completion queue has room again.
  assign done_ready = ready_q && !reset;
  assign accept = done_valid && done_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b1;
      arrive_valid <= 1'b0;
    end else begin
      ready_q <= (ready_q && !accept) || credit;
      arrive_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    arrive_entry <= done_entry;
    arrive_tag <= done_tag;
    arrive_status <= done_status;
  end

endmodule
