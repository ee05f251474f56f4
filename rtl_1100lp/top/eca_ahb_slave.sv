// AHB-Lite register slave on hclk, with the CONFIG source and the snapshot copy of the clock crossings.
module eca_ahb_slave
  import eca_pkg::*;
(
  input  logic                       hclk,
  input  logic                       reset_n_sync,
  input  logic                       scan_en,

  // AHB-LITE
  input  logic                       ahb_hsel,
  input  logic [11:0]                ahb_haddr,
  input  logic [1:0]                 ahb_htrans,
  input  logic                       ahb_hwrite,
  input  logic [2:0]                 ahb_hsize,
  input  logic [31:0]                ahb_hwdata,
  input  logic                       ahb_hready,
  output logic                       ahb_hreadyout,
  output logic                       ahb_hresp,
  output logic [31:0]                ahb_hrdata,

  // CONFIG TO THE CORE
  output logic                       config_request,
  output logic [NUM_SLICES-1:0]      config_hold,
  input  logic                       config_acknowledge,

  // SNAPSHOT FROM THE CORE
  input  logic                       snapshot_request,
  output logic                       snapshot_acknowledge,
  input  logic [5:0]                 snapshot_entries,
  input  logic [8:0]                 snapshot_occupancy,
  input  logic [8:0]                 snapshot_high_water,
  input  logic [NUM_SLICES*4*32-1:0] snapshot_counters,

  // RESET OF EACH SIDE
  input  logic                       core_up,
  output logic                       ahb_up
);

  localparam logic [31:0] BLOCK_ID = 32'h4543_4132;
  localparam int WORDS = 4 + NUM_SLICES * 4;
  localparam logic [4:0] WORD_ID = 5'd0;
  localparam logic [4:0] WORD_CONFIG = 5'd1;
  localparam logic [4:0] WORD_STATUS = 5'd2;
  localparam logic [4:0] WORD_DEFER_HWM = 5'd3;
  localparam logic [4:0] WORD_COUNTERS = 5'd4;

  logic                       registers_reset;
  logic                       in_reset;
  logic                       address_phase;
  logic                       address_error;
  logic                       pending;
  logic                       pending_next;
  logic [1:0]                 reset_age;
  logic                       stale;
  logic                       error_q;
  logic                       write_q;
  logic [4:0]                 word_q;
  logic                       perform;
  logic                       read_perform;
  logic                       config_write;
  logic                       config_clk;
  logic [NUM_SLICES-1:0]      slice_enable;
  logic                       read_clk;
  logic [31:0]                read_word;
  logic [3:0]                 counter_index;
  logic                       core_up_sync;
  logic                       config_acknowledge_sync;
  logic                       config_dirty;
  logic                       config_start;
  logic                       snapshot_request_sync;
  logic                       snapshot_capture;
  logic                       snapshot_valid;
  logic                       copy_clk;
  logic [5:0]                 copy_entries;
  logic [8:0]                 copy_occupancy;
  logic [8:0]                 copy_high_water;
  logic [NUM_SLICES*4*32-1:0] copy_counters;

  // LOCAL RESET
  assign in_reset = !reset_n_sync;

  always_ff @(posedge hclk) begin
    registers_reset <= in_reset;
  end

  always_ff @(posedge hclk) begin
    ahb_up <= !registers_reset;
  end

  // FRONT END
  // The front end has no reset of its own. An address phase that completes while the synchronizer
  // still holds reset after hresetn rises is kept and performed once the registers are out of reset.
  // The pending flag is dropped only after three reset cycles with no address phase, which only a
  // genuine reset gives, because a master in reset drives IDLE.
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
  // Only CONFIG takes writes. A write to any other word answers ERROR, as an unmapped address does.
  assign address_error = ahb_hsize != 3'b010 || ahb_haddr[1:0] != 2'b00 || ahb_haddr[11:2] >= 10'(WORDS)
                         || (ahb_hwrite && ahb_haddr[11:2] != 10'(WORD_CONFIG));
  assign stale = in_reset && reset_age[1];
  assign pending_next = address_phase || (pending && !perform && !stale);

  always_ff @(posedge hclk) begin
    pending <= pending_next;
    error_q <= address_phase ? address_error : (pending && !stale && error_q);
    if (address_phase) begin
      reset_age <= 2'b00;
    end else if (in_reset) begin
      reset_age <= {reset_age[0], 1'b1};
    end else begin
      reset_age <= 2'b00;
    end
  end

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      write_q <= ahb_hwrite;
      word_q <= ahb_haddr[6:2];
    end
  end

  // An error answers at once. Other transfers wait for the registers, and status reads for a snapshot.
  assign perform = pending && (error_q || (!registers_reset && (write_q || word_q < WORD_STATUS || snapshot_valid)));
  assign read_perform = perform && !error_q && !write_q;
  assign config_write = perform && !error_q && write_q && word_q == WORD_CONFIG;

  assign ahb_hreadyout = !pending;
  assign ahb_hresp = error_q;

  // CONFIG REGISTER
  eca_clock_gate u_config_gate (
    .clk         (hclk),
    .enable      (config_write || registers_reset),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (registers_reset) begin
      slice_enable <= '1;
    end else begin
      slice_enable <= ahb_hwdata[NUM_SLICES-1:0];
    end
  end

  // READ DATA
  assign counter_index = 4'(word_q - WORD_COUNTERS);

  always_comb begin
    case (word_q)
      WORD_ID:        read_word = BLOCK_ID;
      WORD_CONFIG:    read_word = 32'(slice_enable);
      WORD_STATUS:    read_word = {7'd0, copy_occupancy, 10'd0, copy_entries};
      WORD_DEFER_HWM: read_word = 32'(copy_high_water);
      default:        read_word = copy_counters[counter_index*32 +: 32];
    endcase
  end

  eca_clock_gate u_read_gate (
    .clk         (hclk),
    .enable      (read_perform || registers_reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    ahb_hrdata <= read_word;
  end

  // CONFIG SOURCE
  // The held value is never reset. It is sent again after either reset, and it changes only while
  // both handshake ends are idle, never while the core samples it.
  eca_sync u_config_acknowledge_sync (
    .clk      (hclk),
    .async_in (config_acknowledge),
    .sync_out (config_acknowledge_sync)
  );

  eca_sync u_core_up_sync (
    .clk      (hclk),
    .async_in (core_up),
    .sync_out (core_up_sync)
  );

  assign config_start = !registers_reset && core_up_sync && !config_request && !config_acknowledge_sync && (config_dirty || config_write);

  always_ff @(posedge hclk) begin
    if (registers_reset || !core_up_sync) begin
      config_request <= 1'b0;
      config_dirty <= 1'b1;
    end else begin
      config_request <= config_start || (config_request && !config_acknowledge_sync);
      config_dirty <= (config_dirty || config_write) && !config_start;
    end
  end

  always_ff @(posedge hclk) begin
    if (config_start) begin
      config_hold <= config_write ? ahb_hwdata[NUM_SLICES-1:0] : slice_enable;
    end
  end

  // SNAPSHOT COPY
  eca_sync u_snapshot_request_sync (
    .clk      (hclk),
    .async_in (snapshot_request),
    .sync_out (snapshot_request_sync)
  );

  assign snapshot_capture = !registers_reset && snapshot_request_sync && !snapshot_acknowledge;

  always_ff @(posedge hclk) begin
    if (registers_reset) begin
      snapshot_acknowledge <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      snapshot_acknowledge <= snapshot_request_sync;
      snapshot_valid <= core_up_sync && (snapshot_valid || snapshot_capture);
    end
  end

  eca_clock_gate u_copy_gate (
    .clk         (hclk),
    .enable      (snapshot_capture || registers_reset),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_entries <= snapshot_entries;
    copy_occupancy <= snapshot_occupancy;
    copy_high_water <= snapshot_high_water;
    copy_counters <= snapshot_counters;
  end

endmodule
