// Output stage: output register, two-beat skid and the registered stall of the delta pipeline.
module eca_output_stage #(
  parameter int NUM_PARITY = eca_pkg::NUM_PARITY
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      pin_rst_n,   // raw reset pin, read by the checks alone
  input  logic                      scan_en,

  // BEAT FROM THE MULTIPLY STAGE
  input  logic                      beat_valid,
  input  logic                      beat_crc,
  input  logic                      beat_present,
  input  logic                      beat_last,
  input  logic [2:0]                beat_sector,
  input  logic [127:0]              beat_chunk,
  input  logic [NUM_PARITY*128-1:0] beat_lanes,

  // STALL
  output logic                      enable,       // every stage moves this cycle
  output logic                      advance,      // every stage moves next cycle
  input  logic                      done_busy,
  output logic                      chunk_done,   // CRC beat accepted in the previous cycle

  // REWRITTEN CHUNK
  output logic                      chk_valid,
  input  logic                      chk_ready,
  output logic [127:0]              chk_data,
  output logic                      chk_last,

  // PARITY DELTAS
  output logic                      pdl_valid,
  input  logic                      pdl_ready,
  output logic [NUM_PARITY*128-1:0] pdl_data,
  output logic                      pdl_last,
  output logic [2:0]                pdl_sector
);

  // OUTPUT REGISTER
  logic                      out_valid;
  logic                      chk_valid_q;
  logic                      chk_last_q;
  logic                      pdl_valid_q;
  logic                      pdl_last_q;
  logic [2:0]                pdl_sector_q;
  logic [127:0]              out_chunk;
  logic [NUM_PARITY*128-1:0] out_lanes;

  // READY PORT REGISTERS
  logic chk_ready_q;
  logic pdl_ready_q;
  logic chk_shown;
  logic pdl_shown;
  logic last_shown;
  logic transferred;                  // the beat shown in the previous cycle left

  // SKID
  logic [1:0][127:0]              skid_chunk;
  logic [1:0][NUM_PARITY*128-1:0] skid_lanes;
  logic [1:0]                     skid_crc;
  logic [1:0]                     skid_present;
  logic [1:0]                     skid_last;
  logic [1:0][2:0]                skid_sector;

  logic [1:0] skid_count;             // entries, before the last transfer is taken off
  logic       skid_head;
  logic       skid_tail;
  logic       taken;
  logic [1:0] held;
  logic       head;

  // NEXT OUTPUT BEAT
  logic                      arriving;
  logic                      from_skid;
  logic                      have_next;
  logic                      filled_empty;
  logic                      next_crc;
  logic                      next_present;
  logic                      next_last;
  logic [2:0]                next_sector;
  logic [127:0]              next_chunk;
  logic [NUM_PARITY*128-1:0] next_lanes;
  logic                      done_pending;

  logic refill;
  logic enable_q;
  logic flags_clock;
  logic chunk_clock;
  logic lanes_clock;

  // READY PORT REGISTERS
  // A transfer is known one cycle after it happened, from the readies and the valids shown then.
  always_ff @(posedge clk) begin
    chk_ready_q <= chk_ready;
    pdl_ready_q <= pdl_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chk_shown  <= 1'b0;
      pdl_shown  <= 1'b0;
      last_shown <= 1'b0;
    end else begin
      chk_shown  <= chk_valid_q;
      pdl_shown  <= pdl_valid_q;
      last_shown <= chk_last_q;
    end
  end

  assign transferred = chk_shown & chk_ready_q & (~pdl_shown | pdl_ready_q);
  assign chunk_done  = transferred & last_shown;

  // SKID ENTRIES
  // Every arriving beat is written at the tail, also when it goes straight on to the output
  // register, so the entry clocks do not wait for the ready inputs.
  assign arriving = enable & beat_valid;

  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic                      entry_clock;
    logic                      entry_lanes_clock;
    logic [127:0]              chunk;
    logic [NUM_PARITY*128-1:0] lanes;
    logic                      crc;
    logic                      present;
    logic                      last;
    logic [2:0]                sector;

    eca_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((arriving & (skid_tail == 1'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    eca_clock_gate u_lanes_gate (
      .clk         (clk),
      .enable      ((arriving & beat_present & (skid_tail == 1'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_lanes_clock)
    );

    always_ff @(posedge entry_clock) begin
      chunk   <= beat_chunk;
      crc     <= beat_crc;
      present <= beat_present & ~beat_crc;
      last    <= beat_last;
      sector  <= beat_sector;
    end

    always_ff @(posedge entry_lanes_clock) begin
      lanes <= beat_lanes;
    end

    assign skid_chunk[i]   = chunk;
    assign skid_lanes[i]   = lanes;
    assign skid_crc[i]     = crc;
    assign skid_present[i] = present;
    assign skid_last[i]    = last;
    assign skid_sector[i]  = sector;
  end

  // SKID BOOKKEEPING
  // The count and head are written without the transfer of their own cycle. The transfer is
  // taken off one cycle later, when the ready port registers show it.
  assign taken = transferred & (skid_count != 2'd0);
  assign held  = skid_count - {1'b0, taken};
  assign head  = skid_head ^ taken;

  assign from_skid    = (held != 2'd0);
  assign have_next    = from_skid | arriving;
  assign filled_empty = ~out_valid & have_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_head  <= 1'b0;
      skid_tail  <= 1'b0;
    end else begin
      skid_count <= held + {1'b0, arriving} - {1'b0, filled_empty};
      skid_head  <= head ^ filled_empty;
      skid_tail  <= skid_tail ^ arriving;
    end
  end

  // NEXT OUTPUT BEAT
  assign next_crc     = from_skid ? skid_crc[head] : beat_crc;
  assign next_present = from_skid ? skid_present[head] : (beat_present & ~beat_crc);
  assign next_last    = from_skid ? skid_last[head] : beat_last;
  assign next_sector  = from_skid ? skid_sector[head] : beat_sector;
  assign next_chunk   = from_skid ? skid_chunk[head] : beat_chunk;
  assign next_lanes   = from_skid ? skid_lanes[head] : beat_lanes;

  // OUTPUT REGISTER
  // Only the output register follows the ready inputs in their own cycle, through the
  // enables of its clock gates and the chunk valid flop. A paired beat leaves only when
  // both streams accept it.
  assign refill = ~out_valid | (chk_valid_q & chk_ready & (~pdl_valid_q | pdl_ready));

  eca_clock_gate u_flags_gate (
    .clk         (clk),
    .enable      (refill | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (flags_clock)
  );

  eca_clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      ((refill & have_next) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (chunk_clock)
  );

  eca_clock_gate u_lanes_gate (
    .clk         (clk),
    .enable      ((refill & have_next & next_present) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lanes_clock)
  );

  always_ff @(posedge flags_clock) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      chk_last_q   <= 1'b0;
      pdl_valid_q  <= 1'b0;
      pdl_last_q   <= 1'b0;
      pdl_sector_q <= 3'd0;
    end else begin
      out_valid    <= have_next;
      chk_last_q   <= have_next & next_crc;
      pdl_valid_q  <= have_next & next_present;
      pdl_last_q   <= have_next & next_present & next_last;
      pdl_sector_q <= next_sector & {3{have_next & next_present}};
    end
  end

  always_ff @(posedge chunk_clock) begin
    out_chunk <= next_chunk;
  end

  always_ff @(posedge lanes_clock) begin
    out_lanes <= next_lanes;
  end

  // CHUNK VALID
  // The CRC beat of a chunk waits while the previous chunk's done is unaccepted. The done port
  // is judged on its registered state, so the beat shows one cycle after the done leaves.
  assign done_pending = done_busy | chunk_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chk_valid_q <= 1'b0;
    end else if (refill) begin
      chk_valid_q <= have_next & ~(next_crc & done_pending);
    end else begin
      chk_valid_q <= out_valid & ~(chk_last_q & done_pending);
    end
  end

  // PORTS
  assign chk_valid  = chk_valid_q & rst_n;
  assign chk_last   = chk_last_q;
  assign chk_data   = out_chunk;
  assign pdl_valid  = pdl_valid_q & rst_n;
  assign pdl_last   = pdl_last_q;
  assign pdl_sector = pdl_sector_q;
  assign pdl_data   = out_lanes;

  // REGISTERED STALL
  // The stall sees a ready that falls in cycle t only in cycle t+1, and the enable of cycle
  // t+1 was registered in cycle t. The stages therefore move twice after the last beat that
  // may not leave, and the output register and two skid entries take exactly those three
  // beats. The stall is raised when the beats held and the one arriving fill three places.
  assign advance = ~(out_valid & ((held == 2'd2) | ((held == 2'd1) & arriving)));
  assign enable  = enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
    end else begin
      enable_q <= advance;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    // From a random start the synchronized reset is unknown for two cycles,
    // so the checks also wait for the pin to be released.
    if (rst_n && pin_rst_n) begin
      assert (!(arriving && held == 2'd2))
        else $error("output stage: beat arrives at a full skid");
      assert (skid_count <= 2'd2)
        else $error("output stage: skid count out of range");
      assert (!(chk_shown && !transferred && !chk_valid_q))
        else $error("output stage: chunk valid dropped without a transfer");
      assert (!(pdl_shown && !transferred && !pdl_valid_q))
        else $error("output stage: delta valid dropped without a transfer");
    end
  end

endmodule
