// Sector aligner: parses the sector packet, strips trailers and writes aligned beats into the new banks.
module eca_sector_aligner (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          pin_rst_n,   // raw reset pin, read by the checks alone
  // PACKET BEATS
  input  logic          head_valid,
  input  logic [127:0]  head_data,
  input  logic          head_last,
  output logic          head_take,

  // DESCRIPTOR SLOTS
  input  logic [1:0]      slot_valid,
  input  logic [1:0]      slot_closed,
  input  logic [1:0][7:0] slot_mask,
  output logic            sector_slot,      // slot whose packet is parsed
  output logic            close_valid,
  output logic            close_framing,
  output logic [7:0]      close_abandon,

  // PACING AND READ PROGRESS
  input  logic signed [9:0] sector_eta,     // cycles until the reader issues beat 0 of the slot's chunk
  input  logic [3:0]      read_sequence,    // next new sector the reader will take
  input  logic [1:0]      new_bank_reading,
  input  logic [1:0][4:0] new_bank_beat,
  input  logic [1:0]      write_lost,

  // SECTOR COMPLETION
  output logic [3:0]      complete_count,   // new sectors written so far, modulo 16
  output logic [3:0]      verdict_fail,     // CRC failure by sector sequence, modulo 4

  // NEW BANK WRITES
  output logic [1:0]      write_request,
  output logic [7:0]      write_address,
  output logic [127:0]    write_data
);

  // Cycles between the release of a sector's first beat and the reader reaching that sector.
  localparam logic signed [10:0] LEAD_EVEN = 11'sd34;
  localparam logic signed [10:0] LEAD_ODD  = 11'sd33;

  typedef enum logic [2:0] {
    IDLE,
    EVEN,
    SHARED,
    ODD,
    DISCARD
  } phase_t;

  phase_t       phase;
  logic [4:0]   beat_index;
  logic [2:0]   sector;
  logic [7:0]   todo;
  logic [63:0]  held_high;
  logic         verdict_pending;
  logic [1:0]   verdict_index;

  logic [7:0]   slot_mask_now;
  logic [2:0]   lowest_sector;
  logic [7:0]   lowest_bit;
  logic [7:0]   following_mask;
  logic [2:0]   following_sector;
  logic [7:0]   following_bit;
  logic         preload;
  logic         slot_changed;
  logic [2:0]   next_sector;
  logic [7:0]   next_bit;
  logic [7:0]   sector_bit;

  logic         write_bank;
  logic         reader_leaving;
  logic         bank_blocked;
  logic         retry;
  logic         retry_write;
  logic [3:0]   outstanding;
  logic         ring_space;
  logic signed [10:0] sector_offset;
  logic signed [10:0] sector_distance;
  logic         released;

  logic         first_beat;
  logic         early_end;
  logic         move;
  logic         do_write;
  logic [127:0] aligned;

  logic         push;
  logic         push_fail;
  logic         push_pending;

  logic         crc_update_full;
  logic         crc_update_low;
  logic         crc_start_high;
  logic         crc_low_match;
  logic         crc_trailer_match;

  logic         close_now;
  logic         phase_load;

  // NEXT SECTOR OF THE PACKET
  assign slot_mask_now  = slot_mask[sector_slot];
  assign following_mask = slot_mask[~sector_slot];

  always_comb begin
    lowest_sector = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (slot_mask_now[i]) begin
        lowest_sector = 3'(i);
      end
    end
    following_sector = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (following_mask[i]) begin
        following_sector = 3'(i);
      end
    end
    next_sector = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (todo[i]) begin
        next_sector = 3'(i);
      end
    end
  end

  assign lowest_bit    = 8'(1) << lowest_sector;
  assign following_bit = 8'(1) << following_sector;
  assign next_bit      = 8'(1) << next_sector;
  assign sector_bit    = 8'(1) << sector;

  // WRITE ADMISSION
  // A bank that holds a finished sector not yet read takes no write, so the reader's next sector is
  // never blocked. A bank being read takes no write either, except the first write of a sector while
  // the reader is on its last beat there; the bank refuses that write if the read is held by a stall,
  // and the write is repeated from the write register.
  assign write_bank     = complete_count[0];
  assign reader_leaving = (new_bank_beat[write_bank] == 5'd31) & (first_beat | retry);
  assign bank_blocked   = (new_bank_reading[write_bank] & ~reader_leaving)
                        | ((complete_count != read_sequence) & (read_sequence[0] == write_bank));
  assign retry_write    = retry & ~bank_blocked;
  assign outstanding    = complete_count - read_sequence;
  assign ring_space     = (outstanding <= 4'd3);

  // PACING
  // A sector's first write waits until the reader is about to reach it, which keeps the
  // sector-to-delta latency short for every mask. The estimate is registered for the parsed
  // slot, so it is not used in the cycle after a slot change.
  assign sector_offset   = $signed({3'b000, sector, 5'b00000});
  assign sector_distance = 11'(sector_eta) + sector_offset;
  assign released        = ~slot_changed
                         & ((phase == ODD) ? (sector_distance <= LEAD_ODD) : (sector_distance <= LEAD_EVEN));

  // BEAT DECISION
  assign first_beat = (beat_index == 5'd0);
  assign aligned    = (phase == ODD) ? {head_data[63:0], held_high} : head_data;

  always_comb begin
    early_end       = 1'b0;
    move            = 1'b0;
    do_write        = 1'b0;
    push            = 1'b0;
    push_fail       = 1'b0;
    push_pending    = 1'b0;
    crc_update_full = 1'b0;
    crc_update_low  = 1'b0;
    crc_start_high  = 1'b0;
    close_now       = 1'b0;
    close_framing   = 1'b0;
    close_abandon   = 8'h00;
    phase_load      = 1'b0;
    unique case (phase)
      IDLE: begin
        if (slot_valid[sector_slot] && !slot_closed[sector_slot]) begin
          if (slot_mask_now == 8'h00) begin
            close_now = 1'b1;
          end else begin
            phase_load = 1'b1;
          end
        end
      end
      EVEN: begin
        early_end = head_last;
        if (head_valid && !retry) begin
          if (early_end) begin
            move          = 1'b1;
            push          = ~first_beat;
            push_fail     = 1'b1;
            close_now     = 1'b1;
            close_framing = 1'b1;
            close_abandon = todo | (first_beat ? sector_bit : 8'h00);
          end else begin
            move            = ~bank_blocked & (~first_beat | (released & ring_space));
            do_write        = move;
            crc_update_full = move;
          end
        end
      end
      SHARED: begin
        if (head_valid) begin
          move      = 1'b1;
          push      = 1'b1;
          push_fail = ~crc_low_match;
          if (todo != 8'h00) begin
            if (head_last) begin
              close_now     = 1'b1;
              close_framing = 1'b1;
              close_abandon = todo;
            end else begin
              crc_start_high = 1'b1;
            end
          end else if (head_last) begin
            close_now = 1'b1;
          end
        end
      end
      ODD: begin
        early_end = head_last & (beat_index != 5'd31);
        if (head_valid && !retry) begin
          if (early_end) begin
            move          = 1'b1;
            push          = ~first_beat;
            push_fail     = 1'b1;
            close_now     = 1'b1;
            close_framing = 1'b1;
            close_abandon = todo | (first_beat ? sector_bit : 8'h00);
          end else begin
            move     = ~bank_blocked & (~first_beat | (released & ring_space));
            do_write = move;
            if (beat_index == 5'd31) begin
              crc_update_low = move;
              push           = move;
              push_pending   = 1'b1;
              if (head_last) begin
                close_now     = move;
                close_framing = (todo != 8'h00);
                close_abandon = todo;
              end
            end else begin
              crc_update_full = move;
            end
          end
        end
      end
      DISCARD: begin
        if (head_valid) begin
          move          = 1'b1;
          close_now     = head_last;
          close_framing = 1'b1;
        end
      end
    endcase
  end

  assign head_take   = move;
  assign close_valid = close_now;

  // The next packet starts in the cycle after a close when its descriptor is already held.
  assign preload = close_now & slot_valid[~sector_slot] & ~slot_closed[~sector_slot] & (following_mask != 8'h00);

  // PARSER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase        <= IDLE;
      sector_slot  <= 1'b0;
      beat_index   <= 5'd0;
      slot_changed <= 1'b0;
    end else begin
      slot_changed <= close_now;
      if (close_now) begin
        sector_slot <= ~sector_slot;
        beat_index  <= 5'd0;
        if (preload) begin
          phase <= EVEN;
        end else begin
          phase <= IDLE;
        end
      end else if (phase_load) begin
        phase      <= EVEN;
        beat_index <= 5'd0;
      end else if (move) begin
        unique case (phase)
          EVEN: begin
            beat_index <= beat_index + 5'd1;
            if (beat_index == 5'd31) begin
              phase <= SHARED;
            end
          end
          SHARED: begin
            beat_index <= 5'd0;
            if (todo != 8'h00) begin
              phase <= ODD;
            end else begin
              phase <= DISCARD;
            end
          end
          ODD: begin
            beat_index <= beat_index + 5'd1;
            if (beat_index == 5'd31) begin
              if (todo != 8'h00) begin
                phase <= EVEN;
              end else begin
                phase <= DISCARD;
              end
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector <= 3'd0;
      todo   <= 8'h00;
    end else if (preload) begin
      sector <= following_sector;
      todo   <= following_mask & ~following_bit;
    end else if (phase_load) begin
      sector <= lowest_sector;
      todo   <= slot_mask_now & ~lowest_bit;
    end else if (move && !close_now && todo != 8'h00
                 && ((phase == SHARED) || (phase == ODD && beat_index == 5'd31))) begin
      sector <= next_sector;
      todo   <= todo & ~next_bit;
    end
  end

  // HELD HALF BEAT
  always_ff @(posedge clk) begin
    if (move && (phase == SHARED || phase == ODD)) begin
      held_high <= head_data[127:64];
    end
  end

  // CRC CHECK
  eca_sector_crc u_crc (
    .clk           (clk),
    .beat          (head_data),
    .start_full    ((phase == EVEN) & first_beat),
    .select_high   (phase == SHARED),
    .select_low    ((phase == ODD) & (beat_index == 5'd31)),
    .update_full   (crc_update_full),
    .update_half   (crc_update_low | crc_start_high),
    .take_trailer  (crc_update_low),
    .low_match     (crc_low_match),
    .trailer_match (crc_trailer_match)
  );

  // COMPLETIONS
  // A sector ending in the middle of a beat counts as written when its last beat is, and its
  // verdict follows one cycle later, before the merge stage looks it up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_count  <= 4'd0;
      verdict_pending <= 1'b0;
      verdict_index   <= 2'd0;
      verdict_fail    <= 4'h0;
    end else begin
      verdict_pending <= push & push_pending;
      verdict_index   <= complete_count[1:0];
      if (push) begin
        complete_count <= complete_count + 4'd1;
        verdict_fail[complete_count[1:0]] <= push_fail;
      end
      if (verdict_pending) begin
        verdict_fail[verdict_index] <= ~crc_trailer_match;
      end
    end
  end

  // WRITE STAGE
  // Only a first beat is ever refused, so a repeated write goes to beat 0 of the current sector.
  assign write_request[0] = (do_write | retry_write) & ~write_bank;
  assign write_request[1] = (do_write | retry_write) & write_bank;
  assign write_address    = {complete_count[3:1], retry ? 5'd0 : beat_index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry <= 1'b0;
    end else begin
      retry <= (write_lost != 2'b00) | (retry & ~retry_write);
    end
  end

  always_ff @(posedge clk) begin
    if (do_write) begin
      write_data <= aligned;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    // From a random start the synchronized reset is unknown for two cycles,
    // so the checks also wait for the pin to be released.
    if (rst_n && pin_rst_n) begin
      assert (outstanding <= 4'd4)
        else $error("sector aligner: completion ring overrun");
      assert (!(push && verdict_pending && complete_count[1:0] == verdict_index))
        else $error("sector aligner: verdict slot reused while pending");
    end
  end

endmodule
