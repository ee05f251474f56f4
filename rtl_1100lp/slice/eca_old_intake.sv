// Input register of the old-chunk stream and the writes into the old banks.
module eca_old_intake (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pin_rst_n,   // raw reset pin, read by the checks alone
  // PORT
  input  logic         old_valid,
  output logic         old_ready,
  input  logic [127:0] old_data,

  // DESCRIPTOR SLOTS
  input  logic [1:0]   slot_valid,
  input  logic [1:0]   slot_old_done,
  output logic         fill_slot,        // slot whose old chunk is written next
  output logic [7:0]   fill_count,       // beats of that chunk written so far
  output logic         complete_valid,   // last beat of a chunk is written this cycle
  output logic         complete_slot,

  // OLD BANK WRITES
  output logic [1:0]   write_request,
  output logic [7:0]   write_address,
  output logic [127:0] write_data
);

  logic         ready_q;
  logic         input_valid;
  logic [127:0] input_data;

  logic [1:0]   fillable;
  logic [8:0]   claimed;
  logic         ready_next;

  // INPUT REGISTER
  assign old_ready = ready_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= old_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= old_data;
  end

  // READY
  // The old bank of a slot is free whenever the slot holds a descriptor whose chunk has not
  // arrived yet. Ready is registered without old_valid, so a cycle with ready high counts as a
  // beat taken, and once the beats counted make up the chunk, ready looks at the next slot.
  assign fillable   = slot_valid & ~slot_old_done;
  assign claimed    = {1'b0, fill_count} + 9'(input_valid) + 9'(ready_q);
  assign ready_next = (claimed < 9'd256) ? fillable[fill_slot] : fillable[~fill_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // BEAT COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_slot      <= 1'b0;
      fill_count     <= 8'd0;
      complete_valid <= 1'b0;
      complete_slot  <= 1'b0;
    end else begin
      complete_valid <= input_valid & (fill_count == 8'd255);
      complete_slot  <= fill_slot;
      if (input_valid) begin
        fill_count <= fill_count + 8'd1;
        if (fill_count == 8'd255) begin
          fill_slot <= ~fill_slot;
        end
      end
    end
  end

  // WRITE REQUEST
  assign write_request[0] = input_valid & ~fill_slot;
  assign write_request[1] = input_valid & fill_slot;
  assign write_address    = fill_count;

  always_ff @(posedge clk) begin
    write_data <= input_data;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    // From a random start the synchronized reset is unknown for two cycles,
    // so the checks also wait for the pin to be released.
    if (rst_n && pin_rst_n) begin
      assert (!(input_valid && !fillable[fill_slot]))
        else $error("old intake: beat for a slot that cannot take it");
    end
  end

endmodule
