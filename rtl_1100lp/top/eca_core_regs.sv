// Core-clock side of the register block, with the counters and its ends of both crossings.
module eca_core_regs
  import eca_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n_sync,
  input  logic                              scan_en,

  // EVENTS
  input  logic [NUM_SLICES-1:0]             done_event,
  input  logic [NUM_SLICES*STATUS_BITS-1:0] done_status,
  input  logic [NUM_SLICES-1:0]             conflict,
  input  logic [5:0]                        entries_in_use,
  input  logic [8:0]                        defer_occupancy,

  // CONFIG FROM THE AHB SIDE
  input  logic                              config_request,
  input  logic [NUM_SLICES-1:0]             config_hold,
  output logic                              config_acknowledge,
  output logic [NUM_SLICES-1:0]             slice_enable,

  // SNAPSHOT TO THE AHB SIDE
  output logic                              snapshot_request,
  input  logic                              snapshot_acknowledge,
  output logic [5:0]                        snapshot_entries,
  output logic [8:0]                        snapshot_occupancy,
  output logic [8:0]                        snapshot_high_water,
  output logic [NUM_SLICES*4*32-1:0]        snapshot_counters,

  // RESET OF EACH SIDE
  output logic                              core_up,
  input  logic                              ahb_up
);

  logic                      reset;
  logic [NUM_SLICES-1:0]     conflict_q;
  logic [NUM_SLICES-1:0]     done_q;
  logic [NUM_SLICES-1:0]     framing_q;
  logic [NUM_SLICES-1:0]     done_clk;
  logic [NUM_SLICES-1:0]     conflict_clk;
  logic [3:0]                failed_count [NUM_SLICES];
  logic [3:0]                failed_sectors [NUM_SLICES];
  logic [8:0]                high_water;
  logic [8:0]                high_water_now;
  logic [NUM_SLICES*4*32-1:0] counters;
  logic                      config_request_sync;
  logic                      snapshot_acknowledge_sync;
  logic                      ahb_up_sync;
  logic                      snapshot_start;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    reset <= !reset_n_sync;
  end

  always_ff @(posedge clk) begin
    core_up <= !reset;
  end

  // COUNTER EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      conflict_q <= '0;
      done_q <= '0;
    end else begin
      conflict_q <= conflict;
      done_q <= done_event;
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      failed_count[s] = '0;
      for (int i = 0; i < SECTORS; i++) begin
        failed_count[s] = failed_count[s] + 4'(done_status[s*STATUS_BITS + i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      failed_sectors[s] <= failed_count[s];
      framing_q[s] <= done_status[s*STATUS_BITS + STATUS_FRAMING];
    end
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    logic [31:0] chunks;
    logic [31:0] crc_errors;
    logic [31:0] conflicts;
    logic [31:0] framing_errors;
    logic [32:0] crc_errors_sum;
    logic [32:0] framing_errors_sum;

    eca_clock_gate u_done_gate (
      .clk         (clk),
      .enable      (done_q[s] || reset),
      .test_enable (scan_en),
      .gated_clk   (done_clk[s])
    );

    eca_clock_gate u_conflict_gate (
      .clk         (clk),
      .enable      (conflict_q[s] || reset),
      .test_enable (scan_en),
      .gated_clk   (conflict_clk[s])
    );

    // The error counters stop at all ones, so that a persistent fault never
    // reads back as a small count. CHUNKS and CONFLICTS wrap.
    assign crc_errors_sum = {1'b0, crc_errors} + 33'(failed_sectors[s]);
    assign framing_errors_sum = {1'b0, framing_errors} + 33'(framing_q[s]);

    always_ff @(posedge done_clk[s]) begin
      if (reset) begin
        chunks <= '0;
        crc_errors <= '0;
        framing_errors <= '0;
      end else begin
        chunks <= chunks + 32'd1;
        crc_errors <= crc_errors_sum[32] ? '1 : crc_errors_sum[31:0];
        framing_errors <= framing_errors_sum[32] ? '1 : framing_errors_sum[31:0];
      end
    end

    always_ff @(posedge conflict_clk[s]) begin
      if (reset) begin
        conflicts <= '0;
      end else begin
        conflicts <= conflicts + 32'd1;
      end
    end

    // Counter k of slice s is register word 4 + 4*s + k.
    assign counters[s*128 +: 32] = chunks;
    assign counters[s*128 + 32 +: 32] = crc_errors;
    assign counters[s*128 + 64 +: 32] = conflicts;
    assign counters[s*128 + 96 +: 32] = framing_errors;
  end

  // HIGH-WATER MARK
  // The snapshot takes the mark with the current occupancy included, to keep DEFER_HWM from reading below STATUS.
  assign high_water_now = defer_occupancy > high_water ? defer_occupancy : high_water;

  always_ff @(posedge clk) begin
    if (reset) begin
      high_water <= '0;
    end else begin
      high_water <= high_water_now;
    end
  end

  // SNAPSHOT SOURCE
  // The held snapshot is never reset. A reset then can't change it while the AHB side samples it.
  eca_sync u_snapshot_acknowledge_sync (
    .clk      (clk),
    .async_in (snapshot_acknowledge),
    .sync_out (snapshot_acknowledge_sync)
  );

  eca_sync u_ahb_up_sync (
    .clk      (clk),
    .async_in (ahb_up),
    .sync_out (ahb_up_sync)
  );

  assign snapshot_start = !reset && ahb_up_sync && !snapshot_request && !snapshot_acknowledge_sync;

  always_ff @(posedge clk) begin
    if (reset || !ahb_up_sync) begin
      snapshot_request <= 1'b0;
    end else begin
      snapshot_request <= snapshot_start || (snapshot_request && !snapshot_acknowledge_sync);
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_start) begin
      snapshot_entries <= entries_in_use;
      snapshot_occupancy <= defer_occupancy;
      snapshot_high_water <= high_water_now;
      snapshot_counters <= counters;
    end
  end

  // CONFIG CAPTURE
  eca_sync u_config_request_sync (
    .clk      (clk),
    .async_in (config_request),
    .sync_out (config_request_sync)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      config_acknowledge <= 1'b0;
      slice_enable <= '0;
    end else begin
      config_acknowledge <= config_request_sync;
      if (config_request_sync && !config_acknowledge) begin
        slice_enable <= config_hold;
      end
    end
  end

endmodule
