// Lander-FRE stimulus
package fre_stim_pkg;

  import fre_pkg::*;
  import fre_ref_pkg::*;

  // first fragment position in the sending order
  typedef enum int {
    ORDER_EARLY,
    ORDER_LATE,
    ORDER_SHUFFLED
  } order_e;

  function automatic fre_desc_t fragment(fre_key_t key, int offset_bytes, int length, bit mf,
                                         logic [31:0] ports);
    fre_desc_t desc;
    desc = '0;
    desc.kind = KIND_FRAGMENT;
    desc.key = key;
    desc.offset = 13'(offset_bytes / 8);
    desc.length = 16'(length);
    desc.mf = mf;
    desc.ports = ports;
    return desc;
  endfunction

  function automatic fre_desc_t reserved_kind(fre_key_t key, logic [1:0] kind, fre_random rng);
    fre_desc_t desc;
    desc = fragment(key, 8 * rng.below(8192), rng.range(1, 65535), rng.chance(50), 32'(rng.next()));
    desc.kind = kind;
    return desc;
  endfunction

  // Unused configuration bits are random, since the block must ignore them.
  function automatic fre_desc_t config_desc(int timeout, int unit_log2, bit ager_enable, bit overlap_enable,
                                            fre_random rng);
    fre_desc_t desc;
    fre_config_t settings;
    desc = '0;
    desc.kind = KIND_CONFIG;
    desc.key.ipv6 = rng.chance(50);
    desc.key.destination = {rng.next(), rng.next()};
    desc.key.ident = 32'(rng.next());
    desc.handle = 24'(rng.next());
    desc.ports = 32'(rng.next());
    settings = {rng.next(), rng.next()};
    settings.timeout = 7'(timeout);
    settings.unit_log2 = 4'(unit_log2);
    settings.ager_enable = ager_enable;
    settings.overlap_enable = overlap_enable;
    desc.key.source = settings;
    return desc;
  endfunction

  // IPv4 keys are zero-extended, as the parser sends them
  function automatic fre_key_t random_key(fre_random rng, bit ipv6);
    fre_key_t key;
    key.ipv6 = ipv6;
    if (ipv6) begin
      key.source = {rng.next(), rng.next()};
      key.destination = {rng.next(), rng.next()};
      key.ident = 32'(rng.next());
      key.protocol = rng.chance(70) ? 8'd17 : 8'd6;
    end else begin
      key.source = {96'd0, 32'(rng.next())};
      key.destination = {96'd0, 32'(rng.next())};
      key.ident = {16'd0, 16'(rng.next())};
      key.protocol = rng.chance(70) ? 8'd17 : 8'd6;
    end
    return key;
  endfunction

  function automatic logic [31:0] random_ports(fre_random rng);
    logic [31:0] ports;
    ports = 32'(rng.next());
    if (ports == 0) begin
      ports = 32'h0035_1f90;
    end
    return ports;
  endfunction

  // One datagram split into fragments, in the order they will be sent
  class fre_datagram;
    fre_key_t key;
    fre_desc_t fragments[$];
    int sent;
    logic [31:0] ports;

    function new(fre_key_t datagram_key);
      key = datagram_key;
      sent = 0;
    endfunction

    // cut count pieces, 8-byte aligned except the last
    function void cut(fre_random rng, int count, int junk_percent);
      int offset;
      int length;
      logic [31:0] fragment_ports;
      ports = random_ports(rng);
      offset = 0;
      for (int index = 0; index < count; index++) begin
        if (index < count - 1) begin
          length = 8 * rng.range(1, 185);
        end else begin
          length = rng.range(1, 1480);
        end
        fragment_ports = '0;
        if (index == 0) begin
          fragment_ports = ports;
        end else if (rng.chance(junk_percent)) begin
          fragment_ports = 32'(rng.next());
        end
        fragments.push_back(fragment(key, offset, length, index < count - 1, fragment_ports));
        offset += length;
      end
    endfunction

    function void order(fre_random rng, order_e mode);
      fre_desc_t first;
      for (int index = fragments.size() - 1; index > 1; index--) begin
        int other;
        fre_desc_t swap;
        other = 1 + rng.below(index);
        swap = fragments[index];
        fragments[index] = fragments[other];
        fragments[other] = swap;
      end
      if (mode == ORDER_EARLY) begin
        return;
      end
      first = fragments[0];
      fragments.delete(0);
      if (mode == ORDER_LATE) begin
        fragments.push_back(first);
      end else begin
        fragments.insert(rng.below(fragments.size() + 1), first);
      end
    endfunction

    // one fault: a duplicate, an overlap, a fragment past 65,535 bytes or a missing fragment
    function void spoil(fre_random rng);
      int index;
      fre_desc_t copy;
      index = rng.below(fragments.size());
      copy = fragments[index];
      case (rng.below(4))
        0: begin
          fragments.insert(rng.below(fragments.size() + 1), copy);
        end
        1: begin
          copy.offset = copy.offset + 13'(rng.range(1, 20));
          copy.ports = '0;
          fragments.insert(rng.below(fragments.size() + 1), copy);
        end
        2: begin
          copy.offset = 13'(8100);
          copy.length = 16'(rng.range(1000, 2000));
          copy.mf = 1;
          copy.ports = '0;
          fragments.insert(rng.below(fragments.size() + 1), copy);
        end
        default: begin
          fragments.delete(index);
        end
      endcase
    endfunction

    function bit done();
      return sent >= fragments.size();
    endfunction
  endclass

  // Source of descriptors for the ingress driver, asked once per free ingress cycle
  class fre_source;
    int emitted;

    virtual function bit next(output fre_desc_t desc);
      desc = '0;
      return 0;
    endfunction
  endclass

  // Interleaved datagrams whose outcome the specification fixes
  class fre_traffic_source extends fre_source;
    fre_ref_model model;
    fre_random rng;
    fre_datagram active[$];
    int active_target;
    int valid_percent;
    int early_percent;
    int late_percent;
    int ipv6_percent;
    int reserved_permille;
    int config_permille;
    int spoil_percent;
    int junk_percent;
    int min_fragments;
    int max_fragments;
    int slice_only;
    int unit_log2_max;
    bit stopping;
    int abandoned;
    fre_steer steer;
    bit config_waiting;
    fre_desc_t waiting_config;

    function new(fre_ref_model reference_model, fre_random source_rng, fre_steer key_steer);
      model = reference_model;
      rng = source_rng;
      steer = key_steer;
      active_target = 40;
      valid_percent = 100;
      early_percent = 40;
      late_percent = 30;
      ipv6_percent = 50;
      reserved_permille = 10;
      config_permille = 0;
      spoil_percent = 0;
      junk_percent = 20;
      min_fragments = 2;
      max_fragments = 6;
      slice_only = -1;
      unit_log2_max = 3;
      stopping = 0;
      abandoned = 0;
      emitted = 0;
      config_waiting = 0;
      waiting_config = '0;
    endfunction

    function fre_key_t new_key();
      fre_key_t key;
      key = random_key(rng, rng.chance(ipv6_percent));
      if (slice_only >= 0) begin
        key = steer.aim(key, slice_only, rng.below(256));
      end
      return key;
    endfunction

    function fre_datagram new_datagram();
      fre_datagram datagram;
      fre_key_t key;
      int pick;
      key = new_key();
      datagram = new(key);
      datagram.cut(rng, rng.range(min_fragments, max_fragments), junk_percent);
      if (rng.chance(spoil_percent)) begin
        datagram.spoil(rng);
      end
      pick = rng.below(100);
      if (pick < early_percent) begin
        datagram.order(rng, ORDER_EARLY);
      end else if (pick < early_percent + late_percent) begin
        datagram.order(rng, ORDER_LATE);
      end else begin
        datagram.order(rng, ORDER_SHUFFLED);
      end
      return datagram;
    endfunction

    function fre_desc_t random_config();
      int timeout;
      int unit_log2;
      timeout = rng.below(128);
      unit_log2 = rng.chance(85) ? rng.below(unit_log2_max + 1) : rng.below(16);
      return config_desc(timeout, unit_log2, rng.chance(85), rng.chance(80), rng);
    endfunction

    virtual function bit next(output fre_desc_t desc);
      desc = '0;
      if (!rng.chance(valid_percent)) begin
        return 0;
      end
      if (!stopping && !config_waiting && config_permille > 0 && rng.below(1000) < config_permille) begin
        waiting_config = random_config();
        config_waiting = 1;
      end

      // A new unit reaches the ager before earlier fragments queued in a slice, which leaves their
      // outcome open, so a unit change waits until everything accepted has been handled.
      if (config_waiting) begin
        fre_config_t settings;
        settings = fre_config_t'(waiting_config.key.source);
        if (int'(settings.unit_log2) != model.unit_log2 && model.pending_expect > 0) begin
          return 0;
        end
        config_waiting = 0;
        desc = waiting_config;
        emitted++;
        return 1;
      end
      if (!stopping && rng.below(1000) < reserved_permille) begin
        desc = reserved_kind(new_key(), rng.chance(50) ? 2'd2 : 2'd3, rng);
        emitted++;
        return 1;
      end
      while (!stopping && active.size() < active_target) begin
        active.push_back(new_datagram());
      end
      for (int attempt = 0; attempt < 8 && active.size() > 0; attempt++) begin
        int index;
        fre_datagram datagram;
        fre_desc_t candidate;
        ref_entry entry;
        index = rng.below(active.size());
        datagram = active[index];
        candidate = datagram.fragments[datagram.sent];
        entry = model.find_entry(datagram.key);

        // give up on a datagram whose entry the ager may have taken
        if (entry != null && entry.doubt) begin
          active.delete(index);
          abandoned++;
          continue;
        end

        // skip a fragment past 65,535 bytes while the overlap check is off
        if (!model.overlap_enable && fragment_end(candidate) > 65535) begin
          datagram.sent++;
          if (datagram.done()) begin
            active.delete(index);
          end
          continue;
        end
        // once stopping, drop a datagram whose next outcome is still open
        if (!model.decided(candidate)) begin
          if (stopping) begin
            active.delete(index);
            abandoned++;
          end
          continue;
        end
        datagram.sent++;
        if (datagram.done()) begin
          active.delete(index);
        end
        desc = candidate;
        emitted++;
        return 1;
      end
      return 0;
    endfunction
  endclass

  // New non-first keys into a few buckets of one slice on every second cycle, whatever their
  // outcome. Few buckets keep the expired ways of a sweep few, so the sweep stays within its bound.
  class fre_flood_source extends fre_source;
    fre_random rng;
    fre_steer steer;
    int slice;
    int buckets;
    bit phase;
    bit stopping;

    function new(fre_random source_rng, fre_steer key_steer, int flood_slice);
      rng = source_rng;
      steer = key_steer;
      slice = flood_slice;
      buckets = 4;
      phase = 0;
      stopping = 0;
      emitted = 0;
    endfunction

    virtual function bit next(output fre_desc_t desc);
      fre_key_t key;
      desc = '0;
      phase = !phase;
      if (stopping || !phase) begin
        return 0;
      end
      key = random_key(rng, rng.chance(50));
      key = steer.aim(key, slice, 64 * rng.below(buckets));
      desc = fragment(key, 8 * rng.range(1, 1000), rng.range(1, 1480), rng.chance(50), '0);
      emitted++;
      return 1;
    endfunction
  endclass

endpackage
