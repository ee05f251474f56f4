`timescale 1ns/1ps

module eca_tb;

  import eca_pkg::*;
  import eca_ref_pkg::*;

  localparam int        RESET_CYCLES  = 16;
  localparam int        LATENCY_BOUND = 10;
  localparam int        PERIOD_BOUND  = 264;
  localparam int        WATCHDOG      = 6000;        // core cycles without a transfer
  localparam int        CYCLE_LIMIT   = 150000;
  localparam int        ERROR_PRINTS  = 40;
  localparam bit [31:0] ID_VALUE      = 32'h4543_4131;
  localparam real       SNAPSHOT_AGE  = 40.0;        // ns
  localparam real       CONFIG_DELAY  = 30.0;        // ns
  localparam real       RESEND_DELAY  = 100.0;       // ns, CONFIG again after a reset
  localparam int        FOREVER       = 32'h3FFF_FFFF;

  // CLOCKS AND RESETS

  real  clk_period;
  real  hclk_period;
  real  hclk_phase;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  task automatic run_clocks();
    clk  = 1'b0;
    hclk = 1'b0;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(hclk_phase);
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
    join_none
  endtask

  // DUT

  logic                                       scan_en;
  logic                                       test_mode;
  logic [TOP_CHAINS-1:0]                      scan_in;
  logic [TOP_CHAINS-1:0]                      scan_out;
  logic [NUM_SLICES-1:0]                      dsc_valid;
  logic [NUM_SLICES-1:0]                      dsc_ready;
  logic [NUM_SLICES*DESC_BITS-1:0]            dsc_data;
  logic [NUM_SLICES-1:0]                      cpl_valid;
  logic [NUM_SLICES-1:0]                      cpl_ready;
  logic [NUM_SLICES-1:0]                      cpl_kind;
  logic [NUM_SLICES*TAG_BITS-1:0]             cpl_tag;
  logic [NUM_SLICES*STATUS_BITS-1:0]          cpl_status;
  logic [NUM_SLICES-1:0]                      sec_valid;
  logic [NUM_SLICES-1:0]                      sec_ready;
  logic [NUM_SLICES*BEAT_BITS-1:0]            sec_data;
  logic [NUM_SLICES-1:0]                      sec_last;
  logic [NUM_SLICES-1:0]                      old_valid;
  logic [NUM_SLICES-1:0]                      old_ready;
  logic [NUM_SLICES*BEAT_BITS-1:0]            old_data;
  logic [NUM_SLICES-1:0]                      chk_valid;
  logic [NUM_SLICES-1:0]                      chk_ready;
  logic [NUM_SLICES*BEAT_BITS-1:0]            chk_data;
  logic [NUM_SLICES-1:0]                      chk_last;
  logic [NUM_SLICES-1:0]                      pdl_valid;
  logic [NUM_SLICES-1:0]                      pdl_ready;
  logic [NUM_SLICES*NUM_PARITY*BEAT_BITS-1:0] pdl_data;
  logic [NUM_SLICES-1:0]                      pdl_last;
  logic [NUM_SLICES*3-1:0]                    pdl_sector;
  logic                                       ahb_hsel;
  logic [11:0]                                ahb_haddr;
  logic [1:0]                                 ahb_htrans;
  logic                                       ahb_hwrite;
  logic [2:0]                                 ahb_hsize;
  logic [2:0]                                 ahb_hburst;
  logic [3:0]                                 ahb_hprot;
  logic [31:0]                                ahb_hwdata;
  logic                                       ahb_hready;
  logic                                       ahb_hreadyout;
  logic                                       ahb_hresp;
  logic [31:0]                                ahb_hrdata;
  logic                                       hready_force;

  // The bench is the only slave's interconnect, so HREADY follows HREADYOUT
  // except where a test drives it high on its own.
  assign ahb_hready = hready_force | ahb_hreadyout;

  eca_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .dsc_valid     (dsc_valid),
    .dsc_ready     (dsc_ready),
    .dsc_data      (dsc_data),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_kind      (cpl_kind),
    .cpl_tag       (cpl_tag),
    .cpl_status    (cpl_status),
    .sec_valid     (sec_valid),
    .sec_ready     (sec_ready),
    .sec_data      (sec_data),
    .sec_last      (sec_last),
    .old_valid     (old_valid),
    .old_ready     (old_ready),
    .old_data      (old_data),
    .chk_valid     (chk_valid),
    .chk_ready     (chk_ready),
    .chk_data      (chk_data),
    .chk_last      (chk_last),
    .pdl_valid     (pdl_valid),
    .pdl_ready     (pdl_ready),
    .pdl_data      (pdl_data),
    .pdl_last      (pdl_last),
    .pdl_sector    (pdl_sector),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // DESCRIPTORS IN FLIGHT

  class eca_item;
    int        id;
    int        port;
    desc_t     desc;
    key_t      key;
    bit [15:0] tag;
    bit [7:0]  mask;
    beat_t     sectors[];                 // new data, chunk order
    beat_t     packet[];                  // as sent, sec_last on the last beat
    int        packet_sector[SECTORS];    // chunk sector of each packet sector
    bit        hold;                      // DMA engine waits until cleared
    int        dma_delay;
    int        sec_delay;                 // the sector stream's own reaction to ISSUED
    int        gap_before[int];           // sec_valid low for so many cycles before a packet beat
    int        drop_anchor;               // chunk beat whose transfer places a one-cycle ready drop, -1 none
    int        drop_offset;
    int        stall_anchor;              // chunk beat whose transfer starts a longer ready drop, -1 none
    int        stall_length;
    int        present_at;
    int        t_accept;
    int        t_issued;
    int        t_written;
    int        t_done;
    beat_t     old_chunk[];
    eca_result model;
    beat_t     written[];
    int        sector_done[SECTORS];      // cycle of the beat completing each sector
    bit        latency_seen[SECTORS];
  endclass

  class eca_chunk;
    beat_t beats[];
  endclass

  // AHB-Lite transfer
  class ahb_transfer;
    bit        write;
    bit        select;
    bit [1:0]  trans;
    bit [11:0] address;
    bit [2:0]  size;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit        done;
    bit        aborted;
    bit        check;
    int        idle_before;
    int        waits;
    real       t_done;
  endclass

  // RUN STATE

  string          test_name;
  int             seed;
  int             trace_from;            // core cycles printed with +trace_from and +trace_to
  int             trace_to;
  int             errors;
  int             cycle;
  real            core_time0;
  eca_order_model order;

  // settings of the running test
  int dma_delay;
  int chk_ready_pct;
  int pdl_ready_pct;
  int cpl_ready_pct;
  int sec_gap_pct;
  int old_gap_pct;
  bit check_latency;

  // DMA engine and scoreboards, per slice
  eca_item send_q[NUM_SLICES][$];
  eca_item dsc_item[NUM_SLICES];
  eca_item out_q[NUM_SLICES][$];
  eca_item done_q[NUM_SLICES][$];
  eca_item old_q[NUM_SLICES][$];
  eca_item sec_q[NUM_SLICES][$];
  eca_item waiting[int];                  // accepted, ISSUED not yet seen, by tag
  int      old_index[NUM_SLICES];
  int      sec_index[NUM_SLICES];
  bit      old_show[NUM_SLICES];
  bit      sec_show[NUM_SLICES];
  int      chk_index[NUM_SLICES];
  int      pdl_index[NUM_SLICES];
  bit      cpl_ready_next[NUM_SLICES];
  bit      chk_ready_next[NUM_SLICES];
  bit      pdl_ready_next[NUM_SLICES];
  int      alive;
  int      next_id;
  int      next_tag;
  int      last_progress;
  int      accepted_count;

  // directed backpressure
  bit      hold_last[NUM_SLICES];         // hold chk_ready low on the CRC beat
  int      release_at[NUM_SLICES];
  int      sweep_anchor[NUM_SLICES];      // chunk beat that starts a drop sweep, -1 off
  int      sweep_offset[NUM_SLICES];
  int      sweep_span;
  int      sweep_kind[NUM_SLICES];        // 0 chk_ready, 1 pdl_ready, 2 sec_valid
  int      sweep_boundary[NUM_SLICES];    // 0 a different sector boundary each chunk, SECTORS the chunk end
  int      drop_cycle[NUM_SLICES];
  int      stall_end[NUM_SLICES];         // ready low from the next cycle up to this one
  int      drop_seen[2][3];               // drops by kind: on the CRC beat, on beat 0, on beat 0 with pdl_valid low
  int      sweep_count[NUM_SLICES];       // chunks swept so far
  int      gap_anchor[NUM_SLICES];        // packet beat that starts a sec_valid gap sweep, -1 off
  int      gap_cycle[NUM_SLICES];
  int      gap_left[NUM_SLICES];
  int      gap_mark[NUM_SLICES];          // item and beat of the last planned gap
  bit      old_after_ready[NUM_SLICES];   // old_valid rises only after old_ready was seen high
  bit      cpl_hold[NUM_SLICES];          // cpl_ready low, but for the pulses below
  int      cpl_pulse_every[NUM_SLICES];   // cpl_ready high one cycle in so many, 0 never
  bit      cpl_pulse_on_crc[NUM_SLICES];  // cpl_ready also high 1 to 8 cycles after a CRC beat is accepted
  int      crc_held[NUM_SLICES];          // cycles with the CRC beat due and chk_valid low
  int      crc_held_chunks[NUM_SLICES];   // chunks whose CRC beat was held so
  int      stream_transfers[NUM_SLICES];  // cycles with a sec_, old_ or chk_ transfer
  bit      crc_holding[NUM_SLICES];

  // output stability
  bit                                     chk_pending[NUM_SLICES];
  bit                                     pdl_pending[NUM_SLICES];
  bit                                     cpl_pending[NUM_SLICES];
  logic [BEAT_BITS:0]                     chk_previous[NUM_SLICES];
  logic [NUM_PARITY*BEAT_BITS+3:0]        pdl_previous[NUM_SLICES];
  logic [TAG_BITS+STATUS_BITS:0]          cpl_previous[NUM_SLICES];

  // store and its sequential reference
  eca_chunk store[key_t];
  eca_chunk golden[key_t];
  bit       used_keys[key_t];

  // figures
  int written_cycles[NUM_SLICES][$];
  int max_latency;
  int latency_count;

  // resets
  bit  core_in_reset;
  int  core_reset_edges;
  int  core_epoch;
  real core_reset_fall;
  real core_reset_rise;
  bit  ahb_in_reset;
  int  ahb_reset_edges;

  // configuration as the core may hold it
  bit [3:0] config_ahb;
  bit [3:0] config_core;
  bit [3:0] pending_value[$];
  real      pending_due[$];

  // AHB master
  ahb_transfer ahb_q[$];
  ahb_transfer ahb_address_phase;
  ahb_transfer ahb_data_phase;
  real         ahb_data_start;
  bit          ahb_error_first;
  int          ahb_waits;
  bit          poll_on;
  int          poll_count;
  longint      last_read[int];
  int          last_read_epoch[int];
  int          hwm_floor;

  // REPORTING

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR %0t ns core cycle %0d: %s", $realtime, cycle, message);
    if (errors == ERROR_PRINTS)
      $display("ERROR further errors are counted, not printed");
  endfunction

  function automatic void note(string message);
    $display("NOTE %0t ns core cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic beat_t random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // ITEMS

  function automatic key_t fresh_key();
    key_t key;
    do
      key = {$urandom, $urandom};
    while (used_keys.exists(key));
    used_keys[key] = 1'b1;
    return key;
  endfunction

  // cut: beats sent in the packet, sec_last on the last one; -1 for the full packet
  function automatic eca_item make_item(int port, key_t key, bit [7:0] mask, bit [7:0] corrupt = 8'h00,
                              int cut = -1, bit hold = 1'b0);
    eca_item   item = new;
    bit [31:0] coefs;
    beat_t     full[];
    int        k = 0;

    item.id         = next_id++;
    item.port       = port;
    item.key        = key;
    item.tag        = 16'(next_tag++);
    item.mask       = mask;
    item.hold       = hold;
    item.dma_delay  = dma_delay;
    item.sec_delay  = dma_delay;
    item.drop_anchor = -1;
    item.drop_offset = 0;
    item.stall_anchor = -1;
    item.stall_length = 0;
    item.present_at = 0;
    item.t_accept   = -1;
    item.t_issued   = -1;
    item.t_written  = -1;
    item.t_done     = -1;
    coefs = $urandom;
    if (chance(10))
      coefs[8*$urandom_range(NUM_PARITY-1) +: 8] = 8'h00;
    item.desc = make_desc(item.tag, key[47:0], key[55:48], mask, coefs);
    item.sectors = new[CHUNK_BEATS];
    foreach (item.sectors[b])
      item.sectors[b] = random_beat();
    build_packet(mask, item.sectors, corrupt & mask, 5'($urandom), {$urandom, $urandom}, full);
    if (cut < 0 || mask == 8'h00)
      item.packet = full;
    else begin
      item.packet = new[cut];
      foreach (item.packet[b])
        if (b < full.size())
          item.packet[b] = full[b];
        else
          item.packet[b] = random_beat();
    end
    for (int i = 0; i < SECTORS; i++) begin
      item.sector_done[i]  = -1;
      item.latency_seen[i] = 1'b0;
      item.packet_sector[i] = 0;
      if (mask[i])
        item.packet_sector[k++] = i;
    end
    return item;
  endfunction

  function automatic void send(eca_item item);
    send_q[item.port].push_back(item);
  endfunction

  // A chunk first read gets random contents, in the store and its reference.
  function automatic void touch(key_t key);
    eca_chunk fresh;
    eca_chunk twin;
    if (store.exists(key))
      return;
    fresh = new;
    twin = new;
    fresh.beats = new[CHUNK_BEATS];
    foreach (fresh.beats[b])
      fresh.beats[b] = random_beat();
    twin.beats = fresh.beats;
    store[key] = fresh;
    golden[key] = twin;
  endfunction

  // CORE CYCLE
  // Inputs change 0.2 periods after a rising edge, and everything is sampled
  // 0.2 periods before the next one, so every handshake is seen as the edge
  // will take it, in RTL and in a netlist without delays alike.

  initial begin
    forever begin
      @(posedge clk);
      #(clk_period * 0.2);
      drive_core();
      #(clk_period * 0.6);
      sample_core();
    end
  end

  always @(posedge clk)
    if (!rst_n)
      core_reset_edges++;

  always @(negedge rst_n) begin
    core_reset_edges = 0;
    core_reset_fall  = $realtime;
  end

  always @(posedge rst_n)
    core_reset_rise = $realtime;

  function automatic void drive_core();
    for (int s = 0; s < NUM_SLICES; s++) begin
      eca_item item;
      dsc_valid[s] = rst_n && dsc_item[s] != null;
      if (dsc_valid[s])
        dsc_data[DESC_BITS*s +: DESC_BITS] = dsc_item[s].desc;
      else
        dsc_data[DESC_BITS*s +: DESC_BITS] = desc_t'(random_beat());
      old_valid[s] = rst_n && old_show[s];
      if (old_valid[s]) begin
        item = old_q[s][0];
        old_data[BEAT_BITS*s +: BEAT_BITS] = item.old_chunk[old_index[s]];
      end else
        old_data[BEAT_BITS*s +: BEAT_BITS] = random_beat();
      sec_valid[s] = rst_n && sec_show[s];
      if (sec_valid[s]) begin
        item = sec_q[s][0];
        sec_data[BEAT_BITS*s +: BEAT_BITS] = item.packet[sec_index[s]];
        sec_last[s] = sec_index[s] == item.packet.size() - 1;
      end else begin
        sec_data[BEAT_BITS*s +: BEAT_BITS] = random_beat();
        sec_last[s] = 1'($urandom);
      end
      cpl_ready[s] = rst_n ? cpl_ready_next[s] : 1'($urandom);
      chk_ready[s] = rst_n ? chk_ready_next[s] : 1'($urandom);
      pdl_ready[s] = rst_n ? pdl_ready_next[s] : 1'($urandom);
    end
  endfunction

  // Presents queued descriptors at once, for an access in the first cycle
  // after a reset.
  function automatic void present_now();
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (dsc_item[s] == null && send_q[s].size() == 0 && config_ahb[s])
        send(make_item(s, fresh_key(), 8'($urandom)));
      if (dsc_item[s] == null && send_q[s].size() > 0)
        dsc_item[s] = send_q[s].pop_front();
      dsc_valid[s] = dsc_item[s] != null;
      if (dsc_valid[s])
        dsc_data[DESC_BITS*s +: DESC_BITS] = dsc_item[s].desc;
    end
  endfunction

  function automatic void sample_core();
    bit stall_hint = 1'b0;
    cycle++;
    resolve_config();

    // reset
    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        flush_core();
      end
      // test_mode hands the pin straight to the logic
      if (core_reset_edges >= (test_mode ? 0 : 2))
        check_core_quiet();
      last_progress = cycle;
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 1'b0;
      pending_value.push_back(config_ahb);
      pending_due.push_back($realtime + RESEND_DELAY);
    end

    for (int s = 0; s < NUM_SLICES; s++) begin
      sample_slice(s);
      if (cpl_valid[s] && !cpl_ready[s])
        stall_hint = 1'b1;
    end
    order.tick(cycle, stall_hint);
    plan_core();
    watchdog();
  endfunction

  function automatic void check_core_quiet();
    if (dsc_ready !== '0 || cpl_valid !== '0 || sec_ready !== '0 || old_ready !== '0
        || chk_valid !== '0 || pdl_valid !== '0)
      fail($sformatf("valid or ready high in core reset: dsc_ready %b cpl_valid %b sec_ready %b old_ready %b chk_valid %b pdl_valid %b",
                     dsc_ready, cpl_valid, sec_ready, old_ready, chk_valid, pdl_valid));
  endfunction

  // Drops every descriptor in flight, as the core reset does. A descriptor
  // still on offer goes back to its queue and is offered again.
  function automatic void flush_core();
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (dsc_item[s] != null)
        send_q[s].push_front(dsc_item[s]);
      dsc_item[s] = null;
      out_q[s].delete();
      done_q[s].delete();
      old_q[s].delete();
      sec_q[s].delete();
      old_index[s] = 0;
      sec_index[s] = 0;
      old_show[s] = 1'b0;
      sec_show[s] = 1'b0;
      chk_index[s] = 0;
      pdl_index[s] = 0;
      chk_pending[s] = 1'b0;
      pdl_pending[s] = 1'b0;
      cpl_pending[s] = 1'b0;
      drop_cycle[s] = -1;
      stall_end[s] = -1;
      gap_cycle[s] = -1;
      gap_left[s] = 0;
      gap_mark[s] = -1;
    end
    waiting.delete();
    alive = 0;
    order.new_epoch();
    core_epoch++;
    config_core = 4'h0;
    pending_value.delete();
    pending_due.delete();
    hwm_floor = 0;
  endfunction

  function automatic void resolve_config();
    while (pending_due.size() > 0 && pending_due[0] <= $realtime) begin
      config_core = pending_value.pop_front();
      void'(pending_due.pop_front());
    end
  endfunction

  function automatic bit [3:0] config_allowed();
    bit [3:0] allowed = config_core;
    foreach (pending_value[i])
      allowed |= pending_value[i];
    return allowed;
  endfunction

  function automatic void watchdog();
    bit busy = alive > 0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (send_q[s].size() > 0 || dsc_item[s] != null)
        busy = 1'b1;
      foreach (old_q[s][i])
        if (old_q[s][i].hold)
          last_progress = cycle;
    end
    if (!busy)
      last_progress = cycle;
    if (cycle - last_progress > WATCHDOG) begin
      fail($sformatf("no transfer for %0d cycles with %0d descriptors in flight", WATCHDOG, alive));
      dump_state();
      finish_run();
    end
    if (cycle > CYCLE_LIMIT) begin
      fail("cycle limit reached");
      dump_state();
      finish_run();
    end
  endfunction

  function automatic void dump_state();
    for (int s = 0; s < NUM_SLICES; s++)
      $display("STATE slice %0d: to send %0d, offered %0d, awaiting chunk %0d, awaiting DONE %0d, old %0d/%0d, sectors %0d/%0d, chunk beat %0d, dsc_ready %b sec_ready %b old_ready %b chk_valid %b cpl_valid %b",
               s, send_q[s].size(), dsc_item[s] != null, out_q[s].size(), done_q[s].size(),
               old_q[s].size(), old_index[s], sec_q[s].size(), sec_index[s], chk_index[s],
               dsc_ready[s], sec_ready[s], old_ready[s], chk_valid[s], cpl_valid[s]);
    $display("STATE awaiting ISSUED %0d, in flight %0d", waiting.num(), alive);
  endfunction

  // SLICE SCOREBOARDS

  function automatic void sample_slice(int s);
    bit       dsc_x = dsc_valid[s] && dsc_ready[s];
    bit       cpl_x = cpl_valid[s] && cpl_ready[s];
    bit       sec_x = sec_valid[s] && sec_ready[s];
    bit       old_x = old_valid[s] && old_ready[s];
    bit       chk_x;
    bit       pdl_x;
    bit [3:0] allowed = config_allowed();

    // A beat of a masked sector leaves on chk_ and pdl_ together, so it is
    // one transfer that needs both valids and both readies.
    if (out_q[s].size() > 0 && chk_index[s] < CHUNK_BEATS
        && out_q[s][0].mask[chk_index[s] / SECTOR_BEATS]) begin
      chk_x = chk_valid[s] && chk_ready[s] && pdl_valid[s] && pdl_ready[s];
      pdl_x = chk_x;
    end else begin
      chk_x = chk_valid[s] && chk_ready[s];
      pdl_x = 1'b0;
    end

    if (cycle >= trace_from && cycle < trace_to)
      $display("TRACE %0d s%0d dsc %b%b cpl %b%b k%b %h sec %b%b%b old %b%b chk %b%b%b pdl %b%b%b beat %0d delta %0d",
               cycle, s, dsc_valid[s], dsc_ready[s], cpl_valid[s], cpl_ready[s], cpl_kind[s],
               cpl_tag[TAG_BITS*s +: TAG_BITS], sec_valid[s], sec_ready[s], sec_last[s], old_valid[s],
               old_ready[s], chk_valid[s], chk_ready[s], chk_last[s], pdl_valid[s], pdl_ready[s],
               pdl_last[s], chk_index[s], pdl_index[s]);
    if (dsc_ready[s] === 1'b1 && !allowed[s])
      fail($sformatf("dsc_ready high on port %0d, which CONFIG disables", s));
    check_stable(s);
    check_pairing(s);
    if (cycle == drop_cycle[s] && sweep_kind[s] < 2)
      record_drop(s);
    if (out_q[s].size() > 0 && chk_index[s] == CHUNK_BEATS && chk_valid[s] !== 1'b1) begin
      crc_held[s]++;
      if (!crc_holding[s])
        crc_held_chunks[s]++;
      crc_holding[s] = 1'b1;
    end

    if (dsc_x)
      accept(s);
    if (cpl_x)
      complete(s);
    if (old_x)
      old_beat(s);
    if (sec_x)
      sec_beat(s);
    measure_latency(s);
    if (chk_x || pdl_x)
      out_beat(s, chk_x, pdl_x);
    if (dsc_x || cpl_x || sec_x || old_x || chk_x || pdl_x)
      last_progress = cycle;
    if (sec_x || old_x || chk_x)
      stream_transfers[s]++;

    chk_pending[s] = chk_valid[s] && !chk_x;
    pdl_pending[s] = pdl_valid[s] && !pdl_x;
    cpl_pending[s] = cpl_valid[s] && !cpl_ready[s];
    chk_previous[s] = {chk_last[s], chk_data[BEAT_BITS*s +: BEAT_BITS]};
    pdl_previous[s] = {pdl_last[s], pdl_sector[3*s +: 3], pdl_data[NUM_PARITY*BEAT_BITS*s +: NUM_PARITY*BEAT_BITS]};
    cpl_previous[s] = {cpl_kind[s], cpl_tag[TAG_BITS*s +: TAG_BITS], cpl_status[STATUS_BITS*s +: STATUS_BITS]};
  endfunction

  // A valid output stays up, unchanged, until its transfer.
  function automatic void check_stable(int s);
    if (chk_pending[s] && (chk_valid[s] !== 1'b1
        || chk_previous[s] !== {chk_last[s], chk_data[BEAT_BITS*s +: BEAT_BITS]}))
      fail($sformatf("slice %0d chk_ beat dropped or changed before its transfer", s));
    if (pdl_pending[s] && (pdl_valid[s] !== 1'b1
        || pdl_previous[s] !== {pdl_last[s], pdl_sector[3*s +: 3], pdl_data[NUM_PARITY*BEAT_BITS*s +: NUM_PARITY*BEAT_BITS]}))
      fail($sformatf("slice %0d pdl_ beat dropped or changed before its transfer", s));
    if (cpl_pending[s] && (cpl_valid[s] !== 1'b1
        || cpl_previous[s] !== {cpl_kind[s], cpl_tag[TAG_BITS*s +: TAG_BITS], cpl_status[STATUS_BITS*s +: STATUS_BITS]}))
      fail($sformatf("port %0d completion dropped or changed before its transfer", s));
  endfunction

  // A beat of a masked sector shows chk_valid and pdl_valid together. Any
  // other beat, and a cycle with no chunk beat due, leaves pdl_valid low.
  function automatic void check_pairing(int s);
    bit paired = out_q[s].size() > 0 && chk_index[s] < CHUNK_BEATS
                 && out_q[s][0].mask[chk_index[s] / SECTOR_BEATS];
    if (paired && chk_valid[s] !== pdl_valid[s])
      fail($sformatf("slice %0d tag %h: chunk beat %0d of a masked sector shows chk_valid %b and pdl_valid %b",
                     s, out_q[s][0].tag, chk_index[s], chk_valid[s], pdl_valid[s]));
    if (!paired && pdl_valid[s] !== 1'b0)
      fail($sformatf("slice %0d: pdl_valid %b without a chunk beat of a masked sector", s, pdl_valid[s]));
  endfunction

  // Where a one-cycle ready drop landed on the chunk stream
  function automatic void record_drop(int s);
    int kind = sweep_kind[s];
    if (out_q[s].size() == 0 || chk_valid[s] !== 1'b1)
      return;
    if (chk_index[s] == CHUNK_BEATS)
      drop_seen[kind][0]++;
    if (chk_index[s] == 0) begin
      drop_seen[kind][1]++;
      if (pdl_valid[s] === 1'b0)
        drop_seen[kind][2]++;
    end
  endfunction

  function automatic void accept(int s);
    eca_item item = dsc_item[s];
    if (item == null) begin
      fail($sformatf("dsc_ transfer on port %0d with nothing offered", s));
      return;
    end
    item.t_accept = cycle;
    waiting[item.tag] = item;
    order.accept(item.id, s, item.key, cycle);
    alive++;
    accepted_count++;
    dsc_item[s] = null;
  endfunction

  function automatic void complete(int s);
    bit        kind   = cpl_kind[s];
    bit [15:0] tag    = cpl_tag[TAG_BITS*s +: TAG_BITS];
    bit [8:0]  status = cpl_status[STATUS_BITS*s +: STATUS_BITS];
    eca_item   item;
    string     message;

    if (kind == CPL_ISSUED) begin
      if (status != 9'h000)
        fail($sformatf("ISSUED of tag %h on port %0d with status %h", tag, s, status));
      if (!waiting.exists(tag) || waiting[tag].port != s) begin
        fail($sformatf("ISSUED on port %0d for tag %h, which is not awaiting one there", s, tag));
        return;
      end
      item = waiting[tag];
      waiting.delete(tag);
      message = order.issue(item.id, cycle);
      if (message != "")
        fail($sformatf("port %0d tag %h: %s", s, tag, message));
      item.t_issued = cycle;
      touch(item.key);
      item.old_chunk = store[item.key].beats;
      item.model = chunk_transform(item.desc, item.old_chunk, item.packet);
      item.written = new[CHUNK_BEATS + 1];
      out_q[s].push_back(item);
      done_q[s].push_back(item);
      old_q[s].push_back(item);
      if (item.mask != 8'h00)
        sec_q[s].push_back(item);
      return;
    end

    if (done_q[s].size() == 0) begin
      fail($sformatf("DONE on port %0d for tag %h with nothing issued there", s, tag));
      return;
    end
    item = done_q[s][0];
    if (tag != item.tag) begin
      fail($sformatf("DONE on port %0d for tag %h, expected tag %h (issue order)", s, tag, item.tag));
      foreach (done_q[s][i])
        if (done_q[s][i].tag == tag) begin
          item = done_q[s][i];
          done_q[s].delete(i);
          break;
        end
    end else
      void'(done_q[s].pop_front());
    if (status != item.model.status)
      fail($sformatf("DONE of tag %h on port %0d: status %h, expected %h", tag, s, status, item.model.status));
    message = order.done(item.id, cycle, item.model.status);
    if (message != "")
      fail($sformatf("port %0d tag %h: %s", s, tag, message));
    item.t_done = cycle;
    alive--;
  endfunction

  function automatic void old_beat(int s);
    if (!old_show[s]) begin
      fail($sformatf("old_ transfer on slice %0d with nothing offered", s));
      return;
    end
    old_index[s]++;
    if (old_index[s] == CHUNK_BEATS) begin
      void'(old_q[s].pop_front());
      old_index[s] = 0;
    end
  endfunction

  function automatic void sec_beat(int s);
    eca_item item;
    if (!sec_show[s]) begin
      fail($sformatf("sec_ transfer on slice %0d with nothing offered", s));
      return;
    end
    item = sec_q[s][0];
    for (int k = 0; k < $countones(item.mask); k++)
      if (sector_end_beat(k) == sec_index[s])
        item.sector_done[item.packet_sector[k]] = cycle;
    if (gap_anchor[s] == sec_index[s])
      gap_cycle[s] = cycle + sweep_offset[s];
    sec_index[s]++;
    if (sec_index[s] == item.packet.size()) begin
      void'(sec_q[s].pop_front());
      sec_index[s] = 0;
    end
  endfunction

  // Sector to delta: from the cycle in which the sector's last beat was
  // accepted to the first cycle in which its first delta beat is valid.
  function automatic void measure_latency(int s);
    eca_item item;
    int      k;
    int      sector;
    int      latency;
    if (!pdl_valid[s] || out_q[s].size() == 0)
      return;
    item = out_q[s][0];
    k = pdl_index[s];
    if (k >= item.model.delta.size() || k % SECTOR_BEATS != 0)
      return;
    sector = item.model.delta_sector[k];
    if (item.latency_seen[sector])
      return;
    item.latency_seen[sector] = 1'b1;
    if (item.sector_done[sector] < 0)
      return;
    latency = cycle - item.sector_done[sector];
    latency_count++;
    if (latency > max_latency)
      max_latency = latency;
    if (check_latency && latency > LATENCY_BOUND)
      fail($sformatf("slice %0d tag %h sector %0d: first delta beat %0d cycles after its last sector beat",
                     s, item.tag, sector, latency));
  endfunction

  function automatic void out_beat(int s, bit chk_x, bit pdl_x);
    eca_item item;
    int      position = chk_index[s];
    beat_t   data     = chk_data[BEAT_BITS*s +: BEAT_BITS];
    int      k;
    int      sector;

    if (out_q[s].size() == 0) begin
      fail($sformatf("slice %0d: chk_ or pdl_ beat with no descriptor issued", s));
      return;
    end
    item = out_q[s][0];

    if (pdl_x) begin
      k = pdl_index[s];
      if (k >= item.model.delta.size())
        fail($sformatf("slice %0d tag %h: delta beat %0d beyond the descriptor's deltas", s, item.tag, k));
      else begin
        sector = item.model.delta_sector[k];
        if (pdl_data[NUM_PARITY*BEAT_BITS*s +: NUM_PARITY*BEAT_BITS] !== item.model.delta[k])
          fail($sformatf("slice %0d tag %h: delta beat %0d of sector %0d differs from the model",
                         s, item.tag, k % SECTOR_BEATS, sector));
        if (pdl_sector[3*s +: 3] !== 3'(sector))
          fail($sformatf("slice %0d tag %h: pdl_sector %0d, expected %0d", s, item.tag, pdl_sector[3*s +: 3], sector));
        if (pdl_last[s] !== (k == item.model.delta.size() - 1))
          fail($sformatf("slice %0d tag %h: pdl_last %b on delta beat %0d of %0d", s, item.tag, pdl_last[s],
                         k, item.model.delta.size()));
        if (!chk_x || position != SECTOR_BEATS * sector + k % SECTOR_BEATS)
          fail($sformatf("slice %0d tag %h: delta beat of chunk beat %0d left without that chunk beat",
                         s, item.tag, SECTOR_BEATS * sector + k % SECTOR_BEATS));
      end
      pdl_index[s]++;
    end

    if (chk_x) begin
      if (data !== item.model.chunk[position])
        fail($sformatf("slice %0d tag %h: chunk beat %0d is %h, expected %h", s, item.tag, position,
                       data, item.model.chunk[position]));
      if (chk_last[s] !== (position == CHUNK_BEATS))
        fail($sformatf("slice %0d tag %h: chk_last %b on chunk beat %0d", s, item.tag, chk_last[s], position));
      if (position < CHUNK_BEATS && item.mask[position / SECTOR_BEATS] && !pdl_x)
        fail($sformatf("slice %0d tag %h: chunk beat %0d of a masked sector left without its delta beat",
                       s, item.tag, position));
      item.written[position] = data;
      chk_index[s]++;
      if (sweep_anchor[s] == position)
        drop_cycle[s] = cycle + sweep_offset[s];
      if (item.drop_anchor == position)
        drop_cycle[s] = cycle + item.drop_offset;
      if (item.stall_anchor == position)
        stall_end[s] = cycle + item.stall_length;
      if (position == CHUNK_BEATS)
        write_back(s, item);
    end
  endfunction

  // The store takes the chunk when its last beat is accepted. The chunk must
  // equal the previous write-back of its key with this descriptor applied,
  // or its old chunk was read before that write-back.
  function automatic void write_back(int s, eca_item item);
    eca_chunk  reference = golden[item.key];
    eca_result sequential;
    string     message;

    message = order.written(item.id, cycle);
    if (message != "")
      fail($sformatf("slice %0d tag %h: %s", s, item.tag, message));
    if (pdl_index[s] != item.model.delta.size())
      fail($sformatf("slice %0d tag %h: chunk ended after %0d of %0d delta beats", s, item.tag,
                     pdl_index[s], item.model.delta.size()));
    sequential = chunk_transform(item.desc, reference.beats, item.packet);
    for (int b = 0; b <= CHUNK_BEATS; b++)
      if (item.written[b] != sequential.chunk[b]) begin
        fail($sformatf("slice %0d tag %h: chunk does not follow the previous write-back of its key (stale old chunk)",
                       s, item.tag));
        break;
      end
    for (int b = 0; b < CHUNK_BEATS; b++)
      reference.beats[b] = sequential.chunk[b];
    for (int b = 0; b < CHUNK_BEATS; b++)
      store[item.key].beats[b] = item.written[b];
    item.t_written = cycle;
    written_cycles[s].push_back(cycle);
    void'(out_q[s].pop_front());
    chk_index[s] = 0;
    pdl_index[s] = 0;
    crc_holding[s] = 1'b0;
    if (sweep_anchor[s] >= 0 || gap_anchor[s] >= 0) begin
      sweep_count[s]++;
      sweep_offset[s] = sweep_count[s] % sweep_span + 1;
      place_sweep(s);
    end
  endfunction

  // The next chunk's drop sits near another boundary: output sector
  // boundaries for chk_ready and pdl_ready, packet sector ends for sec_valid.
  function automatic void place_sweep(int s);
    int boundary = (sweep_count[s] + 2 * s) % (SECTORS - 1) + 1;
    if (sweep_boundary[s] > 0)
      boundary = sweep_boundary[s];
    if (sweep_kind[s] == 2) begin
      sweep_anchor[s] = -1;
      gap_anchor[s] = sector_end_beat(boundary - 1) - 9;
    end else begin
      gap_anchor[s] = -1;
      sweep_anchor[s] = SECTOR_BEATS * boundary - 10;
    end
  endfunction

  // Inputs for the next cycle. A valid input stays up until its transfer.
  function automatic void plan_core();
    for (int s = 0; s < NUM_SLICES; s++) begin
      bit old_busy = old_valid[s] && !old_ready[s] && old_show[s];
      bit sec_busy = sec_valid[s] && !sec_ready[s] && sec_show[s];

      if (dsc_item[s] == null && send_q[s].size() > 0 && send_q[s][0].present_at <= cycle + 1)
        dsc_item[s] = send_q[s].pop_front();

      if (!old_busy)
        old_show[s] = old_q[s].size() > 0 && stream_ready(old_q[s][0], old_q[s][0].dma_delay) && !chance(old_gap_pct)
                      && (!old_after_ready[s] || old_ready[s] === 1'b1);
      if (!sec_busy)
        sec_show[s] = sec_q[s].size() > 0 && stream_ready(sec_q[s][0], sec_q[s][0].sec_delay) && !chance(sec_gap_pct)
                      && gap_cycle[s] != cycle + 1 && !planned_gap(s);

      cpl_ready_next[s] = chance(cpl_ready_pct);
      chk_ready_next[s] = chance(chk_ready_pct);
      pdl_ready_next[s] = chance(pdl_ready_pct);
      if (drop_cycle[s] == cycle + 1 || stall_end[s] >= cycle + 1) begin
        if (sweep_kind[s] == 1)
          pdl_ready_next[s] = 1'b0;
        else
          chk_ready_next[s] = 1'b0;
      end
      if (hold_last[s] && chk_index[s] == CHUNK_BEATS && cycle + 1 < release_at[s])
        chk_ready_next[s] = 1'b0;
      if (cpl_hold[s])
        cpl_ready_next[s] = (cpl_pulse_every[s] > 0 && (cycle + 1) % cpl_pulse_every[s] == 0)
                            || (cpl_pulse_on_crc[s] && written_cycles[s].size() > 0
                                && cycle + 1 == written_cycles[s][$] + 1 + written_cycles[s].size() % 8);
    end
  endfunction

  // Counts down a gap that the test placed before the next packet beat.
  function automatic bit planned_gap(int s);
    eca_item item = sec_q[s][0];
    int      mark = item.id * 1024 + sec_index[s];
    if (item.gap_before.exists(sec_index[s]) && gap_mark[s] != mark) begin
      gap_mark[s] = mark;
      gap_left[s] = item.gap_before[sec_index[s]];
    end
    if (gap_left[s] == 0)
      return 1'b0;
    gap_left[s]--;
    return 1'b1;
  endfunction

  function automatic bit stream_ready(eca_item item, int delay);
    return !item.hold && cycle + 1 >= item.t_issued + delay;
  endfunction

  // AHB CYCLE

  initial begin
    forever begin
      @(posedge hclk);
      #(hclk_period * 0.2);
      drive_ahb();
      #(hclk_period * 0.6);
      sample_ahb();
    end
  end

  always @(posedge hclk)
    if (!hresetn)
      ahb_reset_edges++;

  always @(negedge hresetn)
    ahb_reset_edges = 0;

  function automatic void drive_ahb();
    hready_force = 1'b0;
    if (!hresetn || ahb_address_phase == null) begin
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr  = 12'($urandom);
      ahb_hwrite = 1'($urandom);
      ahb_hsize  = 3'd2;
    end else begin
      ahb_hsel   = ahb_address_phase.select;
      ahb_htrans = ahb_address_phase.trans;
      ahb_haddr  = ahb_address_phase.address;
      ahb_hwrite = ahb_address_phase.write;
      ahb_hsize  = ahb_address_phase.size;
    end
    // neither is used by the slave
    ahb_hburst = 3'($urandom);
    ahb_hprot  = 4'($urandom);
    if (hresetn && ahb_data_phase != null && ahb_data_phase.write)
      ahb_hwdata = ahb_data_phase.wdata;
    else
      ahb_hwdata = $urandom;
  endfunction

  function automatic void sample_ahb();
    if (!hresetn) begin
      if (!ahb_in_reset) begin
        ahb_in_reset = 1'b1;
        abort_ahb();
        config_ahb = 4'hF;
      end
      if (ahb_reset_edges >= (test_mode ? 0 : 2) && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("AHB reset: hreadyout %b hresp %b, expected 1 and 0", ahb_hreadyout, ahb_hresp));
      return;
    end
    if (ahb_in_reset) begin
      ahb_in_reset = 1'b0;
      pending_value.push_back(4'hF);
      pending_due.push_back($realtime + RESEND_DELAY);
    end

    if (ahb_data_phase != null) begin
      if (ahb_hready)
        finish_data_phase();
      else begin
        ahb_waits++;
        if (ahb_hresp)
          ahb_error_first = 1'b1;
        else if (ahb_error_first)
          fail("AHB ERROR response dropped after its first cycle");
      end
    end else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("AHB idle: hreadyout %b hresp %b, expected 1 and 0", ahb_hreadyout, ahb_hresp));

    if (ahb_address_phase != null && ahb_hready) begin
      ahb_data_phase    = ahb_address_phase;
      ahb_address_phase = null;
      ahb_data_start    = $realtime + hclk_period * 0.2;
      ahb_error_first   = 1'b0;
      ahb_waits         = 0;
    end
    if (ahb_address_phase == null && ahb_q.size() > 0) begin
      if (ahb_q[0].idle_before > 0)
        ahb_q[0].idle_before--;
      else
        ahb_address_phase = ahb_q.pop_front();
    end
  endfunction

  function automatic void abort_ahb();
    if (ahb_address_phase != null)
      ahb_address_phase.aborted = 1'b1;
    if (ahb_data_phase != null)
      ahb_data_phase.aborted = 1'b1;
    foreach (ahb_q[i])
      ahb_q[i].aborted = 1'b1;
    ahb_q.delete();
    ahb_address_phase = null;
    ahb_data_phase = null;
  endfunction

  function automatic bit ahb_bad(ahb_transfer t);
    return t.size != 3'd2 || t.address[1:0] != 2'b00 || t.address > 12'h04C;
  endfunction

  function automatic void finish_data_phase();
    ahb_transfer t = ahb_data_phase;
    bit          expect_error;
    ahb_data_phase = null;
    t.t_done   = $realtime + hclk_period * 0.2;
    t.rdata    = ahb_hrdata;
    t.waits    = ahb_waits;
    if (!t.select || !t.trans[1]) begin
      if (ahb_hresp !== 1'b0 || ahb_waits != 0)
        fail($sformatf("AHB slave answered a transfer not meant for it (select %b trans %b)", t.select, t.trans));
      t.done = 1'b1;
      return;
    end
    expect_error = ahb_bad(t);
    if (ahb_hresp !== expect_error)
      fail($sformatf("AHB %s at %h size %0d: response %b, expected %b", t.write ? "write" : "read",
                     t.address, t.size, ahb_hresp, expect_error));
    else if (expect_error && !ahb_error_first)
      fail($sformatf("AHB ERROR at %h without its first cycle (hreadyout low)", t.address));
    if (!expect_error && ahb_hresp === 1'b0) begin
      if (t.write && t.address == 12'h004) begin
        config_ahb = t.wdata[3:0];
        pending_value.push_back(config_ahb);
        pending_due.push_back(t.t_done + CONFIG_DELAY);
      end
      if (!t.write && t.check)
        check_read(t);
    end
    t.done = 1'b1;
  endfunction

  function automatic int core_cycle_at(real moment);
    return $rtoi((moment - core_time0) / clk_period);
  endfunction

  // Registers as the model allows them under the snapshot rule. A read that
  // began before a core reset ended may see a snapshot from either side of
  // it; one that began after must wait for a fresh snapshot.
  function automatic void check_read(ahb_transfer t);
    int          snap = core_cycle_at(ahb_data_start - SNAPSHOT_AGE) - 1;
    int          last = cycle;
    bit          either = core_reset_fall > 0.0 && core_reset_fall >= ahb_data_start - SNAPSHOT_AGE - 5.0
                          && (!rst_n || core_reset_rise < core_reset_fall || ahb_data_start < core_reset_rise + 2.0);
    bit [31:0]   value = t.rdata;
    longint      low;
    longint      high;
    longint      low_previous;
    longint      high_previous;
    int          entries_low;
    int          entries_high;
    int          deferred_low;
    int          deferred_high;
    int          port;
    int          kind;
    string       name;

    case (t.address)
      12'h000: begin
        if (value !== ID_VALUE)
          fail($sformatf("ID reads %h", value));
        return;
      end
      12'h004: begin
        if (value !== {28'h0, config_ahb})
          fail($sformatf("CONFIG reads %h, expected %h", value, config_ahb));
        return;
      end
      12'h008: begin
        order.status_bounds(order.current, snap, last, entries_low, entries_high, deferred_low, deferred_high);
        if (either) begin
          entries_low = 0;
          deferred_low = 0;
          entries_high = NUM_ENTRIES;
          deferred_high = DEFER_DEPTH + 1;
        end
        if (value[5:0] < entries_low || value[5:0] > entries_high || value[24:16] < deferred_low
            || value[24:16] > deferred_high || value[31:25] != 0 || value[15:6] != 0)
          fail($sformatf("STATUS reads %0d entries and %0d deferred, expected %0d to %0d and %0d to %0d (raw %h)",
                         value[5:0], value[24:16], entries_low, entries_high, deferred_low, deferred_high, value));
        if (!either && deferred_low > hwm_floor)
          hwm_floor = deferred_low;
        return;
      end
      12'h00C: begin
        low = either ? 0 : hwm_floor;
        high = either ? DEFER_DEPTH + 1 : order.current.pending_max;
        if (value[8:0] < low || value[8:0] > high || value[31:9] != 0)
          fail($sformatf("DEFER_HWM reads %0d, expected %0d to %0d", value, low, high));
        check_monotonic(t.address, value, either, "DEFER_HWM");
        return;
      end
      default: ;
    endcase

    port = (t.address - 12'h010) >> 4;
    kind = (t.address >> 2) & 3;
    name = kind == 0 ? "CHUNKS" : kind == 1 ? "CRC_ERRORS" : kind == 2 ? "CONFLICTS" : "FRAMING_ERRORS";
    order.counter_bounds(order.current, port, kind, snap, last, low, high);
    if (either) begin
      order.counter_bounds(order.previous, port, kind, snap, FOREVER, low_previous, high_previous);
      low = 0;
      if (high_previous > high)
        high = high_previous;
    end
    if (value < low || value > high)
      fail($sformatf("%s of slice %0d reads %0d, expected %0d to %0d", name, port, value, low, high));
    check_monotonic(t.address, value, either, name);
  endfunction

  function automatic void check_monotonic(bit [11:0] address, bit [31:0] value, bit either, string name);
    if (!either && last_read.exists(address) && last_read_epoch[address] == core_epoch
        && value < last_read[address])
      fail($sformatf("%s fell from %0d to %0d", name, last_read[address], value));
    last_read[address] = value;
    last_read_epoch[address] = either ? -1 : core_epoch;
  endfunction

  // AHB TASKS

  task automatic ahb_issue(ahb_transfer t, bit wait_done);
    ahb_q.push_back(t);
    if (wait_done)
      while (!t.done && !t.aborted)
        @(posedge hclk);
  endtask

  function automatic ahb_transfer ahb_new(bit write, bit [11:0] address, bit [31:0] wdata = 0,
                                bit [2:0] size = 3'd2, bit select = 1'b1, bit [1:0] trans = 2'b10);
    ahb_transfer t = new;
    t.write       = write;
    t.address     = address;
    t.wdata       = wdata;
    t.size        = size;
    t.select      = select;
    t.trans       = trans;
    t.check       = 1'b1;
    t.idle_before = 0;
    return t;
  endfunction

  task automatic ahb_write(bit [11:0] address, bit [31:0] wdata, bit [2:0] size = 3'd2);
    ahb_transfer t = ahb_new(1'b1, address, wdata, size);
    ahb_issue(t, 1'b1);
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] rdata, input bit [2:0] size = 3'd2);
    ahb_transfer t = ahb_new(1'b0, address, 0, size);
    ahb_issue(t, 1'b1);
    rdata = t.rdata;
  endtask

  task automatic read_all_registers();
    bit [31:0] value;
    for (int a = 0; a <= 12'h04C; a += 4)
      ahb_read(12'(a), value);
  endtask

  // Reads the status registers and counters in a loop while poll_on is set.
  task automatic poll_registers();
    bit [31:0] value;
    while (poll_on) begin
      ahb_read(12'h008 + 12'(4 * $urandom_range(17)), value);
      poll_count++;
    end
  endtask

  // CORE TASKS

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit all_quiet();
    if (alive > 0)
      return 1'b0;
    for (int s = 0; s < NUM_SLICES; s++)
      if (send_q[s].size() > 0 || dsc_item[s] != null)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_quiet();
    while (!all_quiet())
      @(posedge clk);
    cycles(40);
  endtask

  task automatic wait_issued(eca_item item);
    while (item.t_issued < 0)
      @(posedge clk);
  endtask

  task automatic wait_written(eca_item item);
    while (item.t_written < 0)
      @(posedge clk);
  endtask

  task automatic wait_done(eca_item item);
    while (item.t_done < 0)
      @(posedge clk);
  endtask

  // Waits until the item's CRC beat is the next on chk_ and held there.
  task automatic wait_crc_beat(eca_item item);
    while (!(out_q[item.port].size() > 0 && out_q[item.port][0] == item
             && chk_index[item.port] == CHUNK_BEATS))
      @(posedge clk);
  endtask

  function automatic real random_phase();
    real phase = 0.25 + 0.5 * ($urandom_range(1000) / 1000.0);
    return phase;
  endfunction

  // Core reset of the given length at a random phase, released with
  // descriptors offered in the first cycle.
  task automatic core_reset(int length);
    @(posedge clk);
    #(clk_period * (0.05 + 0.9 * ($urandom_range(1000) / 1000.0)));
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(clk_period * random_phase());
    rst_n = 1'b1;
    present_now();
  endtask

  // AHB reset of the given length at a random phase. With write set, a
  // NONSEQ write of CONFIG is on the bus in the first cycle after the
  // release, with HREADY high whatever the slave drives.
  task automatic ahb_reset(int length, bit write, bit [3:0] value);
    @(posedge hclk);
    #(hclk_period * (0.05 + 0.9 * ($urandom_range(1000) / 1000.0)));
    hresetn = 1'b0;
    repeat (length) @(posedge hclk);
    #(hclk_period * random_phase());
    release_ahb(write, value);
  endtask

  task automatic release_ahb(bit write, bit [3:0] value);
    hresetn = 1'b1;
    if (write)
      first_access(ahb_new(1'b1, 12'h004, {28'h0, value}));
  endtask

  // A NONSEQ transfer on the bus from the release of hresetn, so that the
  // slave takes its address phase in the first cycle.
  task automatic first_access(ahb_transfer t);
    ahb_address_phase = t;
    ahb_hsel     = 1'b1;
    ahb_htrans   = 2'b10;
    ahb_haddr    = t.address;
    ahb_hwrite   = t.write;
    ahb_hsize    = t.size;
    ahb_hburst   = 3'b000;
    ahb_hprot    = 4'b0011;
    hready_force = 1'b1;
    while (!t.done && !t.aborted)
      @(posedge hclk);
    if (t.aborted)
      fail($sformatf("the %s of %h in the first cycle after hresetn was lost", t.write ? "write" : "read", t.address));
  endtask

  // After settling, the core's CONFIG is the AHB side's: an enabled port
  // takes a descriptor, a disabled one keeps dsc_ready low.
  task automatic check_config_agreement();
    bit [31:0] value;
    eca_item   probe[NUM_SLICES];
    int        start;
    #(RESEND_DELAY + 20.0);
    ahb_read(12'h004, value);
    #(CONFIG_DELAY + 10.0);
    start = cycle;
    for (int s = 0; s < NUM_SLICES; s++) begin
      probe[s] = null;
      if (value[s] && send_q[s].size() == 0 && dsc_item[s] == null) begin
        probe[s] = make_item(s, fresh_key(), 8'h00);
        send(probe[s]);
      end
    end
    cycles(120);
    for (int s = 0; s < NUM_SLICES; s++)
      if (probe[s] != null && probe[s].t_accept < 0)
        fail($sformatf("port %0d, enabled in CONFIG %h, took no descriptor in %0d cycles", s, value, cycle - start));
  endtask

  task automatic check_registers_settled();
    #(SNAPSHOT_AGE + 10.0);
    read_all_registers();
  endtask

  // TESTS

  task automatic test_workload();
    dma_delay = 40;
    for (int s = 0; s < NUM_SLICES; s++)
      for (int n = 0; n < 16; n++)
        send(make_item(s, fresh_key(), 8'hFF));
    wait_quiet();
    report_figures(1'b1);
    check_registers_settled();
  endtask

  task automatic test_masks();
    bit [7:0] masks[$] = '{8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80, 8'h00, 8'h03,
                           8'h05, 8'h81, 8'h18, 8'h55, 8'hAA, 8'h07, 8'h1F, 8'h7F, 8'hE0, 8'h3C,
                           8'hFE, 8'hFF, 8'h00, 8'h49};
    dma_delay = 12;
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int n = 0; n < masks.size(); n++)
        send(make_item(s, fresh_key(), masks[(n + 7 * s) % masks.size()]));
      for (int n = 0; n < 3; n++)
        send(make_item(s, fresh_key(), 8'($urandom)));
    end
    wait_quiet();
    report_figures(1'b0);
    check_registers_settled();
  endtask

  task automatic test_errors();
    dma_delay = 12;
    for (int s = 0; s < NUM_SLICES; s++) begin
      int full = packet_beats(8);
      // CRC errors
      send(make_item(s, fresh_key(), 8'hFF, 8'h01 << $urandom_range(7)));
      send(make_item(s, fresh_key(), 8'h81, 8'h80));
      send(make_item(s, fresh_key(), 8'hFF));
      send(make_item(s, fresh_key(), 8'h81, 8'h80));
      send(make_item(s, fresh_key(), 8'h00));
      send(make_item(s, fresh_key(), 8'h0F));
      send(make_item(s, fresh_key(), 8'hFF, 8'hFF));
      send(make_item(s, fresh_key(), 8'h3C, 8'h24));
      send(make_item(s, fresh_key(), 8'h80, 8'h80));
      send(make_item(s, fresh_key(), 8'h01));
      // early sec_last
      send(make_item(s, fresh_key(), 8'hFF, 8'h00, 1));
      send(make_item(s, fresh_key(), 8'hFF, 8'h00, 32));
      send(make_item(s, fresh_key(), 8'hFF, 8'h00, 33));
      send(make_item(s, fresh_key(), 8'h07, 8'h00, packet_beats(3) - 1));
      send(make_item(s, fresh_key(), 8'hFF, 8'h01, 130));
      send(make_item(s, fresh_key(), 8'h90, 8'h00, packet_beats(2) - 1));
      // late sec_last
      send(make_item(s, fresh_key(), 8'h80, 8'h00, packet_beats(1) + 1));
      send(make_item(s, fresh_key(), 8'hFF, 8'h00, full + 3));
      send(make_item(s, fresh_key(), 8'h13, 8'h10, packet_beats(3) + 2));
      send(make_item(s, fresh_key(), 8'h55));
      // early ends inside a sector's data and trailer, at both alignments
      for (int n = 0; n < 6; n++) begin
        int cuts[] = '{2, 10, 31, 34, 47, 65, 66, 80, 97, 98, 131, 150, 163, 196, 200, 228, 230, 259,
                       5, 40, 64, 99, 129, 162, 195, 227};
        send(make_item(s, fresh_key(), n % 3 == 2 ? 8'hB6 : 8'hFF, 8'h00, cuts[(6 * s + n) % cuts.size()]));
      end
      for (int n = 0; n < 3; n++) begin
        bit [7:0] mask = 8'($urandom) | 8'h01;
        send(make_item(s, fresh_key(), mask, 8'($urandom), chance(50) ? $urandom_range(1, packet_beats($countones(mask)) + 2) : -1));
      end
    end
    wait_quiet();
    report_figures(1'b0);
    check_registers_settled();
  endtask

  task automatic test_conflicts();
    eca_item first;
    eca_item second;
    eca_item third;
    eca_item group[$];
    key_t    key;
    key_t    keys[NUM_SLICES][6];
    int      at;
    int      release_cycle;
    dma_delay = 6;

    // one key on one slice, then on two
    key = fresh_key();
    for (int n = 0; n < 3; n++)
      send(make_item(0, key, 8'($urandom)));
    key = fresh_key();
    for (int n = 0; n < 4; n++)
      send(make_item(n % 2 == 0 ? 1 : 2, key, 8'($urandom)));
    wait_quiet();

    // six keys in flight per slice, repeated on the other slices
    for (int s = 0; s < NUM_SLICES; s++)
      for (int n = 0; n < 6; n++) begin
        keys[s][n] = fresh_key();
        send(make_item(s, keys[s][n], 8'($urandom)));
      end
    for (int s = 0; s < NUM_SLICES; s++)
      for (int n = 0; n < 6; n++) begin
        send(make_item((s + 1) % NUM_SLICES, keys[s][n], 8'($urandom)));
        send(make_item((s + 2) % NUM_SLICES, keys[s][n], 8'($urandom)));
      end
    wait_quiet();

    // one key on several ports in one cycle
    for (int round = 0; round < 6; round++) begin
      key = fresh_key();
      at = cycle + 4;
      group.delete();
      for (int s = 0; s < NUM_SLICES; s++)
        if (round >= 3 || s == round || s == round + 1) begin
          first = make_item(s, key, 8'($urandom));
          first.present_at = at;
          group.push_back(first);
          send(first);
        end
      wait_quiet();
      foreach (group[i])
        if (group[i].t_accept != group[0].t_accept)
          note($sformatf("same-cycle round %0d: ports took the key in different cycles", round));
    end

    // done_ and a lookup hit on one entry: the next descriptor of the key
    // arrives at every offset around the write-back of the one before
    key = fresh_key();
    first = make_item(0, key, 8'hFF);
    send(first);
    for (int offset = -6; offset <= 10; offset++) begin
      int s = first.port;
      hold_last[s] = 1'b1;
      release_at[s] = FOREVER;
      wait_crc_beat(first);
      release_cycle = cycle + 8;
      second = make_item((offset & 1) ? (s + 1) % NUM_SLICES : s, key, 8'($urandom));
      second.present_at = release_cycle + offset;
      send(second);
      release_at[s] = release_cycle;
      wait_written(first);
      hold_last[s] = 1'b0;
      first = second;
    end
    wait_quiet();

    // release and a lookup hit on one entry: a third descriptor arrives
    // around the release of the deferred second one
    key = fresh_key();
    first = make_item(0, key, 8'hFF);
    second = make_item(1, key, 8'($urandom));
    send(first);
    wait_issued(first);
    send(second);
    for (int offset = -6; offset <= 12; offset++) begin
      int s = first.port;
      hold_last[s] = 1'b1;
      release_at[s] = FOREVER;
      wait_crc_beat(first);
      release_cycle = cycle + 8;
      third = make_item(2 + (offset & 1), key, 8'($urandom));
      third.present_at = release_cycle + offset;
      send(third);
      release_at[s] = release_cycle;
      wait_written(first);
      hold_last[s] = 1'b0;
      first = second;
      second = third;
    end
    wait_quiet();

    for (int blocker = 0; blocker < NUM_SLICES; blocker++)
      done_walk(blocker);
    check_registers_settled();
  endtask

  // Every entry is freed by a done of each slice in turn and taken at once by
  // a new key, whose successor must then be deferred. Entry 0 stays BUSY on
  // the blocker slice meanwhile, and its deferred descriptor holds the queue
  // head, so the lower entries stay in use. Entry 0 itself is freed by the
  // blocker slice as the walk drains.
  task automatic done_walk(int blocker);
    localparam int BATCH = 12;
    eca_item lock;
    eca_item head;
    eca_item first[NUM_ENTRIES];
    eca_item taker;
    bit      retaken[NUM_ENTRIES];
    int      remaining;
    int      port;

    lock = make_item(blocker, fresh_key(), 8'h00, 8'h00, -1, 1'b1);
    send(lock);
    wait_issued(lock);
    head = make_item(blocker, lock.key, 8'h00);
    send(head);
    while (head.t_accept < 0)
      @(posedge clk);
    cycles(LOOKUP_WINDOW + 4);

    for (int base = 1; base < NUM_ENTRIES; base += BATCH) begin
      int top = base + BATCH < NUM_ENTRIES ? base + BATCH : NUM_ENTRIES;

      // first descriptors take the entries in order, none finishing meanwhile
      for (int e = base; e < top; e++) begin
        port = (blocker + 1 + e % 3) % NUM_SLICES;
        first[e] = make_item(port, fresh_key(), 8'h00);
        retaken[e] = 1'b0;
        send(first[e]);
        wait_issued(first[e]);
      end

      // each freed entry is taken before its slice finishes another chunk
      remaining = top - base;
      while (remaining > 0) begin
        for (int e = base; e < top; e++)
          if (!retaken[e] && first[e].t_done >= 0) begin
            port = (blocker + 1 + (e + 1) % 3) % NUM_SLICES;
            taker = make_item(port, fresh_key(), 8'h00);
            send(taker);
            wait_issued(taker);
            send(make_item(port, taker.key, 8'h00));
            retaken[e] = 1'b1;
            remaining--;
          end
        @(posedge clk);
      end
    end

    // drain
    lock.hold = 1'b0;
    wait_done(head);
    taker = make_item(blocker, fresh_key(), 8'h00);
    send(taker);
    wait_issued(taker);
    send(make_item(blocker, taker.key, 8'h00));
    wait_quiet();
  endtask

  task automatic test_limits();
    eca_item   busy;
    eca_item   head;
    eca_item   pair[12][2];
    eca_item   held[$];
    eca_item   extra;
    key_t      keys[NUM_SLICES];
    bit [31:0] value;
    int        quiet_since;
    int        start_count;
    dma_delay = 4;

    // full tracker: one BUSY entry blocks the deferred head, twelve keys
    // wait behind it as HELD entries, and BUSY entries fill the rest
    busy = make_item(0, fresh_key(), 8'h01, 8'h00, -1, 1'b1);
    send(busy);
    wait_issued(busy);
    head = make_item(1, busy.key, 8'h01);
    send(head);
    for (int i = 0; i < 12; i++) begin
      pair[i][0] = make_item(1 + i % 3, fresh_key(), 8'h01);
      send(pair[i][0]);
    end
    foreach (pair[i])
      wait_issued(pair[i][0]);
    cycles(LOOKUP_WINDOW + 4);
    for (int i = 0; i < 12; i++) begin
      pair[i][1] = make_item(1 + (i + 1) % 3, pair[i][0].key, 8'h01);
      send(pair[i][1]);
    end
    foreach (pair[i])
      wait_done(pair[i][0]);
    for (int s = 0; s < NUM_SLICES; s++)
      for (int n = 0; n < (s == 0 ? 5 : s == 3 ? 2 : 6); n++) begin
        extra = make_item(s, fresh_key(), 8'h01, 8'h00, -1, 1'b1);
        held.push_back(extra);
        send(extra);
      end
    foreach (held[i])
      wait_issued(held[i]);
    cycles(LOOKUP_WINDOW + 4);
    ahb_read(12'h008, value);
    note($sformatf("full tracker: STATUS %0d entries, %0d deferred", value[5:0], value[24:16]));
    extra = make_item(3, fresh_key(), 8'h01);
    send(extra);
    cycles(300);
    if (extra.t_issued >= 0)
      fail("a new key was issued while every tracker entry was in use");
    busy.hold = 1'b0;
    cycles(400);
    foreach (held[i])
      held[i].hold = 1'b0;
    wait_quiet();
    check_registers_settled();
    entry_sweep();

    // full deferred queue: four BUSY keys, held, and more hits than the
    // queue can take
    held.delete();
    for (int s = 0; s < NUM_SLICES; s++) begin
      keys[s] = fresh_key();
      extra = make_item(s, keys[s], 8'h00, 8'h00, -1, 1'b1);
      held.push_back(extra);
      send(extra);
    end
    foreach (held[i])
      wait_issued(held[i]);
    start_count = accepted_count;
    for (int i = 0; i < DEFER_DEPTH + 16; i++)
      send(make_item(i % NUM_SLICES, keys[(i + 1) % NUM_SLICES], i % 16 == 0 ? 8'h01 : 8'h00));
    quiet_since = cycle;
    while (cycle - quiet_since < 200) begin
      int count = accepted_count;
      @(posedge clk);
      if (accepted_count != count)
        quiet_since = cycle;
    end
    note($sformatf("full deferred queue: %0d hits accepted before the ports stalled", accepted_count - start_count));
    if (accepted_count - start_count < DEFER_DEPTH)
      fail($sformatf("ports stalled after %0d hits, before the deferred queue was full", accepted_count - start_count));
    if (accepted_count - start_count >= DEFER_DEPTH + 16)
      fail("every hit was accepted: the deferred queue never stalled the lookup");
    ahb_read(12'h008, value);
    note($sformatf("full deferred queue: STATUS %0d entries, %0d deferred", value[5:0], value[24:16]));
    ahb_read(12'h00C, value);
    note($sformatf("full deferred queue: DEFER_HWM %0d", value));
    foreach (held[i])
      held[i].hold = 1'b0;
    wait_quiet();
    check_registers_settled();
  endtask

  // A release and a lookup hit on one entry in one cycle, on every tracker
  // entry. Entries are allocated lowest first, so 24 held descriptors take
  // entries 0 to 23. Each gets its successor deferred, in the order in which
  // the slices will finish them, and is then let go with its CRC beat held;
  // the third descriptor of its key arrives just as the successor is
  // released. Offset 3 puts that lookup into the release's cycle in the
  // current pipeline; the conflicts run sweeps the whole window.
  task automatic entry_sweep();
    eca_item host[NUM_SLICES][6];
    eca_item high[NUM_ENTRIES - 24];
    eca_item lock;
    eca_item next;
    eca_item waiter;
    for (int n = 0; n < 6; n++)
      for (int s = 0; s < NUM_SLICES; s++) begin
        host[s][n] = make_item(s, fresh_key(), 8'h01, 8'h00, -1, 1'b1);
        send(host[s][n]);
        wait_issued(host[s][n]);
      end
    for (int n = 0; n < 6; n++)
      for (int s = 0; s < NUM_SLICES; s++) begin
        next = make_item(s, host[s][n].key, 8'h00);
        send(next);
        while (next.t_accept < 0)
          @(posedge clk);
      end
    cycles(LOOKUP_WINDOW + 8);
    for (int n = 0; n < 6; n++)
      for (int s = 0; s < NUM_SLICES; s++)
        release_host(host[s][n]);
    wait_quiet();

    // Entries 24 to 31. While their hosts are allocated, entry 0 stays BUSY
    // on slice 0 and its deferred descriptor blocks the queue head, and
    // entries 1 to 23 are HELD by keys whose next descriptors wait behind it.
    // Once the block is let go those run on slice 0, which leaves the hosts'
    // successors at the head.
    lock = make_item(0, fresh_key(), 8'h00, 8'h00, -1, 1'b1);
    send(lock);
    wait_issued(lock);
    send(make_item(0, lock.key, 8'h00));
    for (int e = 1; e < 24; e++) begin
      next = make_item(1 + e % 3, fresh_key(), 8'h00);
      send(next);
      wait_issued(next);
      waiter = make_item(0, next.key, 8'h00);
      send(waiter);
    end
    foreach (high[h]) begin
      high[h] = make_item(1 + h % 3, fresh_key(), 8'h01, 8'h00, -1, 1'b1);
      send(high[h]);
      wait_issued(high[h]);
    end
    foreach (high[h]) begin
      next = make_item(high[h].port, high[h].key, 8'h00);
      send(next);
      while (next.t_accept < 0)
        @(posedge clk);
    end
    cycles(LOOKUP_WINDOW + 8);
    lock.hold = 1'b0;
    wait_done(waiter);
    foreach (high[h])
      release_host(high[h]);
    wait_quiet();
  endtask

  // Lets a held descriptor go with its CRC beat held, and offers the next
  // descriptor of its key so that its lookup meets the successor's release.
  task automatic release_host(eca_item host);
    eca_item third;
    int      s = host.port;
    int      release_cycle;
    hold_last[s] = 1'b1;
    release_at[s] = FOREVER;
    host.hold = 1'b0;
    wait_crc_beat(host);
    release_cycle = cycle + 8;
    third = make_item(s, host.key, 8'h00);
    third.present_at = release_cycle + 3;
    send(third);
    release_at[s] = release_cycle;
    wait_written(host);
    hold_last[s] = 1'b0;
  endtask

  task automatic test_backpressure();
    dma_delay = 8;
    check_latency = 1'b0;

    // random stalls on every stream
    chk_ready_pct = 60;
    pdl_ready_pct = 60;
    cpl_ready_pct = 50;
    sec_gap_pct   = 25;
    old_gap_pct   = 25;
    for (int s = 0; s < NUM_SLICES; s++)
      for (int n = 0; n < 8; n++)
        send(make_item(s, fresh_key(), n == 0 ? 8'hFF : 8'($urandom), chance(30) ? 8'($urandom) : 8'h00,
                       chance(15) ? $urandom_range(1, 270) : -1));
    wait_quiet();

    // chk_ready, then pdl_ready, low for one cycle at each cycle around a
    // sector boundary, a different boundary on each slice
    chk_ready_pct = 100;
    pdl_ready_pct = 100;
    cpl_ready_pct = 100;
    sec_gap_pct   = 0;
    old_gap_pct   = 0;
    sweep_span    = 18;
    for (int pass = 0; pass < 3; pass++) begin
      sweep_kind = '{pass, pass, pass, pass};
      for (int s = 0; s < NUM_SLICES; s++) begin
        sweep_count[s] = 0;
        sweep_offset[s] = 1;
        place_sweep(s);
        for (int n = 0; n < sweep_span; n++)
          send(make_item(s, fresh_key(), 8'hFF));
      end
      wait_quiet();
    end

    // chk_ready on slices 0 and 2 and pdl_ready on slices 1 and 3, low for
    // one cycle at each cycle around the chunk end: the last delta beats,
    // the CRC beat, which leaves on chk_ alone, and the first beats of the
    // next chunk. Slices 2 and 3 leave sectors 0 and 7 unmasked, so there
    // pdl_valid is low on both sides of the boundary.
    sweep_span = 16;
    foreach (drop_seen[k, w])
      drop_seen[k][w] = 0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      sweep_kind[s] = s % 2;
      sweep_boundary[s] = SECTORS;
      sweep_count[s] = 0;
      sweep_offset[s] = 1;
      place_sweep(s);
      for (int n = 0; n < sweep_span + 1; n++)
        send(make_item(s, fresh_key(), s < 2 ? 8'hFF : 8'h7E));
    end
    wait_quiet();
    for (int kind = 0; kind < 2; kind++)
      if (drop_seen[kind][0] == 0 || drop_seen[kind][1] == 0 || drop_seen[kind][2] == 0)
        fail($sformatf("%s drops at the chunk end: %0d on the CRC beat, %0d on beat 0, %0d of them with pdl_valid low",
                       kind == 0 ? "chk_ready" : "pdl_ready", drop_seen[kind][0], drop_seen[kind][1], drop_seen[kind][2]));
    for (int s = 0; s < NUM_SLICES; s++) begin
      sweep_anchor[s] = -1;
      gap_anchor[s] = -1;
    end
    check_registers_settled();
  endtask

  // DONE CREDIT
  // With cpl_ready low the DONE of each chunk backs up in the top, the done
  // credit stays out and the slice holds the CRC beat of each later chunk.
  // The DMA engine has seen the ISSUED of six descriptors a slice and keeps
  // sending. cpl_ready then comes back at once on slice 0, and for one
  // cycle in 300 or in 400 on slices 1 and 2, less than one completion a
  // chunk. On slice 3 it is high for one cycle one to eight cycles after
  // each CRC beat is accepted, and one cycle in 311. Two more descriptors
  // a slice arrive, whose ISSUED go ahead of the DONE waiting in the top.
  task automatic test_done_credit();
    bit [7:0] masks[] = '{8'hFF, 8'h00, 8'h81, 8'hFF, 8'h3C, 8'h01};
    eca_item  first[NUM_SLICES][$];
    int       written[NUM_SLICES];
    dma_delay = 0;
    check_latency = 1'b0;
    for (int s = 0; s < NUM_SLICES; s++)
      for (int n = 0; n < 6; n++) begin
        eca_item item = make_item(s, fresh_key(), masks[(n + s) % masks.size()], n == 2 ? 8'h80 : 8'h00);
        first[s].push_back(item);
        send(item);
      end
    foreach (first[s, n])
      wait_issued(first[s][n]);

    // completions held over several chunk periods
    for (int s = 0; s < NUM_SLICES; s++) begin
      cpl_hold[s] = 1'b1;
      written[s] = written_cycles[s].size();
      crc_held[s] = 0;
    end
    cycles(6 * PERIOD_BOUND);
    for (int s = 0; s < NUM_SLICES; s++) begin
      note($sformatf("slice %0d: %0d chunks written with cpl_ready low, then the CRC beat held %0d cycles",
                     s, written_cycles[s].size() - written[s], crc_held[s]));
      if (crc_held[s] == 0)
        fail($sformatf("slice %0d: no CRC beat was held back while completions were held, so the run missed its case", s));
    end

    // completions let go in four ways, with more descriptors behind
    cpl_hold[0] = 1'b0;
    cpl_pulse_every[1] = 300;
    cpl_pulse_every[2] = 400;
    cpl_pulse_every[3] = 311;
    cpl_pulse_on_crc[3] = 1'b1;
    for (int s = 0; s < NUM_SLICES; s++)
      for (int n = 0; n < 2; n++)
        send(make_item(s, fresh_key(), n == 0 ? 8'hFF : 8'($urandom), 8'h00, n == 1 ? packet_beats(8) : -1));
    wait_quiet();
    for (int s = 0; s < NUM_SLICES; s++) begin
      note($sformatf("slice %0d: CRC beat held back in %0d chunks", s, crc_held_chunks[s]));
      if ((s == 1 || s == 2) && crc_held_chunks[s] < 3)
        fail($sformatf("slice %0d: CRC beat held back in %0d chunks while completions trickled out, so the run missed its case",
                       s, crc_held_chunks[s]));
      cpl_hold[s] = 1'b0;
    end
    check_registers_settled();
  endtask

  // AHB RESET ALONE
  // hresetn alone, at its minimum length with scan off, while every slice
  // moves a chunk and the core holds CONFIG 0x5 with descriptors waiting on
  // ports 1 and 3. Slice 0 sends its CRC beat and DONE during the reset.
  // The core keeps its CONFIG, counters and traffic through the reset. A
  // read of CHUNKS in the first cycle after the reset ends is held until a
  // snapshot taken after the reset, so it counts that DONE. The AHB side
  // then sends 0xF, which opens ports 1 and 3 again.
  task automatic test_ahb_alone();
    bit [31:0]   value;
    bit [31:0]   chunks_before;
    ahb_transfer t;
    eca_item     first[NUM_SLICES];
    eca_item     blocked[$];
    eca_item     item;
    int          moved[NUM_SLICES];
    int          fall;
    int          rise;
    longint      low;
    longint      high;
    dma_delay = 2;
    scan_en = 1'b0;
    test_mode = 1'b0;

    // a chunk a slice, then port 0 defers a second one on its key
    for (int s = 0; s < NUM_SLICES; s++) begin
      first[s] = make_item(s, fresh_key(), 8'hFF);
      send(first[s]);
    end
    send(make_item(0, first[0].key, 8'h0F));
    foreach (first[s])
      wait_issued(first[s]);
    ahb_write(12'h004, 32'h5);
    #(CONFIG_DELAY + 10.0);
    for (int s = 0; s < NUM_SLICES; s++) begin
      item = make_item(s, fresh_key(), 8'h3C);
      send(item);
      if (s % 2 == 1)
        blocked.push_back(item);
    end
    while (!(out_q[0].size() > 0 && chk_index[0] >= 150))
      @(posedge clk);
    ahb_read(12'h010, chunks_before);
    ahb_read(12'h030, value);
    ahb_read(12'h00C, value);
    while (!(out_q[0].size() > 0 && chk_index[0] >= 236))
      @(posedge clk);

    // the reset, with a counter read on the bus at its end
    @(posedge hclk);
    #(hclk_period * (0.05 + 0.9 * ($urandom_range(1000) / 1000.0)));
    foreach (moved[s])
      moved[s] = stream_transfers[s];
    fall = cycle;
    hresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge hclk);
    #(hclk_period * random_phase());
    foreach (moved[s])
      moved[s] = stream_transfers[s] - moved[s];
    rise = cycle;
    hresetn = 1'b1;
    t = ahb_new(1'b0, 12'h010);
    first_access(t);
    note($sformatf("hresetn low from core cycle %0d to %0d, beats moved %0d %0d %0d %0d, DONE of slice 0 at %0d, first read %0d after %0d wait states",
                   fall, rise, moved[0], moved[1], moved[2], moved[3], first[0].t_done, t.rdata, t.waits));
    foreach (moved[s])
      if (moved[s] == 0)
        fail($sformatf("slice %0d moved no beat while hresetn was low", s));
    order.counter_bounds(order.current, 0, 0, rise, cycle, low, high);
    if (low <= chunks_before)
      fail("slice 0 sent no DONE during the AHB reset, so the run missed its case");
    if (t.rdata < low)
      fail($sformatf("CHUNKS of slice 0 reads %0d in the first cycle after hresetn, but a snapshot taken after the reset counts %0d",
                     t.rdata, low));
    foreach (blocked[i])
      if (blocked[i].t_accept >= 0 && blocked[i].t_accept <= rise)
        fail($sformatf("port %0d took a descriptor at core cycle %0d, though the core keeps CONFIG 0x5 through the AHB reset",
                       blocked[i].port, blocked[i].t_accept));
    ahb_read(12'h030, value);
    ahb_read(12'h00C, value);
    ahb_read(12'h004, value);
    if (value != 32'hF)
      fail($sformatf("CONFIG reads %h after the AHB reset, expected f", value));

    // ports 1 and 3 take their descriptors once 0xF has reached the core
    #(RESEND_DELAY + CONFIG_DELAY);
    cycles(120);
    foreach (blocked[i])
      if (blocked[i].t_accept < 0)
        fail($sformatf("port %0d took no descriptor after CONFIG 0xF was sent again", blocked[i].port));
    wait_quiet();
    check_registers_settled();
  endtask

  task automatic test_ahb();
    bit [31:0]   value;
    ahb_transfer t;
    ahb_transfer burst[$];
    eca_item     held[NUM_SLICES];
    eca_item     blocked;
    key_t        key;
    dma_delay = 8;

    // every register, and writes to the read-only ones
    read_all_registers();
    for (int a = 0; a <= 12'h04C; a += 4)
      if (a != 4)
        ahb_write(12'(a), $urandom);
    read_all_registers();
    ahb_write(12'h004, 32'h0000_0005);
    ahb_read(12'h004, value);
    ahb_write(12'h004, 32'hFFFF_FFF3);
    ahb_read(12'h004, value);
    ahb_write(12'h004, 32'h0000_000F);

    // error responses: size, alignment, unmapped; none may change CONFIG
    ahb_write(12'h004, 32'h0, 3'd0);
    ahb_write(12'h004, 32'h0, 3'd1);
    ahb_write(12'h004, 32'h0, 3'd3);
    ahb_read(12'h004, value, 3'd0);
    ahb_read(12'h000, value, 3'd1);
    ahb_write(12'h005, 32'h0);
    ahb_write(12'h006, 32'h0);
    ahb_read(12'h007, value);
    ahb_read(12'h050, value);
    ahb_write(12'h050, 32'h0);
    ahb_read(12'h100, value);
    ahb_read(12'hFFC, value);
    ahb_read(12'h004, value);

    // transfers that are not for this slave, and IDLE and BUSY
    t = ahb_new(1'b1, 12'h004, 32'h0, 3'd2, 1'b0);
    ahb_issue(t, 1'b1);
    t = ahb_new(1'b1, 12'h004, 32'h0, 3'd2, 1'b1, 2'b01);
    ahb_issue(t, 1'b1);
    t = ahb_new(1'b1, 12'h004, 32'h0, 3'd2, 1'b1, 2'b00);
    ahb_issue(t, 1'b1);
    ahb_read(12'h004, value);

    // back-to-back pipelined transfers, errors among them
    for (int n = 0; n < 40; n++) begin
      int pick = $urandom_range(9);
      if (pick == 0)
        t = ahb_new(1'b1, 12'h004, {28'h0, 4'($urandom) | 4'h1});
      else if (pick == 1)
        t = ahb_new(1'b0, 12'h054 + 12'(4 * $urandom_range(8)));
      else if (pick == 2)
        t = ahb_new(1'b0, 12'h004, 0, 3'd1);
      else if (pick == 3)
        t = ahb_new(1'b1, 12'h000, $urandom, 3'd2, 1'b0);
      else
        t = ahb_new(1'b0, 12'(4 * $urandom_range(19)));
      t.idle_before = chance(20) ? 1 : 0;
      burst.push_back(t);
      ahb_issue(t, 1'b0);
    end
    foreach (burst[i])
      while (!burst[i].done)
        @(posedge hclk);
    ahb_write(12'h004, 32'hF);

    // counters against traffic with errors and conflicts
    poll_on = 1'b1;
    fork
      poll_registers();
    join_none
    key = fresh_key();
    for (int s = 0; s < NUM_SLICES; s++)
      for (int n = 0; n < 8; n++) begin
        bit [7:0] mask = 8'($urandom);
        send(make_item(s, n % 3 == 0 ? key : fresh_key(), mask, chance(40) ? 8'($urandom) : 8'h00,
                       chance(20) ? $urandom_range(1, packet_beats($countones(mask)) + 2) : -1));
      end
    wait_quiet();

    // CONFIG clears a port while its descriptors wait in the deferred queue
    for (int s = 0; s < NUM_SLICES; s++) begin
      held[s] = make_item(s, fresh_key(), 8'h01, 8'h00, -1, 1'b1);
      send(held[s]);
    end
    for (int s = 0; s < NUM_SLICES; s++)
      wait_issued(held[s]);
    for (int n = 0; n < 5; n++)
      send(make_item(1, held[0].key, 8'($urandom)));
    cycles(60);
    ahb_write(12'h004, 32'hD);
    #(CONFIG_DELAY + 5.0);
    blocked = make_item(1, fresh_key(), 8'hFF);
    send(blocked);
    for (int s = 0; s < NUM_SLICES; s++)
      if (s != 1)
        for (int n = 0; n < 4; n++)
          send(make_item(s, n == 0 ? held[1].key : fresh_key(), 8'($urandom)));
    foreach (held[s])
      held[s].hold = 1'b0;
    while (alive > 0 || send_q[0].size() > 0 || send_q[2].size() > 0 || send_q[3].size() > 0)
      @(posedge clk);
    cycles(200);
    if (blocked.t_accept >= 0)
      fail("port 1 took a descriptor while CONFIG disabled it");
    ahb_write(12'h004, 32'hF);
    #(CONFIG_DELAY + 3.0 * clk_period);
    if (blocked.t_accept < 0)
      fail("port 1 took no descriptor within 30 ns of the CONFIG write that enabled it");
    wait_quiet();
    poll_on = 1'b0;
    cycles(100);
    check_registers_settled();
    note($sformatf("%0d register reads while traffic ran", poll_count));
  endtask

  // Traffic that is left running while a test resets one side.
  task automatic queue_traffic(int per_port);
    key_t shared = fresh_key();
    for (int s = 0; s < NUM_SLICES; s++)
      for (int n = 0; n < per_port; n++)
        send(make_item(s, n == 0 ? shared : fresh_key(), 8'($urandom), chance(20) ? 8'($urandom) : 8'h00));
  endtask

  task automatic test_reset_core();
    bit [31:0]   value;
    ahb_transfer t;
    bit [3:0]    patterns[] = '{4'h5, 4'hA, 4'h3, 4'hC, 4'hF, 4'h9, 4'h6, 4'hE};
    dma_delay = 10;

    // mid-traffic, with reads of the counters running across the reset
    poll_on = 1'b1;
    fork
      poll_registers();
    join_none
    for (int round = 0; round < 3; round++) begin
      queue_traffic(4);
      cycles(300 + $urandom_range(600));
      core_reset(RESET_CYCLES + (round == 2 ? 7 : 0));
      wait_quiet();
    end
    poll_on = 1'b0;
    cycles(200);
    check_registers_settled();

    // each cycle of the CONFIG and snapshot handshakes
    for (int offset = 0; offset < 40; offset++) begin
      bit [3:0] pattern = patterns[offset % patterns.size()];
      t = ahb_new(1'b1, 12'h004, {28'h0, pattern});
      ahb_issue(t, 1'b1);
      #(t.t_done + offset * clk_period + 0.13 - $realtime);
      rst_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge clk);
      #(clk_period * random_phase());
      rst_n = 1'b1;
      present_now();
      // a read in the first cycle after the reset waits for a fresh snapshot
      ahb_read(12'h010 + 12'(16 * (offset % 4)), value);
      check_config_agreement();
      check_registers_settled();
    end
    ahb_write(12'h004, 32'hF);
    wait_quiet();
  endtask

  task automatic test_reset_ahb();
    bit [31:0]   value;
    ahb_transfer t;
    bit [3:0]    patterns[] = '{4'h5, 4'hA, 4'h3, 4'hC, 4'h0, 4'h9, 4'h6, 4'hE};
    dma_delay = 10;

    // mid-traffic and mid-transfer
    for (int round = 0; round < 3; round++) begin
      queue_traffic(3);
      for (int n = 0; n < 12; n++) begin
        t = ahb_new(chance(20), 12'(4 * $urandom_range(19)), 32'hF);
        ahb_issue(t, 1'b0);
      end
      cycles(100 + $urandom_range(200));
      ahb_reset(RESET_CYCLES + round, 1'b1, round == 1 ? 4'h7 : 4'hF);
      ahb_read(12'h004, value);
      check_config_agreement();
      ahb_write(12'h004, 32'hF);
      wait_quiet();
      check_registers_settled();
    end

    // each cycle of the CONFIG and snapshot handshakes
    queue_traffic(4);
    for (int offset = 0; offset < 40; offset++) begin
      bit [3:0] pattern = patterns[offset % patterns.size()];
      t = ahb_new(1'b1, 12'h004, {28'h0, pattern});
      ahb_issue(t, 1'b1);
      #(t.t_done + offset * clk_period + 0.11 - $realtime);
      hresetn = 1'b0;
      repeat (RESET_CYCLES) @(posedge hclk);
      #(hclk_period * random_phase());
      release_ahb(1'b0, 4'h0);
      check_config_agreement();
      check_registers_settled();
      if (offset % 10 == 9)
        queue_traffic(2);
    end
    wait_quiet();
  endtask

  task automatic test_reset_both();
    bit [31:0] value;
    dma_delay = 10;

    queue_traffic(3);
    cycles(500);

    // both together, at the minimum length
    fork
      core_reset(RESET_CYCLES);
      ahb_reset(RESET_CYCLES, 1'b1, 4'hF);
    join
    check_config_agreement();
    wait_quiet();
    check_registers_settled();

    // overlapping, each order of release
    queue_traffic(3);
    cycles(400);
    fork
      core_reset(RESET_CYCLES + 40);
      begin
        #(7.3);
        ahb_reset(RESET_CYCLES, 1'b1, 4'hB);
      end
    join
    check_config_agreement();
    ahb_write(12'h004, 32'hF);
    wait_quiet();
    queue_traffic(2);
    cycles(300);
    fork
      core_reset(RESET_CYCLES);
      ahb_reset(RESET_CYCLES + 12, 1'b0, 4'h0);
    join
    check_config_agreement();
    wait_quiet();
    check_registers_settled();

    // test mode: both resets bypass their synchronizers
    test_mode = 1'b1;
    cycles(20);
    fork
      core_reset(RESET_CYCLES);
      ahb_reset(RESET_CYCLES, 1'b1, 4'hF);
    join
    queue_traffic(2);
    cycles(300);
    core_reset(RESET_CYCLES);
    wait_quiet();
    ahb_reset(RESET_CYCLES, 1'b1, 4'hE);
    check_config_agreement();
    ahb_write(12'h004, 32'hF);
    wait_quiet();
    check_registers_settled();
    test_mode = 1'b0;
    cycles(20);

    // each alone at the minimum length
    queue_traffic(2);
    cycles(350);
    core_reset(RESET_CYCLES);
    check_config_agreement();
    wait_quiet();
    queue_traffic(2);
    cycles(350);
    ahb_reset(RESET_CYCLES, 1'b1, 4'hF);
    check_config_agreement();
    wait_quiet();
    check_registers_settled();
  endtask

  // From a random start state, after both resets at the minimum length
  task automatic test_start();
    dma_delay = 10;
    read_all_registers();
    queue_traffic(3);
    wait_quiet();
    check_registers_settled();
  endtask

  task automatic test_random();
    key_t pool[12];
    dma_delay     = 20;
    check_latency = 1'b0;
    chk_ready_pct = 85;
    pdl_ready_pct = 85;
    cpl_ready_pct = 70;
    sec_gap_pct   = 10;
    old_gap_pct   = 10;
    foreach (pool[i])
      pool[i] = fresh_key();
    poll_on = 1'b1;
    fork
      poll_registers();
    join_none
    for (int n = 0; n < 14; n++)
      for (int s = 0; s < NUM_SLICES; s++) begin
        bit [7:0] mask = chance(30) ? 8'hFF : 8'($urandom);
        dma_delay = $urandom_range(40);
        send(make_item(s, chance(60) ? pool[$urandom_range(11)] : fresh_key(), mask,
                       chance(25) ? 8'($urandom) : 8'h00,
                       chance(15) ? $urandom_range(1, packet_beats($countones(mask)) + 3) : -1));
      end
    wait_quiet();
    poll_on = 1'b0;
    cycles(100);
    check_registers_settled();
  endtask

  // SECTOR PACING
  // Full masks back to back keep one chunk per 264 cycles whatever the DMA
  // engine's reaction to ISSUED on either stream: at once on both, sectors at
  // once and the old chunk late, the reverse, and old_valid raised only after
  // old_ready is seen. Then sec_valid gaps around every sector end, with the
  // old chunk at once and without gaps and no backpressure, must keep every
  // sector within the latency bound. Each first write of a sector there meets
  // the read of the sector two before it in the same bank.
  task automatic test_pacing();
    localparam int CHUNKS = 8;
    int       old_delay[NUM_SLICES] = '{0, 0, 250, 0};
    int       sec_delay[NUM_SLICES] = '{0, 250, 0, 0};
    bit [7:0] masks[] = '{8'hFF, 8'h7F, 8'hFF, 8'h01, 8'hFE, 8'hFF, 8'h80, 8'hFF};
    int       offsets[] = '{0, -1, 1, 2, -2};
    eca_item  item;
    string    reaction;

    for (int s = 0; s < NUM_SLICES; s++) begin
      old_after_ready[s] = s == 3;
      for (int n = 0; n < CHUNKS; n++) begin
        item = make_item(s, fresh_key(), 8'hFF);
        item.dma_delay = old_delay[s];
        item.sec_delay = sec_delay[s];
        send(item);
      end
    end
    wait_quiet();
    for (int s = 0; s < NUM_SLICES; s++) begin
      int count = written_cycles[s].size();
      int mean;
      int longest = 0;
      // steady state from the third chunk on, rounded up
      mean = (written_cycles[s][count - 1] - written_cycles[s][2] + count - 4) / (count - 3);
      for (int i = 3; i < count; i++)
        if (written_cycles[s][i] - written_cycles[s][i - 1] > longest)
          longest = written_cycles[s][i] - written_cycles[s][i - 1];
      reaction = $sformatf("old chunk %0d cycles after ISSUED", old_delay[s]);
      if (old_after_ready[s])
        reaction = {reaction, " once old_ready is seen"};
      note($sformatf("slice %0d, %s, sectors %0d cycles after: chunk period %0d, longest %0d",
                     s, reaction, sec_delay[s], mean, longest));
      if (mean > PERIOD_BOUND)
        fail($sformatf("slice %0d: chunk period %0d cycles with full masks and full streams, above %0d",
                       s, mean, PERIOD_BOUND));
      old_after_ready[s] = 1'b0;
    end

    // gaps of one to three cycles before the last beat of each sector, or
    // one or two beats either side of it
    for (int s = 0; s < NUM_SLICES; s++)
      for (int n = 0; n < CHUNKS; n++) begin
        bit [7:0] mask = masks[(n + 2 * s) % masks.size()];
        item = make_item(s, fresh_key(), mask);
        item.dma_delay = 0;
        item.sec_delay = 0;
        for (int k = 0; k < $countones(mask); k++)
          item.gap_before[sector_end_beat(k) + offsets[(k + n + s) % offsets.size()]] = 1 + (k + 2 * n + s) % 3;
        send(item);
      end
    wait_quiet();
    report_figures(1'b0);
    check_registers_settled();
  endtask

  // SECTOR END DURING A WRITE RETRY
  // A ready drop of six cycles lets the sector stream run ahead of the chunk
  // reader, so the first write of sector j waits for the reader to leave the
  // bank of sector j - 2 and goes in on its last read. A one-cycle drop then
  // holds that read, the bank refuses the write and the aligner repeats it.
  // While it does, the packet ends: sec_last on the next beat or the one
  // after, or sector j is the last one and sec_last comes one or two beats
  // late. Sector 0 of the next packet is refused the same way after a late
  // end of a full packet. Slices 0 and 2 drop chk_ready, slices 1 and 3
  // pdl_ready. Each case starts from idle, so its timing repeats, and the
  // one-cycle drop is tried at three offsets, of which the middle one is
  // refused in this design.
  task automatic test_sector_retry();
    int       plan[NUM_SLICES][2][2] = '{'{'{4, 1}, '{6, -1}}, '{'{2, 1}, '{7, -2}},
                                         '{'{7, 1}, '{8, 1}},  '{'{5, 2}, '{8, 2}}};
    eca_item  item;
    dma_delay = 0;
    check_latency = 1'b0;
    foreach (plan[, p])
      for (int offset = 1; offset <= 3; offset++) begin
        for (int s = 0; s < NUM_SLICES; s++) begin
          int       target = plan[s][p][0];
          int       end_beat = plan[s][p][1];
          int       first = (PACKET_SECTOR * target + BEAT_BYTES - 1) / BEAT_BYTES;  // beat of the first write
          bit [7:0] mask = 8'hFF;
          int       cut = -1;
          sweep_kind[s] = s % 2;
          if (target == SECTORS)
            cut = packet_beats(SECTORS) + 1;
          else if (end_beat > 0)
            cut = first + 1 + end_beat;
          else begin
            mask = 8'hFF >> (SECTORS - 1 - target);
            cut = packet_beats(target + 1) - end_beat;
          end
          item = make_item(s, fresh_key(), mask, 8'h00, cut);
          item.stall_anchor = SECTOR_BEATS * (target - 2) + 8;
          item.stall_length = 6;
          item.drop_anchor  = SECTOR_BEATS * (target - 1) - 9;
          item.drop_offset  = offset;
          send(item);
          if (target == SECTORS)
            send(make_item(s, fresh_key(), 8'hFF, 8'h00, 1 + end_beat));
        end
        wait_quiet();
      end
    check_registers_settled();
  endtask

  // FIGURES AND END OF RUN

  task automatic report_figures(bit workload);
    int worst = 0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      int count = written_cycles[s].size();
      int mean;
      if (count < 6)
        continue;
      // mean period over the steady state, rounded up
      mean = (written_cycles[s][count - 1] - written_cycles[s][2] + count - 4) / (count - 3);
      if (mean > worst)
        worst = mean;
    end
    if (workload) begin
      $display("FIGURE chunk_cycles %0d", worst);
      $display("FIGURE sector_latency %0d", max_latency);
      if (worst > PERIOD_BOUND)
        fail($sformatf("chunk period %0d cycles, above %0d", worst, PERIOD_BOUND));
      if (worst == 0)
        fail("no chunk period measured");
    end else
      note($sformatf("chunk period %0d cycles, sector latency %0d cycles over %0d sectors", worst, max_latency,
                     latency_count));
    if (check_latency && latency_count == 0)
      fail("no sector latency measured");
  endtask

  function automatic void finish_run();
    foreach (golden[key])
      for (int b = 0; b < CHUNK_BEATS; b++)
        if (golden[key].beats[b] != store[key].beats[b]) begin
          fail($sformatf("store of key %h differs from its sequential reference", key));
          break;
        end
    $display("RUN %s seed %0d: %0d descriptors accepted, %0d errors", test_name, seed, accepted_count, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // MAIN

  initial begin
    real period;
    int  failures;

    clk_period  = 1.0;
    hclk_period = 2.5;
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    hclk_phase = 0.1 + 2.2 * ($urandom_range(1000) / 1000.0);
    trace_from = 0;
    trace_to = 0;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    rst_n        = 1'b0;
    hresetn      = 1'b0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;
    hready_force = 1'b0;
    dsc_valid    = '0;
    old_valid    = '0;
    sec_valid    = '0;
    cpl_ready    = '1;
    chk_ready    = '1;
    pdl_ready    = '1;
    ahb_hsel     = 1'b0;
    ahb_htrans   = 2'b00;
    errors       = 0;
    cycle        = 0;
    core_time0   = clk_period * 0.3;
    order        = new;
    alive        = 0;
    next_id      = 0;
    next_tag     = 16'h1000 + $urandom_range(16'h4000);
    accepted_count = 0;
    max_latency  = 0;
    latency_count = 0;
    core_in_reset = 1'b0;
    core_reset_edges = 0;
    core_epoch   = 0;
    core_reset_fall = 0.0;
    core_reset_rise = 0.0;
    ahb_in_reset = 1'b0;
    ahb_reset_edges = 0;
    config_ahb   = 4'hF;
    config_core  = 4'h0;
    ahb_address_phase = null;
    ahb_data_phase = null;
    ahb_error_first = 1'b0;
    ahb_waits    = 0;
    poll_on      = 1'b0;
    poll_count   = 0;
    hwm_floor    = 0;
    last_progress = 0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      dsc_item[s]       = null;
      old_index[s]      = 0;
      sec_index[s]      = 0;
      old_show[s]       = 1'b0;
      sec_show[s]       = 1'b0;
      chk_index[s]      = 0;
      pdl_index[s]      = 0;
      cpl_ready_next[s] = 1'b1;
      chk_ready_next[s] = 1'b1;
      pdl_ready_next[s] = 1'b1;
      chk_pending[s]    = 1'b0;
      pdl_pending[s]    = 1'b0;
      cpl_pending[s]    = 1'b0;
    end
    test_defaults();

    run_clocks();
    failures = self_test();
    if (failures != 0)
      fail($sformatf("reference model self-test: %0d failures", failures));
    $display("RUN %s seed %0d clk %0.3f ns hclk %0.3f ns", test_name, seed, clk_period, hclk_period);

    // both resets from time 0; the start-state run keeps them at the minimum
    if (test_name == "reset_both" || test_name == "start") begin
      fork
        begin
          repeat (RESET_CYCLES) @(posedge clk);
          #(clk_period * 0.4);
          rst_n = 1'b1;
        end
        begin
          repeat (RESET_CYCLES) @(posedge hclk);
          #(hclk_period * 0.4);
          hresetn = 1'b1;
        end
      join
    end else begin
      repeat (24) @(posedge hclk);
      #(hclk_period * 0.4);
      hresetn = 1'b1;
      @(posedge clk);
      #(clk_period * 0.4);
      rst_n = 1'b1;
    end
    cycles(4);

    // a run may name several tests, separated by commas
    begin
      string part = "";
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          if (part != test_name)
            note($sformatf("test %s", part));
          test_defaults();
          run_test(part);
          part = "";
        end else
          part = {part, string'(test_name[i])};
    end
    finish_run();
  end

  task automatic run_test(string name);
    case (name)
      "workload":     test_workload();
      "masks":        test_masks();
      "errors":       test_errors();
      "conflicts":    test_conflicts();
      "limits":       test_limits();
      "backpressure": test_backpressure();
      "ahb":          test_ahb();
      "reset_core":   test_reset_core();
      "reset_ahb":    test_reset_ahb();
      "reset_both":   test_reset_both();
      "start":        test_start();
      "random":       test_random();
      "pacing":       test_pacing();
      "sector_retry": test_sector_retry();
      "done_credit":  test_done_credit();
      "ahb_alone":    test_ahb_alone();
      default:        fail($sformatf("no test named %s", name));
    endcase
  endtask

  // Settings that every test starts from
  function automatic void test_defaults();
    sweep_span    = 1;
    sweep_kind    = '{0, 0, 0, 0};
    dma_delay     = 8;
    chk_ready_pct = 100;
    pdl_ready_pct = 100;
    cpl_ready_pct = 100;
    sec_gap_pct   = 0;
    old_gap_pct   = 0;
    check_latency = 1'b1;
    max_latency   = 0;
    latency_count = 0;
    foreach (drop_seen[k, w])
      drop_seen[k][w] = 0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      written_cycles[s].delete();
      hold_last[s]       = 1'b0;
      release_at[s]      = 0;
      sweep_anchor[s]    = -1;
      sweep_offset[s]    = 1;
      sweep_boundary[s]  = 0;
      drop_cycle[s]      = -1;
      stall_end[s]       = -1;
      sweep_count[s]     = 0;
      gap_anchor[s]      = -1;
      gap_cycle[s]       = -1;
      gap_left[s]        = 0;
      gap_mark[s]        = -1;
      old_after_ready[s] = 1'b0;
      cpl_hold[s]        = 1'b0;
      cpl_pulse_every[s] = 0;
      cpl_pulse_on_crc[s] = 1'b0;
      crc_held[s]        = 0;
      crc_held_chunks[s] = 0;
      crc_holding[s]     = 1'b0;
    end
  endfunction

endmodule
