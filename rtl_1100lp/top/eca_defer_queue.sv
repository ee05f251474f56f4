// Deferred descriptor queue in two single-port SRAMs, with a push buffer and a prefetched head.
module eca_defer_queue
  import eca_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n_sync,
  input  logic                  scan_en,
  input  logic                  pin_rst_n,    // raw reset pin, read by the checks alone

  // PUSH FROM A LOOKUP HIT
  input  logic                  push,
  input  logic [DESC_BITS-1:0]  push_desc,
  input  logic [1:0]            push_slice,
  input  logic [ENTRY_BITS-1:0] push_entry,
  output logic                  blocked,

  // HEAD
  output logic                  head_valid,
  output logic [DESC_BITS-1:0]  head_desc,
  output logic [1:0]            head_slice,
  output logic [ENTRY_BITS-1:0] head_entry,
  input  logic                  release_head,

  // STATUS
  output logic [8:0]            occupancy
);

  localparam int WORD_BITS = DESC_BITS + 2 + ENTRY_BITS;   // descriptor, slice, tracker entry
  localparam int POINTER_BITS = $clog2(DEFER_DEPTH) + 1;   // address and wrap bit

  logic                    reset;
  logic                    buffer_valid;
  logic [WORD_BITS-1:0]    buffer_word;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    stored;
  logic                    prefetch;
  logic                    drain;
  logic                    read_valid;
  logic                    sram_enable;
  logic                    sram_clock_enable;
  logic                    checks_on;
  logic [7:0]              sram_address;
  logic [127:0]            sram_write_data;
  logic [127:0]            sram_read_data;
  logic [WORD_BITS-1:0]    head_word;
  logic                    buffer_clk;
  logic                    head_clk;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    reset <= !reset_n_sync;
  end

  // SRAM PORT
  // The prefetch read wins the single port, and the push waits in its buffer.
  assign stored = write_pointer != read_pointer;
  assign prefetch = !head_valid && !read_valid && stored;
  assign drain = buffer_valid && !prefetch;
  assign sram_enable = prefetch || drain;
  assign sram_address = prefetch ? read_pointer[7:0] : write_pointer[7:0];
  assign sram_write_data = 128'(buffer_word);

  // The macros are clocked only while the queue holds a descriptor, which
  // the occupancy register counts ahead of every access.
  assign sram_clock_enable = occupancy != '0;
  assign checks_on = !reset && pin_rst_n;

  eca_sram #(
    .ACCESS_EDGES_ONLY (1'b0)
  ) u_sram_low (
    .clk          (clk),
    .clock_enable (sram_clock_enable),
    .test_enable  (scan_en),
    .check_enable (checks_on),
    .enable       (sram_enable),
    .write        (drain),
    .address      (sram_address),
    .write_data   (sram_write_data[63:0]),
    .read_data    (sram_read_data[63:0])
  );

  eca_sram #(
    .ACCESS_EDGES_ONLY (1'b0)
  ) u_sram_high (
    .clk          (clk),
    .clock_enable (sram_clock_enable),
    .test_enable  (scan_en),
    .check_enable (checks_on),
    .enable       (sram_enable),
    .write        (drain),
    .address      (sram_address),
    .write_data   (sram_write_data[127:64]),
    .read_data    (sram_read_data[127:64])
  );

  // PUSH BUFFER
  // A further hit stalls while the buffered push can't be written in this cycle.
  assign blocked = occupancy[8] || (buffer_valid && prefetch);

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= push || (buffer_valid && !drain);
    end
  end

  eca_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (push || reset),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_word <= {push_entry, push_slice, push_desc};
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(drain);
      read_pointer <= read_pointer + POINTER_BITS'(prefetch);
      read_valid <= prefetch;
    end
  end

  // HEAD REGISTER
  // The SRAM output is only valid in the cycle after a read, and the head register takes it then.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (read_valid) begin
      head_valid <= 1'b1;
    end else if (release_head) begin
      head_valid <= 1'b0;
    end
  end

  eca_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (read_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word <= sram_read_data[WORD_BITS-1:0];
  end

  assign head_desc = head_word[DESC_BITS-1:0];
  assign head_slice = head_word[DESC_BITS +: 2];
  assign head_entry = head_word[DESC_BITS+2 +: ENTRY_BITS];

  // OCCUPANCY
  // Push buffer, SRAM, read in flight and head together hold at most DEFER_DEPTH descriptors.
  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + 9'(push) - 9'(release_head);
    end
  end

endmodule
