// One buffer bank of 256 beats: a low and a high 256x64 SRAM behind a shared port register.
module eca_buffer_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pin_rst_n,   // raw reset pin, read by the checks alone
  // WRITE, PERFORMED NEXT CYCLE
  input  logic         write_request,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,      // already registered, valid in the write cycle

  // READ, PERFORMED NEXT CYCLE
  input  logic         read_advance,    // the read pipeline moves on, so the port may take a new read
  input  logic         read_request,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data,

  output logic         write_lost,      // the write was refused for a held read and must be repeated
  output logic         port_reading,    // the port performs a read this cycle
  output logic [4:0]   port_beat        // low address bits of that read
);

  logic       port_enable;
  logic       port_write;
  logic [7:0] port_address;

  logic       held_read;
  logic       moving_enable;
  logic       moving_write;
  logic [7:0] moving_address;
  logic       holding_enable;
  logic       holding_write;
  logic [7:0] holding_address;
  logic       next_enable;
  logic       next_write;
  logic [7:0] next_address;
  logic       checks_on;
  logic       read_not_taken;
  logic [7:0] read_not_taken_address;

  // PORT SCHEDULE
  // A held read repeats its address, because the SRAM output is unknown after a cycle without a read,
  // so it wins over a write. Both outcomes are formed ahead, and the late advance only picks one.
  assign held_read  = port_enable & ~port_write;
  assign write_lost = write_request & ~read_advance & held_read;

  assign moving_enable   = write_request | read_request;
  assign moving_write    = write_request;
  assign moving_address  = write_request ? write_address : read_address;
  assign holding_enable  = write_request | held_read;
  assign holding_write   = write_request & ~held_read;
  assign holding_address = (write_request & ~held_read) ? write_address : port_address;

  assign next_enable  = read_advance ? moving_enable : holding_enable;
  assign next_write   = read_advance ? moving_write : holding_write;
  assign next_address = read_advance ? moving_address : holding_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write  <= 1'b0;
    end else begin
      port_enable <= next_enable;
      port_write  <= next_write;
    end
  end

  always_ff @(posedge clk) begin
    port_address <= next_address;
  end

  assign port_reading = held_read;
  assign port_beat    = port_address[4:0];

  // MACROS
  // From a random start the synchronized reset is unknown for two cycles,
  // so the checks also wait for the pin to be released.
  assign checks_on = rst_n && pin_rst_n;

  eca_sram u_low (
    .clk          (clk),
    .clock_enable (port_enable),
    .test_enable  (scan_en),
    .check_enable (checks_on),
    .enable       (port_enable),
    .write        (port_write),
    .address      (port_address),
    .write_data   (write_data[63:0]),
    .read_data    (read_data[63:0])
  );

  eca_sram u_high (
    .clk          (clk),
    .clock_enable (port_enable),
    .test_enable  (scan_en),
    .check_enable (checks_on),
    .enable       (port_enable),
    .write        (port_write),
    .address      (port_address),
    .write_data   (write_data[127:64]),
    .read_data    (read_data[127:64])
  );

  // CHECKS
  always_ff @(posedge clk) begin
    read_not_taken         <= checks_on && held_read && !read_advance;
    read_not_taken_address <= port_address;
    if (checks_on) begin
      assert (!(write_request && read_advance && read_request))
        else $error("bank: write and read scheduled for the same cycle");
    end
    // A gated macro keeps its output without an edge, so a held read that
    // was dropped would still show the right data. It must be repeated.
    if (checks_on && read_not_taken) begin
      assert (port_enable && !port_write && port_address == read_not_taken_address)
        else $error("bank: a read that was not taken is not repeated");
    end
  end

endmodule
