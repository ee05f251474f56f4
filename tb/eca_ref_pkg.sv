package eca_ref_pkg;

  import eca_pkg::*;

  typedef bit [BEAT_BITS-1:0]            beat_t;
  typedef bit [NUM_PARITY*BEAT_BITS-1:0] delta_t;
  typedef bit [KEY_BITS-1:0]             key_t;
  typedef bit [DESC_BITS-1:0]            desc_t;

  localparam bit [31:0] CRC_POLY_REFLECTED = 32'h82F63B78;
  localparam bit [7:0]  GF_POLY_LOW        = 8'h1D;      // x^8 + x^4 + x^3 + x^2 + 1
  localparam int        SECTOR_BYTES       = 512;
  localparam int        PACKET_SECTOR      = 520;        // data and trailer
  localparam int        BEAT_BYTES         = BEAT_BITS / 8;

  // CRC-32C

  function automatic bit [31:0] crc32c_byte(bit [31:0] state, bit [7:0] value);
    state = state ^ {24'h0, value};
    for (int i = 0; i < 8; i++)
      state = state[0] ? (state >> 1) ^ CRC_POLY_REFLECTED : state >> 1;
    return state;
  endfunction

  function automatic bit [31:0] crc32c_bytes(const ref bit [7:0] data[], input int first, input int count);
    bit [31:0] state = 32'hFFFF_FFFF;
    for (int i = first; i < first + count; i++)
      state = crc32c_byte(state, data[i]);
    return ~state;
  endfunction

  // GF(2^8) ON 0x11D

  function automatic bit [7:0] gf_mul(bit [7:0] a, bit [7:0] b);
    bit [7:0] product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product = product ^ a;
      a = a[7] ? (a << 1) ^ GF_POLY_LOW : a << 1;
    end
    return product;
  endfunction

  // DESCRIPTOR FIELDS

  function automatic desc_t make_desc(bit [15:0] tag, bit [47:0] stripe, bit [7:0] fragment,
                                      bit [7:0] mask, bit [31:0] coefs);
    desc_t d = '0;
    d[DESC_TAG_LSB +: 16]    = tag;
    d[DESC_STRIPE_LSB +: 48] = stripe;
    d[DESC_FRAG_LSB +: 8]    = fragment;
    d[DESC_MASK_LSB +: 8]    = mask;
    d[DESC_COEF_LSB +: 32]   = coefs;
    return d;
  endfunction

  function automatic key_t desc_key(desc_t d);
    return d[DESC_STRIPE_LSB +: KEY_BITS];
  endfunction

  function automatic bit [7:0] desc_mask(desc_t d);
    return d[DESC_MASK_LSB +: 8];
  endfunction

  function automatic bit [7:0] desc_coef(desc_t d, int j);
    return d[DESC_COEF_LSB + 8*j +: 8];
  endfunction

  // SECTOR PACKET

  function automatic int packet_beats(int sectors);
    return (PACKET_SECTOR * sectors + BEAT_BYTES - 1) / BEAT_BYTES;
  endfunction

  // Packet beat whose acceptance completes packet sector k.
  function automatic int sector_end_beat(int k);
    return (PACKET_SECTOR * (k + 1) - 1) / BEAT_BYTES;
  endfunction

  // Builds the full packet of the masked sectors. A sector whose bit is set in
  // corrupt gets a CRC with one bit flipped at flip_bit. Filler fills the
  // ignored trailer bytes and the unused half of a final odd beat.
  function automatic void build_packet(bit [7:0] mask, const ref beat_t sectors[],
                                       input bit [7:0] corrupt, input bit [4:0] flip_bit,
                                       input bit [63:0] filler, output beat_t packet[]);
    int       count = $countones(mask);
    int       beats = packet_beats(count);
    bit [7:0] stream[];
    int       offset = 0;
    bit [31:0] crc;

    stream = new[beats * BEAT_BYTES];
    foreach (stream[i])
      stream[i] = filler[8*(i % 8) +: 8] ^ 8'(i);
    for (int i = 0; i < SECTORS; i++) begin
      if (!mask[i])
        continue;
      for (int b = 0; b < SECTOR_BEATS; b++)
        for (int k = 0; k < BEAT_BYTES; k++)
          stream[offset + BEAT_BYTES*b + k] = sectors[SECTOR_BEATS*i + b][8*k +: 8];
      crc = crc32c_bytes(stream, offset, SECTOR_BYTES);
      if (corrupt[i])
        crc[flip_bit] = ~crc[flip_bit];
      for (int k = 0; k < 4; k++)
        stream[offset + SECTOR_BYTES + k] = crc[8*k +: 8];
      offset += PACKET_SECTOR;
    end
    packet = new[beats];
    foreach (packet[b])
      for (int k = 0; k < BEAT_BYTES; k++)
        packet[b][8*k +: 8] = stream[BEAT_BYTES*b + k];
  endfunction

  // CHUNK TRANSFORM

  class eca_result;
    beat_t    chunk[CHUNK_BEATS+1];   // rewritten chunk and its CRC beat
    delta_t   delta[$];               // 32 beats per masked sector, ascending
    bit [2:0] delta_sector[$];
    bit [8:0] status;
    bit [7:0] merged;                 // sectors that carry new data
    bit [7:0] complete;               // masked sectors received in full
  endclass

  // The packet as received: the beat with sec_last is the last element.
  function automatic eca_result chunk_transform(desc_t d, const ref beat_t old_chunk[],
                                                const ref beat_t packet[]);
    eca_result result = new;
    bit [7:0]  mask = desc_mask(d);
    int        count = $countones(mask);
    int        expected = packet_beats(count);
    int        used;
    bit [7:0]  stream[];
    bit [7:0]  product[NUM_PARITY][256];
    bit        framing = 1'b0;
    int        k = 0;
    bit [31:0] crc_rx;
    bit [31:0] crc;
    beat_t     new_beat;
    beat_t     old_beat;
    delta_t    delta;

    // framing
    used = packet.size();
    if (count > 0 && used != expected)
      framing = 1'b1;
    if (used > expected)
      used = expected;
    if (count == 0)
      used = 0;
    stream = new[used * BEAT_BYTES];
    for (int b = 0; b < used; b++)
      for (int i = 0; i < BEAT_BYTES; i++)
        stream[BEAT_BYTES*b + i] = packet[b][8*i +: 8];

    // products by coefficient
    for (int j = 0; j < NUM_PARITY; j++)
      for (int v = 0; v < 256; v++)
        product[j][v] = gf_mul(desc_coef(d, j), 8'(v));

    // sector verdicts
    result.status   = '0;
    result.merged   = '0;
    result.complete = '0;
    for (int i = 0; i < SECTORS; i++) begin
      if (!mask[i])
        continue;
      if (PACKET_SECTOR * (k + 1) <= used * BEAT_BYTES) begin
        result.complete[i] = 1'b1;
        for (int b = 0; b < 4; b++)
          crc_rx[8*b +: 8] = stream[PACKET_SECTOR*k + SECTOR_BYTES + b];
        if (crc32c_bytes(stream, PACKET_SECTOR*k, SECTOR_BYTES) == crc_rx)
          result.merged[i] = 1'b1;
      end
      result.status[i] = !result.merged[i];
      k++;
    end
    result.status[STATUS_FRAMING] = framing;

    // merge and deltas
    k = 0;
    for (int i = 0; i < SECTORS; i++) begin
      for (int b = 0; b < SECTOR_BEATS; b++) begin
        old_beat = old_chunk[SECTOR_BEATS*i + b];
        new_beat = old_beat;
        if (result.merged[i])
          for (int n = 0; n < BEAT_BYTES; n++)
            new_beat[8*n +: 8] = stream[PACKET_SECTOR*k + BEAT_BYTES*b + n];
        result.chunk[SECTOR_BEATS*i + b] = new_beat;
        if (mask[i]) begin
          for (int j = 0; j < NUM_PARITY; j++)
            for (int n = 0; n < BEAT_BYTES; n++)
              delta[BEAT_BITS*j + 8*n +: 8] = product[j][old_beat[8*n +: 8] ^ new_beat[8*n +: 8]];
          result.delta.push_back(delta);
          result.delta_sector.push_back(3'(i));
        end
      end
      if (mask[i])
        k++;
    end
    crc = 32'hFFFF_FFFF;
    for (int b = 0; b < CHUNK_BEATS; b++)
      for (int n = 0; n < BEAT_BYTES; n++)
        crc = crc32c_byte(crc, result.chunk[b][8*n +: 8]);
    result.chunk[CHUNK_BEATS] = '0;
    result.chunk[CHUNK_BEATS][31:0] = ~crc;
    return result;
  endfunction

  // SELF-TEST
  // Returns the number of failures.

  function automatic int self_test();
    bit [7:0]  text[] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    bit [7:0]  power = 8'h01;
    int        failures = 0;

    if (crc32c_bytes(text, 0, 9) != 32'hE306_9283)
      failures++;
    if (gf_mul(8'h80, 8'h02) != 8'h1D)
      failures++;
    // 2 generates the multiplicative group, so its order is exactly 255
    for (int n = 1; n <= 255; n++) begin
      power = gf_mul(power, 8'h02);
      if ((power == 8'h01) != (n == 255))
        failures++;
    end
    for (int v = 0; v < 256; v++)
      if (gf_mul(8'(v), 8'h01) != 8'(v) || gf_mul(8'(v), 8'h00) != 8'h00)
        failures++;
    return failures;
  endfunction


  // ORDERING MODEL
  // Lookup order is not seen at the ports, so a descriptor counts as looked up
  // only when that is certain: once it is issued, once PORT_DEPTH later
  // descriptors of its port have been accepted, or LOOKUP_WINDOW cycles after
  // its acceptance when no lookup stall was possible in between. The ordering
  // checks and the register bounds rest on what is certain.

  localparam int LOOKUP_WINDOW = 16;
  localparam int PORT_DEPTH    = 2;      // descriptors a dsc_ port may hold
  localparam int COUNT_LAG     = 4;      // core cycles from a port event to its counter

  class eca_track;
    int       id;
    int       port;
    key_t     key;
    int       t_accept;
    int       t_issued  = -1;
    int       t_written = -1;             // chunk's last beat accepted on chk_
    int       t_done    = -1;
    int       t_looked  = -1;             // looked up for certain by this cycle
    int       t_hit     = -1;             // deferred by a hit for certain, known from this cycle
    bit       miss;                       // took a free entry for certain
    bit [8:0] status;                     // expected DONE status
  endclass

  class eca_epoch;
    eca_track records[$];                 // in acceptance order
    int       writes[key_t][$];           // write-back cycles by key
    int       last_done[key_t];           // latest DONE by key
    int       pending_max;                // most accepted and not issued at once
  endclass

  class eca_order_model;
    eca_epoch current;
    eca_epoch previous;
    eca_track active[$];                  // accepted and DONE not yet seen
    eca_track by_key[key_t][$];           // active, by key
    eca_track by_id[int];
    int       last_stall;

    function new();
      current = new;
      previous = new;
      last_stall = -1000000;
    endfunction

    function void new_epoch();
      previous = current;
      current = new;
      active.delete();
      by_key.delete();
      by_id.delete();
      last_stall = -1000000;
    endfunction

    // t was looked up before u for certain
    function bit looked_first(eca_track t, eca_track u);
      if (t.port == u.port)
        return t.t_accept < u.t_accept;
      return t.t_looked >= 0 && t.t_looked < u.t_accept;
    endfunction

    function void accept(int id, int port, key_t key, int cycle);
      eca_track t = new;
      int       later = 0;
      t.id       = id;
      t.port     = port;
      t.key      = key;
      t.t_accept = cycle;
      for (int i = active.size() - 1; i >= 0; i--) begin
        if (active[i].port != port)
          continue;
        later++;
        if (later >= PORT_DEPTH && active[i].t_looked < 0)
          active[i].t_looked = cycle;
      end
      current.records.push_back(t);
      active.push_back(t);
      by_key[key].push_back(t);
      by_id[id] = t;
    endfunction

    // Once per core cycle. stall_possible carries outside causes seen by the
    // bench, such as completion backpressure.
    function void tick(int cycle, bit stall_possible);
      eca_track same[$];
      int per_port[NUM_SLICES];
      int pending = 0;

      foreach (per_port[p])
        per_port[p] = 0;
      foreach (active[i]) begin
        if (active[i].t_issued < 0)
          pending++;
        if (!(active[i].t_hit >= 0 && active[i].t_issued < 0))
          per_port[active[i].port]++;
      end
      if (pending > current.pending_max)
        current.pending_max = pending;

      // a miss stalls on a full issue queue or with no free entry
      foreach (per_port[p])
        if (per_port[p] >= 5)
          stall_possible = 1'b1;
      if (by_key.num() >= NUM_ENTRIES || active.size() >= DEFER_DEPTH)
        stall_possible = 1'b1;
      if (stall_possible)
        last_stall = cycle;

      foreach (active[i]) begin
        eca_track u = active[i];
        if (u.t_looked < 0 && cycle >= u.t_accept + LOOKUP_WINDOW && last_stall < u.t_accept)
          u.t_looked = cycle;
        // a certain hit: an earlier descriptor of the key was short of its
        // write-back once this one had been looked up
        if (u.t_hit >= 0 || u.t_issued >= 0 || u.t_looked < 0)
          continue;
        same = by_key[u.key];
        foreach (same[j]) begin
          eca_track t = same[j];
          if (t != u && looked_first(t, u) && (t.t_written < 0 || t.t_written > u.t_looked)) begin
            u.t_hit = cycle;
            break;
          end
        end
      end
    endfunction

    // Checks an ISSUED completion and returns an error text, or "".
    function string issue(int id, int cycle);
      eca_track u = by_id[id];
      eca_track same[$];
      string    message = "";
      bit       quiet = 1'b1;
      bit       live[key_t];

      u.t_issued = cycle;
      if (u.t_looked < 0 || u.t_looked > cycle)
        u.t_looked = cycle;
      same = by_key[u.key];
      foreach (same[i]) begin
        eca_track t = same[i];
        if (t == u)
          continue;
        quiet = 1'b0;
        if (message == "" && t.t_issued >= 0 && (t.t_written < 0 || t.t_written >= cycle))
          message = $sformatf("ISSUED while id %0d of its key is not yet written back", t.id);
        if (message == "" && t.t_issued < 0 && looked_first(t, u))
          message = $sformatf("ISSUED ahead of id %0d of its key, which was looked up first", t.id);
      end
      if (current.last_done.exists(u.key) && current.last_done[u.key] >= u.t_accept)
        quiet = 1'b0;
      u.miss = quiet && u.t_hit < 0;

      // a new key finds no free entry while 32 keys are certainly live
      if (u.miss) begin
        foreach (active[i]) begin
          eca_track t = active[i];
          if (t.key != u.key && t.t_looked >= 0 && t.t_looked <= u.t_accept
              && (t.t_written < 0 || t.t_written >= cycle))
            live[t.key] = 1'b1;
        end
        if (message == "" && live.num() >= NUM_ENTRIES)
          message = "ISSUED a new key while every tracker entry was in use";
      end
      return message;
    endfunction

    function string written(int id, int cycle);
      eca_track u = by_id[id];
      u.t_written = cycle;
      current.writes[u.key].push_back(cycle);
      if (u.t_issued < 0 || u.t_issued >= cycle)
        return "chunk written back before its ISSUED";
      return "";
    endfunction

    function string done(int id, int cycle, bit [8:0] status);
      eca_track u = by_id[id];
      eca_track same[$];
      u.t_done = cycle;
      u.status = status;
      current.last_done[u.key] = cycle;
      foreach (active[i])
        if (active[i] == u) begin
          active.delete(i);
          break;
        end
      same = by_key[u.key];
      foreach (same[i])
        if (same[i] == u) begin
          same.delete(i);
          break;
        end
      if (same.size() == 0)
        by_key.delete(u.key);
      else
        by_key[u.key] = same;
      if (u.t_written < 0 || u.t_written >= cycle)
        return "DONE before the chunk's last beat was accepted";
      return "";
    endfunction

    // REGISTER BOUNDS
    // snap is the earliest core cycle that the snapshot may come from, last
    // the read's own cycle. kind: 0 chunks, 1 CRC errors, 2 conflicts,
    // 3 framing errors.

    function void counter_bounds(eca_epoch epoch, int port, int kind, int snap, int last,
                                 output longint low, output longint high);
      int weight;
      low  = 0;
      high = 0;
      foreach (epoch.records[i]) begin
        eca_track t = epoch.records[i];
        if (t.port != port)
          continue;
        if (kind == 2) begin
          if (t.t_hit >= 0 && t.t_hit + COUNT_LAG <= snap)
            low++;
          if (!t.miss && t.t_accept <= last)
            high++;
          continue;
        end
        case (kind)
          0:       weight = 1;
          1:       weight = $countones(t.status[7:0]);
          default: weight = t.status[STATUS_FRAMING];
        endcase
        if (t.t_done >= 0 && t.t_done + COUNT_LAG <= snap)
          low += weight;
        if (t.t_written >= 0 && t.t_written <= last)
          high += weight;
      end
    endfunction

    function void status_bounds(eca_epoch epoch, int snap, int last,
                                output int entries_low, output int entries_high,
                                output int deferred_low, output int deferred_high);
      bit sure[key_t];
      bit maybe[key_t];
      int writes[$];
      deferred_low  = 0;
      deferred_high = 0;
      foreach (epoch.records[i]) begin
        eca_track t = epoch.records[i];
        bit       written_since = 1'b0;
        if (t.t_accept > last || (t.t_done >= 0 && t.t_done + COUNT_LAG <= snap))
          continue;
        maybe[t.key] = 1'b1;
        if (t.t_looked >= 0 && t.t_looked <= snap && (t.t_written < 0 || t.t_written > last))
          sure[t.key] = 1'b1;
        if (!t.miss && (t.t_issued < 0 || t.t_issued + COUNT_LAG > snap))
          deferred_high++;
        if (epoch.writes.exists(t.key)) begin
          writes = epoch.writes[t.key];
          foreach (writes[j])
            if (writes[j] >= t.t_accept && writes[j] <= last)
              written_since = 1'b1;
        end
        if (t.t_hit >= 0 && t.t_hit <= snap && !written_since && t.t_issued < 0)
          deferred_low++;
      end
      entries_low  = sure.num();
      entries_high = maybe.num();
    endfunction

  endclass

endpackage
