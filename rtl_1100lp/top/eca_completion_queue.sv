// Completion path of one slice, from the DONE register to the cpl_ output register.
module eca_completion_queue
  import eca_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n_sync,
  input  logic                   scan_en,

  // FROM THE DONE PORT
  input  logic                   arrive_valid,
  input  logic [ENTRY_BITS-1:0]  arrive_entry,
  input  logic [TAG_BITS-1:0]    arrive_tag,
  input  logic [STATUS_BITS-1:0] arrive_status,
  output logic                   done_credit,

  // WRITE-BACK EVENT
  output logic                   done_event,
  output logic [ENTRY_BITS-1:0]  done_event_entry,
  output logic [STATUS_BITS-1:0] done_event_status,

  // ISSUED FROM THE ISSUE QUEUE
  input  logic                   issued_pending,
  input  logic [TAG_BITS-1:0]    issued_tag,
  output logic                   issued_taken,

  // COMPLETION PORT
  output logic                   cpl_valid,
  input  logic                   cpl_ready,
  output logic                   cpl_kind,
  output logic [TAG_BITS-1:0]    cpl_tag,
  output logic [STATUS_BITS-1:0] cpl_status
);

  logic                   reset;
  logic                   held_valid;
  logic [TAG_BITS-1:0]    held_tag;
  logic [STATUS_BITS-1:0] held_status;
  logic                   out_valid;
  logic                   sent;
  logic                   load;
  logic                   done_taken;
  logic                   arrive_clk;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    reset <= !reset_n_sync;
  end

  // DONE REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
      done_event <= 1'b0;
      done_credit <= 1'b0;
    end else begin
      held_valid <= (held_valid && !done_taken) || arrive_valid;
      done_event <= arrive_valid;
      done_credit <= done_taken;
    end
  end

  eca_clock_gate u_arrive_gate (
    .clk         (clk),
    .enable      (arrive_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (arrive_clk)
  );

  always_ff @(posedge arrive_clk) begin
    done_event_entry <= arrive_entry;
    held_tag <= arrive_tag;
    held_status <= arrive_status;
  end

  assign done_event_status = held_status;

  // OUTPUT REGISTER
  // ISSUED goes first, which keeps the ISSUED of a descriptor ahead of its DONE. The synchronizer
  // output forces cpl_valid low from the first cycle of a reset.
  assign cpl_valid = out_valid && reset_n_sync;
  assign sent = cpl_valid && cpl_ready;
  assign load = (!out_valid || sent) && (issued_pending || held_valid);
  assign issued_taken = load && issued_pending;
  assign done_taken = load && !issued_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= (out_valid && !sent) || load;
    end
  end

  // The kind is control, so it is reset and never unknown on the port.
  always_ff @(posedge clk) begin
    if (reset) begin
      cpl_kind <= CPL_ISSUED;
    end else if (load) begin
      cpl_kind <= issued_pending ? CPL_ISSUED : CPL_DONE;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cpl_tag <= issued_pending ? issued_tag : held_tag;
      cpl_status <= issued_pending ? '0 : held_status;
    end
  end

endmodule
