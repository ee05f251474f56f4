`timescale 1ns/1ps

module eca_counter_preset
  import eca_pkg::*;
(
  input  logic                       clk,
  input  int                         request,
  input  logic [NUM_SLICES*128-1:0]  values,        // counter k of slice s at 128*s + 32*k
  output int                         acknowledge
);

  // The counters are written between two rising edges while the core is
  // idle, so no gated counter clock can pulse at the same time. A plain
  // assignment to the register variable holds until its next clock edge,
  // and the counter then goes on from the written value.
  initial begin
    acknowledge = 0;
    forever begin
      wait (request != acknowledge);
      @(negedge clk);

      eca_tb.dut.u_core_regs.g_slice[0].chunks         = values[0 +: 32];
      eca_tb.dut.u_core_regs.g_slice[0].crc_errors     = values[32 +: 32];
      eca_tb.dut.u_core_regs.g_slice[0].conflicts      = values[64 +: 32];
      eca_tb.dut.u_core_regs.g_slice[0].framing_errors = values[96 +: 32];

      eca_tb.dut.u_core_regs.g_slice[1].chunks         = values[128 +: 32];
      eca_tb.dut.u_core_regs.g_slice[1].crc_errors     = values[160 +: 32];
      eca_tb.dut.u_core_regs.g_slice[1].conflicts      = values[192 +: 32];
      eca_tb.dut.u_core_regs.g_slice[1].framing_errors = values[224 +: 32];

      eca_tb.dut.u_core_regs.g_slice[2].chunks         = values[256 +: 32];
      eca_tb.dut.u_core_regs.g_slice[2].crc_errors     = values[288 +: 32];
      eca_tb.dut.u_core_regs.g_slice[2].conflicts      = values[320 +: 32];
      eca_tb.dut.u_core_regs.g_slice[2].framing_errors = values[352 +: 32];

      eca_tb.dut.u_core_regs.g_slice[3].chunks         = values[384 +: 32];
      eca_tb.dut.u_core_regs.g_slice[3].crc_errors     = values[416 +: 32];
      eca_tb.dut.u_core_regs.g_slice[3].conflicts      = values[448 +: 32];
      eca_tb.dut.u_core_regs.g_slice[3].framing_errors = values[480 +: 32];

      acknowledge = request;
    end
  end

endmodule

bind eca_tb eca_counter_preset u_counter_preset (
  .clk         (clk),
  .request     (counter_preset_request),
  .values      (counter_preset_values),
  .acknowledge (counter_preset_acknowledge)
);
