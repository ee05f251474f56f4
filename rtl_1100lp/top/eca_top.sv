// Erasure-code aligner: four slices, the conflict tracker, the deferred queue and the AHB-Lite registers.
module eca_top
  import eca_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  hclk,
  input  logic                                  hresetn,

  // TEST
  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic [TOP_CHAINS-1:0]                 scan_in,
  output logic [TOP_CHAINS-1:0]                 scan_out,

  // DESCRIPTORS
  input  logic [NUM_SLICES-1:0]                 dsc_valid,
  output logic [NUM_SLICES-1:0]                 dsc_ready,
  input  logic [NUM_SLICES*DESC_BITS-1:0]       dsc_data,

  // COMPLETIONS
  output logic [NUM_SLICES-1:0]                 cpl_valid,
  input  logic [NUM_SLICES-1:0]                 cpl_ready,
  output logic [NUM_SLICES-1:0]                 cpl_kind,
  output logic [NUM_SLICES*TAG_BITS-1:0]        cpl_tag,
  output logic [NUM_SLICES*STATUS_BITS-1:0]     cpl_status,

  // NEW SECTORS
  input  logic [NUM_SLICES-1:0]                 sec_valid,
  output logic [NUM_SLICES-1:0]                 sec_ready,
  input  logic [NUM_SLICES*BEAT_BITS-1:0]       sec_data,
  input  logic [NUM_SLICES-1:0]                 sec_last,

  // OLD CHUNKS
  input  logic [NUM_SLICES-1:0]                 old_valid,
  output logic [NUM_SLICES-1:0]                 old_ready,
  input  logic [NUM_SLICES*BEAT_BITS-1:0]       old_data,

  // REWRITTEN CHUNKS
  output logic [NUM_SLICES-1:0]                 chk_valid,
  input  logic [NUM_SLICES-1:0]                 chk_ready,
  output logic [NUM_SLICES*BEAT_BITS-1:0]       chk_data,
  output logic [NUM_SLICES-1:0]                 chk_last,

  // PARITY DELTAS
  output logic [NUM_SLICES-1:0]                 pdl_valid,
  input  logic [NUM_SLICES-1:0]                 pdl_ready,
  output logic [NUM_SLICES*NUM_PARITY*BEAT_BITS-1:0] pdl_data,
  output logic [NUM_SLICES-1:0]                 pdl_last,
  output logic [NUM_SLICES*3-1:0]               pdl_sector,

  // AHB-LITE SLAVE
  input  logic                                  ahb_hsel,
  input  logic [11:0]                           ahb_haddr,
  input  logic [1:0]                            ahb_htrans,
  input  logic                                  ahb_hwrite,
  input  logic [2:0]                            ahb_hsize,
  input  logic [2:0]                            ahb_hburst,
  input  logic [3:0]                            ahb_hprot,
  input  logic [31:0]                           ahb_hwdata,
  input  logic                                  ahb_hready,
  output logic                                  ahb_hreadyout,
  output logic                                  ahb_hresp,
  output logic [31:0]                           ahb_hrdata
);

  // CLOCK DOMAIN RESETS
  logic                                core_reset_n;
  logic                                ahb_reset_n;

  // LOOKUP
  logic [NUM_SLICES-1:0]               slice_enable;
  logic [KEY_BITS-1:0]                 candidate_key;
  logic                                lookup_valid;
  logic [1:0]                          lookup_port;
  logic [KEY_BITS-1:0]                 lookup_key;
  logic [DESC_BITS-1:0]                lookup_desc;
  logic                                looked_up;
  logic                                lookup_hit;
  logic [ENTRY_BITS-1:0]               hit_entry;
  logic [ENTRY_BITS-1:0]               alloc_entry;
  logic [NUM_SLICES-1:0]               issue_room;
  logic [NUM_SLICES-1:0]               issue_room_two;
  logic [NUM_SLICES-1:0]               push_miss;
  logic [NUM_SLICES-1:0]               push_release;
  logic [NUM_SLICES-1:0]               conflict;
  logic [5:0]                          entries_in_use;

  // DEFERRED QUEUE
  logic                                defer_push;
  logic                                defer_blocked;
  logic                                head_valid;
  logic [DESC_BITS-1:0]                head_desc;
  logic [ISS_BITS-1:0]                 head_issue;
  logic [ISS_BITS-1:0]                 lookup_issue;
  logic [1:0]                          head_slice;
  logic [ENTRY_BITS-1:0]               head_entry;
  logic                                release_head;
  logic [8:0]                          defer_occupancy;

  // ISSUE AND WRITE-BACK PATHS
  logic [NUM_SLICES-1:0]               issued_pending;
  logic [TAG_BITS-1:0]                 issued_tag [NUM_SLICES];
  logic [NUM_SLICES-1:0]               issued_taken;
  logic [NUM_SLICES-1:0]               send_valid;
  logic [ISS_BITS-1:0]                 send_desc [NUM_SLICES];
  logic [ENTRY_BITS-1:0]               send_entry [NUM_SLICES];
  logic [NUM_SLICES-1:0]               send_credit;
  logic [NUM_SLICES-1:0]               iss_valid;
  logic [NUM_SLICES-1:0]               iss_ready;
  logic [ISS_BITS-1:0]                 iss_desc [NUM_SLICES];
  logic [ENTRY_BITS-1:0]               iss_entry [NUM_SLICES];
  logic [NUM_SLICES-1:0]               done_valid;
  logic [NUM_SLICES-1:0]               done_ready;
  logic [ENTRY_BITS-1:0]               done_entry [NUM_SLICES];
  logic [TAG_BITS-1:0]                 done_tag [NUM_SLICES];
  logic [STATUS_BITS-1:0]              done_status [NUM_SLICES];
  logic [NUM_SLICES-1:0]               arrive_valid;
  logic [ENTRY_BITS-1:0]               arrive_entry [NUM_SLICES];
  logic [TAG_BITS-1:0]                 arrive_tag [NUM_SLICES];
  logic [STATUS_BITS-1:0]              arrive_status [NUM_SLICES];
  logic [NUM_SLICES-1:0]               done_credit;
  logic [NUM_SLICES-1:0]               done_event;
  logic [NUM_SLICES*ENTRY_BITS-1:0]    done_event_entry;
  logic [NUM_SLICES*STATUS_BITS-1:0]   done_event_status;

  // REGISTER CROSSINGS
  logic                                config_request;
  logic [NUM_SLICES-1:0]               config_hold;
  logic                                config_acknowledge;
  logic                                snapshot_request;
  logic                                snapshot_acknowledge;
  logic [5:0]                          snapshot_entries;
  logic [8:0]                          snapshot_occupancy;
  logic [8:0]                          snapshot_high_water;
  logic [NUM_SLICES*4*32-1:0]          snapshot_counters;
  logic                                core_up;
  logic                                ahb_up;

  // RESET SYNCHRONIZERS
  eca_reset_sync u_core_reset_sync (
    .clk         (clk),
    .test_mode   (test_mode),
    .reset_n_in  (rst_n),
    .reset_n_out (core_reset_n)
  );

  eca_reset_sync u_ahb_reset_sync (
    .clk         (hclk),
    .test_mode   (test_mode),
    .reset_n_in  (hresetn),
    .reset_n_out (ahb_reset_n)
  );

  // DESCRIPTOR DISPATCH
  eca_dispatch u_dispatch (
    .clk           (clk),
    .reset_n_sync  (core_reset_n),
    .scan_en       (scan_en),
    .dsc_valid     (dsc_valid),
    .dsc_ready     (dsc_ready),
    .dsc_data      (dsc_data),
    .slice_enable  (slice_enable),
    .candidate_key (candidate_key),
    .lookup_valid  (lookup_valid),
    .lookup_port   (lookup_port),
    .lookup_key    (lookup_key),
    .lookup_desc   (lookup_desc),
    .looked_up     (looked_up)
  );

  // CONFLICT TRACKER
  eca_tracker u_tracker (
    .clk            (clk),
    .reset_n_sync   (core_reset_n),
    .scan_en        (scan_en),
    .candidate_key  (candidate_key),
    .lookup_valid   (lookup_valid),
    .lookup_port    (lookup_port),
    .lookup_key     (lookup_key),
    .looked_up      (looked_up),
    .lookup_hit     (lookup_hit),
    .hit_entry      (hit_entry),
    .alloc_entry    (alloc_entry),
    .issue_room     (issue_room),
    .issue_room_two (issue_room_two),
    .defer_blocked  (defer_blocked),
    .head_valid     (head_valid),
    .head_slice     (head_slice),
    .head_entry     (head_entry),
    .release_head   (release_head),
    .done_event     (done_event),
    .done_entry     (done_event_entry),
    .entries_in_use (entries_in_use)
  );

  // LOOKUP OUTCOME
  assign defer_push = looked_up && lookup_hit;
  assign lookup_issue = issue_fields(lookup_desc);
  assign head_issue = issue_fields(head_desc);

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      push_miss[s] = looked_up && !lookup_hit && lookup_port == 2'(s);
      push_release[s] = release_head && head_slice == 2'(s);
      conflict[s] = defer_push && lookup_port == 2'(s);
    end
  end

  // DEFERRED QUEUE
  eca_defer_queue u_defer_queue (
    .clk          (clk),
    .reset_n_sync (core_reset_n),
    .scan_en      (scan_en),
    .pin_rst_n    (rst_n),
    .push         (defer_push),
    .push_desc    (lookup_desc),
    .push_slice   (lookup_port),
    .push_entry   (hit_entry),
    .blocked      (defer_blocked),
    .head_valid   (head_valid),
    .head_desc    (head_desc),
    .head_slice   (head_slice),
    .head_entry   (head_entry),
    .release_head (release_head),
    .occupancy    (defer_occupancy)
  );

  // SLICE 0 ISSUE PATH
  eca_issue_queue u_issue_queue0 (
    .clk            (clk),
    .reset_n_sync   (core_reset_n),
    .scan_en        (scan_en),
    .push_release   (push_release[0]),
    .release_desc   (head_issue),
    .release_entry  (head_entry),
    .push_miss      (push_miss[0]),
    .miss_desc      (lookup_issue),
    .miss_entry     (alloc_entry),
    .room           (issue_room[0]),
    .room_two       (issue_room_two[0]),
    .issued_pending (issued_pending[0]),
    .issued_tag     (issued_tag[0]),
    .issued_taken   (issued_taken[0]),
    .send_valid     (send_valid[0]),
    .send_desc      (send_desc[0]),
    .send_entry     (send_entry[0]),
    .send_credit    (send_credit[0])
  );

  eca_issue_port u_issue_port0 (
    .clk          (clk),
    .reset_n_sync (core_reset_n),
    .scan_en      (scan_en),
    .send_valid   (send_valid[0]),
    .send_desc    (send_desc[0]),
    .send_entry   (send_entry[0]),
    .send_credit  (send_credit[0]),
    .iss_valid    (iss_valid[0]),
    .iss_ready    (iss_ready[0]),
    .iss_desc     (iss_desc[0]),
    .iss_entry    (iss_entry[0])
  );

  // SLICE 0 WRITE-BACK PATH
  eca_done_port u_done_port0 (
    .clk           (clk),
    .reset_n_sync  (core_reset_n),
    .done_valid    (done_valid[0]),
    .done_ready    (done_ready[0]),
    .done_entry    (done_entry[0]),
    .done_tag      (done_tag[0]),
    .done_status   (done_status[0]),
    .arrive_valid  (arrive_valid[0]),
    .arrive_entry  (arrive_entry[0]),
    .arrive_tag    (arrive_tag[0]),
    .arrive_status (arrive_status[0]),
    .credit        (done_credit[0])
  );

  eca_completion_queue u_completion_queue0 (
    .clk               (clk),
    .reset_n_sync      (core_reset_n),
    .scan_en           (scan_en),
    .arrive_valid      (arrive_valid[0]),
    .arrive_entry      (arrive_entry[0]),
    .arrive_tag        (arrive_tag[0]),
    .arrive_status     (arrive_status[0]),
    .done_credit       (done_credit[0]),
    .done_event        (done_event[0]),
    .done_event_entry  (done_event_entry[0*ENTRY_BITS +: ENTRY_BITS]),
    .done_event_status (done_event_status[0*STATUS_BITS +: STATUS_BITS]),
    .issued_pending    (issued_pending[0]),
    .issued_tag        (issued_tag[0]),
    .issued_taken      (issued_taken[0]),
    .cpl_valid         (cpl_valid[0]),
    .cpl_ready         (cpl_ready[0]),
    .cpl_kind          (cpl_kind[0]),
    .cpl_tag           (cpl_tag[0*TAG_BITS +: TAG_BITS]),
    .cpl_status        (cpl_status[0*STATUS_BITS +: STATUS_BITS])
  );

  // SLICE 1 ISSUE PATH
  eca_issue_queue u_issue_queue1 (
    .clk            (clk),
    .reset_n_sync   (core_reset_n),
    .scan_en        (scan_en),
    .push_release   (push_release[1]),
    .release_desc   (head_issue),
    .release_entry  (head_entry),
    .push_miss      (push_miss[1]),
    .miss_desc      (lookup_issue),
    .miss_entry     (alloc_entry),
    .room           (issue_room[1]),
    .room_two       (issue_room_two[1]),
    .issued_pending (issued_pending[1]),
    .issued_tag     (issued_tag[1]),
    .issued_taken   (issued_taken[1]),
    .send_valid     (send_valid[1]),
    .send_desc      (send_desc[1]),
    .send_entry     (send_entry[1]),
    .send_credit    (send_credit[1])
  );

  eca_issue_port u_issue_port1 (
    .clk          (clk),
    .reset_n_sync (core_reset_n),
    .scan_en      (scan_en),
    .send_valid   (send_valid[1]),
    .send_desc    (send_desc[1]),
    .send_entry   (send_entry[1]),
    .send_credit  (send_credit[1]),
    .iss_valid    (iss_valid[1]),
    .iss_ready    (iss_ready[1]),
    .iss_desc     (iss_desc[1]),
    .iss_entry    (iss_entry[1])
  );

  // SLICE 1 WRITE-BACK PATH
  eca_done_port u_done_port1 (
    .clk           (clk),
    .reset_n_sync  (core_reset_n),
    .done_valid    (done_valid[1]),
    .done_ready    (done_ready[1]),
    .done_entry    (done_entry[1]),
    .done_tag      (done_tag[1]),
    .done_status   (done_status[1]),
    .arrive_valid  (arrive_valid[1]),
    .arrive_entry  (arrive_entry[1]),
    .arrive_tag    (arrive_tag[1]),
    .arrive_status (arrive_status[1]),
    .credit        (done_credit[1])
  );

  eca_completion_queue u_completion_queue1 (
    .clk               (clk),
    .reset_n_sync      (core_reset_n),
    .scan_en           (scan_en),
    .arrive_valid      (arrive_valid[1]),
    .arrive_entry      (arrive_entry[1]),
    .arrive_tag        (arrive_tag[1]),
    .arrive_status     (arrive_status[1]),
    .done_credit       (done_credit[1]),
    .done_event        (done_event[1]),
    .done_event_entry  (done_event_entry[1*ENTRY_BITS +: ENTRY_BITS]),
    .done_event_status (done_event_status[1*STATUS_BITS +: STATUS_BITS]),
    .issued_pending    (issued_pending[1]),
    .issued_tag        (issued_tag[1]),
    .issued_taken      (issued_taken[1]),
    .cpl_valid         (cpl_valid[1]),
    .cpl_ready         (cpl_ready[1]),
    .cpl_kind          (cpl_kind[1]),
    .cpl_tag           (cpl_tag[1*TAG_BITS +: TAG_BITS]),
    .cpl_status        (cpl_status[1*STATUS_BITS +: STATUS_BITS])
  );

  // SLICE 2 ISSUE PATH
  eca_issue_queue u_issue_queue2 (
    .clk            (clk),
    .reset_n_sync   (core_reset_n),
    .scan_en        (scan_en),
    .push_release   (push_release[2]),
    .release_desc   (head_issue),
    .release_entry  (head_entry),
    .push_miss      (push_miss[2]),
    .miss_desc      (lookup_issue),
    .miss_entry     (alloc_entry),
    .room           (issue_room[2]),
    .room_two       (issue_room_two[2]),
    .issued_pending (issued_pending[2]),
    .issued_tag     (issued_tag[2]),
    .issued_taken   (issued_taken[2]),
    .send_valid     (send_valid[2]),
    .send_desc      (send_desc[2]),
    .send_entry     (send_entry[2]),
    .send_credit    (send_credit[2])
  );

  eca_issue_port u_issue_port2 (
    .clk          (clk),
    .reset_n_sync (core_reset_n),
    .scan_en      (scan_en),
    .send_valid   (send_valid[2]),
    .send_desc    (send_desc[2]),
    .send_entry   (send_entry[2]),
    .send_credit  (send_credit[2]),
    .iss_valid    (iss_valid[2]),
    .iss_ready    (iss_ready[2]),
    .iss_desc     (iss_desc[2]),
    .iss_entry    (iss_entry[2])
  );

  // SLICE 2 WRITE-BACK PATH
  eca_done_port u_done_port2 (
    .clk           (clk),
    .reset_n_sync  (core_reset_n),
    .done_valid    (done_valid[2]),
    .done_ready    (done_ready[2]),
    .done_entry    (done_entry[2]),
    .done_tag      (done_tag[2]),
    .done_status   (done_status[2]),
    .arrive_valid  (arrive_valid[2]),
    .arrive_entry  (arrive_entry[2]),
    .arrive_tag    (arrive_tag[2]),
    .arrive_status (arrive_status[2]),
    .credit        (done_credit[2])
  );

  eca_completion_queue u_completion_queue2 (
    .clk               (clk),
    .reset_n_sync      (core_reset_n),
    .scan_en           (scan_en),
    .arrive_valid      (arrive_valid[2]),
    .arrive_entry      (arrive_entry[2]),
    .arrive_tag        (arrive_tag[2]),
    .arrive_status     (arrive_status[2]),
    .done_credit       (done_credit[2]),
    .done_event        (done_event[2]),
    .done_event_entry  (done_event_entry[2*ENTRY_BITS +: ENTRY_BITS]),
    .done_event_status (done_event_status[2*STATUS_BITS +: STATUS_BITS]),
    .issued_pending    (issued_pending[2]),
    .issued_tag        (issued_tag[2]),
    .issued_taken      (issued_taken[2]),
    .cpl_valid         (cpl_valid[2]),
    .cpl_ready         (cpl_ready[2]),
    .cpl_kind          (cpl_kind[2]),
    .cpl_tag           (cpl_tag[2*TAG_BITS +: TAG_BITS]),
    .cpl_status        (cpl_status[2*STATUS_BITS +: STATUS_BITS])
  );

  // SLICE 3 ISSUE PATH
  eca_issue_queue u_issue_queue3 (
    .clk            (clk),
    .reset_n_sync   (core_reset_n),
    .scan_en        (scan_en),
    .push_release   (push_release[3]),
    .release_desc   (head_issue),
    .release_entry  (head_entry),
    .push_miss      (push_miss[3]),
    .miss_desc      (lookup_issue),
    .miss_entry     (alloc_entry),
    .room           (issue_room[3]),
    .room_two       (issue_room_two[3]),
    .issued_pending (issued_pending[3]),
    .issued_tag     (issued_tag[3]),
    .issued_taken   (issued_taken[3]),
    .send_valid     (send_valid[3]),
    .send_desc      (send_desc[3]),
    .send_entry     (send_entry[3]),
    .send_credit    (send_credit[3])
  );

  eca_issue_port u_issue_port3 (
    .clk          (clk),
    .reset_n_sync (core_reset_n),
    .scan_en      (scan_en),
    .send_valid   (send_valid[3]),
    .send_desc    (send_desc[3]),
    .send_entry   (send_entry[3]),
    .send_credit  (send_credit[3]),
    .iss_valid    (iss_valid[3]),
    .iss_ready    (iss_ready[3]),
    .iss_desc     (iss_desc[3]),
    .iss_entry    (iss_entry[3])
  );

  // SLICE 3 WRITE-BACK PATH
  eca_done_port u_done_port3 (
    .clk           (clk),
    .reset_n_sync  (core_reset_n),
    .done_valid    (done_valid[3]),
    .done_ready    (done_ready[3]),
    .done_entry    (done_entry[3]),
    .done_tag      (done_tag[3]),
    .done_status   (done_status[3]),
    .arrive_valid  (arrive_valid[3]),
    .arrive_entry  (arrive_entry[3]),
    .arrive_tag    (arrive_tag[3]),
    .arrive_status (arrive_status[3]),
    .credit        (done_credit[3])
  );

  eca_completion_queue u_completion_queue3 (
    .clk               (clk),
    .reset_n_sync      (core_reset_n),
    .scan_en           (scan_en),
    .arrive_valid      (arrive_valid[3]),
    .arrive_entry      (arrive_entry[3]),
    .arrive_tag        (arrive_tag[3]),
    .arrive_status     (arrive_status[3]),
    .done_credit       (done_credit[3]),
    .done_event        (done_event[3]),
    .done_event_entry  (done_event_entry[3*ENTRY_BITS +: ENTRY_BITS]),
    .done_event_status (done_event_status[3*STATUS_BITS +: STATUS_BITS]),
    .issued_pending    (issued_pending[3]),
    .issued_tag        (issued_tag[3]),
    .issued_taken      (issued_taken[3]),
    .cpl_valid         (cpl_valid[3]),
    .cpl_ready         (cpl_ready[3]),
    .cpl_kind          (cpl_kind[3]),
    .cpl_tag           (cpl_tag[3*TAG_BITS +: TAG_BITS]),
    .cpl_status        (cpl_status[3*STATUS_BITS +: STATUS_BITS])
  );

  // REGISTERS, CORE SIDE
  eca_core_regs u_core_regs (
    .clk                  (clk),
    .reset_n_sync         (core_reset_n),
    .scan_en              (scan_en),
    .done_event           (done_event),
    .done_status          (done_event_status),
    .conflict             (conflict),
    .entries_in_use       (entries_in_use),
    .defer_occupancy      (defer_occupancy),
    .config_request       (config_request),
    .config_hold          (config_hold),
    .config_acknowledge   (config_acknowledge),
    .slice_enable         (slice_enable),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_entries     (snapshot_entries),
    .snapshot_occupancy   (snapshot_occupancy),
    .snapshot_high_water  (snapshot_high_water),
    .snapshot_counters    (snapshot_counters),
    .core_up              (core_up),
    .ahb_up               (ahb_up)
  );

  // REGISTERS, AHB SIDE
  eca_ahb_slave u_ahb_slave (
    .hclk                 (hclk),
    .reset_n_sync         (ahb_reset_n),
    .scan_en              (scan_en),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .config_request       (config_request),
    .config_hold          (config_hold),
    .config_acknowledge   (config_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_entries     (snapshot_entries),
    .snapshot_occupancy   (snapshot_occupancy),
    .snapshot_high_water  (snapshot_high_water),
    .snapshot_counters    (snapshot_counters),
    .core_up              (core_up),
    .ahb_up               (ahb_up)
  );

  // SLICE 0
  eca_slice u_slice0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .iss_valid   (iss_valid[0]),
    .iss_ready   (iss_ready[0]),
    .iss_desc    (iss_desc[0]),
    .iss_entry   (iss_entry[0]),
    .done_valid  (done_valid[0]),
    .done_ready  (done_ready[0]),
    .done_entry  (done_entry[0]),
    .done_tag    (done_tag[0]),
    .done_status (done_status[0]),
    .sec_valid   (sec_valid[0]),
    .sec_ready   (sec_ready[0]),
    .sec_data    (sec_data[0*BEAT_BITS +: BEAT_BITS]),
    .sec_last    (sec_last[0]),
    .old_valid   (old_valid[0]),
    .old_ready   (old_ready[0]),
    .old_data    (old_data[0*BEAT_BITS +: BEAT_BITS]),
    .chk_valid   (chk_valid[0]),
    .chk_ready   (chk_ready[0]),
    .chk_data    (chk_data[0*BEAT_BITS +: BEAT_BITS]),
    .chk_last    (chk_last[0]),
    .pdl_valid   (pdl_valid[0]),
    .pdl_ready   (pdl_ready[0]),
    .pdl_data    (pdl_data[0*NUM_PARITY*BEAT_BITS +: NUM_PARITY*BEAT_BITS]),
    .pdl_last    (pdl_last[0]),
    .pdl_sector  (pdl_sector[0*3 +: 3])
  );

  // SLICE 1
  eca_slice u_slice1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .iss_valid   (iss_valid[1]),
    .iss_ready   (iss_ready[1]),
    .iss_desc    (iss_desc[1]),
    .iss_entry   (iss_entry[1]),
    .done_valid  (done_valid[1]),
    .done_ready  (done_ready[1]),
    .done_entry  (done_entry[1]),
    .done_tag    (done_tag[1]),
    .done_status (done_status[1]),
    .sec_valid   (sec_valid[1]),
    .sec_ready   (sec_ready[1]),
    .sec_data    (sec_data[1*BEAT_BITS +: BEAT_BITS]),
    .sec_last    (sec_last[1]),
    .old_valid   (old_valid[1]),
    .old_ready   (old_ready[1]),
    .old_data    (old_data[1*BEAT_BITS +: BEAT_BITS]),
    .chk_valid   (chk_valid[1]),
    .chk_ready   (chk_ready[1]),
    .chk_data    (chk_data[1*BEAT_BITS +: BEAT_BITS]),
    .chk_last    (chk_last[1]),
    .pdl_valid   (pdl_valid[1]),
    .pdl_ready   (pdl_ready[1]),
    .pdl_data    (pdl_data[1*NUM_PARITY*BEAT_BITS +: NUM_PARITY*BEAT_BITS]),
    .pdl_last    (pdl_last[1]),
    .pdl_sector  (pdl_sector[1*3 +: 3])
  );

  // SLICE 2
  eca_slice u_slice2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .iss_valid   (iss_valid[2]),
    .iss_ready   (iss_ready[2]),
    .iss_desc    (iss_desc[2]),
    .iss_entry   (iss_entry[2]),
    .done_valid  (done_valid[2]),
    .done_ready  (done_ready[2]),
    .done_entry  (done_entry[2]),
    .done_tag    (done_tag[2]),
    .done_status (done_status[2]),
    .sec_valid   (sec_valid[2]),
    .sec_ready   (sec_ready[2]),
    .sec_data    (sec_data[2*BEAT_BITS +: BEAT_BITS]),
    .sec_last    (sec_last[2]),
    .old_valid   (old_valid[2]),
    .old_ready   (old_ready[2]),
    .old_data    (old_data[2*BEAT_BITS +: BEAT_BITS]),
    .chk_valid   (chk_valid[2]),
    .chk_ready   (chk_ready[2]),
    .chk_data    (chk_data[2*BEAT_BITS +: BEAT_BITS]),
    .chk_last    (chk_last[2]),
    .pdl_valid   (pdl_valid[2]),
    .pdl_ready   (pdl_ready[2]),
    .pdl_data    (pdl_data[2*NUM_PARITY*BEAT_BITS +: NUM_PARITY*BEAT_BITS]),
    .pdl_last    (pdl_last[2]),
    .pdl_sector  (pdl_sector[2*3 +: 3])
  );

  // SLICE 3
  eca_slice u_slice3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .iss_valid   (iss_valid[3]),
    .iss_ready   (iss_ready[3]),
    .iss_desc    (iss_desc[3]),
    .iss_entry   (iss_entry[3]),
    .done_valid  (done_valid[3]),
    .done_ready  (done_ready[3]),
    .done_entry  (done_entry[3]),
    .done_tag    (done_tag[3]),
    .done_status (done_status[3]),
    .sec_valid   (sec_valid[3]),
    .sec_ready   (sec_ready[3]),
    .sec_data    (sec_data[3*BEAT_BITS +: BEAT_BITS]),
    .sec_last    (sec_last[3]),
    .old_valid   (old_valid[3]),
    .old_ready   (old_ready[3]),
    .old_data    (old_data[3*BEAT_BITS +: BEAT_BITS]),
    .chk_valid   (chk_valid[3]),
    .chk_ready   (chk_ready[3]),
    .chk_data    (chk_data[3*BEAT_BITS +: BEAT_BITS]),
    .chk_last    (chk_last[3]),
    .pdl_valid   (pdl_valid[3]),
    .pdl_ready   (pdl_ready[3]),
    .pdl_data    (pdl_data[3*NUM_PARITY*BEAT_BITS +: NUM_PARITY*BEAT_BITS]),
    .pdl_last    (pdl_last[3]),
    .pdl_sector  (pdl_sector[3*3 +: 3])
  );

  // TOP SCAN CHAINS
  // Scan insertion stitches the top's own chains after synthesis and replaces these ties.
  assign scan_out[TOP_CHAINS-1:NUM_SLICES*SLICE_CHAINS] = '0;

endmodule
