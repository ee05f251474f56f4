// One aligner slice: merges new sectors into an old chunk and emits the chunk and its parity deltas.
module eca_slice
  import eca_pkg::*;
#(
  parameter int NUM_PARITY = eca_pkg::NUM_PARITY
) (
  input  logic                      clk,
  input  logic                      rst_n,        // raw core reset, synchronized here

  // TEST
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [SLICE_CHAINS-1:0]   scan_in,
  output logic [SLICE_CHAINS-1:0]   scan_out,

  // ISSUED DESCRIPTOR
  input  logic                      iss_valid,
  output logic                      iss_ready,
  input  logic [ISS_BITS-1:0]       iss_desc,
  input  logic [ENTRY_BITS-1:0]     iss_entry,

  // CHUNK DONE
  output logic                      done_valid,
  input  logic                      done_ready,
  output logic [ENTRY_BITS-1:0]     done_entry,
  output logic [TAG_BITS-1:0]       done_tag,
  output logic [STATUS_BITS-1:0]    done_status,

  // NEW SECTORS
  input  logic                      sec_valid,
  output logic                      sec_ready,
  input  logic [BEAT_BITS-1:0]      sec_data,
  input  logic                      sec_last,

  // OLD CHUNK
  input  logic                      old_valid,
  output logic                      old_ready,
  input  logic [BEAT_BITS-1:0]      old_data,

  // REWRITTEN CHUNK
  output logic                      chk_valid,
  input  logic                      chk_ready,
  output logic [BEAT_BITS-1:0]      chk_data,
  output logic                      chk_last,

  // PARITY DELTAS
  output logic                      pdl_valid,
  input  logic                      pdl_ready,
  output logic [NUM_PARITY*BEAT_BITS-1:0] pdl_data,
  output logic                      pdl_last,
  output logic [2:0]                pdl_sector
);

  logic reset_n;

  // SLOT STATE
  logic [1:0]                        slot_valid;
  logic [1:0][7:0]                   slot_mask;
  logic [1:0][NUM_PARITY-1:0][7:0]   slot_coefficient;
  logic [1:0]                        slot_old_done;
  logic [1:0]                        slot_closed;
  logic [1:0][7:0]                   slot_abandon;
  logic                              pending_busy;
  logic                              done_busy;

  // OLD STREAM
  logic                              fill_slot;
  logic [7:0]                        fill_count;
  logic                              old_complete_valid;
  logic                              old_complete_slot;
  logic [1:0]                        old_write_request;
  logic [7:0]                        old_write_address;
  logic [127:0]                      old_write_data;

  // SECTOR STREAM
  logic                              head_valid;
  logic [127:0]                      head_data;
  logic                              head_last;
  logic                              head_take;
  logic                              sector_slot;
  logic                              close_valid;
  logic                              close_framing;
  logic [7:0]                        close_abandon;
  logic signed [9:0]                 sector_eta;
  logic [3:0]                        complete_count;
  logic [3:0]                        verdict_fail;
  logic [1:0]                        new_write_request;
  logic [7:0]                        new_write_address;
  logic [127:0]                      new_write_data;

  // READS
  logic [3:0]                        read_sequence;
  logic [1:0]                        old_read_request;
  logic [7:0]                        old_read_address;
  logic [1:0]                        new_read_request;
  logic [7:0]                        new_read_address;
  logic [1:0][127:0]                 old_bank_data;
  logic [1:0][127:0]                 new_bank_data;
  logic [1:0]                        old_bank_reading;
  logic [1:0]                        new_bank_reading;
  logic [1:0][4:0]                   new_bank_beat;
  logic [1:0]                        new_write_lost;
  logic [1:0]                        old_write_lost;
  logic [1:0][4:0]                   old_bank_beat;
  logic                              token_issue;
  logic                              token_slot;

  logic                              read_valid;
  logic                              read_crc;
  logic                              read_chunk_first;
  logic                              read_slot;
  logic                              read_masked;
  logic                              read_abandoned;
  logic                              read_sector_first;
  logic [1:0]                        read_verdict_index;
  logic                              read_new_bank;
  logic [2:0]                        read_sector;
  logic                              read_delta_last;

  // DELTA PIPELINE
  logic                              enable;
  logic                              advance;
  logic                              merge_valid;
  logic                              merge_crc;
  logic [127:0]                      merge_chunk;
  logic                              flags_valid;
  logic [7:0]                        flags;
  logic                              delta_valid;
  logic                              delta_crc;
  logic                              delta_present;
  logic                              delta_last;
  logic [2:0]                        delta_sector;
  logic [NUM_PARITY*BEAT_BITS-1:0]   delta_lanes;
  logic [127:0]                      chunk_data;
  logic                              chunk_done;

  // RESET AND SCAN
  // Scan flops and chains are inserted after synthesis, so the chain ports are not used here.
  eca_reset_sync u_reset_sync (
    .clk         (clk),
    .test_mode   (test_mode),
    .reset_n_in  (rst_n),
    .reset_n_out (reset_n)
  );

  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan;
  assign unused_scan = ^scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // DESCRIPTORS AND DONE
  eca_descriptor_control #(
    .NUM_PARITY (NUM_PARITY)
  ) u_control (
    .clk                (clk),
    .rst_n              (reset_n),
    .pin_rst_n          (rst_n),
    .iss_valid          (iss_valid),
    .iss_ready          (iss_ready),
    .iss_desc           (iss_desc),
    .iss_entry          (iss_entry),
    .done_valid         (done_valid),
    .done_ready         (done_ready),
    .done_entry         (done_entry),
    .done_tag           (done_tag),
    .done_status        (done_status),
    .slot_valid         (slot_valid),
    .slot_mask          (slot_mask),
    .slot_coefficient   (slot_coefficient),
    .slot_old_done      (slot_old_done),
    .slot_closed        (slot_closed),
    .slot_abandon       (slot_abandon),
    .old_complete_valid (old_complete_valid),
    .old_complete_slot  (old_complete_slot),
    .close_valid        (close_valid),
    .close_slot         (sector_slot),
    .close_framing      (close_framing),
    .close_abandon      (close_abandon),
    .token_issue        (token_issue),
    .token_slot         (token_slot),
    .flags_valid        (flags_valid),
    .flags              (flags),
    .chunk_done         (chunk_done),
    .pending_busy       (pending_busy),
    .done_busy          (done_busy)
  );

  // OLD CHUNK INPUT
  eca_old_intake u_old_intake (
    .clk            (clk),
    .rst_n          (reset_n),
    .pin_rst_n      (rst_n),
    .old_valid      (old_valid),
    .old_ready      (old_ready),
    .old_data       (old_data),
    .slot_valid     (slot_valid),
    .slot_old_done  (slot_old_done),
    .fill_slot      (fill_slot),
    .fill_count     (fill_count),
    .complete_valid (old_complete_valid),
    .complete_slot  (old_complete_slot),
    .write_request  (old_write_request),
    .write_address  (old_write_address),
    .write_data     (old_write_data)
  );

  // SECTOR INPUT
  eca_sector_intake u_sector_intake (
    .clk        (clk),
    .rst_n      (reset_n),
    .pin_rst_n  (rst_n),
    .sec_valid  (sec_valid),
    .sec_ready  (sec_ready),
    .sec_data   (sec_data),
    .sec_last   (sec_last),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_last  (head_last),
    .head_take  (head_take)
  );

  eca_sector_aligner u_aligner (
    .clk              (clk),
    .rst_n            (reset_n),
    .pin_rst_n        (rst_n),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_last        (head_last),
    .head_take        (head_take),
    .slot_valid       (slot_valid),
    .slot_closed      (slot_closed),
    .slot_mask        (slot_mask),
    .sector_slot      (sector_slot),
    .close_valid      (close_valid),
    .close_framing    (close_framing),
    .close_abandon    (close_abandon),
    .sector_eta       (sector_eta),
    .read_sequence    (read_sequence),
    .new_bank_reading (new_bank_reading),
    .new_bank_beat    (new_bank_beat),
    .write_lost       (new_write_lost),
    .complete_count   (complete_count),
    .verdict_fail     (verdict_fail),
    .write_request    (new_write_request),
    .write_address    (new_write_address),
    .write_data       (new_write_data)
  );

  // BUFFER BANKS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    eca_buffer_bank u_old_bank (
      .clk           (clk),
      .rst_n         (reset_n),
      .scan_en       (scan_en),
      .pin_rst_n     (rst_n),
      .write_request (old_write_request[b]),
      .write_address (old_write_address),
      .write_data    (old_write_data),
      .read_advance  (advance),
      .read_request  (old_read_request[b]),
      .read_address  (old_read_address),
      .read_data     (old_bank_data[b]),
      .write_lost    (old_write_lost[b]),
      .port_reading  (old_bank_reading[b]),
      .port_beat     (old_bank_beat[b])
    );

    eca_buffer_bank u_new_bank (
      .clk           (clk),
      .rst_n         (reset_n),
      .scan_en       (scan_en),
      .pin_rst_n     (rst_n),
      .write_request (new_write_request[b]),
      .write_address (new_write_address),
      .write_data    (new_write_data),
      .read_advance  (advance),
      .read_request  (new_read_request[b]),
      .read_address  (new_read_address),
      .read_data     (new_bank_data[b]),
      .write_lost    (new_write_lost[b]),
      .port_reading  (new_bank_reading[b]),
      .port_beat     (new_bank_beat[b])
    );
  end

  // The old banks are never read and written in one cycle, because a slot's chunk is read only
  // after it has been written completely.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_old_port;
  assign unused_old_port = ^{old_bank_reading, old_bank_beat, old_write_lost};
  /* verilator lint_on UNUSEDSIGNAL */

  // READ SEQUENCER
  eca_read_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (reset_n),
    .slot_valid         (slot_valid),
    .slot_mask          (slot_mask),
    .slot_old_done      (slot_old_done),
    .slot_closed        (slot_closed),
    .slot_abandon       (slot_abandon),
    .pending_busy       (pending_busy),
    .fill_slot          (fill_slot),
    .fill_count         (fill_count),
    .sector_slot        (sector_slot),
    .complete_count     (complete_count),
    .read_sequence      (read_sequence),
    .sector_eta         (sector_eta),
    .advance            (advance),
    .old_read_request   (old_read_request),
    .old_read_address   (old_read_address),
    .new_read_request   (new_read_request),
    .new_read_address   (new_read_address),
    .token_issue        (token_issue),
    .token_slot         (token_slot),
    .read_valid         (read_valid),
    .read_crc           (read_crc),
    .read_chunk_first   (read_chunk_first),
    .read_slot          (read_slot),
    .read_masked        (read_masked),
    .read_abandoned     (read_abandoned),
    .read_sector_first  (read_sector_first),
    .read_verdict_index (read_verdict_index),
    .read_new_bank      (read_new_bank),
    .read_sector        (read_sector),
    .read_delta_last    (read_delta_last)
  );

  // DELTA ARRAY
  eca_delta_array #(
    .NUM_PARITY (NUM_PARITY)
  ) u_delta_array (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .enable             (enable),
    .read_valid         (read_valid),
    .read_crc           (read_crc),
    .read_chunk_first   (read_chunk_first),
    .read_slot          (read_slot),
    .read_masked        (read_masked),
    .read_abandoned     (read_abandoned),
    .read_sector_first  (read_sector_first),
    .read_verdict_index (read_verdict_index),
    .read_new_bank      (read_new_bank),
    .read_sector        (read_sector),
    .read_delta_last    (read_delta_last),
    .old_bank_data      (old_bank_data),
    .new_bank_data      (new_bank_data),
    .verdict_fail       (verdict_fail),
    .slot_coefficient   (slot_coefficient),
    .merge_valid        (merge_valid),
    .merge_crc          (merge_crc),
    .merge_chunk        (merge_chunk),
    .flags_valid        (flags_valid),
    .flags              (flags),
    .delta_valid        (delta_valid),
    .delta_crc          (delta_crc),
    .delta_present      (delta_present),
    .delta_last         (delta_last),
    .delta_sector       (delta_sector),
    .delta_lanes        (delta_lanes)
  );

  // MERGE UNIT
  eca_merge_unit u_merge (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .enable      (enable),
    .merge_valid (merge_valid),
    .merge_crc   (merge_crc),
    .merge_chunk (merge_chunk),
    .delta_valid (delta_valid),
    .delta_crc   (delta_crc),
    .chunk_data  (chunk_data)
  );

  // OUTPUT STAGE
  eca_output_stage #(
    .NUM_PARITY (NUM_PARITY)
  ) u_output (
    .clk          (clk),
    .rst_n        (reset_n),
    .pin_rst_n    (rst_n),
    .scan_en      (scan_en),
    .beat_valid   (delta_valid),
    .beat_crc     (delta_crc),
    .beat_present (delta_present),
    .beat_last    (delta_last),
    .beat_sector  (delta_sector),
    .beat_chunk   (chunk_data),
    .beat_lanes   (delta_lanes),
    .enable       (enable),
    .advance      (advance),
    .done_busy    (done_busy),
    .chunk_done   (chunk_done),
    .chk_valid    (chk_valid),
    .chk_ready    (chk_ready),
    .chk_data     (chk_data),
    .chk_last     (chk_last),
    .pdl_valid    (pdl_valid),
    .pdl_ready    (pdl_ready),
    .pdl_data     (pdl_data),
    .pdl_last     (pdl_last),
    .pdl_sector   (pdl_sector)
  );

endmodule
