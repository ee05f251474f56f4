// Input register of the old-chunk stream and the writes into the old banks.
module eca_old_intake (
  input  logic         clk,
  input  logic         rst_n,

  // PORT
  input  logic         old_valid,
  output logic         old_ready,
  input  logic [127:0] old_data,

  // DESCRIPTOR SLOTS
  input  logic [1:0]   slot_valid,
  input  logic [1:0]   slot_old_done,
  output logic         fill_slot,        // slot whose old chunk arrives next
  output logic [7:0]   fill_count,       // beats of that chunk accepted so far
  output logic         complete_valid,   // last beat of a chunk is written this cycle
  output logic         complete_slot,

  // OLD BANK WRITES
  output logic [1:0]   write_request,
  output logic [7:0]   write_address,
  output logic [127:0] write_data
);

  logic accept;

  // HANDSHAKE
  // The old bank of a slot is free whenever the slot holds a descriptor whose chunk has not arrived yet.
  assign old_ready = slot_valid[fill_slot] & ~slot_old_done[fill_slot] & rst_n;
  assign accept    = old_valid & old_ready;

  // BEAT COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_slot      <= 1'b0;
      fill_count     <= 8'd0;
      complete_valid <= 1'b0;
      complete_slot  <= 1'b0;
    end else begin
      complete_valid <= accept & (fill_count == 8'd255);
      complete_slot  <= fill_slot;
      if (accept) begin
        fill_count <= fill_count + 8'd1;
        if (fill_count == 8'd255) begin
          fill_slot <= ~fill_slot;
        end
      end
    end
  end

  // WRITE REQUEST
  // The input register is the write data register of both old banks.
  assign write_request[0] = accept & ~fill_slot;
  assign write_request[1] = accept & fill_slot;
  assign write_address    = fill_count;

  always_ff @(posedge clk) begin
    write_data <= old_data;
  end

endmodule
