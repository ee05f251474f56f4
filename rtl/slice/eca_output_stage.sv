// Output stage: output register with a one-beat skid, the registered stall and the chunk and delta ports.
module eca_output_stage #(
  parameter int NUM_PARITY = eca_pkg::NUM_PARITY
) (
  input  logic                      clk,
  input  logic                      rst_n,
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
  output logic                      chunk_done,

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

  // ENTRIES
  // Two entries hold the output beat and the beat that advanced in the cycle before a stall.
  logic [1:0][127:0]              entry_chunk;
  logic [1:0][NUM_PARITY*128-1:0] entry_lanes;
  logic [1:0]                     entry_crc;
  logic [1:0]                     entry_present;
  logic [1:0]                     entry_last;
  logic [1:0][2:0]                entry_sector;

  logic       write_pointer;
  logic       read_pointer;
  logic [NUM_PARITY:0] data_pointer;   // copies of the read pointer, one per 128 output bits
  logic [1:0] occupancy;
  logic       enable_q;

  logic       write;
  logic [1:0] entry_clock;
  logic [1:0] lanes_clock;

  assign write = enable & beat_valid;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic [127:0]              chunk;
    logic [NUM_PARITY*128-1:0] lanes;
    logic                      crc;
    logic                      present;
    logic                      last;
    logic [2:0]                sector;

    eca_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((write & (write_pointer == 1'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    eca_clock_gate u_lanes_gate (
      .clk         (clk),
      .enable      ((write & beat_present & (write_pointer == 1'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (lanes_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      chunk   <= beat_chunk;
      crc     <= beat_crc;
      present <= beat_present & ~beat_crc;
      last    <= beat_last;
      sector  <= beat_sector;
    end

    always_ff @(posedge lanes_clock[i]) begin
      lanes <= beat_lanes;
    end

    assign entry_chunk[i]   = chunk;
    assign entry_lanes[i]   = lanes;
    assign entry_crc[i]     = crc;
    assign entry_present[i] = present;
    assign entry_last[i]    = last;
    assign entry_sector[i]  = sector;
  end

  // HEAD FLAGS
  // The flags of the output beat are registers of their own, so the ports and the stall see
  // no entry multiplexer.
  logic       head_valid;
  logic       head_crc;
  logic       head_present;
  logic       head_last;
  logic [2:0] head_sector;

  logic       consume;
  logic [1:0] filled;
  logic [1:0] occupancy_next;
  logic       read_pointer_next;
  logic       head_written;

  assign consume           = chk_valid & chk_ready & (~head_present | pdl_ready);
  assign chunk_done        = consume & head_crc;
  assign filled            = occupancy + {1'b0, write};
  assign occupancy_next    = filled - {1'b0, consume};
  assign read_pointer_next = read_pointer ^ consume;
  assign head_written      = write & (write_pointer == read_pointer_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (occupancy_next != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (head_written) begin
      head_crc     <= beat_crc;
      head_present <= beat_present & ~beat_crc;
      head_last    <= beat_last;
      head_sector  <= beat_sector;
    end else begin
      head_crc     <= entry_crc[read_pointer_next];
      head_present <= entry_present[read_pointer_next];
      head_last    <= entry_last[read_pointer_next];
      head_sector  <= entry_sector[read_pointer_next];
    end
  end

  // PORTS
  // A paired beat leaves only when both streams accept it. The CRC beat of a chunk waits
  // while the previous chunk's done is unaccepted.
  assign chk_valid  = head_valid & ~(head_crc & done_busy) & rst_n;
  assign chk_last   = head_valid & head_crc;
  assign pdl_valid  = head_valid & head_present & rst_n;
  assign pdl_last   = head_valid & head_present & head_last;
  assign pdl_sector = head_sector & {3{head_valid & head_present}};

  assign chk_data = entry_chunk[data_pointer[NUM_PARITY]];

  for (genvar j = 0; j < NUM_PARITY; j++) begin : g_lane
    assign pdl_data[128*j +: 128] = data_pointer[j] ? entry_lanes[1][128*j +: 128] : entry_lanes[0][128*j +: 128];
  end

  // REGISTERED STALL
  // The stages behind move in a cycle only if the entries cannot overflow whatever the ports do.
  assign advance = (filled <= 2'd1) | consume;
  assign enable  = enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= 1'b0;
      data_pointer  <= '0;
      write_pointer <= 1'b0;
      occupancy     <= 2'd0;
      enable_q      <= 1'b1;
    end else begin
      enable_q      <= advance;
      occupancy     <= occupancy_next;
      read_pointer  <= read_pointer_next;
      data_pointer  <= {(NUM_PARITY+1){read_pointer_next}};
      write_pointer <= write_pointer ^ write;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write && occupancy == 2'd2))
        else $error("output stage: write into full entries");
    end
  end

endmodule
