// Lander-FRE reference model
package fre_ref_pkg;

  import fre_pkg::*;

  typedef enum int {
    ST_EXPECT,
    ST_HELD,
    ST_DONE,
    ST_LOST
  } record_state_e;

  // bounds used where the specification leaves timing open
  localparam int DOUBT_MARGIN_US = 2;
  localparam real FREED_WAY_MARGIN_US = 2.0;
  localparam int SLOT_LEAVE_CYCLES = 64;
  localparam int SWEEP_US = 7;
  localparam int IDLE_US = 2;
  localparam int SLACK_US = 2;

  // steering hash
  function automatic logic [9:0] fre_hash(fre_key_t key);
    logic [KEY_W-1:0] bits;
    logic [9:0] crc;
    logic feedback;
    bits = key;
    crc = '0;
    for (int i = KEY_W - 1; i >= 0; i--) begin
      feedback = crc[9] ^ bits[i];
      crc = {crc[8:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 10'h233;
      end
    end
    return crc;
  endfunction

  function automatic int key_slice(fre_key_t key);
    logic [9:0] hash;
    hash = fre_hash(key);
    return int'(hash[9:8]);
  endfunction

  function automatic int key_bucket(fre_key_t key);
    logic [9:0] hash;
    hash = fre_hash(key);
    return int'(hash[7:0]);
  endfunction

  function automatic string key_name(fre_key_t key);
    return $sformatf("%075h", key);
  endfunction

  // Short key label for messages: slice, bucket and the low ident and protocol bits.
  function automatic string key_label(fre_key_t key);
    return $sformatf("s%0d/b%0d/v%0d/id%08h/p%02h", key_slice(key), key_bucket(key), key.ipv6, key.ident,
                     key.protocol);
  endfunction

  function automatic int fragment_end(fre_desc_t d);
    return int'(d.offset) * 8 + int'(d.length);
  endfunction

  // Pseudo-random source (xorshift64*), so runs repeat in every simulator
  class fre_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'd1;
      end
      repeat (8) void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int count);
      logic [63:0] value;
      value = next();
      if (count <= 1) begin
        return 0;
      end
      return int'(value[62:0] % 63'(count));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Key steering: the hash is linear, so the low ten key bits pick any hash value.
  class fre_steer;
    int inverse[1024];

    function new();
      fre_key_t key;
      logic [9:0] hash;
      for (int value = 0; value < 1024; value++) begin
        key = '0;
        key.ident[1:0] = value[9:8];
        key.protocol = value[7:0];
        hash = fre_hash(key);
        inverse[hash] = value;
      end
    endfunction

    function fre_key_t aim(fre_key_t key, int slice, int bucket);
      logic [9:0] base;
      logic [9:0] target;
      logic [9:0] value;
      key.ident[1:0] = 2'b00;
      key.protocol = 8'h00;
      base = fre_hash(key);
      target = 10'((slice << 8) | bucket);
      value = 10'(inverse[base ^ target]);
      key.ident[1:0] = value[9:8];
      key.protocol = value[7:0];
      return key;
    endfunction
  endclass

  typedef class ref_entry;

  // One accepted fragment or reserved-kind descriptor
  class ref_record;
    int id;
    fre_desc_t desc;
    int slice;
    int bucket;
    record_state_e state;
    logic [3:0] code;
    logic [31:0] ports;
    bit loose;
    bit walked;
    bit was_held;
    ref_entry entry;
    ref_record leader;
    int accept_cycle;
    int out_cycle;
    logic [3:0] seen_code;
    real accept_ns;
    real out_ns;
  endclass

  // One table entry, as the specification defines it at the ports
  class ref_entry;
    fre_key_t key;
    string name;
    int slice;
    int bucket;
    bit first_seen;
    bit last_seen;
    bit poison;
    logic [31:0] ports;
    int outstanding;
    int total;
    ref_record held[$];
    int stamp_low;
    int stamp_high;
    int unit_log2;
    int config_epoch;
    int clock_epoch;
    int last_touch_us;
    bit doubt;
    bit expirable;
  endclass

  // Frees holds the times of ways freed by expiry, whose place in the stream the ports don't
  // show, and settled those freed by a completion. Completed lists the keys freed by a
  // completion whose slot may still be resident.
  class ref_bucket;
    int sure;
    int doubtful;
    real frees[$];
    real settled[$];
    string completed[$];
  endclass

  class fre_ref_model;

    // settings in force
    int timeout;
    int unit_log2;
    bit ager_enable;
    bit overlap_enable;
    int config_epoch;
    int config_change_us;

    // time in microseconds as the bench predicts it, with its error
    int time_us;
    int error_low;
    int error_high;
    int clock_epoch;
    bit strict_ageing;
    int flush_deadline_us;
    bit trace;

    // current clock edge
    int cycle;
    real now_ns;

    // state
    ref_entry entries[string];
    ref_record records[int];
    ref_bucket buckets[int];
    int key_open[string];
    int key_out_cycle[string];
    bit key_no_way[string];
    int held_sure[4];
    int held_doubt[4];
    int walking[4];

    // results
    int errors;
    int printed_errors;
    int accepted;
    int configs;
    int checked;
    int checked_code[4];
    int lost;
    int pending_expect;
    int pending_held;

    function new();
      errors = 0;
      printed_errors = 0;
      accepted = 0;
      configs = 0;
      checked = 0;
      lost = 0;
      for (int code = 0; code < 4; code++) begin
        checked_code[code] = 0;
      end
      strict_ageing = 0;
      flush_deadline_us = -1;
      clock_epoch = 0;
      trace = 0;
      clear();
    endfunction

    // report a failure with its clock edge
    function void fail(string message);
      errors++;
      if (printed_errors < 40) begin
        printed_errors++;
        $display("ERROR: cycle %0d (%0.3f us): %s", cycle, now_ns / 1000.0, message);
      end
    endfunction

    function void set_clock(int edge_count, real time_ns);
      cycle = edge_count;
      now_ns = time_ns;
    endfunction

    // settings and state after a core reset
    function void clear();
      timeout = int'(TIMEOUT_RESET);
      unit_log2 = int'(UNIT_LOG2_RESET);
      ager_enable = 1;
      overlap_enable = 1;
      config_epoch++;
      config_change_us = 0;
      entries.delete();
      buckets.delete();
      key_open.delete();
      key_out_cycle.delete();
      key_no_way.delete();
      for (int slice = 0; slice < 4; slice++) begin
        held_sure[slice] = 0;
        held_doubt[slice] = 0;
        walking[slice] = 0;
      end
      time_us = 0;
      error_low = 1;
      error_high = 2;
      clock_epoch++;
      flush_deadline_us = -1;
    endfunction

    // Drop everything that was pending: the reset takes it, and none of it may leave later.
    function void core_reset();
      foreach (records[id]) begin
        if (records[id].state == ST_EXPECT || records[id].state == ST_HELD) begin
          records[id].state = ST_LOST;
          lost++;
        end
      end
      pending_expect = 0;
      pending_held = 0;
      clear();
    endfunction

    function void timebase_reset();
      error_low++;
      error_high++;
      clock_epoch++;
    endfunction

    function void tick();
      time_us++;
    endfunction

    // buckets
    function ref_bucket bucket_of(int slice, int bucket);
      int index;
      index = slice * 256 + bucket;
      if (!buckets.exists(index)) begin
        buckets[index] = new();
      end
      return buckets[index];
    endfunction

    // 1: a way is free, 0: the bucket is full, -1: it depends on timing. The traffic sources
    // also wait out recent completions, which keeps their traffic as it was before a way
    // freed by a completion counted as free at once.
    function int bucket_room(int slice, int bucket, bit sending = 0);
      ref_bucket state;
      int recent;
      state = bucket_of(slice, bucket);
      while (state.frees.size() > 0 && now_ns - state.frees[0] > FREED_WAY_MARGIN_US * 1000.0) begin
        void'(state.frees.pop_front());
      end
      while (state.settled.size() > 0 && now_ns - state.settled[0] > FREED_WAY_MARGIN_US * 1000.0) begin
        void'(state.settled.pop_front());
      end
      recent = state.frees.size() + (sending ? state.settled.size() : 0);
      if (state.sure + state.doubtful + recent < WAYS) begin
        return 1;
      end
      if (state.sure >= WAYS) begin
        return 0;
      end
      return -1;
    endfunction

    // 1: a hold word is free, 0: the hold store is full, -1: it depends on the walker
    function int hold_room(int slice);
      int low;
      int high;
      low = held_sure[slice];
      high = held_sure[slice] + held_doubt[slice] + walking[slice];
      if (high < HOLD_WORDS) begin
        return 1;
      end
      if (low >= HOLD_WORDS) begin
        return 0;
      end
      return -1;
    endfunction

    // A key keeps its slot while a descriptor of it is in the block, and for a few cycles after
    // the last one has left.
    function bit key_active(string name);
      if (key_open.exists(name) && key_open[name] > 0) begin
        return 1;
      end
      return key_out_cycle.exists(name) && cycle - key_out_cycle[name] < SLOT_LEAVE_CYCLES;
    endfunction

    // Whether the key may still hit a slot without a way: one that met a full bucket, or one
    // whose freed entry's way another key took over. Its fragments then leave with code 3.
    function bit no_way_risk(string name);
      if (!key_no_way.exists(name)) begin
        return 0;
      end
      if (!key_active(name)) begin
        key_no_way.delete(name);
        return 0;
      end
      return 1;
    endfunction

    // bucket_room for a new entry of this key
    function int key_room(fre_key_t key, int slice, int bucket);
      int room;
      room = bucket_room(slice, bucket);
      if (room > 0 && no_way_risk(key_name(key))) begin
        return -1;
      end
      return room;
    endfunction

    function int held_in_slice(int slice);
      return held_sure[slice] + held_doubt[slice];
    endfunction

    // ageing
    function int floor_shift(int value, int shift);
      if (value < 0) begin
        return -((-value + (1 << shift) - 1) >> shift);
      end
      return value >> shift;
    endfunction

    // Whether the entry may be expired now, or within margin microseconds.
    function bit may_expire(ref_entry entry, int margin);
      int now_low;
      int now_high;
      int age_low;
      int age_high;
      if (!ager_enable) begin
        return 0;
      end
      if (entry.unit_log2 != unit_log2) begin
        return 1;
      end
      now_low = floor_shift(time_us - error_low, unit_log2);
      now_high = floor_shift(time_us + error_high + margin, unit_log2);
      age_low = now_low - entry.stamp_high;
      age_high = now_high - entry.stamp_low;

      // the stamp is never later than the time, whatever the two windows overlap
      if (age_low < 0) begin
        age_low = 0;
      end
      if (age_high - age_low >= 127) begin
        return 1;
      end
      for (int age = age_low; age <= age_high; age++) begin
        if ((age & 127) >= timeout) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Time by which the ager must have released the entry, or -1 where a timebase reset
    // came between. After a change of the age rule every entry expires within one timeout
    // of the new rule.
    function int release_deadline(ref_entry entry);
      int expired_us;
      int quiet_us;
      if (!ager_enable || entry.clock_epoch != clock_epoch) begin
        return -1;
      end
      if (entry.unit_log2 == unit_log2 && entry.config_epoch == config_epoch) begin
        expired_us = ((entry.stamp_high + timeout) << unit_log2) + error_low;
      end else begin
        expired_us = config_change_us + ((timeout + 1) << unit_log2) + error_high;
      end
      quiet_us = entry.last_touch_us + IDLE_US;
      if (quiet_us > expired_us) begin
        expired_us = quiet_us;
      end
      return expired_us + SWEEP_US + SLACK_US;
    endfunction

    function void mark_doubt(ref_entry entry);
      ref_bucket state;
      if (entry.doubt) begin
        return;
      end
      entry.doubt = 1;
      state = bucket_of(entry.slice, entry.bucket);
      state.sure--;
      state.doubtful++;
      held_sure[entry.slice] -= entry.held.size();
      held_doubt[entry.slice] += entry.held.size();
    endfunction

    function void update_ageing();
      string names[$];
      int deadline;
      foreach (entries[name]) begin
        names.push_back(name);
      end
      foreach (names[index]) begin
        ref_entry entry;
        entry = entries[names[index]];
        if (may_expire(entry, 0)) begin
          entry.expirable = 1;
        end
        if (may_expire(entry, DOUBT_MARGIN_US)) begin
          mark_doubt(entry);
        end
        if (strict_ageing) begin
          deadline = release_deadline(entry);
          if (flush_deadline_us >= 0) begin
            deadline = flush_deadline_us;
          end
          if (deadline >= 0 && time_us > deadline) begin
            int waiting;
            waiting = 0;
            foreach (entry.held[held_index]) begin
              if (entry.held[held_index].state == ST_HELD) begin
                waiting++;
              end
            end
            if (waiting > 0) begin
              fail($sformatf("key %s: %0d held fragments not released by the ager %0d us after it expired",
                             key_label(entry.key), waiting, SWEEP_US + SLACK_US));
            end
            expire_entry(entry);
          end
        end
      end
    endfunction

    // entries
    function ref_entry find_entry(fre_key_t key);
      string name;
      name = key_name(key);
      if (entries.exists(name)) begin
        return entries[name];
      end
      return null;
    endfunction

    function ref_entry create_entry(fre_key_t key, int slice, int bucket);
      ref_entry entry;
      ref_bucket state;
      entry = new();
      entry.key = key;
      entry.name = key_name(key);
      entry.slice = slice;
      entry.bucket = bucket;
      entry.first_seen = 0;
      entry.last_seen = 0;
      entry.poison = 0;
      entry.ports = '0;
      entry.outstanding = 0;
      entry.total = 0;
      entry.unit_log2 = unit_log2;
      entry.stamp_low = floor_shift(time_us - error_low, unit_log2);
      entry.stamp_high = floor_shift(time_us + error_high + 1, unit_log2);
      entry.config_epoch = config_epoch;
      entry.clock_epoch = clock_epoch;
      entry.last_touch_us = time_us;
      entry.doubt = 0;
      entry.expirable = 0;
      entries[entry.name] = entry;
      state = bucket_of(slice, bucket);
      state.sure++;

      // this key may have taken over the way of a key completed before it
      for (int index = state.completed.size() - 1; index >= 0; index--) begin
        if (!key_active(state.completed[index])) begin
          state.completed.delete(index);
        end else if (state.completed[index] != entry.name) begin
          key_no_way[state.completed[index]] = 1;
        end
      end
      return entry;
    endfunction

    // Remove an entry. A way freed by a completion is free for every request behind it, and one
    // freed by expiry stays in doubt for a while, since the expiry's place in the stream is unknown.
    function void remove_entry(ref_entry entry, bit completed, bit expired);
      ref_bucket state;
      state = bucket_of(entry.slice, entry.bucket);
      if (entry.doubt) begin
        state.doubtful--;
      end else begin
        state.sure--;
      end
      if (expired || entry.doubt) begin
        state.frees.push_back(now_ns);
      end else if (completed) begin
        state.settled.push_back(now_ns);
      end
      if (completed) begin
        state.completed.push_back(entry.name);
      end
      entries.delete(entry.name);
    endfunction

    function void hold(ref_entry entry, ref_record record);
      record.state = ST_HELD;
      record.entry = entry;
      record.was_held = 1;
      entry.held.push_back(record);
      pending_held++;
      if (entry.doubt) begin
        held_doubt[entry.slice]++;
      end else begin
        held_sure[entry.slice]++;
      end
    endfunction

    function void expect_out(ref_record record, logic [3:0] code, logic [31:0] ports);
      record.state = ST_EXPECT;
      record.code = code;
      record.ports = ports;
      pending_expect++;
    endfunction

    // release every held fragment of the entry
    function void walk(ref_entry entry, logic [3:0] code, logic [31:0] ports, ref_record leader);
      foreach (entry.held[index]) begin
        ref_record record;
        record = entry.held[index];
        if (record.state != ST_HELD) begin
          continue;
        end
        pending_held--;
        expect_out(record, code, ports);
        record.leader = leader;
        record.walked = 1;
        walking[entry.slice]++;
        if (entry.doubt) begin
          held_doubt[entry.slice]--;
        end else begin
          held_sure[entry.slice]--;
        end
      end
      entry.held.delete();
    endfunction

    function void expire_entry(ref_entry entry);
      walk(entry, CODE_TIMEOUT, entry.ports, null);
      remove_entry(entry, 0, 1);
    endfunction

    // settings from a configuration descriptor
    function void configure(fre_desc_t desc);
      fre_config_t settings;
      int new_timeout;
      settings = fre_config_t'(desc.key.source);
      if (trace) begin
        $display("trace: cycle %0d in  configuration timeout %0d unit_log2 %0d ager %0d overlap %0d", cycle,
                 settings.timeout, settings.unit_log2, settings.ager_enable, settings.overlap_enable);
      end
      new_timeout = int'(settings.timeout);
      if (new_timeout == 0) begin
        new_timeout = 1;
      end
      if (new_timeout > int'(TIMEOUT_MAX)) begin
        new_timeout = int'(TIMEOUT_MAX);
      end
      update_ageing();

      // The top applies a new unit at decode, before the slices take the other settings, so
      // for a while the old rule judges ages that have jumped.
      if (int'(settings.unit_log2) != unit_log2 && (ager_enable || settings.ager_enable)) begin
        foreach (entries[name]) begin
          entries[name].expirable = 1;
          mark_doubt(entries[name]);
        end
      end
      if (new_timeout != timeout || int'(settings.unit_log2) != unit_log2 ||
          settings.ager_enable != ager_enable) begin
        config_epoch++;
        config_change_us = time_us;
      end
      timeout = new_timeout;
      unit_log2 = int'(settings.unit_log2);
      ager_enable = settings.ager_enable;
      overlap_enable = settings.overlap_enable;
      update_ageing();
    endfunction

    // whether the outcome of this descriptor is fixed by the specification at this time
    function bit decided(fre_desc_t desc);
      ref_entry entry;
      int slice;
      int bucket;
      bit first;
      if (desc.kind != KIND_FRAGMENT) begin
        return 1;
      end
      first = desc.offset == 0;
      entry = find_entry(desc.key);
      if (entry != null) begin
        if (entry.doubt || may_expire(entry, DOUBT_MARGIN_US)) begin
          return 0;
        end
        if (!first && !entry.first_seen && !entry.poison && hold_room(entry.slice) < 0) begin
          return 0;
        end
        return 1;
      end
      slice = key_slice(desc.key);
      bucket = key_bucket(desc.key);
      if (bucket_room(slice, bucket, 1) < 0) begin
        return 0;
      end
      if (bucket_room(slice, bucket, 1) > 0 && !first && hold_room(slice) < 0) begin
        return 0;
      end
      return 1;
    endfunction

    // what the model knows of a key, for messages
    function string describe(fre_key_t key);
      ref_entry entry;
      ref_bucket state;
      int slice;
      int bucket;
      slice = key_slice(key);
      bucket = key_bucket(key);
      entry = find_entry(key);
      state = bucket_of(slice, bucket);
      if (entry == null) begin
        return $sformatf("no entry, bucket %0d sure %0d doubtful %0d recently freed %0d, hold room %0d", bucket,
                         state.sure, state.doubtful, state.frees.size(), hold_room(slice));
      end
      return $sformatf("entry first %0d last %0d poison %0d held %0d outstanding %0d doubt %0d stamp %0d..%0d, time %0d us",
                       entry.first_seen, entry.last_seen, entry.poison, entry.held.size(), entry.outstanding,
                       entry.doubt, entry.stamp_low, entry.stamp_high, time_us);
    endfunction

    // an accepted descriptor, in stream order
    function void accept(fre_desc_t desc, int edge_count, real time_ns);
      ref_record record;
      if (desc.kind == KIND_CONFIG) begin
        configs++;
        configure(desc);
        return;
      end
      if (records.exists(int'(desc.handle))) begin
        fail($sformatf("bench: handle %0d offered twice", desc.handle));
        return;
      end
      record = new();
      record.id = int'(desc.handle);
      record.desc = desc;
      record.slice = key_slice(desc.key);
      record.bucket = key_bucket(desc.key);
      record.accept_cycle = edge_count;
      record.accept_ns = time_ns;
      record.loose = 0;
      record.walked = 0;
      record.was_held = 0;
      record.leader = null;
      record.entry = null;
      records[record.id] = record;
      accepted++;
      if (trace) begin
        $display("trace: cycle %0d in  handle %0d kind %0d key %s offset %0d length %0d mf %0d ports %08h", edge_count,
                 record.id, desc.kind, key_label(desc.key), desc.offset, desc.length, desc.mf, desc.ports);
      end
      if (desc.kind != KIND_FRAGMENT) begin
        expect_out(record, CODE_NO_ENTRY, desc.ports);
        return;
      end
      if (!key_open.exists(key_name(desc.key))) begin
        key_open[key_name(desc.key)] = 0;
      end
      key_open[key_name(desc.key)]++;
      apply_fragment(record);
    endfunction

    function void apply_fragment(ref_record record);
      fre_desc_t desc;
      ref_entry entry;
      bit first;
      bit last;
      bit created;
      bit known_total;
      bit poisons;
      bit must_hold;
      int end_byte;
      int updated;
      int room;
      desc = record.desc;
      first = desc.offset == 0;
      last = !desc.mf;
      end_byte = fragment_end(desc);
      created = 0;
      entry = find_entry(desc.key);

      // allocate
      if (entry == null) begin
        room = key_room(desc.key, record.slice, record.bucket);
        if (room == 0) begin
          key_no_way[key_name(desc.key)] = 1;
          expect_out(record, CODE_NO_ENTRY, desc.ports);
          return;
        end
        entry = create_entry(desc.key, record.slice, record.bucket);
        created = 1;
        if (room < 0) begin
          record.loose = 1;
          key_no_way[entry.name] = 1;
          mark_doubt(entry);
        end
      end else if (entry.doubt) begin
        record.loose = 1;
      end
      entry.last_touch_us = time_us;

      // poisoned entry
      if (entry.poison) begin
        expect_out(record, CODE_OVERLAP, entry.ports);
        return;
      end

      // overlap check
      known_total = entry.last_seen || last;
      updated = entry.outstanding + (last ? end_byte : 0) - int'(desc.length);
      poisons = 0;
      if (overlap_enable) begin
        poisons = (first && entry.first_seen) || (last && entry.last_seen) || end_byte > 65535 ||
                  (entry.last_seen && end_byte > entry.total) || (known_total && updated < 0) ||
                  (!known_total && updated < -65535);
      end
      if (poisons) begin
        entry.poison = 1;
        expect_out(record, CODE_OVERLAP, first ? desc.ports : entry.ports);
        walk(entry, CODE_OVERLAP, entry.ports, first ? record : null);
        return;
      end

      // hold store room
      must_hold = !first && !entry.first_seen;
      if (must_hold) begin
        room = hold_room(record.slice);
        if (room == 0) begin
          expect_out(record, CODE_NO_ENTRY, desc.ports);
          if (created) begin
            remove_entry(entry, 0, 0);
          end
          return;
        end
        if (room < 0) begin
          record.loose = 1;
          mark_doubt(entry);
        end
      end

      // update, then release or hold
      updated = updated & 32'h1_FFFF;
      if (updated >= 32'h1_0000) begin
        updated = updated - 32'h2_0000;
      end
      entry.outstanding = updated;
      entry.first_seen = entry.first_seen | first;
      entry.last_seen = entry.last_seen | last;
      if (last) begin
        entry.total = end_byte & 32'hFFFF;
      end
      if (first) begin
        entry.ports = desc.ports;
        expect_out(record, CODE_FORWARDED, desc.ports);
        walk(entry, CODE_FORWARDED, desc.ports, record);
      end else if (must_hold) begin
        hold(entry, record);
      end else begin
        expect_out(record, CODE_FORWARDED, entry.ports);
      end

      // completion
      if (entry.first_seen && entry.last_seen && entry.outstanding == 0) begin
        remove_entry(entry, 1, 0);
      end
    endfunction

    // one descriptor seen at the lookup port
    function void observe(fre_desc_t seen, int edge_count, real time_ns);
      ref_record record;
      fre_desc_t sent;
      bit loose_match;
      int id;
      id = int'(seen.handle);
      if (trace) begin
        $display("trace: cycle %0d out handle %0d kind %0d key %s offset %0d length %0d mf %0d ports %08h code %0d",
                 edge_count, id, seen.kind, key_label(seen.key), seen.offset, seen.length, seen.mf, seen.ports,
                 seen.code);
      end
      if (!records.exists(id)) begin
        fail($sformatf("handle %0d left but was never accepted (kind %0d, key %s, code %0d)", id, seen.kind,
                       key_label(seen.key), seen.code));
        return;
      end
      record = records[id];
      sent = record.desc;
      if (seen.reserved != '0) begin
        fail($sformatf("handle %0d: reserved bits %07h, expected 0", id, seen.reserved));
      end
      if (seen.kind != sent.kind || seen.key != sent.key || seen.offset != sent.offset ||
          seen.length != sent.length || seen.mf != sent.mf) begin
        fail($sformatf("handle %0d: fields changed: kind %0d/%0d key %s/%s offset %0d/%0d length %0d/%0d mf %0d/%0d",
                       id, sent.kind, seen.kind, key_label(sent.key), key_label(seen.key), sent.offset,
                       seen.offset, sent.length, seen.length, sent.mf, seen.mf));
      end
      loose_match = record.loose && seen.code == CODE_NO_ENTRY && seen.ports == sent.ports;

      case (record.state)
        ST_DONE: begin
          fail($sformatf("handle %0d (key %s, offset %0d length %0d mf %0d, accepted at cycle %0d) left a second time with code %0d ports %08h, first at cycle %0d with code %0d",
                         id, key_label(sent.key), sent.offset, sent.length, sent.mf, record.accept_cycle, seen.code,
                         seen.ports, record.out_cycle, record.seen_code));
          return;
        end
        ST_LOST: begin
          fail($sformatf("handle %0d (key %s, accepted at cycle %0d) was taken by a core reset but left with code %0d",
                         id, key_label(sent.key), record.accept_cycle, seen.code));
          record.state = ST_DONE;
          return;
        end
        ST_HELD: begin
          if (loose_match) begin
            unhold(record);
          end else if (seen.code == CODE_TIMEOUT && seen.ports == record.entry.ports &&
                       (record.entry.expirable || may_expire(record.entry, 0))) begin
            expire_entry(record.entry);
          end else if (seen.code == CODE_TIMEOUT) begin
            fail($sformatf("handle %0d (key %s, offset %0d): released by timeout with ports %08h before its entry could expire (time %0d us, timeout %0d, unit 2^%0d us)",
                           id, key_label(sent.key), sent.offset, seen.ports, time_us, timeout, unit_log2));
            unhold(record);
          end else begin
            fail($sformatf("handle %0d (key %s, offset %0d mf %0d, accepted at cycle %0d): expected to be held (%0d held in the slice), left with code %0d ports %08h",
                           id, key_label(sent.key), sent.offset, sent.mf, record.accept_cycle,
                           held_in_slice(record.slice), seen.code, seen.ports));
            unhold(record);
          end
        end
        default: begin
        end
      endcase

      // compare against the expected outcome
      if (record.state == ST_EXPECT) begin
        if (!loose_match && (seen.code != record.code || seen.ports != record.ports)) begin
          fail($sformatf("handle %0d (key %s, offset %0d length %0d mf %0d): expected code %0d ports %08h, seen code %0d ports %08h",
                         id, key_label(sent.key), sent.offset, sent.length, sent.mf, record.code, record.ports,
                         seen.code, seen.ports));
        end
        pending_expect--;
        if (record.walked) begin
          walking[record.slice]--;
        end
      end

      if (sent.kind == KIND_FRAGMENT && key_open.exists(key_name(sent.key))) begin
        key_open[key_name(sent.key)]--;
        key_out_cycle[key_name(sent.key)] = edge_count;
      end

      // first fragment ahead of its held ones
      if (record.leader != null && record.leader.state != ST_DONE) begin
        fail($sformatf("handle %0d (key %s, offset %0d) left before its first fragment, handle %0d",
                       id, key_label(sent.key), sent.offset, record.leader.id));
      end
      record.state = ST_DONE;
      record.out_cycle = edge_count;
      record.out_ns = time_ns;
      record.seen_code = seen.code;
      checked++;
      checked_code[seen.code[1:0]]++;
    endfunction

    // take a held record off its entry without a walk
    function void unhold(ref_record record);
      ref_entry entry;
      entry = record.entry;
      foreach (entry.held[index]) begin
        if (entry.held[index] == record) begin
          entry.held.delete(index);
          break;
        end
      end
      if (entry.doubt) begin
        held_doubt[entry.slice]--;
      end else begin
        held_sure[entry.slice]--;
      end
      pending_held--;
      record.state = ST_DONE;
    endfunction

    // the flush setting (timeout 1, unit 1 us) is in force: every entry must go within two sweeps
    function void begin_flush();
      strict_ageing = 1;
      flush_deadline_us = time_us + error_high + 2 + 2 * SWEEP_US + SLACK_US;
    endfunction

    // the first few descriptors still expected to leave, for messages
    function string pending_list(int limit);
      string text;
      int count;
      text = "";
      count = 0;
      foreach (records[id]) begin
        if (records[id].state == ST_EXPECT && count < limit) begin
          text = {text, $sformatf(" %0d (key %s, offset %0d, accepted at cycle %0d, code %0d)", id,
                                  key_label(records[id].desc.key), records[id].desc.offset,
                                  records[id].accept_cycle, records[id].code)};
          count++;
        end
      end
      return text;
    endfunction

    function int pending();
      return pending_expect + pending_held;
    endfunction

    function void summary(string name);
      $display("%s: checked %0d descriptors (forwarded %0d, timeout %0d, overlap %0d, no entry %0d), %0d configurations, %0d lost to resets, %0d errors",
               name, checked, checked_code[0], checked_code[1], checked_code[2], checked_code[3], configs, lost,
               errors);
    endfunction

  endclass

endpackage
