// One conflict tracker entry with its key, state and count of deferred descriptors.
module eca_tracker_entry
  import eca_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // EVENTS OF THIS CYCLE
  input  logic                alloc,
  input  logic                hit,
  input  logic                release_entry,
  input  logic                done,
  input  logic [KEY_BITS-1:0] alloc_key,

  output logic [KEY_BITS-1:0] key,
  output logic                busy,
  output logic                held
);

  localparam int COUNT_BITS = $clog2(DEFER_DEPTH + 1);

  logic                  key_clk;
  logic                  state_clk;
  logic                  state_enable;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;

  // CLOCK GATES
  eca_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (alloc || reset),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  assign state_enable = alloc || hit || release_entry || done || reset;

  eca_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // KEY
  always_ff @(posedge key_clk) begin
    key <= alloc_key;
  end

  // STATE AND COUNT
  // Every event of the cycle goes into one next state, to avoid losing a count when a hit, a release and a done meet.
  always_comb begin
    count_next = count;
    if (hit && !release_entry) begin
      count_next = count + 1'b1;
    end else if (release_entry && !hit) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge state_clk) begin
    if (reset) begin
      busy <= 1'b0;
      held <= 1'b0;
      count <= '0;
    end else if (alloc) begin
      busy <= 1'b1;
      held <= 1'b0;
      count <= '0;
    end else if (release_entry) begin
      busy <= 1'b1;
      held <= 1'b0;
      count <= count_next;
    end else if (done) begin
      busy <= 1'b0;
      held <= count_next != '0;
      count <= count_next;
    end else begin
      count <= count_next;
    end
  end

endmodule
