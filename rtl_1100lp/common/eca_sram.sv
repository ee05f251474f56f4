// Single-port 256x64 SRAM behind one wrapper, clocked only in cycles that may access it.
module eca_sram #(
  parameter bit ACCESS_EDGES_ONLY = 1'b1  // clock_enable is enable itself
) (
  input  logic        clk,
  input  logic        clock_enable,  // high in every cycle with enable high
  input  logic        test_enable,
  input  logic        check_enable,  // out of reset, read by the checks alone
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic gated_clk;

  // CLOCK GATE
  // The macro draws most of its power on each clock edge, with or without
  // ce_in, so an idle macro gets no edge. It keeps its output without one.
  eca_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // CHECKS
  // Every edge of clk with enable high must reach the macro, and where the
  // gate follows enable, no other edge may. The gated edges toggle a flag in
  // their own domain, which is compared a cycle later. The flag leaves an
  // unknown start on its first edge, for the four-state runs.
  logic gated_parity;
  logic gated_parity_seen;
  logic enable_seen;
  logic idle_seen;

  always_ff @(posedge gated_clk) begin
    gated_parity <= gated_parity !== 1'b1;
  end

  always_ff @(posedge clk) begin
    gated_parity_seen <= gated_parity;
    enable_seen       <= enable && !test_enable && check_enable;
    idle_seen         <= !enable && !test_enable && check_enable;
    if (enable_seen && check_enable) begin
      assert (gated_parity !== gated_parity_seen)
        else $error("sram: an access cycle lost its clock edge");
    end
    if (ACCESS_EDGES_ONLY && idle_seen && check_enable) begin
      assert (gated_parity === gated_parity_seen)
        else $error("sram: a cycle without access reached the macro");
    end
  end

endmodule
