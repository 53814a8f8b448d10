// Lander-FRE slice rule runs
module fre_rules_tb;

  import fre_pkg::*;
  import fre_ref_pkg::*;
  import fre_stim_pkg::*;

  // design ports
  logic clk;
  logic tb_clk;
  logic rst_n;
  logic tb_rst_n;
  logic in_valid;
  logic in_ready;
  fre_desc_t in_data;
  logic out_valid;
  logic out_ready;
  fre_desc_t out_data;
  logic scan_en;
  logic scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  fre_top dut (
    .clk       (clk),
    .tb_clk    (tb_clk),
    .rst_n     (rst_n),
    .tb_rst_n  (tb_rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run settings
  string test_name;
  int seed;
  real period_ns;
  real timebase_period_ns;
  real watchdog_us;

  // bench state
  fre_ref_model model;
  fre_random rng;
  fre_random ready_rng;
  fre_random junk_rng;
  fre_steer steer;
  fre_desc_t send_queue[$];
  int next_handle;
  int cycle;
  int core_high_edges;
  int timebase_count;
  bit checks_on;
  bit driver_busy;
  int ready_percent;
  int ready_every;
  int transfers_in;
  int transfers_out;
  int last_out_cycle;
  bit out_pending;
  fre_desc_t out_pending_data;

  // ingress stalls
  bit stall_counting;
  int stall_cycles;
  int offered_cycles;

  // releases of one slice in the order they leave
  int watch_slice;
  int watch_order[$];

  // hold lists of each key in walk order
  int list_of[int];
  int list_left[int];
  string list_key[int];
  int key_lists[string][$];
  int list_count;

  // request credits of one slice
  int credit_slice;
  bit credit_measuring;
  int credit_sent[$];
  int credit_loops;
  int credit_longest;
  int credit_shortest;
  int credit_lowest_count;
  int credit_gaps;

  // Start every bench signal from a set value, since the simulator is two-state.
  initial begin
    clk = 1'b0;
    tb_clk = 1'b0;
    rst_n = 1'b0;
    tb_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    next_handle = 1;
    cycle = 0;
    core_high_edges = 0;
    timebase_count = 0;
    checks_on = 1'b0;
    driver_busy = 1'b0;
    ready_percent = 100;
    ready_every = 0;
    transfers_in = 0;
    transfers_out = 0;
    last_out_cycle = 0;
    out_pending = 1'b0;
    out_pending_data = '0;
    stall_counting = 1'b0;
    stall_cycles = 0;
    offered_cycles = 0;
    watch_slice = -1;
    list_count = 0;
    credit_slice = -1;
    credit_measuring = 1'b0;
    credit_loops = 0;
    credit_longest = 0;
    credit_shortest = 1000;
    credit_lowest_count = 8;
    credit_gaps = 0;
  end

  // Clocks

  // Edges are placed from absolute time, so a period that is not a whole number of
  // picoseconds does not drift.
  task automatic run_core_clock();
    real edge_ns;
    edge_ns = 0.0;
    forever begin
      edge_ns = edge_ns + period_ns / 2.0;
      #(edge_ns - $realtime);
      clk = !clk;
    end
  endtask

  task automatic run_timebase_clock();
    real edge_ns;
    edge_ns = 2.718281828;
    forever begin
      #(edge_ns - $realtime);
      tb_clk = !tb_clk;
      edge_ns = edge_ns + timebase_period_ns / 2.0;
    end
  endtask

  // Ports: monitor and driver, all on the rising clk edge

  function automatic fre_desc_t junk();
    return fre_desc_t'({junk_rng.next(), junk_rng.next(), junk_rng.next(), junk_rng.next(), junk_rng.next(),
                        junk_rng.next(), junk_rng.next()});
  endfunction

  // give a descriptor its handle, and noise where the block must ignore the input
  function automatic fre_desc_t label(fre_desc_t desc);
    if (desc.kind != KIND_CONFIG) begin
      desc.handle = 24'(next_handle);
      next_handle++;
    end
    desc.code = 4'(junk_rng.next());
    desc.reserved = 27'(junk_rng.next());
    return desc;
  endfunction

  // accept and number the released list
  function automatic void accept(fre_desc_t desc);
    ref_entry entry;
    ref_record held_before[$];
    int walked[$];
    string name;
    entry = null;
    if (desc.kind == KIND_FRAGMENT) begin
      entry = model.find_entry(desc.key);
    end
    if (entry != null) begin
      foreach (entry.held[index]) begin
        if (entry.held[index].state == ST_HELD) begin
          held_before.push_back(entry.held[index]);
        end
      end
    end
    model.accept(desc, cycle, $realtime);
    foreach (held_before[index]) begin
      if (held_before[index].state == ST_EXPECT && held_before[index].walked) begin
        walked.push_back(held_before[index].id);
      end
    end
    if (walked.size() == 0) begin
      return;
    end
    name = key_name(desc.key);
    list_count++;
    list_left[list_count] = walked.size();
    list_key[list_count] = name;
    key_lists[name].push_back(list_count);
    foreach (walked[index]) begin
      list_of[walked[index]] = list_count;
    end
  endfunction

  // check the lists of a key in turn
  function automatic void check_list(fre_desc_t seen);
    int id;
    int list;
    string name;
    id = int'(seen.handle);
    if (!list_of.exists(id)) begin
      return;
    end
    list = list_of[id];
    name = list_key[list];
    foreach (key_lists[name][index]) begin
      int earlier;
      earlier = key_lists[name][index];
      if (earlier == list) begin
        break;
      end
      if (list_left[earlier] > 0) begin
        model.fail($sformatf("handle %0d (key %s) of hold list %0d left while %0d fragments of the earlier list %0d had not",
                             id, key_label(seen.key), list, list_left[earlier], earlier));
      end
    end
    list_left[list]--;
    list_of.delete(id);
  endfunction

  always @(posedge clk) begin
    fre_desc_t next_desc;
    bit in_taken;
    bit out_taken;
    cycle++;
    model.set_clock(cycle, $realtime);
    core_high_edges = rst_n ? core_high_edges + 1 : 0;
    if (core_high_edges == 1) begin
      model.core_reset();
      checks_on = 1'b1;
    end
    in_taken = in_valid && in_ready;
    out_taken = out_valid && out_ready;

    // lookup stream held until taken
    if (checks_on && out_pending) begin
      if (!out_valid) begin
        model.fail("out_valid fell before the descriptor was taken");
      end else if (out_data != out_pending_data) begin
        model.fail("out_data changed before the descriptor was taken");
      end
    end
    out_pending = out_valid && !out_ready;
    out_pending_data = out_data;

    // transfers
    if (checks_on && in_taken) begin
      transfers_in++;
      accept(in_data);
    end
    if (checks_on && out_taken) begin
      transfers_out++;
      last_out_cycle = cycle;
      model.observe(out_data, cycle, $realtime);
      check_list(out_data);
      if (watch_slice >= 0 && out_data.kind != KIND_CONFIG && key_slice(out_data.key) == watch_slice) begin
        watch_order.push_back(int'(out_data.handle));
      end
    end

    // ingress stalls
    if (stall_counting) begin
      offered_cycles += int'(in_valid);
      stall_cycles += int'(in_valid && !in_ready);
    end

    // credit loop of one slice
    if (credit_measuring) begin
      measure_credit();
    end

    // next ingress descriptor
    if (!in_valid || in_taken) begin
      if (send_queue.size() > 0) begin
        next_desc = send_queue.pop_front();
        in_valid <= 1'b1;
        in_data <= next_desc;
        driver_busy = 1'b1;
      end else begin
        in_valid <= 1'b0;
        in_data <= junk();
        driver_busy = 1'b0;
      end
    end

    // lookup backpressure
    if (ready_every > 0) begin
      out_ready <= (cycle % ready_every) == 0;
    end else if (ready_percent >= 100) begin
      out_ready <= 1'b1;
    end else if (ready_percent <= 0) begin
      out_ready <= 1'b0;
    end else begin
      out_ready <= ready_rng.chance(ready_percent);
    end

    // ageing bookkeeping
    if (cycle % 128 == 0) begin
      model.update_ageing();
    end
  end

  // Predict the timebase flag: the prescaler starts two edges after its reset is released
  // and toggles the flag every 100 edges.
  always @(posedge tb_clk) begin
    if (!tb_rst_n) begin
      timebase_count = 0;
    end else begin
      timebase_count++;
      if (timebase_count >= 102 && (timebase_count - 2) % 100 == 0 && core_high_edges >= 3) begin
        model.tick();
      end
    end
  end

  // Measure the request credit loop of one slice at its ports. A request that the port shows at
  // edge E left decode in cycle E - 2. A credit that the port shows at edge C is registered by
  // the top at edge C and counted at edge C + 1, so decode can spend it again in cycle C + 1, and
  // the loop is C - E + 3 cycles. The input FIFO hands requests over in order, so the credits
  // return in the order of the requests.
  function automatic void measure_credit();
    int sent;
    int loop;
    int kept;
    if (dut.req_valid[credit_slice]) begin
      credit_sent.push_back(cycle);
    end
    if (dut.req_credit[credit_slice]) begin
      if (credit_sent.size() == 0) begin
        model.fail($sformatf("slice %0d returned a request credit with no request outstanding", credit_slice));
      end else begin
        sent = credit_sent.pop_front();
        loop = cycle - sent + 3;
        credit_loops++;
        if (loop > credit_longest) credit_longest = loop;
        if (loop < credit_shortest) credit_shortest = loop;
      end
    end
    credit_gaps += int'(stall_counting && !dut.req_valid[credit_slice]);
    kept = int'(dut.u_spine.credit_count[credit_slice]) - int'(dut.u_spine.send[credit_slice]);
    if (kept < credit_lowest_count) begin
      credit_lowest_count = kept;
    end
  endfunction

  // Run steps, on the falling edge after the port process

  function automatic void note(string message);
    $display("%s: %0.2f us: %s", test_name, $realtime / 1000.0, message);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic int us_cycles(real microseconds);
    return int'(microseconds * 1000.0 / period_ns);
  endfunction

  function automatic int send(fre_desc_t desc);
    desc = label(desc);
    send_queue.push_back(desc);
    return int'(desc.handle);
  endfunction

  function automatic fre_key_t key_for(int slice, int bucket = -1);
    fre_key_t key;
    key = random_key(rng, rng.chance(50));
    if (slice >= 0) begin
      key = steer.aim(key, slice, bucket >= 0 ? bucket : rng.below(256));
    end
    return key;
  endfunction

  // piece index of count equal pieces of size bytes
  function automatic fre_desc_t piece(fre_key_t key, int index, int count, int size, logic [31:0] ports);
    return fragment(key, index * size, size, index < count - 1, index == 0 ? ports : 32'd0);
  endfunction

  task automatic wait_sent(int limit);
    int start;
    start = cycle;
    while (send_queue.size() > 0 || driver_busy) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        model.fail($sformatf("ingress took nothing for %0d cycles, %0d descriptors still queued", limit,
                             send_queue.size()));
        return;
      end
    end
  endtask

  // wait until every descriptor whose outcome is known has left
  task automatic wait_out(int limit);
    int start;
    start = cycle;
    wait_sent(limit);
    while (model.pending_expect > 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        model.fail($sformatf("%0d descriptors did not leave within %0d cycles (last transfer at cycle %0d):%s",
                             model.pending_expect, limit, last_out_cycle, model.pending_list(4)));
        return;
      end
    end
  endtask

  task automatic configure(int timeout, int unit_log2, bit ager_enable, bit overlap_enable);
    if (unit_log2 != model.unit_log2) begin
      wait_out(us_cycles(20.0));
    end
    void'(send(config_desc(timeout, unit_log2, ager_enable, overlap_enable, rng)));
    wait_sent(20000);
  endtask

  // release what is still held
  task automatic drain();
    int start;
    ready_every = 0;
    ready_percent = 100;
    wait_out(us_cycles(40.0));
    if (model.pending_held > 0) begin
      note($sformatf("letting the ager release %0d held fragments", model.pending_held));
      configure(1, 0, 1, 1);
      model.begin_flush();
      start = cycle;
      while (model.pending() > 0 && cycle - start < us_cycles(30.0)) begin
        @(negedge clk);
      end
      if (model.pending() > 0) begin
        model.fail($sformatf("%0d descriptors never left", model.pending()));
      end
    end
    cycles(400);
    foreach (list_left[list]) begin
      if (list_left[list] != 0) begin
        model.fail($sformatf("hold list %0d kept %0d fragments", list, list_left[list]));
      end
    end
  endtask

  task automatic finish_run();
    model.summary(test_name);
    $display("%s: %0d descriptors in, %0d out, %0d hold lists ordered, %0d cycles, %0.2f us", test_name,
             transfers_in, transfers_out, list_count, cycle, $realtime / 1000.0);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;

    // hold the caller, since the simulator stops only at the end of the time step
    #1;
  endtask

  task automatic run_watchdog();
    forever begin
      #1000;
      if ($realtime / 1000.0 > watchdog_us) begin
        model.fail($sformatf("watchdog: run %s still going after %0.1f us", test_name, watchdog_us));
        finish_run();
      end
      if (model.errors > 200) begin
        note($sformatf("stopping after %0d errors", model.errors));
        finish_run();
      end
    end
  endtask

  // release the resets, wait for the clear
  task automatic start_up();
    repeat (6) @(posedge tb_clk);
    #3.1;
    tb_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    cycles(600);
  endtask

  // count stream and walked releases in a window
  task automatic count_watched(ref int stream[$], ref bit walked_handles[int], input int from, input int upto,
                               output int kinds, output int walks);
    bit in_stream[int];
    int seen;
    bit counting;
    foreach (stream[index]) begin
      in_stream[stream[index]] = 1'b1;
    end
    seen = 0;
    kinds = 0;
    walks = 0;
    counting = 1'b0;
    foreach (watch_order[index]) begin
      int id;
      id = watch_order[index];
      if (in_stream.exists(id)) begin
        seen++;
        counting = seen > from && seen <= upto;
        kinds += int'(counting);
      end else if (counting && (walked_handles.exists(id) ||
                                (model.records.exists(id) && model.records[id].walked))) begin
        walks++;
      end
    end
  endtask

  // Runs

  // release_full_walks

  // check followers behind their first
  function automatic void check_after(ref int first_of[int]);
    foreach (first_of[id]) begin
      ref_record record;
      ref_record first;
      record = model.records[id];
      first = model.records[first_of[id]];
      if (record.state == ST_DONE && first.state == ST_DONE && record.out_cycle < first.out_cycle) begin
        model.fail($sformatf("handle %0d (key %s, offset %0d) accepted at cycle %0d left at cycle %0d, before its parked first fragment, handle %0d, at cycle %0d",
                             record.id, key_label(record.desc.key), record.desc.offset, record.accept_cycle,
                             record.out_cycle, first.id, first.out_cycle));
      end
    end
  endfunction

  // The followers sent once lookup is ready again reach S5 while most walks are still
  // queued, so they must park behind the walks of their keys.
  task automatic run_release_full_walks();
    fre_key_t listed[$];
    logic [31:0] listed_ports[$];
    int firsts[$];
    int first_of[int];
    fre_key_t twice[$];
    logic [31:0] twice_ports[$];
    fre_key_t open_keys[$];
    logic [31:0] open_ports[$];
    int open_sent[$];
    int while_full[$];
    int accepted_stopped;
    int capacity;
    int stop_cycle;
    int resume_start;
    int resumed;
    int missing;

    // held lists, datagrams that complete on their first fragment, and open datagrams
    note("held lists, completing datagrams and open datagrams in slice 0");
    for (int index = 0; index < 8; index++) begin
      listed.push_back(key_for(0, 10 + index));
      listed_ports.push_back(random_ports(rng));
      for (int part = 1; part <= 12; part++) begin
        void'(send(piece(listed[index], part, 20, 512, listed_ports[index])));
      end
    end
    for (int index = 0; index < 4; index++) begin
      twice.push_back(key_for(0, 40 + index));
      twice_ports.push_back(random_ports(rng));
      for (int part = 1; part < 8; part++) begin
        void'(send(piece(twice[index], part, 8, 600, twice_ports[index])));
      end
    end
    for (int index = 0; index < 16; index++) begin
      open_keys.push_back(key_for(0, 100 + index));
      open_ports.push_back(random_ports(rng));
      open_sent.push_back(0);
      void'(send(fragment(open_keys[index], 0, 1480, 1, open_ports[index])));
    end
    wait_out(5000);

    // Stop lookup and fill the path, which holds the FIFO's 128, the output register and its
    // spares, stage 0's 4 for slice 0, 2 on each later stage's chain side and the queue's 8.
    note("lookup stopped, release path filled with forwarded pieces");
    ready_percent = 0;
    stop_cycle = cycle;
    capacity = 128 + 3 + 4 + 3 * 2 + 8;
    stall_cycles = 0;
    offered_cycles = 0;
    stall_counting = 1'b1;
    accepted_stopped = transfers_in;
    for (int step = 0; step < capacity; step++) begin
      int index;
      index = step % open_keys.size();
      void'(send(fragment(open_keys[index], 1480 + 64 * open_sent[index], 64, 1, 32'd0)));
      open_sent[index]++;
    end
    wait_sent(2000);
    cycles(100);

    // Park first fragments and followers. The 24 parks stay below the walk queue's 32 places.
    note("first fragments and forwarded pieces of the listed keys while the path is full");
    for (int index = 0; index < listed.size(); index++) begin
      int handle;
      firsts.push_back(send(piece(listed[index], 0, 20, 512, listed_ports[index])));
      while_full.push_back(firsts[index]);
      handle = send(piece(listed[index], 13, 20, 512, 32'd0));
      first_of[handle] = firsts[index];
      while_full.push_back(handle);
    end

    // start second lists behind completed ones
    note("completed datagrams with late copies in a second list");
    for (int index = 0; index < twice.size(); index++) begin
      while_full.push_back(send(piece(twice[index], 0, 8, 600, twice_ports[index])));
      while_full.push_back(send(piece(twice[index], 2 + index % 3, 8, 600, twice_ports[index])));
      while_full.push_back(send(piece(twice[index], 5, 8, 600, twice_ports[index])));
    end
    for (int index = 0; index < twice.size(); index++) begin
      while_full.push_back(send(piece(twice[index], 0, 8, 600, twice_ports[index] ^ 32'h0101_0101)));
    end

    // reserved kinds and pieces behind
    for (int index = 0; index < 4; index++) begin
      void'(send(reserved_kind(key_for(0), index % 2 == 0 ? 2'd2 : 2'd3, rng)));
    end
    for (int step = 0; step < 40; step++) begin
      int index;
      index = step % open_keys.size();
      void'(send(fragment(open_keys[index], 1480 + 64 * open_sent[index], 64, 1, 32'd0)));
      open_sent[index]++;
    end
    cycles(1500);
    accepted_stopped = transfers_in - accepted_stopped;
    stall_counting = 1'b0;
    note($sformatf("lookup stopped for %0d cycles: %0d descriptors accepted, %0d stalled of %0d offered cycles, %0d still queued",
                   cycle - stop_cycle, accepted_stopped, stall_cycles, offered_cycles, send_queue.size()));

    // check parked fragments taken
    missing = 0;
    foreach (while_full[index]) begin
      missing += int'(!model.records.exists(while_full[index]));
    end
    if (missing > 0) begin
      model.fail($sformatf("%0d of the %0d fragments sent behind the full release path were not accepted while lookup was stopped",
                           missing, while_full.size()));
    end
    if (stall_cycles == 0) begin
      model.fail("ingress never stalled while lookup was stopped");
    end

    // resume lookup, send more followers
    ready_percent = 100;
    for (int index = 0; index < listed.size(); index++) begin
      first_of[send(piece(listed[index], 15, 20, 512, 32'd0))] = firsts[index];
      first_of[send(piece(listed[index], 16, 20, 512, 32'd0))] = firsts[index];
    end
    resume_start = cycle;
    resumed = transfers_in;
    while (transfers_in == resumed && send_queue.size() > 0 && cycle - resume_start < 400) begin
      @(negedge clk);
    end
    if (transfers_in == resumed && send_queue.size() > 0) begin
      model.fail("ingress still stalled 400 cycles after lookup became ready");
    end
    note($sformatf("ingress took a descriptor %0d cycles after lookup became ready", cycle - resume_start));
    wait_out(10000);

    // check follower order
    check_after(first_of);

    // complete the open datagrams and the second lists
    for (int index = 0; index < twice.size(); index++) begin
      for (int part = 1; part < 8; part++) begin
        if (part != 2 + index % 3 && part != 5) begin
          void'(send(piece(twice[index], part, 8, 600, 32'd0)));
        end
      end
    end
    for (int index = 0; index < open_keys.size(); index++) begin
      void'(send(fragment(open_keys[index], 1480 + 64 * open_sent[index], 100, 0, 32'd0)));
    end
    drain();
    $display("FIGURE release_full_walks_accepted %0d", accepted_stopped);
    $display("FIGURE release_full_walks_stall_cycles %0d", stall_cycles);
  endtask

  // code3_walker_waits

  // fill a bucket with held entries
  task automatic fill_bucket(ref fre_key_t owners[4], ref logic [31:0] owner_ports[4], input int slice,
                             input int bucket);
    for (int index = 0; index < 4; index++) begin
      owners[index] = key_for(slice, bucket);
      owner_ports[index] = random_ports(rng);
      for (int part = 1; part < 4; part++) begin
        void'(send(piece(owners[index], part, 4, 512, owner_ports[index])));
      end
    end
    wait_out(2000);
  endtask

  // walks waiting behind reserved kinds in one slice
  localparam int ROUND_NORMAL = 0;
  localparam int ROUND_FALLBACK = 1;
  localparam int ROUND_ALTERNATING = 2;

  task automatic walker_round(input int slice, input int round, output int kinds, output int walks,
                              output int held_new, output int refused_new, output int new_count);
    fre_key_t owners[4];
    logic [31:0] owner_ports[4];
    fre_key_t listed[$];
    logic [31:0] listed_ports[$];
    fre_key_t filler;
    fre_key_t full_key;
    fre_key_t open_keys[8];
    int open_sent[8];
    bit low_words;
    string name;
    int full_handles[$];
    int stream[$];
    int new_handles[$];
    bit walked_handles[int];
    int filled;
    int bucket;
    int stream_length;

    low_words = round == ROUND_FALLBACK;
    name = round == ROUND_NORMAL ? "normal operation" : (low_words ? "fewer than 8 words free" : "kinds alternating with forwarded fragments");
    bucket = 77;
    fill_bucket(owners, owner_ports, slice, bucket);

    // open datagrams for forwarded pieces
    for (int index = 0; index < 8; index++) begin
      open_keys[index] = key_for(slice, 30 + index);
      open_sent[index] = 0;
      void'(send(fragment(open_keys[index], 0, 1480, 1, random_ports(rng))));
    end

    // Hold lists of 60 fragments, more than the walker can release inside the window.
    for (int index = 0; index < 8; index++) begin
      listed.push_back(key_for(slice, 10 + index));
      listed_ports.push_back(random_ports(rng));
      for (int part = 1; part <= 60; part++) begin
        void'(send(piece(listed[index], part, 62, 256, listed_ports[index])));
      end
    end
    wait_out(4000);

    // hold words until 4 are free
    if (low_words) begin
      filled = model.held_in_slice(slice);
      for (int index = 0; filled < HOLD_WORDS - 4; index++) begin
        filler = key_for(slice, 120 + index);
        for (int part = 1; part <= 16 && filled < HOLD_WORDS - 4; part++) begin
          void'(send(piece(filler, part, 18, 256, random_ports(rng))));
          filled++;
        end
      end
      wait_out(us_cycles(10.0));
      note($sformatf("slice %0d holds %0d of %0d words", slice, model.held_in_slice(slice), HOLD_WORDS));
    end

    // fill the path with reserved kinds
    ready_percent = 0;
    for (int index = 0; index < 140; index++) begin
      void'(send(reserved_kind(key_for(slice), index % 2 == 0 ? 2'd2 : 2'd3, rng)));
    end
    wait_sent(2000);
    cycles(300);

    // release the lists, send code 3 in the full bucket
    for (int index = 0; index < listed.size(); index++) begin
      walked_handles[send(piece(listed[index], 0, 62, 256, listed_ports[index]))] = 1'b1;
    end
    full_key = key_for(slice, bucket);
    full_handles.push_back(send(fragment(full_key, 2048, 300, 1, 32'h5151_0003)));
    full_handles.push_back(send(fragment(full_key, 0, 2048, 1, random_ports(rng))));
    foreach (full_handles[index]) begin
      walked_handles[full_handles[index]] = 1'b1;
    end

    // Send the stream, with a new key's fragment every fourth in the fallback, or a forwarded
    // piece behind every kind. Lookup takes one release in eight cycles, or four with forwarded
    // pieces, so that S2 has a claim ready whenever a place frees, also behind a fallback
    // fragment, which spends two cycles there.
    stream_length = 400;
    for (int index = 0; index < stream_length; index++) begin
      if (low_words && index % 4 == 2) begin
        new_handles.push_back(send(fragment(key_for(slice, 180 + (index / 4) % 70), 1480, 200, 1, 32'd0)));
      end
      if (round == ROUND_ALTERNATING) begin
        void'(send(fragment(open_keys[index % 8], 1480 + 64 * open_sent[index % 8], 64, 1, 32'd0)));
        open_sent[index % 8]++;
      end
      stream.push_back(send(reserved_kind(key_for(slice), index % 2 == 0 ? 2'd3 : 2'd2, rng)));
      if (index == stream_length - 30) begin
        full_handles.push_back(send(fragment(key_for(slice, bucket), 1024, 100, 0, 32'h5151_0004)));
      end
    end
    watch_slice = slice;
    watch_order.delete();
    ready_percent = 100;
    ready_every = round == ROUND_ALTERNATING ? 4 : 8;
    wait_sent(16 * stream_length);
    wait_out(16 * stream_length);
    ready_every = 0;
    watch_slice = -1;

    // sort the window's releases
    count_watched(stream, walked_handles, 50, stream_length - 50, kinds, walks);
    held_new = 0;
    refused_new = 0;
    new_count = new_handles.size();
    foreach (new_handles[index]) begin
      if (model.records[new_handles[index]].state == ST_HELD) begin
        held_new++;
      end else if (model.records[new_handles[index]].seen_code == CODE_NO_ENTRY) begin
        refused_new++;
      end
    end
    foreach (full_handles[index]) begin
      if (model.records[full_handles[index]].state != ST_DONE ||
          model.records[full_handles[index]].seen_code != CODE_NO_ENTRY) begin
        model.fail($sformatf("handle %0d of a new key in the full bucket did not leave with code 3",
                             full_handles[index]));
      end
    end
    note($sformatf("slice %0d, %0s: %0d reserved kinds and %0d walked releases between the 50th and the %0dth of the stream",
                   slice, name, kinds, walks, stream_length - 50));
    if (low_words) begin
      note($sformatf("slice %0d: %0d fragments of new keys held and %0d refused with code 3", slice, held_new,
                     refused_new));
    end

    // release the bucket's owners
    foreach (owners[index]) begin
      void'(send(piece(owners[index], 0, 4, 512, owner_ports[index])));
    end
    wait_out(4000);
  endtask

  task automatic run_code3_walker_waits();
    int kinds;
    int walks;
    int held_new;
    int refused_new;
    int new_count;

    // With 8 or more words free, S2 counts the waiting walker only after a claim that the
    // walker waited behind, until it pops. The kinds hold the count at 6 and 7: S2 claims at 6,
    // waits at 6 with the walker's turn, and claims at 5 beside the walker's pop, so the walker
    // gets one place in three. Counting the walker always gives it one in two, and the kinds
    // then wait at 6 for the walker alone. Never counting it gives it none.
    note("normal operation, slice 1");
    walker_round(1, ROUND_NORMAL, kinds, walks, held_new, refused_new, new_count);
    $display("FIGURE walker_waits_normal_walked %0d", walks);
    $display("FIGURE walker_waits_normal_kinds %0d", kinds);
    if (4 * walks > 3 * kinds) begin
      model.fail($sformatf("normal operation: %0d walked releases among %0d reserved kinds, so the kinds waited for the walker alone",
                           walks, kinds));
    end
    if (4 * walks < kinds) begin
      model.fail($sformatf("normal operation: %0d walked releases among %0d reserved kinds, so the walker did not get its turns",
                           walks, kinds));
    end
    wait_out(4000);

    // Fallback: the waiting walker counts as one more place, so S2 leaves it the place that
    // frees at 5 and the walker gets every second place while the store is low. The words that
    // it frees go to the fragments that must be held, so at least half of those are held, and
    // the walks keep at least one release in every 8 of the reserved kinds'.
    note("fewer than 8 hold words free, slice 2");
    walker_round(2, ROUND_FALLBACK, kinds, walks, held_new, refused_new, new_count);
    $display("FIGURE walker_waits_fallback_walked %0d", walks);
    $display("FIGURE walker_waits_fallback_held %0d", held_new);
    if (8 * walks < kinds) begin
      model.fail($sformatf("fewer than 8 words free: %0d walked releases among %0d reserved kinds, the walker did not get its places",
                           walks, kinds));
    end
    if (2 * held_new < new_count) begin
      model.fail($sformatf("fewer than 8 words free: %0d of %0d fragments of new keys held, so the walks freed too few words",
                           held_new, new_count));
    end
    wait_out(4000);

    // Kinds alternating with forwarded pieces hold the count at 6 to 8 without a park, S2
    // claiming at 6 and S5 at 7. The walker waits behind one S2 claim at most for each pop,
    // so it still gets at least one place for every two kinds.
    note("kinds alternating with forwarded fragments, slice 3");
    walker_round(3, ROUND_ALTERNATING, kinds, walks, held_new, refused_new, new_count);
    $display("FIGURE walker_waits_alternating_walked %0d", walks);
    if (4 * walks < kinds) begin
      model.fail($sformatf("kinds alternating with forwarded fragments: %0d walked releases among %0d reserved kinds, the walker did not get its turns",
                           walks, kinds));
    end
    drain();
  endtask

  // miss_burst_walks

  // queue misses of new keys whose first fragments open datagrams
  task automatic miss_burst(input int slice, input int count, ref int handles[$]);
    for (int index = 0; index < count; index++) begin
      handles.push_back(send(fragment(key_for(slice), 0, 1024, 1, random_ports(rng))));
    end
  endtask

  task automatic run_miss_burst_walks();
    fre_key_t listed[$];
    logic [31:0] listed_ports[$];
    int handles[$];
    int pinned_stalls;
    int idle_stalls;
    int first_cycle;
    int last_cycle;
    int count;
    int bound;
    int worst;
    int late;

    // pin twelve slots by walks
    note("twelve slots of slice 3 pinned by walks, then a burst of misses");
    for (int index = 0; index < 12; index++) begin
      listed.push_back(key_for(3, 20 + index));
      listed_ports.push_back(random_ports(rng));
      for (int part = 1; part <= 20; part++) begin
        void'(send(piece(listed[index], part, 22, 256, listed_ports[index])));
      end
    end
    wait_out(4000);
    ready_percent = 0;
    for (int index = 0; index < 140; index++) begin
      void'(send(reserved_kind(key_for(3), 2'd2, rng)));
    end
    wait_sent(2000);
    cycles(300);
    foreach (listed[index]) begin
      void'(send(piece(listed[index], 0, 22, 256, listed_ports[index])));
    end
    wait_sent(2000);
    cycles(50);
    ready_every = 8;
    stall_cycles = 0;
    offered_cycles = 0;
    stall_counting = 1'b1;
    miss_burst(3, 48, handles);
    wait_sent(us_cycles(20.0));
    stall_counting = 1'b0;
    pinned_stalls = stall_cycles;
    note($sformatf("burst of 48 misses with walks pinning slots: %0d stalled of %0d offered cycles", pinned_stalls,
                   offered_cycles));
    ready_every = 0;
    ready_percent = 100;
    wait_out(10000);

    // burst into resident idle slots
    cycles(400);
    note("a burst of misses into a window of resident idle slots");
    handles.delete();
    stall_cycles = 0;
    offered_cycles = 0;
    stall_counting = 1'b1;
    count = 64;
    miss_burst(3, PENDING_SLOTS + count, handles);
    wait_sent(5000);
    stall_counting = 1'b0;
    idle_stalls = stall_cycles;
    first_cycle = model.records[handles[PENDING_SLOTS]].accept_cycle;
    last_cycle = model.records[handles[PENDING_SLOTS + count - 1]].accept_cycle;
    note($sformatf("%0d misses after the first 16 of the burst took %0d cycles, %0d stalled of %0d offered cycles",
                   count, last_cycle - first_cycle, idle_stalls, offered_cycles));
    wait_out(5000);

    // Send misses every third cycle, which the table takes without queueing, so that each
    // one's latency shows its own wait in S2.
    cycles(400);
    note("misses every third cycle into a window of resident idle slots");
    handles.delete();
    miss_burst(3, PENDING_SLOTS, handles);
    wait_out(1000);
    handles.delete();
    count = 48;
    for (int index = 0; index < count; index++) begin
      handles.push_back(send(fragment(key_for(3), 0, 1024, 1, random_ports(rng))));
      cycles(3);
    end
    wait_out(5000);

    // Misses three cycles apart with lookup ready meet no contention, so a miss that finds a
    // free slot leaves slice s within the interface's latency for a miss that waits for its
    // table cycle, 16 - s. A miss that finds no slot free waits in S2 for a write-back, which
    // starts on an odd cycle and leaves at the end of its fourth (Pending window), and takes
    // the slot a cycle later. While at most two slots are free, every slot idle for 4 cycles
    // writes back as well, and one can start on every odd cycle, faster than these misses
    // arrive, so each miss finds a free slot and the bound is the table latency itself.
    // Without that rule the write-back of an idle slot starts only once the last free slot has
    // gone, and the next miss waits for most of it.
    bound = 16 - 3;
    worst = 0;
    late = 0;
    foreach (handles[index]) begin
      int value;
      value = model.records[handles[index]].out_cycle - model.records[handles[index]].accept_cycle;
      if (value > worst) worst = value;
      late += int'(value > bound);
    end
    note($sformatf("%0d misses every third cycle: worst latency %0d cycles, %0d over %0d", count, worst, late, bound));
    if (late > 0) begin
      model.fail($sformatf("%0d of %0d misses into resident idle slots took more than %0d cycles, up to %0d, so they waited for a write-back",
                           late, count, bound, worst));
    end
    drain();
    $display("FIGURE miss_burst_pinned_stall_cycles %0d", pinned_stalls);
    $display("FIGURE miss_burst_idle_stall_cycles %0d", idle_stalls);
    $display("FIGURE miss_burst_idle_cycles_per_miss %0.2f", real'(last_cycle - first_cycle) / real'(64));
    $display("FIGURE miss_spaced_worst_latency %0d", worst);
  endtask

  // credit_loop

  // window hits into one slice on every cycle
  task automatic run_credit_loop();
    fre_key_t keys[4];
    int sent[4];
    int count;
    int taken;

    count = 1500;
    for (int slice = 0; slice < 4; slice++) begin
      note($sformatf("window hits into slice %0d on every cycle", slice));
      for (int index = 0; index < 4; index++) begin
        keys[index] = key_for(slice);
        sent[index] = 0;
        void'(send(fragment(keys[index], 0, 1480, 1, random_ports(rng))));
      end
      wait_out(2000);

      // measure the stream
      credit_slice = slice;
      credit_sent.delete();
      credit_loops = 0;
      credit_longest = 0;
      credit_shortest = 1000;
      credit_lowest_count = 8;
      credit_gaps = 0;
      stall_cycles = 0;
      offered_cycles = 0;
      credit_measuring = 1'b1;
      for (int step = 0; step < count; step++) begin
        int index;
        index = step % 4;
        void'(send(fragment(keys[index], 1480 + 8 * sent[index], 8, 1, 32'd0)));
        sent[index]++;
      end
      cycles(20);
      stall_counting = 1'b1;
      taken = transfers_in;
      while (send_queue.size() > 20) begin
        @(negedge clk);
      end
      stall_counting = 1'b0;
      taken = transfers_in - taken;
      wait_sent(1000);
      cycles(20);
      credit_measuring = 1'b0;
      note($sformatf("slice %0d: %0d of %0d offered cycles took a descriptor, credit loops of %0d to %0d cycles over %0d credits, at least %0d credits kept",
                     slice, taken, offered_cycles, credit_shortest, credit_longest, credit_loops, credit_lowest_count));

      // check a request every cycle
      if (stall_cycles != 0) begin
        model.fail($sformatf("slice %0d: ingress stalled %0d cycles with window hits only", slice, stall_cycles));
      end
      if (credit_gaps != 0) begin
        model.fail($sformatf("slice %0d: no request at the slice's port in %0d cycles of the stream", slice, credit_gaps));
      end

      // R2 takes a request three edges after the send, the slice returns the credit from a flop
      // set at that edge, and the top registers and counts it in the next two edges: 5 cycles.
      if (credit_loops != count || credit_longest > 5) begin
        model.fail($sformatf("slice %0d: request credit loop of up to %0d cycles over %0d credits, the loop is 5",
                             slice, credit_longest, credit_loops));
      end

      // A loop of 5 at one request a cycle keeps 3 of the 8 credits in the top.
      if (credit_lowest_count < 3) begin
        model.fail($sformatf("slice %0d: the top held %0d request credits at its lowest, a 5-cycle loop leaves 3",
                             slice, credit_lowest_count));
      end
      $display("FIGURE credit_loop_cycles_slice%0d %0d", slice, credit_longest);
      wait_out(2000);
    end
    drain();
  endtask

  // Run selection

  initial begin
    longint seed_value;
    test_name = "credit_loop";
    seed = 1;
    period_ns = 0.73529;
    timebase_period_ns = 10.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    watchdog_us = 200.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    model = new();
    model.trace = $test$plusargs("trace");
    // A constructor argument that is a call reads as zero in the simulator, so seeds go through a variable.
    seed_value = longint'(seed) * 7919 + longint'(test_name.len());
    rng = new(seed_value);
    seed_value = longint'(seed) + 17;
    ready_rng = new(seed_value);
    seed_value = longint'(seed) + 29;
    junk_rng = new(seed_value);
    steer = new();
    model.set_clock(0, 0.0);
    $display("%s: seed %0d, clk period %0.5f ns, timebase period %0.1f ns", test_name, seed, period_ns,
             timebase_period_ns);
    fork
      run_core_clock();
      run_timebase_clock();
      run_watchdog();
    join_none
    start_up();
    case (test_name)
      "release_full_walks": run_release_full_walks();
      "code3_walker_waits": run_code3_walker_waits();
      "miss_burst_walks": run_miss_burst_walks();
      "credit_loop": run_credit_loop();
      default: model.fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
