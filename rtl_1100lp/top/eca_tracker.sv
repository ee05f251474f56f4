// Conflict tracker with a one-cycle lookup against all entries and the release of the deferred head.
module eca_tracker
  import eca_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n_sync,
  input  logic                             scan_en,

  // LOOKUP
  input  logic [KEY_BITS-1:0]              candidate_key,
  input  logic                             lookup_valid,
  input  logic [1:0]                       lookup_port,
  input  logic [KEY_BITS-1:0]              lookup_key,
  output logic                             looked_up,
  output logic                             lookup_hit,
  output logic [ENTRY_BITS-1:0]            hit_entry,
  output logic [ENTRY_BITS-1:0]            alloc_entry,

  // QUEUE STATE
  input  logic [NUM_SLICES-1:0]            issue_room,       // one free issue-queue place
  input  logic [NUM_SLICES-1:0]            issue_room_two,   // two free places
  input  logic                             defer_blocked,

  // DEFERRED HEAD
  input  logic                             head_valid,
  input  logic [1:0]                       head_slice,
  input  logic [ENTRY_BITS-1:0]            head_entry,
  output logic                             release_head,

  // WRITE-BACK
  input  logic [NUM_SLICES-1:0]            done_event,
  input  logic [NUM_SLICES*ENTRY_BITS-1:0] done_entry,

  // STATUS
  output logic [5:0]                       entries_in_use
);

  logic                   reset;
  logic [KEY_BITS-1:0]    entry_key [NUM_ENTRIES];
  logic [NUM_ENTRIES-1:0] busy;
  logic [NUM_ENTRIES-1:0] held;
  logic [NUM_ENTRIES-1:0] live;
  logic [NUM_ENTRIES-1:0] match_early;
  logic                   same_key_early;
  logic [NUM_ENTRIES-1:0] alloc_last;
  logic [NUM_ENTRIES-1:0] match;
  logic [NUM_ENTRIES-1:0] hit_vector;
  logic                   any_hit;
  logic [NUM_ENTRIES-1:0] free;
  logic                   free_seen;
  logic [NUM_ENTRIES-1:0] first_free;
  logic                   any_free;
  logic                   miss_room;
  logic                   miss_ok;
  logic [NUM_ENTRIES-1:0] alloc;
  logic [NUM_ENTRIES-1:0] hit;
  logic [NUM_ENTRIES-1:0] release_vector;
  logic [NUM_ENTRIES-1:0] done_vector;
  logic [5:0]             live_count;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    reset <= !reset_n_sync;
  end

  // KEY COMPARE
  // The candidate is compared one cycle ahead. Only an allocation changes a key, and the entry that
  // the current lookup allocates takes the candidate's compare with the current lookup key instead.
  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      match_early[e] <= candidate_key == entry_key[e];
    end
    same_key_early <= candidate_key == lookup_key;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_last <= '0;
    end else begin
      alloc_last <= alloc;
    end
  end

  assign live = busy | held;

  always_comb begin
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      match[e] = alloc_last[e] ? same_key_early : match_early[e];
    end
  end

  assign hit_vector = match & live;
  assign any_hit = |hit_vector;

  // FIRST FREE ENTRY
  assign free = ~live;
  assign any_free = |free;

  always_comb begin
    free_seen = 1'b0;
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      first_free[e] = free[e] && !free_seen;
      free_seen = free_seen || free[e];
    end
  end

  // RELEASE OF THE DEFERRED HEAD
  // The head takes its entry over once the entry is HELD and the head's issue queue has room.
  assign release_head = head_valid && held[head_entry] && issue_room[head_slice];

  // LOOKUP
  // A release goes ahead of a miss into the same issue queue.
  assign miss_room = (release_head && head_slice == lookup_port) ? issue_room_two[lookup_port] : issue_room[lookup_port];
  assign miss_ok = any_free && miss_room;
  assign looked_up = lookup_valid && (any_hit ? !defer_blocked : miss_ok);
  assign lookup_hit = any_hit;

  always_comb begin
    hit_entry = '0;
    alloc_entry = '0;
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      hit_entry = hit_entry | (ENTRY_BITS'(e) & {ENTRY_BITS{hit_vector[e]}});
      alloc_entry = alloc_entry | (ENTRY_BITS'(e) & {ENTRY_BITS{first_free[e]}});
    end
  end

  // ENTRY EVENTS
  always_comb begin
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      hit[e] = lookup_valid && !defer_blocked && hit_vector[e];
      alloc[e] = lookup_valid && !any_hit && miss_ok && first_free[e];
      release_vector[e] = release_head && head_entry == ENTRY_BITS'(e);
      done_vector[e] = 1'b0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        done_vector[e] = done_vector[e] || (done_event[s] && done_entry[s*ENTRY_BITS +: ENTRY_BITS] == ENTRY_BITS'(e));
      end
    end
  end

  // ENTRIES
  for (genvar e = 0; e < NUM_ENTRIES; e++) begin : g_entry
    eca_tracker_entry u_entry (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .alloc         (alloc[e]),
      .hit           (hit[e]),
      .release_entry (release_vector[e]),
      .done          (done_vector[e]),
      .alloc_key     (lookup_key),
      .key           (entry_key[e]),
      .busy          (busy[e]),
      .held          (held[e])
    );
  end

  // ENTRIES IN USE
  always_comb begin
    live_count = '0;
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      live_count = live_count + 6'(live[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entries_in_use <= '0;
    end else begin
      entries_in_use <= live_count;
    end
  end

endmodule
