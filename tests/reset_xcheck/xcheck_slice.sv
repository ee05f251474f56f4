`timescale 1ns/1ps

module xcheck_slice;

  import eca_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_EDGES = 3;      // synchronizer and output gating
  localparam int CONTROLS = 8;
  localparam int HANDSHAKES = 6;        // controls 0 to 5 are valid or ready

  // PORTS
  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      scan_en = 1'b0;
  logic                      test_mode = 1'b0;
  logic [SLICE_CHAINS-1:0]   scan_in = '0;
  logic [SLICE_CHAINS-1:0]   scan_out;
  logic                      iss_valid = 1'b0;
  logic                      iss_ready;
  logic [ISS_BITS-1:0]       iss_desc = '0;
  logic [ENTRY_BITS-1:0]     iss_entry = '0;
  logic                      done_valid;
  logic                      done_ready = 1'b1;
  logic [ENTRY_BITS-1:0]     done_entry;
  logic [TAG_BITS-1:0]       done_tag;
  logic [STATUS_BITS-1:0]    done_status;
  logic                      sec_valid = 1'b0;
  logic                      sec_ready;
  logic [BEAT_BITS-1:0]      sec_data = '0;
  logic                      sec_last = 1'b0;
  logic                      old_valid = 1'b0;
  logic                      old_ready;
  logic [BEAT_BITS-1:0]      old_data = '0;
  logic                      chk_valid;
  logic                      chk_ready = 1'b1;
  logic [BEAT_BITS-1:0]      chk_data;
  logic                      chk_last;
  logic                      pdl_valid;
  logic                      pdl_ready = 1'b1;
  logic [NUM_PARITY*BEAT_BITS-1:0] pdl_data;
  logic                      pdl_last;
  logic [2:0]                pdl_sector;

  eca_slice dut (.*);

  always #0.5 clk = ~clk;

  // CONTROL OUTPUTS
  logic [CONTROLS-1:0] control;
  string control_name [CONTROLS] = '{"iss_ready", "done_valid", "sec_ready", "old_ready",
                                     "chk_valid", "pdl_valid", "chk_last", "pdl_last"};

  assign control = {pdl_last, chk_last, pdl_valid, chk_valid, old_ready, sec_ready, done_valid, iss_ready};

  // RUN SETTINGS
  int  check_cycles = 500;
  bit  random_inputs = 1'b0;
  int  edge_count = 0;
  int  release_edge = -1;
  int  unknown_count = 0;
  int  reset_high_count = 0;
  int  known_edge = -1;
  int  reports = 0;
  int  unknown_cycles [CONTROLS] = '{default: 0};
  int  first_unknown [CONTROLS];
  int  last_unknown [CONTROLS];
  int  transfers [5] = '{0, 0, 0, 0, 0};

  initial begin
    void'($value$plusargs("cycles=%d", check_cycles));
    random_inputs = $test$plusargs("random");
  end

  // RESET
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (edge_count + 1 == RESET_CYCLES) begin
      #0.1 rst_n = 1'b1;
      release_edge = RESET_CYCLES;
    end
  end

  // INPUTS
  // A valid input stays up with its data until the slice takes it, as the
  // stream protocol requires.
  logic iss_taken;
  logic sec_taken;
  logic old_taken;

  always @(posedge clk) begin
    #0.1;
    if (random_inputs && release_edge >= 0) begin
      if (!iss_valid || iss_taken) begin
        iss_valid = ($urandom % 8) == 0;
        iss_desc  = {$urandom, $urandom};
        iss_entry = $urandom;
      end
      if (!sec_valid || sec_taken) begin
        sec_valid = ($urandom % 4) != 0;
        sec_data  = {$urandom, $urandom, $urandom, $urandom};
        sec_last  = ($urandom % 33) == 0;
      end
      if (!old_valid || old_taken) begin
        old_valid = ($urandom % 4) != 0;
        old_data  = {$urandom, $urandom, $urandom, $urandom};
      end
      done_ready = ($urandom % 4) != 0;
      chk_ready  = ($urandom % 4) != 0;
      pdl_ready  = ($urandom % 4) != 0;
    end
  end

  // CHECKS
  // Outputs are read in the middle of the cycle, after the inputs of the
  // cycle have settled.
  always @(negedge clk) begin
    iss_taken = iss_valid && iss_ready === 1'b1;
    sec_taken = sec_valid && sec_ready === 1'b1;
    old_taken = old_valid && old_ready === 1'b1;
    transfers[0] += int'(iss_taken);
    transfers[1] += int'(sec_taken);
    transfers[2] += int'(old_taken);
    transfers[3] += int'(chk_valid === 1'b1 && chk_ready);
    transfers[4] += int'(pdl_valid === 1'b1 && pdl_ready);

    if (known_edge < 0 && !$isunknown(control)) begin
      known_edge = edge_count;
    end

    if (release_edge < 0 && edge_count >= SETTLE_EDGES) begin
      for (int i = 0; i < HANDSHAKES; i++) begin
        if (control[i] !== 1'b0) begin
          reset_high_count++;
          if (reports++ < 10) begin
            $display("in reset: %s is %b at clk edge %0d", control_name[i], control[i], edge_count);
          end
        end
      end
    end

    if (release_edge >= 0) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[i])) begin
          if (unknown_cycles[i] == 0) begin
            first_unknown[i] = edge_count - release_edge + 1;
          end
          last_unknown[i] = edge_count - release_edge + 1;
          unknown_cycles[i]++;
          unknown_count++;
        end
      end
    end

    if (release_edge >= 0 && edge_count - release_edge + 1 == check_cycles) begin
      $display("control outputs first known at clk edge %0d", known_edge);
      $display("transfers: %0d iss, %0d sec, %0d old, %0d chk, %0d pdl",
               transfers[0], transfers[1], transfers[2], transfers[3], transfers[4]);
      for (int i = 0; i < CONTROLS; i++) begin
        if (unknown_cycles[i] != 0) begin
          $display("unknown: %s in %0d cycles after reset, first %0d, last %0d", control_name[i],
                   unknown_cycles[i], first_unknown[i], last_unknown[i]);
        end
      end
      $display("xcheck eca_slice: %0d unknown control outputs in %0d cycles after reset, %0d valid or ready not low in reset (%s inputs%s)",
               unknown_count, check_cycles, reset_high_count, random_inputs ? "random" : "idle",
               $test$plusargs("unknown_enable_closes") ? ", unknown gate enables closed" : "");
      if (unknown_count != 0 || reset_high_count != 0) begin
        $error("control outputs unknown or active around reset");
      end
      $finish;
    end
  end

endmodule
