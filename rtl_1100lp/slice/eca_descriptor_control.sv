// Descriptor slots of the slice with the issue and chunk-done handshakes.
module eca_descriptor_control #(
  parameter int NUM_PARITY = eca_pkg::NUM_PARITY
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic                                   pin_rst_n,   // raw reset pin, read by the checks alone
  // ISSUED DESCRIPTOR
  input  logic                                   iss_valid,
  output logic                                   iss_ready,
  input  logic [eca_pkg::ISS_BITS-1:0]           iss_desc,
  input  logic [eca_pkg::ENTRY_BITS-1:0]         iss_entry,

  // CHUNK DONE
  output logic                                   done_valid,
  input  logic                                   done_ready,
  output logic [eca_pkg::ENTRY_BITS-1:0]         done_entry,
  output logic [eca_pkg::TAG_BITS-1:0]           done_tag,
  output logic [eca_pkg::STATUS_BITS-1:0]        done_status,

  // SLOT STATE
  output logic [1:0]                             slot_valid,
  output logic [1:0][7:0]                        slot_mask,
  output logic [1:0][NUM_PARITY-1:0][7:0]        slot_coefficient,
  output logic [1:0]                             slot_old_done,
  output logic [1:0]                             slot_closed,
  output logic [1:0][7:0]                        slot_abandon,

  // OLD CHUNK WRITTEN
  input  logic                                   old_complete_valid,
  input  logic                                   old_complete_slot,

  // SECTOR PACKET CLOSED
  input  logic                                   close_valid,
  input  logic                                   close_slot,
  input  logic                                   close_framing,
  input  logic [7:0]                             close_abandon,

  // CHUNK END
  input  logic                                   token_issue,           // CRC beat enters the read pipeline, slot is released
  input  logic                                   token_slot,
  input  logic                                   flags_valid,           // CRC beat passes the merge stage
  input  logic [7:0]                             flags,
  input  logic                                   chunk_done,            // CRC beat accepted on the chunk port, one cycle before
  output logic                                   pending_busy,
  output logic                                   done_busy
);

  logic                                issue_slot;

  logic                                ready_q;
  logic                                held_valid;
  logic [eca_pkg::TAG_BITS-1:0]        held_tag;
  logic [7:0]                          held_mask;
  logic [NUM_PARITY-1:0][7:0]          held_coefficient;
  logic [eca_pkg::ENTRY_BITS-1:0]      held_entry;
  logic [1:0]                          slot_valid_next;
  logic [1:0]                          free_next;
  logic                                ready_next;

  logic [1:0][eca_pkg::TAG_BITS-1:0]   slot_tag;
  logic [1:0][eca_pkg::ENTRY_BITS-1:0] slot_entry;
  logic [1:0]                          slot_framing;

  logic                                pending_valid;
  logic [eca_pkg::TAG_BITS-1:0]        pending_tag;
  logic [eca_pkg::ENTRY_BITS-1:0]      pending_entry;
  logic                                pending_framing;
  logic [7:0]                          pending_flags;

  logic                                done_valid_q;
  logic                                token_taken;
  logic                                token_taken_slot;

  // ISSUE INPUT REGISTER
  // The fields are taken in every cycle in which ready is high, so iss_valid reaches only the
  // valid flop. A held descriptor always finds its slot free and moves on in the next cycle.
  // Stripe and fragment only matter to the conflict tracker in the top.
  assign iss_ready = ready_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= iss_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      held_tag   <= iss_desc[eca_pkg::ISS_TAG_LSB +: eca_pkg::TAG_BITS];
      held_mask  <= iss_desc[eca_pkg::ISS_MASK_LSB +: 8];
      held_entry <= iss_entry;
      for (int j = 0; j < NUM_PARITY; j++) begin
        held_coefficient[j] <= iss_desc[eca_pkg::ISS_COEF_LSB + 8*j +: 8];
      end
    end
  end

  // ISSUE READY
  // Ready is registered without iss_valid, so a cycle with ready high counts as a descriptor
  // taken. With one slot free, ready is therefore high at most every other cycle.
  always_comb begin
    slot_valid_next = slot_valid;
    if (held_valid) begin
      slot_valid_next[issue_slot] = 1'b1;
    end
    if (token_issue) begin
      slot_valid_next[token_slot] = 1'b0;
    end
  end

  assign free_next  = 2'(!slot_valid_next[0]) + 2'(!slot_valid_next[1]);
  assign ready_next = (free_next == 2'd2) | ((free_next == 2'd1) & ~ready_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // SLOT CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_slot    <= 1'b0;
      slot_valid    <= 2'b00;
      slot_old_done <= 2'b00;
      slot_closed   <= 2'b00;
      slot_framing  <= 2'b00;
      slot_abandon  <= '0;
    end else begin
      if (held_valid) begin
        issue_slot                <= ~issue_slot;
        slot_valid[issue_slot]    <= 1'b1;
        slot_old_done[issue_slot] <= 1'b0;
        slot_closed[issue_slot]   <= 1'b0;
        slot_framing[issue_slot]  <= 1'b0;
        slot_abandon[issue_slot]  <= 8'h00;
      end
      if (token_issue) begin
        slot_valid[token_slot] <= 1'b0;
      end
      if (old_complete_valid) begin
        slot_old_done[old_complete_slot] <= 1'b1;
      end
      if (close_valid) begin
        slot_closed[close_slot]  <= 1'b1;
        slot_framing[close_slot] <= close_framing;
        slot_abandon[close_slot] <= close_abandon;
      end
    end
  end

  // SLOT FIELDS
  always_ff @(posedge clk) begin
    if (held_valid) begin
      slot_tag[issue_slot]         <= held_tag;
      slot_mask[issue_slot]        <= held_mask;
      slot_entry[issue_slot]       <= held_entry;
      slot_coefficient[issue_slot] <= held_coefficient;
    end
  end

  // PENDING DONE
  // The released slot's fields are copied one cycle after the release, which keeps the late stall
  // signal off their enables. A new descriptor can overwrite them two cycles later at the earliest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_taken   <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      token_taken <= token_issue;
      if (token_issue) begin
        pending_valid <= 1'b1;
      end else if (chunk_done) begin
        pending_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    token_taken_slot <= token_slot;
    if (token_taken) begin
      pending_tag     <= slot_tag[token_taken_slot];
      pending_entry   <= slot_entry[token_taken_slot];
      pending_framing <= slot_framing[token_taken_slot];
    end
    if (flags_valid) begin
      pending_flags <= flags;
    end
  end

  assign pending_busy = pending_valid;

  // DONE HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_q <= 1'b0;
    end else if (chunk_done) begin
      done_valid_q <= 1'b1;
    end else if (done_ready) begin
      done_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_done) begin
      done_tag    <= pending_tag;
      done_entry  <= pending_entry;
      done_status                          <= {1'b0, pending_flags};
      done_status[eca_pkg::STATUS_FRAMING] <= pending_framing;
    end
  end

  assign done_valid = done_valid_q & rst_n;
  assign done_busy  = done_valid_q;

  // CHECKS
  always_ff @(posedge clk) begin
    // From a random start the synchronized reset is unknown for two cycles,
    // so the checks also wait for the pin to be released.
    if (rst_n && pin_rst_n) begin
      assert (!(token_issue && pending_valid))
        else $error("descriptor control: chunk end while an earlier one is pending");
      assert (!(chunk_done && done_valid_q))
        else $error("descriptor control: chunk done while the done port is busy");
      assert (!(token_issue && !slot_valid[token_slot]))
        else $error("descriptor control: release of an empty slot");
      assert (!(held_valid && slot_valid[issue_slot]))
        else $error("descriptor control: held descriptor finds its slot taken");
    end
  end

endmodule
