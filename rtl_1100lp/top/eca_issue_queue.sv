// Issue queue of one slice, read once for the ISSUED completion and once toward the slice.
module eca_issue_queue
  import eca_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n_sync,
  input  logic                  scan_en,

  // PUSHES, A RELEASE AHEAD OF A MISS
  input  logic                  push_release,
  input  logic [ISS_BITS-1:0]   release_desc,
  input  logic [ENTRY_BITS-1:0] release_entry,
  input  logic                  push_miss,
  input  logic [ISS_BITS-1:0]   miss_desc,
  input  logic [ENTRY_BITS-1:0] miss_entry,
  output logic                  room,
  output logic                  room_two,

  // ISSUED COMPLETION
  output logic                  issued_pending,
  output logic [TAG_BITS-1:0]   issued_tag,
  input  logic                  issued_taken,

  // TOWARD THE SLICE
  output logic                  send_valid,
  output logic [ISS_BITS-1:0]   send_desc,
  output logic [ENTRY_BITS-1:0] send_entry,
  input  logic                  send_credit
);

  localparam int DEPTH = 4;
  localparam int WORD_BITS = ISS_BITS + ENTRY_BITS;

  logic                 reset;
  logic [WORD_BITS-1:0] entry [DEPTH];
  logic [DEPTH-1:0]     entry_clk;
  logic [DEPTH-1:0]     write_release;
  logic [DEPTH-1:0]     write_miss;
  logic [2:0]           write_pointer;
  logic [2:0]           issued_pointer;
  logic [2:0]           send_pointer;
  logic [1:0]           miss_slot;
  logic [2:0]           write_pointer_next;
  logic [2:0]           issued_pointer_next;
  logic [2:0]           send_pointer_next;
  logic [2:0]           waiting_issued;
  logic [2:0]           waiting_send;
  logic                 credit;
  logic [WORD_BITS-1:0] send_word;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    reset <= !reset_n_sync;
  end

  // OCCUPANCY
  // A place stays taken until its ISSUED completion has left and its descriptor is on its way to the
  // slice. The room flags are registered from the next pointers, because the release decision and the
  // lookup stall read them early in the cycle.
  assign waiting_issued = write_pointer_next - issued_pointer_next;
  assign waiting_send = write_pointer_next - send_pointer_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      room <= 1'b1;
      room_two <= 1'b1;
    end else begin
      room <= waiting_issued != 3'd4 && waiting_send != 3'd4;
      room_two <= waiting_issued < 3'd3 && waiting_send < 3'd3;
    end
  end

  // WRITE
  assign miss_slot = write_pointer[1:0] + 2'(push_release);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write_release[i] = push_release && write_pointer[1:0] == 2'(i);
      write_miss[i] = push_miss && miss_slot == 2'(i);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WORD_BITS-1:0] word;

    eca_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_release[i] || write_miss[i] || reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      word <= write_release[i] ? {release_entry, release_desc} : {miss_entry, miss_desc};
    end

    assign entry[i] = word;
  end

  // POINTERS
  assign write_pointer_next = write_pointer + 3'(push_release) + 3'(push_miss);
  assign issued_pointer_next = issued_pointer + 3'(issued_taken);
  assign send_pointer_next = send_pointer + 3'(send_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      issued_pointer <= '0;
      send_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      issued_pointer <= issued_pointer_next;
      send_pointer <= send_pointer_next;
    end
  end

  // ISSUED COMPLETION
  assign issued_pending = issued_pointer != write_pointer;
  assign issued_tag = entry[issued_pointer[1:0]][ISS_TAG_LSB +: TAG_BITS];

  // SEND TOWARD THE SLICE
  // One credit stands for the slice-side register, and returns once the slice has taken its descriptor.
  // The entries form the west end of the long path to the slice, and the send has no register of its own.
  assign send_valid = credit && send_pointer != write_pointer;
  assign send_word = entry[send_pointer[1:0]];
  assign send_desc = send_word[ISS_BITS-1:0];
  assign send_entry = send_word[ISS_BITS +: ENTRY_BITS];

  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 1'b1;
    end else begin
      credit <= (credit && !send_valid) || send_credit;
    end
  end

endmodule
