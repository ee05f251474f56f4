// Read sequencer: walks each chunk in sector order, reads the old and new banks and paces the sector stream.
module eca_read_sequencer (
  input  logic            clk,
  input  logic            rst_n,

  // DESCRIPTOR SLOTS
  input  logic [1:0]      slot_valid,
  input  logic [1:0][7:0] slot_mask,
  input  logic [1:0]      slot_old_done,
  input  logic [1:0]      slot_closed,
  input  logic [1:0][7:0] slot_abandon,
  input  logic            pending_busy,

  // OLD CHUNK PROGRESS
  input  logic            fill_slot,
  input  logic [7:0]      fill_count,

  // SECTOR PROGRESS
  input  logic            sector_slot,
  input  logic [3:0]      complete_count,
  output logic [3:0]      read_sequence,
  output logic signed [9:0] sector_eta,

  // STALL
  input  logic            advance,          // the stage after the SRAM outputs moves next cycle

  // BANK READS, PERFORMED NEXT CYCLE
  output logic [1:0]      old_read_request,
  output logic [7:0]      old_read_address,
  output logic [1:0]      new_read_request,
  output logic [7:0]      new_read_address,

  // CHUNK END
  output logic            token_issue,
  output logic            token_slot,

  // BEAT AT THE SRAM OUTPUTS
  output logic            read_valid,
  output logic            read_crc,         // CRC beat of the chunk, no read
  output logic            read_chunk_first,
  output logic            read_slot,
  output logic            read_masked,
  output logic            read_abandoned,
  output logic            read_sector_first,
  output logic [1:0]      read_verdict_index,
  output logic            read_new_bank,
  output logic [2:0]      read_sector,
  output logic            read_delta_last
);

  // WALK STATE
  logic        chunk_slot;
  logic [7:0]  position;
  logic        crc_phase;
  logic [3:0]  read_count;
  logic        sector_masked;
  logic        sector_abandoned;
  logic [3:0]  sector_sequence;
  logic        sector_last_masked;

  // CURRENT POSITION
  logic [7:0]  mask_now;
  logic [7:0]  abandon_now;
  logic [2:0]  sector_now;
  logic [4:0]  beat_now;
  logic        boundary;
  logic        masked_now;
  logic        abandoned_now;
  logic        last_masked_now;
  logic [3:0]  sequence_now;
  logic        needs_sector;
  logic        sector_ready;
  logic        can_read;
  logic        can_end;

  // NEXT WALK STATE
  logic        chunk_slot_next;
  logic [7:0]  position_next;
  logic        crc_phase_next;
  logic [3:0]  read_count_next;
  logic        sector_latch;

  // PACING
  logic signed [9:0] old_remaining;
  logic signed [9:0] chunk_remaining;
  logic signed [9:0] eta_next;

  // ISSUED BEAT, IN THE PORT REGISTERS
  logic        issued_valid;
  logic        issued_crc;
  logic        issued_chunk_first;
  logic        issued_slot;
  logic        issued_masked;
  logic        issued_abandoned;
  logic        issued_sector_first;
  logic [1:0]  issued_verdict_index;
  logic        issued_new_bank;
  logic [2:0]  issued_sector;
  logic        issued_delta_last;

  // POSITION DECODE
  assign mask_now    = slot_mask[chunk_slot];
  assign abandon_now = slot_abandon[chunk_slot];
  assign sector_now  = position[7:5];
  assign beat_now    = position[4:0];
  assign boundary    = (beat_now == 5'd0);

  always_comb begin
    last_masked_now = 1'b1;
    for (int i = 0; i < 8; i++) begin
      if (i > 32'(sector_now) && mask_now[i]) begin
        last_masked_now = 1'b0;
      end
    end
  end

  // A sector cut short by an early packet end is read from the old bank alone.
  assign masked_now    = boundary ? mask_now[sector_now] : sector_masked;
  assign abandoned_now = boundary ? abandon_now[sector_now] : sector_abandoned;
  assign sequence_now  = boundary ? read_count : sector_sequence;
  assign needs_sector  = masked_now & ~abandoned_now;
  assign sector_ready  = ~boundary | ~needs_sector | (complete_count != read_count);

  // ISSUE
  assign can_read   = ~crc_phase & slot_valid[chunk_slot] & slot_old_done[chunk_slot] & sector_ready;
  assign can_end    = crc_phase & slot_closed[chunk_slot] & ~pending_busy;

  assign token_issue = advance & can_end;
  assign token_slot  = chunk_slot;

  assign old_read_request[0] = can_read & ~chunk_slot;
  assign old_read_request[1] = can_read & chunk_slot;
  assign old_read_address    = position;
  assign new_read_request[0] = can_read & needs_sector & ~sequence_now[0];
  assign new_read_request[1] = can_read & needs_sector & sequence_now[0];
  assign new_read_address    = {sequence_now[3:1], beat_now};

  // WALK
  // The next walk state is formed from early signals, and the late advance is only the enable.
  always_comb begin
    chunk_slot_next    = chunk_slot;
    position_next      = position;
    crc_phase_next     = crc_phase;
    read_count_next = read_count;
    if (can_read) begin
      position_next  = position + 8'd1;
      crc_phase_next = (position == 8'd255);
      if (boundary && needs_sector) begin
        read_count_next = read_count + 4'd1;
      end
    end else if (can_end) begin
      crc_phase_next  = 1'b0;
      chunk_slot_next = ~chunk_slot;
    end
  end

  assign sector_latch = can_read & boundary;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_slot    <= 1'b0;
      position      <= 8'd0;
      crc_phase     <= 1'b0;
      read_count <= 4'd0;
    end else if (advance) begin
      chunk_slot    <= chunk_slot_next;
      position      <= position_next;
      crc_phase     <= crc_phase_next;
      read_count <= read_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_masked      <= 1'b0;
      sector_abandoned   <= 1'b0;
      sector_sequence    <= 4'd0;
      sector_last_masked <= 1'b0;
    end else if (advance) begin
      sector_masked      <= sector_latch ? masked_now : sector_masked;
      sector_abandoned   <= sector_latch ? abandoned_now : sector_abandoned;
      sector_sequence    <= sector_latch ? read_count : sector_sequence;
      sector_last_masked <= sector_latch ? last_masked_now : sector_last_masked;
    end
  end

  assign read_sequence = read_count;

  // PORT REGISTER BEAT
  // It holds while the pipeline is stalled, in step with the bank port registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
    end else if (advance) begin
      issued_valid <= can_read | can_end;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      issued_crc           <= crc_phase;
      issued_chunk_first   <= (position == 8'd0) & ~crc_phase;
      issued_slot          <= chunk_slot;
      issued_masked        <= masked_now;
      issued_abandoned     <= abandoned_now;
      issued_sector_first  <= boundary;
      issued_verdict_index <= sequence_now[1:0];
      issued_new_bank      <= sequence_now[0];
      issued_sector        <= sector_now;
      issued_delta_last    <= masked_now & (boundary ? last_masked_now : sector_last_masked) & (beat_now == 5'd31);
    end
  end

  // SRAM OUTPUT BEAT
  // The SRAMs answer one cycle after the port register, so this stage follows it unconditionally.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issued_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_crc           <= issued_crc;
    read_chunk_first   <= issued_chunk_first;
    read_slot          <= issued_slot;
    read_masked        <= issued_masked;
    read_abandoned     <= issued_abandoned;
    read_sector_first  <= issued_sector_first;
    read_verdict_index <= issued_verdict_index;
    read_new_bank      <= issued_new_bank;
    read_sector        <= issued_sector;
    read_delta_last    <= issued_delta_last;
  end

  // PACING ESTIMATE
  // Cycles from now until beat 0 of the parsed slot's chunk enters the port registers, less one.
  always_comb begin
    if (slot_old_done[sector_slot]) begin
      old_remaining = 10'sd0;
    end else if (fill_slot == sector_slot) begin
      old_remaining = 10'sd257 - $signed({2'b00, fill_count});
    end else begin
      old_remaining = 10'sd511;
    end
    chunk_remaining = crc_phase ? 10'sd1 : (10'sd257 - $signed({2'b00, position}));
    if (sector_slot == chunk_slot) begin
      if (slot_old_done[chunk_slot]) begin
        eta_next = -$signed({2'b00, position});
      end else begin
        eta_next = old_remaining;
      end
    end else if (old_remaining > chunk_remaining) begin
      eta_next = old_remaining;
    end else begin
      eta_next = chunk_remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_eta <= 10'sd511;
    end else begin
      sector_eta <= eta_next;
    end
  end

endmodule
