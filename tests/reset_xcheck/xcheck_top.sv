`timescale 1ns/1ps

module xcheck_top;

  import eca_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_EDGES = 3;      // synchronizer and output gating
  localparam int CORE_CONTROLS = 9 * NUM_SLICES;
  localparam int HANDSHAKES = 6 * NUM_SLICES;   // the first six groups are valid or ready
  localparam int AHB_CONTROLS = 2;
  localparam int WORDS = 4 + NUM_SLICES * 4;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.5 clk = ~clk;

  // The phase offset keeps the two clocks from sharing edges.
  initial begin
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  // PORTS
  logic                                  scan_en = 1'b0;
  logic                                  test_mode = 1'b0;
  logic [TOP_CHAINS-1:0]                 scan_in = '0;
  logic [TOP_CHAINS-1:0]                 scan_out;
  logic [NUM_SLICES-1:0]                 dsc_valid = '0;
  logic [NUM_SLICES-1:0]                 dsc_ready;
  logic [NUM_SLICES*DESC_BITS-1:0]       dsc_data = '0;
  logic [NUM_SLICES-1:0]                 cpl_valid;
  logic [NUM_SLICES-1:0]                 cpl_ready = '1;
  logic [NUM_SLICES-1:0]                 cpl_kind;
  logic [NUM_SLICES*TAG_BITS-1:0]        cpl_tag;
  logic [NUM_SLICES*STATUS_BITS-1:0]     cpl_status;
  logic [NUM_SLICES-1:0]                 sec_valid = '0;
  logic [NUM_SLICES-1:0]                 sec_ready;
  logic [NUM_SLICES*BEAT_BITS-1:0]       sec_data = '0;
  logic [NUM_SLICES-1:0]                 sec_last = '0;
  logic [NUM_SLICES-1:0]                 old_valid = '0;
  logic [NUM_SLICES-1:0]                 old_ready;
  logic [NUM_SLICES*BEAT_BITS-1:0]       old_data = '0;
  logic [NUM_SLICES-1:0]                 chk_valid;
  logic [NUM_SLICES-1:0]                 chk_ready = '1;
  logic [NUM_SLICES*BEAT_BITS-1:0]       chk_data;
  logic [NUM_SLICES-1:0]                 chk_last;
  logic [NUM_SLICES-1:0]                 pdl_valid;
  logic [NUM_SLICES-1:0]                 pdl_ready = '1;
  logic [NUM_SLICES*NUM_PARITY*BEAT_BITS-1:0] pdl_data;
  logic [NUM_SLICES-1:0]                 pdl_last;
  logic [NUM_SLICES*3-1:0]               pdl_sector;
  logic                                  ahb_hsel = 1'b0;
  logic [11:0]                           ahb_haddr = '0;
  logic [1:0]                            ahb_htrans = 2'b00;
  logic                                  ahb_hwrite = 1'b0;
  logic [2:0]                            ahb_hsize = 3'b010;
  logic [2:0]                            ahb_hburst = 3'b000;
  logic [3:0]                            ahb_hprot = 4'b0011;
  logic [31:0]                           ahb_hwdata = '0;
  logic                                  ahb_hready;
  logic                                  ahb_hreadyout;
  logic                                  ahb_hresp;
  logic [31:0]                           ahb_hrdata;

  // The slave is alone on its bus, so its own ready is the bus ready.
  assign ahb_hready = ahb_hreadyout;

  eca_top dut (.*);

  // CONTROL OUTPUTS
  logic [CORE_CONTROLS-1:0] core_control;
  logic [AHB_CONTROLS-1:0]  ahb_control;
  string core_group [9] = '{"dsc_ready", "cpl_valid", "sec_ready", "old_ready", "chk_valid",
                            "pdl_valid", "cpl_kind", "chk_last", "pdl_last"};
  string ahb_name [AHB_CONTROLS] = '{"ahb_hreadyout", "ahb_hresp"};

  assign core_control = {pdl_last, chk_last, cpl_kind, pdl_valid, chk_valid,
                         old_ready, sec_ready, cpl_valid, dsc_ready};
  assign ahb_control = {ahb_hresp, ahb_hreadyout};

  function automatic string control_name(int index);
    if (index >= CORE_CONTROLS) begin
      return ahb_name[index - CORE_CONTROLS];
    end
    return $sformatf("%s[%0d]", core_group[index / NUM_SLICES], index % NUM_SLICES);
  endfunction

  // RUN SETTINGS
  int  check_cycles = 500;
  bit  random_inputs = 1'b0;
  int  clk_edges = 0;
  int  hclk_edges = 0;
  int  core_release = -1;
  int  ahb_release = -1;
  int  unknown_count = 0;
  int  reset_high_count = 0;
  int  core_known_edge = -1;
  int  ahb_known_edge = -1;
  int  hreadyout_known_edge = -1;
  int  hreadyout_low_in_reset = 0;
  int  reports = 0;
  int  unknown_cycles [CORE_CONTROLS + AHB_CONTROLS] = '{default: 0};
  int  first_unknown [CORE_CONTROLS + AHB_CONTROLS];
  int  last_unknown [CORE_CONTROLS + AHB_CONTROLS];
  int  transfers [7] = '{0, 0, 0, 0, 0, 0, 0};

  function automatic void note_unknown(int index, int cycle);
    if (unknown_cycles[index] == 0) begin
      first_unknown[index] = cycle;
    end
    last_unknown[index] = cycle;
    unknown_cycles[index]++;
    unknown_count++;
  endfunction

  initial begin
    void'($value$plusargs("cycles=%d", check_cycles));
    random_inputs = $test$plusargs("random");
  end

  // RESETS
  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
    if (clk_edges + 1 == RESET_CYCLES) begin
      #0.1 rst_n = 1'b1;
      core_release = RESET_CYCLES;
    end
  end

  always @(posedge hclk) begin
    hclk_edges <= hclk_edges + 1;
    if (hclk_edges + 1 == RESET_CYCLES) begin
      #0.1 hresetn = 1'b1;
      ahb_release = RESET_CYCLES;
    end
  end

  // CORE INPUTS
  // A valid input stays up with its data until the top takes it. Stripes
  // come from a set of four, so that descriptors meet in the tracker and
  // some wait in the deferred queue.
  logic [NUM_SLICES-1:0] dsc_taken;
  logic [NUM_SLICES-1:0] sec_taken;
  logic [NUM_SLICES-1:0] old_taken;

  function automatic logic [DESC_BITS-1:0] random_descriptor();
    logic [DESC_BITS-1:0] desc;
    desc = {$urandom, $urandom, $urandom, $urandom};
    desc[DESC_STRIPE_LSB +: 48] = 48'($urandom % 4);
    desc[DESC_FRAG_LSB +: 8] = 8'($urandom % 2);
    return desc;
  endfunction

  always @(posedge clk) begin
    #0.1;
    if (random_inputs && core_release >= 0) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (!dsc_valid[s] || dsc_taken[s]) begin
          dsc_valid[s] = ($urandom % 16) == 0;
          dsc_data[s*DESC_BITS +: DESC_BITS] = random_descriptor();
        end
        if (!sec_valid[s] || sec_taken[s]) begin
          sec_valid[s] = ($urandom % 4) != 0;
          sec_data[s*BEAT_BITS +: BEAT_BITS] = {$urandom, $urandom, $urandom, $urandom};
          sec_last[s] = ($urandom % 33) == 0;
        end
        if (!old_valid[s] || old_taken[s]) begin
          old_valid[s] = ($urandom % 4) != 0;
          old_data[s*BEAT_BITS +: BEAT_BITS] = {$urandom, $urandom, $urandom, $urandom};
        end
        cpl_ready[s] = ($urandom % 4) != 0;
        chk_ready[s] = ($urandom % 4) != 0;
        pdl_ready[s] = ($urandom % 4) != 0;
      end
    end
  end

  // AHB INPUTS
  // An address phase changes only when the bus is ready. Most transfers
  // are legal word accesses, and some are misaligned or out of range.
  logic bus_ready;

  always @(posedge hclk) begin
    #0.1;
    if (random_inputs && ahb_release >= 0) begin
      ahb_hwdata = $urandom;
      if (bus_ready) begin
        ahb_hsel   = ($urandom % 2) == 0;
        ahb_htrans = ($urandom % 2) ? 2'b10 : 2'b00;
        ahb_hwrite = $urandom;
        ahb_haddr  = 12'(($urandom % (WORDS + 2)) * 4);
        ahb_hsize  = ($urandom % 8) == 0 ? 3'b001 : 3'b010;
        if (($urandom % 8) == 0) begin
          ahb_haddr[1:0] = 2'b10;
        end
      end
    end
  end

  // CORE CHECKS
  // Outputs are read in the middle of the cycle, after the inputs of the
  // cycle have settled.
  always @(negedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      dsc_taken[s] = dsc_valid[s] && dsc_ready[s] === 1'b1;
      sec_taken[s] = sec_valid[s] && sec_ready[s] === 1'b1;
      old_taken[s] = old_valid[s] && old_ready[s] === 1'b1;
      transfers[0] += int'(dsc_taken[s]);
      transfers[1] += int'(cpl_valid[s] === 1'b1 && cpl_ready[s]);
      transfers[2] += int'(sec_taken[s]);
      transfers[3] += int'(old_taken[s]);
      transfers[4] += int'(chk_valid[s] === 1'b1 && chk_ready[s]);
      transfers[5] += int'(pdl_valid[s] === 1'b1 && pdl_ready[s]);
    end

    if (core_known_edge < 0 && !$isunknown(core_control)) begin
      core_known_edge = clk_edges;
    end

    if (core_release < 0 && clk_edges >= SETTLE_EDGES) begin
      for (int i = 0; i < HANDSHAKES; i++) begin
        if (core_control[i] !== 1'b0) begin
          reset_high_count++;
          if (reports++ < 10) begin
            $display("in reset: %s is %b at clk edge %0d", control_name(i), core_control[i], clk_edges);
          end
        end
      end
    end

    if (core_release >= 0) begin
      for (int i = 0; i < CORE_CONTROLS; i++) begin
        if ($isunknown(core_control[i])) begin
          note_unknown(i, clk_edges - core_release + 1);
        end
      end
    end

    if (core_release >= 0 && clk_edges - core_release + 1 == check_cycles) begin
      $display("core control outputs first known at clk edge %0d, AHB ones at hclk edge %0d",
               core_known_edge, ahb_known_edge);
      $display("ahb_hreadyout first known at hclk edge %0d of hresetn, then not high in %0d hclk cycles of the reset",
               hreadyout_known_edge, hreadyout_low_in_reset);
      $display("transfers: %0d dsc, %0d cpl, %0d sec, %0d old, %0d chk, %0d pdl, %0d AHB",
               transfers[0], transfers[1], transfers[2], transfers[3], transfers[4], transfers[5], transfers[6]);
      for (int i = 0; i < CORE_CONTROLS + AHB_CONTROLS; i++) begin
        if (unknown_cycles[i] != 0) begin
          $display("unknown: %s in %0d %s cycles after reset, first %0d, last %0d", control_name(i),
                   unknown_cycles[i], i < CORE_CONTROLS ? "clk" : "hclk", first_unknown[i], last_unknown[i]);
        end
      end
      $display("xcheck eca_top: %0d unknown control outputs in %0d cycles after reset, %0d valid or ready not low in reset (%s inputs%s)",
               unknown_count, check_cycles, reset_high_count, random_inputs ? "random" : "idle",
               $test$plusargs("unknown_enable_closes") ? ", unknown gate enables closed" : "");
      if (unknown_count != 0 || reset_high_count != 0) begin
        $error("control outputs unknown or active around reset");
      end
      $finish;
    end
  end

  // AHB CHECKS
  always @(negedge hclk) begin
    bus_ready = ahb_hready === 1'b1;
    transfers[6] += int'(bus_ready && ahb_hsel && ahb_htrans[1]);

    if (ahb_known_edge < 0 && !$isunknown(ahb_control)) begin
      ahb_known_edge = hclk_edges;
    end

    // The specification leaves ahb_hreadyout out of the reset rule, so its
    // start is reported and not judged.
    if (hreadyout_known_edge < 0 && !$isunknown(ahb_hreadyout)) begin
      hreadyout_known_edge = hclk_edges;
    end
    if (ahb_release < 0 && hreadyout_known_edge >= 0 && ahb_hreadyout !== 1'b1) begin
      hreadyout_low_in_reset++;
    end

    if (ahb_release >= 0) begin
      for (int i = 0; i < AHB_CONTROLS; i++) begin
        if ($isunknown(ahb_control[i])) begin
          note_unknown(CORE_CONTROLS + i, hclk_edges - ahb_release + 1);
        end
      end
    end
  end

endmodule
