// Descriptor input registers and the round-robin pick of the next lookup.
module eca_dispatch
  import eca_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n_sync,
  input  logic                            scan_en,

  // DESCRIPTOR PORTS
  input  logic [NUM_SLICES-1:0]           dsc_valid,
  output logic [NUM_SLICES-1:0]           dsc_ready,
  input  logic [NUM_SLICES*DESC_BITS-1:0] dsc_data,
  input  logic [NUM_SLICES-1:0]           slice_enable,

  // CANDIDATE OF THE NEXT LOOKUP
  output logic [KEY_BITS-1:0]             candidate_key,

  // LOOKUP REGISTER
  output logic                            lookup_valid,
  output logic [1:0]                      lookup_port,
  output logic [KEY_BITS-1:0]             lookup_key,
  output logic [DESC_BITS-1:0]            lookup_desc,
  input  logic                            looked_up
);

  logic                        reset;
  logic [NUM_SLICES-1:0]       ready_q;
  logic [NUM_SLICES-1:0]       accept;
  logic [NUM_SLICES-1:0]       dequeue;
  logic [NUM_SLICES-1:0]       port_valid;
  logic [NUM_SLICES-1:0]       port_valid_next;
  logic [DESC_BITS-1:0]        port_desc [NUM_SLICES];
  logic [NUM_SLICES-1:0]       port_clk;
  logic [NUM_SLICES-1:0]       eligible;
  logic [NUM_SLICES-1:0]       grant;
  logic [1:0]                  grant_index;
  logic [1:0]                  pointer;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    reset <= !reset_n_sync;
  end

  // INPUT REGISTERS
  // Ready is registered and high only while the port register is empty. The synchronizer output
  // also forces it low from the first cycle of a reset.
  assign dsc_ready = ready_q & {NUM_SLICES{reset_n_sync}};
  assign accept = dsc_valid & dsc_ready;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      dequeue[s] = looked_up && lookup_port == 2'(s);
      port_valid_next[s] = (port_valid[s] && !dequeue[s]) || accept[s];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= '0;
      ready_q <= '0;
    end else begin
      port_valid <= port_valid_next;
      ready_q <= slice_enable & ~port_valid_next;
    end
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_port
    logic [DESC_BITS-1:0] desc;

    eca_clock_gate u_gate (
      .clk         (clk),
      .enable      (ready_q[s] || reset),
      .test_enable (scan_en),
      .gated_clk   (port_clk[s])
    );

    always_ff @(posedge port_clk[s]) begin
      desc <= dsc_data[s*DESC_BITS +: DESC_BITS];
    end

    assign port_desc[s] = desc;
  end

  // ROUND-ROBIN ARBITER
  // The port under lookup is passed over to avoid a second lookup of its descriptor.
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      eligible[s] = port_valid[s] && !(lookup_valid && lookup_port == 2'(s));
    end
  end

  always_comb begin
    grant = '0;
    grant_index = pointer;
    for (int i = NUM_SLICES - 1; i >= 0; i--) begin
      if (eligible[2'(pointer + 2'(i))]) begin
        grant = '0;
        grant[2'(pointer + 2'(i))] = 1'b1;
        grant_index = 2'(pointer + 2'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
    end else if (|eligible) begin
      pointer <= grant_index + 2'd1;
    end
  end

  // CANDIDATE KEY
  always_comb begin
    candidate_key = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      candidate_key = candidate_key | (port_desc[s][DESC_STRIPE_LSB +: KEY_BITS] & {KEY_BITS{grant[s]}});
    end
  end

  // LOOKUP REGISTER
  // The port keeps its descriptor until the lookup succeeds. The lookup register holds only the port
  // and a copy of the key, which the compare and the entry writes need early in the cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= |eligible;
    end
  end

  always_ff @(posedge clk) begin
    lookup_port <= grant_index;
    lookup_key <= candidate_key;
  end

  assign lookup_desc = port_desc[lookup_port];

endmodule
