// Lander-FRE top-level testbench
module fre_tb;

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
  fre_source source;
  fre_desc_t send_queue[$];
  int next_handle;
  int cycle;
  int core_low_edges;
  int core_high_edges;
  int timebase_low_edges;
  int timebase_count;
  bit checks_on;
  bit driver_busy;
  int ready_percent;
  bit ready_bursty;
  bit ready_state;
  int ready_run;
  bit measuring;
  int offered_cycles;
  int taken_cycles;
  int transfers_in;
  int transfers_out;
  int last_out_cycle;
  bit out_pending;
  fre_desc_t out_pending_data;
  bit reset_took;
  int stalls_after_slice[4];
  int measured_cycles;
  int egress_idle_cycles;
  int stalls_egress_busy;
  int stalls_egress_idle;
  int stalls_lookup_stopped;
  int held_in_window;
  int walked_in_window;
  int release_cycle;
  int last_in_slice;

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
    core_low_edges = 0;
    core_high_edges = 0;
    timebase_low_edges = 0;
    timebase_count = 0;
    checks_on = 1'b0;
    driver_busy = 1'b0;
    ready_percent = 100;
    ready_bursty = 1'b0;
    ready_state = 1'b1;
    ready_run = 0;
    measuring = 1'b0;
    offered_cycles = 0;
    taken_cycles = 0;
    transfers_in = 0;
    transfers_out = 0;
    last_out_cycle = 0;
    out_pending = 1'b0;
    out_pending_data = '0;
    reset_took = 1'b0;
    last_in_slice = 0;
    for (int slice = 0; slice < 4; slice++) begin
      stalls_after_slice[slice] = 0;
    end
    measured_cycles = 0;
    egress_idle_cycles = 0;
    stalls_egress_busy = 0;
    stalls_egress_idle = 0;
    stalls_lookup_stopped = 0;
    held_in_window = 0;
    walked_in_window = 0;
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

  // The timebase starts at an offset unrelated to the core period, so the two clocks drift.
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

  always @(posedge clk) begin
    fre_desc_t next_desc;
    bit in_taken;
    bit out_taken;
    cycle++;
    model.set_clock(cycle, $realtime);

    // track the core reset
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
      if (core_high_edges == 1) begin
        release_cycle = cycle;
      end
    end

    // The synchronised reset reaches the port flops at the third edge, so the fourth edge
    // with rst_n low is the first at which nothing may transfer.
    if (core_low_edges == 4) begin
      if (checks_on) begin
        note($sformatf("core reset at cycle %0d drops %0d pending descriptors", cycle, model.pending()));
      end
      model.core_reset();
      checks_on = 1'b1;
    end
    in_taken = in_valid && in_ready;
    out_taken = out_valid && out_ready;

    // Ports quiet in reset, and up to edge D+2, D being the first edge that samples rst_n high
    // after a reset of at least three edges.
    if (core_low_edges == 3) begin
      reset_took = 1'b1;
    end
    if (core_high_edges > 3) begin
      reset_took = 1'b0;
    end
    if (checks_on && (core_low_edges >= 4 || (reset_took && core_high_edges >= 1))) begin
      if (in_ready) begin
        model.fail($sformatf("in_ready high %0s", core_low_edges > 0 ? "while the core reset is asserted" :
                             $sformatf("at edge D+%0d after the core reset", core_high_edges - 1)));
      end
      if (out_valid) begin
        model.fail($sformatf("out_valid high %0s", core_low_edges > 0 ? "while the core reset is asserted" :
                             $sformatf("at edge D+%0d after the core reset", core_high_edges - 1)));
      end
    end

    // lookup stream held until taken
    if (checks_on && out_pending && core_low_edges == 0) begin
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
      model.accept(in_data, cycle, $realtime);
      if (measuring && model.records.exists(int'(in_data.handle)) &&
          model.records[int'(in_data.handle)].state == ST_HELD) begin
        held_in_window++;
      end
    end
    if (checks_on && out_taken) begin
      transfers_out++;
      last_out_cycle = cycle;
      model.observe(out_data, cycle, $realtime);
      if (measuring && model.records.exists(int'(out_data.handle)) && model.records[int'(out_data.handle)].walked) begin
        walked_in_window++;
      end
    end

    // throughput counters, with every stall sorted by what egress did in that cycle
    if (measuring) begin
      measured_cycles++;
      offered_cycles += int'(in_valid);
      taken_cycles += int'(in_taken);
      egress_idle_cycles += int'(!out_taken && transfers_out > 0);
      if (in_valid && !in_taken) begin
        stalls_after_slice[last_in_slice]++;
        if (!out_ready) begin
          stalls_lookup_stopped++;
        end else if (out_taken) begin
          stalls_egress_busy++;
        end else begin
          stalls_egress_idle++;
        end
      end
    end
    if (in_taken && in_data.kind != KIND_CONFIG) begin
      last_in_slice = key_slice(in_data.key);
    end

    // next ingress descriptor
    if (!in_valid || in_taken) begin
      if (send_queue.size() > 0) begin
        next_desc = send_queue.pop_front();
        in_valid <= 1'b1;
        in_data <= next_desc;
        driver_busy = 1'b1;
      end else if (source != null && source.next(next_desc)) begin
        next_desc = label(next_desc);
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
    if (ready_bursty) begin
      if (ready_run <= 0) begin
        ready_state = !ready_state;
        ready_run = ready_state ? ready_rng.range(10, 80) : ready_rng.range(50, 300);
      end
      ready_run--;
      out_ready <= ready_state;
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
      if (timebase_low_edges == 0 && checks_on) begin
        model.timebase_reset();
      end
      timebase_low_edges++;
      timebase_count = 0;
    end else begin
      timebase_low_edges = 0;
      timebase_count++;
      if (timebase_count >= 102 && (timebase_count - 2) % 100 == 0 && core_high_edges >= 3) begin
        model.tick();
      end
    end
  end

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

  function automatic fre_desc_t span(fre_key_t key, int start, int stop, bit mf, logic [31:0] ports);
    return fragment(key, start, stop - start, mf, ports);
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

  task automatic wait_record(int handle, int limit);
    int start;
    start = cycle;
    while (!model.records.exists(handle) || model.records[handle].state != ST_DONE) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        model.fail($sformatf("handle %0d did not leave within %0d cycles", handle, limit));
        return;
      end
    end
  endtask

  // The model must have taken every queued descriptor before it can judge the next one.
  task automatic wait_decided(fre_desc_t desc, int limit);
    int start;
    wait_sent(limit);
    start = cycle;
    while (!model.decided(desc)) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        model.fail($sformatf("bench: outcome of key %s still open after %0d cycles: %s", key_label(desc.key),
                             limit, model.describe(desc.key)));
        return;
      end
    end
  endtask

  // Latency of one descriptor, checked against the interface table: 16 less the slice number
  // for a miss that waits for its table cycle, one less for a miss on its cycle, two less for
  // a window hit or a reserved kind.
  function automatic int latency(int handle, int fewest_below, int most_below);
    ref_record record;
    int value;
    int longest;
    record = model.records[handle];
    value = record.out_cycle - record.accept_cycle;
    longest = 16 - record.slice;
    if (value < longest - fewest_below || value > longest - most_below) begin
      model.fail($sformatf("handle %0d (key %s): pass-through latency %0d cycles in slice %0d, expected %0d to %0d",
                           handle, key_label(record.desc.key), value, record.slice, longest - fewest_below,
                           longest - most_below));
    end
    return value;
  endfunction

  // A new unit reaches the ager before fragments still queued in a slice, so the traffic
  // pauses and drains before a unit change.
  task automatic configure(int timeout, int unit_log2, bit ager_enable, bit overlap_enable);
    fre_source paused;
    paused = source;
    if (unit_log2 != model.unit_log2) begin
      source = null;
      wait_out(us_cycles(20.0));
    end
    void'(send(config_desc(timeout, unit_log2, ager_enable, overlap_enable, rng)));
    wait_sent(20000);
    source = paused;
  endtask

  // stop a traffic source once its datagrams are all sent
  task automatic stop_traffic(fre_traffic_source traffic, int limit);
    int start;
    start = cycle;
    traffic.stopping = 1;
    while (traffic.active.size() > 0 && cycle - start < limit) begin
      @(negedge clk);
    end
    if (traffic.active.size() > 0) begin
      note($sformatf("traffic stopped with %0d datagrams unfinished, the first %s: %s", traffic.active.size(),
                     key_label(traffic.active[0].key), model.describe(traffic.active[0].key)));
    end
    source = null;
    wait_sent(limit);
  endtask

  // Let the ager release what is still held, then check that nothing more leaves.
  task automatic drain();
    int start;
    source = null;
    ready_bursty = 1'b0;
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
  endtask

  task automatic finish_run();
    model.summary(test_name);
    $display("%s: %0d descriptors in, %0d out, %0d cycles, %0.2f us", test_name, transfers_in, transfers_out,
             cycle, $realtime / 1000.0);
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

  // Release both resets after the clocks have run; later resets are the runs' own.
  task automatic start_up();
    repeat (6) @(posedge tb_clk);
    #3.1;
    tb_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // assert rst_n at a point inside a cycle, for exactly its minimum length
  task automatic pulse_core_reset(real fraction);
    @(posedge clk);
    #(period_ns * fraction);
    rst_n = 1'b0;
    #(4.0 * period_ns);
    rst_n = 1'b1;
  endtask

  // Runs

  // Sustained workload: a descriptor offered on every cycle, lookup always ready.
  task automatic run_workload();
    fre_traffic_source traffic;
    int total;
    int warm;
    real figure;
    int backlog_held;
    int backlog_moving;
    int backlog_start;
    int in_start;
    int out_start;
    total = 30000;
    void'($value$plusargs("cycles=%d", total));
    warm = 1500;
    traffic = new(model, rng, steer);
    traffic.reserved_permille = 5;
    void'($value$plusargs("early_percent=%d", traffic.early_percent));
    void'($value$plusargs("late_percent=%d", traffic.late_percent));
    source = traffic;
    cycles(warm);
    backlog_start = model.pending();
    in_start = transfers_in;
    out_start = transfers_out;
    measuring = 1'b1;
    for (int done = 0; done < total; done += 5000) begin
      cycles(5000);
      note($sformatf("cycle %0d, %0d in, %0d out, %0d held", cycle, transfers_in, transfers_out,
               model.pending_held));
    end
    measuring = 1'b0;
    backlog_held = model.pending_held;
    backlog_moving = model.pending_expect;
    in_start = transfers_in - in_start;
    out_start = transfers_out - out_start;
    stop_traffic(traffic, 20000);
    drain();
    figure = real'(taken_cycles) / real'(offered_cycles > 0 ? offered_cycles : 1);
    note($sformatf("%0d of %0d offered cycles took a descriptor", taken_cycles, offered_cycles));
    note($sformatf("stalled cycles by the slice of the descriptor taken last: %0d %0d %0d %0d",
                   stalls_after_slice[0], stalls_after_slice[1], stalls_after_slice[2], stalls_after_slice[3]));
    note($sformatf("egress idle in %0d of %0d measured cycles", egress_idle_cycles, measured_cycles));
    note($sformatf("ingress stalled %0d cycles: %0d with a descriptor leaving, %0d with egress idle, %0d with lookup not ready",
                   offered_cycles - taken_cycles, stalls_egress_busy, stalls_egress_idle, stalls_lookup_stopped));
    note($sformatf("%0d fragments held and %0d released by walks while measuring", held_in_window, walked_in_window));
    note($sformatf("%0d descriptors in and %0d out while measuring, backlog %0d at the start and %0d at the end (%0d held, %0d on their way out)",
                   in_start, out_start, backlog_start, backlog_held + backlog_moving, backlog_held, backlog_moving));
    $display("FIGURE ingress_per_cycle %0.5f", figure);
  endtask

  // Pass-through latency of every slice without contention.
  task automatic run_latency();
    int worst;
    int slice_worst[4];
    int handle;
    int held_handle;
    int value;
    fre_key_t key;
    logic [31:0] ports;
    worst = 0;

    // wait for the table clear after reset
    cycles(1200);
    for (int slice = 0; slice < 4; slice++) begin
      slice_worst[slice] = 0;

      // misses on both table cycle parities
      for (int trial = 0; trial < 8; trial++) begin
        key = key_for(slice);
        handle = send(fragment(key, 0, rng.range(40, 1500), 0, random_ports(rng)));
        wait_record(handle, 400);
        value = latency(handle, 1, 0);
        if (value > slice_worst[slice]) slice_worst[slice] = value;
        cycles(37 + trial);
      end

      // first fragment meeting a held one
      for (int trial = 0; trial < 2; trial++) begin
        key = key_for(slice);
        ports = random_ports(rng);
        held_handle = send(fragment(key, 1480, 100, 0, 32'd0));
        cycles(60 + trial);
        handle = send(fragment(key, 0, 1480, 1, ports));
        wait_record(handle, 400);
        wait_record(held_handle, 400);
        value = latency(handle, 2, 0);
        if (value > slice_worst[slice]) slice_worst[slice] = value;
        cycles(40);
      end

      // non-first fragment after its first, in the window and from the table
      for (int trial = 0; trial < 2; trial++) begin
        key = key_for(slice);
        ports = random_ports(rng);
        handle = send(fragment(key, 0, 800, 1, ports));
        wait_record(handle, 400);
        cycles(trial == 0 ? 5 : 300);
        handle = send(fragment(key, 800, 800, 1, 32'd0));
        wait_record(handle, 400);
        value = latency(handle, 2, trial == 0 ? 2 : 0);
        if (value > slice_worst[slice]) slice_worst[slice] = value;
        cycles(41);
      end

      // window hit with ten other slots in use, once the window is empty again
      cycles(100);
      for (int index = 0; index < 10; index++) begin
        void'(send(fragment(key_for(slice), 0, 800, 1, random_ports(rng))));
      end
      key = key_for(slice);
      ports = random_ports(rng);
      handle = send(fragment(key, 0, 800, 1, ports));
      wait_record(handle, 400);
      cycles(5);
      handle = send(fragment(key, 800, 800, 1, 32'd0));
      wait_record(handle, 400);
      void'(latency(handle, 2, 2));
      cycles(40);

      // reserved kind
      handle = send(reserved_kind(key_for(slice), 2'd2, rng));
      wait_record(handle, 400);
      value = latency(handle, 2, 2);
      if (value > slice_worst[slice]) slice_worst[slice] = value;
      cycles(40);
      note($sformatf("slice %0d worst %0d cycles", slice, slice_worst[slice]));
      if (slice_worst[slice] != 16 - slice) begin
        model.fail($sformatf("slice %0d: worst pass-through latency %0d cycles, the interface gives %0d", slice,
                             slice_worst[slice], 16 - slice));
      end
      if (slice_worst[slice] > worst) worst = slice_worst[slice];
    end
    drain();
    if (worst > 18) begin
      model.fail($sformatf("pass-through latency %0d cycles, the specification's limit is 18", worst));
    end
    $display("FIGURE passthrough_cycles %0d", worst);
  endtask

  // Late first fragments with many held, two firsts together, and fragments during the walk.
  task automatic run_late_first();
    fre_key_t key_a;
    fre_key_t key_b;
    fre_key_t key_c;
    logic [31:0] ports_a;
    logic [31:0] ports_b;
    logic [31:0] ports_c;
    int counts[8] = '{2, 3, 5, 8, 13, 21, 34, 40};

    for (int pass = 0; pass < 3; pass++) begin
      note($sformatf("pass %0d, 40 and 5 held, firsts together", pass));
      ready_percent = pass == 0 ? 100 : (pass == 1 ? 40 : 100);
      ready_bursty = pass == 2;
      key_a = key_for(pass + 1);
      key_b = key_for(pass + 1);
      ports_a = random_ports(rng);
      ports_b = random_ports(rng);

      // 40 of 44 pieces held for A, all 5 non-first pieces of B
      for (int index = 1; index <= 40; index++) begin
        void'(send(piece(key_a, index, 44, 1480, ports_a)));
      end
      for (int index = 1; index < 6; index++) begin
        void'(send(piece(key_b, index, 6, 1000, ports_b)));
      end
      wait_sent(2000);
      cycles(30);

      // both firsts back to back, then the rest of A during its walk
      void'(send(piece(key_a, 0, 44, 1480, ports_a)));
      void'(send(piece(key_b, 0, 6, 1000, ports_b)));
      for (int index = 41; index < 44; index++) begin
        void'(send(piece(key_a, index, 44, 1480, ports_a)));
      end
      wait_out(20000);
      ready_bursty = 1'b0;
      ready_percent = 100;

      // a datagram that completes on its first, and the key again during its walk
      key_c = key_for(pass);
      ports_c = random_ports(rng);
      for (int index = 1; index < 21; index++) begin
        void'(send(piece(key_c, index, 21, 800, ports_c)));
      end
      wait_sent(2000);
      cycles(20);
      void'(send(piece(key_c, 0, 21, 800, ports_c)));
      void'(send(piece(key_c, 3, 4, 256, 32'd0)));
      void'(send(piece(key_c, 1, 4, 256, 32'd0)));
      wait_out(20000);
      cycles(50);
      void'(send(piece(key_c, 0, 4, 256, ports_c)));
      void'(send(piece(key_c, 2, 4, 256, 32'd0)));
      wait_out(20000);
    end

    // The first fragment completes a datagram with 20 held, and a copy of a held piece right
    // behind it starts a new entry without ports in the pinned slot while the walk runs.
    for (int variant = 0; variant < 2; variant++) begin
      note($sformatf("case walk-ports-from-copy: a late copy behind the completing first fragment, lookup ready %0d%%",
                     variant == 0 ? 100 : 40));
      ready_percent = variant == 0 ? 100 : 40;
      key_a = key_for(0, 60 + variant);
      ports_a = random_ports(rng);
      for (int index = 1; index <= 20; index++) begin
        void'(send(piece(key_a, index, 21, 600, ports_a)));
      end
      wait_sent(2000);
      cycles(20);
      void'(send(piece(key_a, 0, 21, 600, ports_a)));
      void'(send(piece(key_a, 5, 21, 600, ports_a)));
      wait_out(5000);
    end
    ready_percent = 100;

    // 2 to 40 held, first last
    foreach (counts[index]) begin
      key_a = key_for(index % 4);
      ports_a = random_ports(rng);
      note($sformatf("%0d held in slice %0d", counts[index], index % 4));
      for (int part = 1; part <= counts[index]; part++) begin
        void'(send(piece(key_a, part, counts[index] + 1, 1480, ports_a)));
      end
      void'(send(piece(key_a, 0, counts[index] + 1, 1480, ports_a)));
    end
    wait_out(20000);
    drain();
  endtask

  // Same-bucket misses with idle write-backs under lookup backpressure, and same-key runs.
  task automatic run_same_bucket();
    fre_datagram active[3];
    fre_desc_t next_desc;
    int slice;
    int bucket;
    int pick;
    int length;
    fre_key_t key;
    fre_datagram datagram;
    slice = 2;
    bucket = 77;

    // same bucket under bursty backpressure
    note($sformatf("misses and write-backs in slice %0d bucket %0d", slice, bucket));
    ready_bursty = 1'b1;
    for (int index = 0; index < 3; index++) begin
      active[index] = null;
    end
    for (int step = 0; step < 90; step++) begin
      pick = rng.below(3);
      if (active[pick] == null || active[pick].done()) begin
        key = key_for(slice, bucket);
        active[pick] = new(key);
        active[pick].cut(rng, rng.range(2, 5), 20);
        active[pick].order(rng, rng.chance(50) ? ORDER_LATE : ORDER_SHUFFLED);
      end
      next_desc = active[pick].fragments[active[pick].sent];
      wait_decided(next_desc, us_cycles(5.0));
      active[pick].sent++;
      void'(send(next_desc));
      if (rng.chance(60)) begin
        cycles(rng.range(1, 60));
      end
    end
    wait_out(us_cycles(20.0));
    ready_bursty = 1'b0;

    // runs of 2 to 8 same-key fragments right behind the allocating miss
    for (int count = 2; count <= 8; count++) begin
      for (int variant = 0; variant < 6; variant++) begin
        ready_percent = variant < 3 ? 100 : 30;
        key = key_for(rng.below(4));
        datagram = new(key);
        datagram.cut(rng, count, 20);
        if (variant == 5) begin
          datagram.spoil(rng);
        end
        datagram.order(rng, order_e'(variant % 3));
        foreach (datagram.fragments[index]) begin
          void'(send(datagram.fragments[index]));
        end

        // a new first fragment right behind or later: it opens a new entry when the datagram completed
        if (variant % 2 == 0) begin
          length = 8 * rng.range(1, 100);
          void'(send(fragment(key, 0, length, 1, random_ports(rng))));
        end else begin
          wait_sent(2000);
          cycles(rng.range(0, 60));
          void'(send(fragment(key, 0, 64, 1, random_ports(rng))));
        end
        if (rng.chance(50)) begin
          cycles(rng.range(0, 20));
        end
      end
      note($sformatf("runs of %0d done, %0d checked", count, model.checked));
    end
    wait_out(us_cycles(20.0));
    ready_percent = 100;
    pipeline_cases();
    drain();
  endtask

  // Cases from the counterexamples of the slice pipeline model, all in slice 0.
  task automatic pipeline_cases();
    fre_key_t key;
    fre_key_t other;
    logic [31:0] ports;
    ready_percent = 100;

    // A held fragment, then its first fragment in every cycle around the slot's idle
    // write-back, so that the first fragment is between S2 and S5 when the slot is proposed.
    note("case writeback-in-flight: first fragments around the idle write-back of a held one");
    for (int gap = 58; gap <= 74; gap++) begin
      key = key_for(0, gap);
      ports = random_ports(rng);
      void'(send(span(key, 1480, 2000, 0, 32'd0)));
      wait_sent(200);
      cycles(gap);
      void'(send(span(key, 0, 1480, 1, ports)));
      wait_out(2000);
    end

    // a forwarded entry, then its last fragment around the idle write-back
    note("case early-uncompare: last fragments around the idle write-back of a forwarded entry");
    for (int gap = 56; gap <= 72; gap++) begin
      key = key_for(0, 80 + gap);
      ports = random_ports(rng);
      void'(send(span(key, 0, 1480, 1, ports)));
      void'(send(span(key, 1480, 2960, 1, 32'd0)));
      wait_sent(200);
      cycles(gap);
      void'(send(span(key, 2960, 3500, 0, 32'd0)));
      wait_out(2000);
    end

    // Stop lookup with the release path full, so that the walk stalls for longer than the
    // idle limit.
    note("case writeback-walking: a walk held up by lookup past the idle limit");
    key = key_for(0, 160);
    ports = random_ports(rng);
    for (int part = 1; part <= 20; part++) begin
      void'(send(piece(key, part, 22, 512, ports)));
    end
    wait_out(2000);
    ready_percent = 0;
    fill_release_path(140);
    void'(send(piece(key, 0, 22, 512, ports)));
    cycles(400);
    ready_percent = 100;
    wait_out(us_cycles(5.0));

    // lookup stops for a few cycles at a different point around each first fragment
    note("case walker-first: first fragments with lookup stopping around them");
    for (int variant = 0; variant < 8; variant++) begin
      key = key_for(0, 170 + variant);
      ports = random_ports(rng);
      for (int part = 1; part <= 4; part++) begin
        void'(send(piece(key, part, 6, 512, ports)));
      end
      wait_sent(200);
      cycles(20);
      void'(send(piece(key, 0, 6, 512, ports)));
      wait_sent(200);
      if (variant > 0) begin
        cycles(2 * variant);
        ready_percent = 0;
        cycles(6);
        ready_percent = 100;
      end
      wait_out(2000);
    end

    // A new key is held, and a second new key of the same bucket misses in every cycle
    // around the idle write-back of the first one's slot, so that its row read and way
    // select fall on either side of the write-back.
    note("case unmask-at-writeback: a second key of the bucket around the idle write-back of the first");
    for (int gap = 58; gap <= 74; gap++) begin
      key = key_for(0, 122 + gap);
      other = key_for(0, 122 + gap);
      void'(send(fragment(key, 1480, 100, 0, 32'd0)));
      wait_sent(200);
      cycles(gap);
      void'(send(fragment(other, 1480, 100, 0, 32'd0)));
      wait_sent(200);
      cycles(100);
      void'(send(fragment(key, 0, 1480, 1, random_ports(rng))));
      void'(send(fragment(other, 0, 1480, 1, random_ports(rng))));
      wait_out(2000);
    end
  endtask

  // Fill the release path from slices 1 to 3 while lookup is stopped.
  task automatic fill_release_path(int count);
    for (int index = 0; index < count; index++) begin
      void'(send(fragment(key_for(1 + index % 3), 0, 64, 0, random_ports(rng))));
    end
    wait_sent(5000);
    cycles(300);
  endtask

  // A full bucket, a full window, and every hold store filled twice.
  task automatic run_full();
    fre_key_t keys[$];
    logic [31:0] ports[$];
    fre_key_t extra;
    int slots;
    int pieces[$];
    int free_words;
    fre_key_t refill[$];
    logic [31:0] refill_ports[$];

    // Fill ways 0 to 3 of a bucket in order and let the slots write back. Key 2 is loaded
    // into slot 2 and completes, and a new key right behind it must take over way 2 while
    // the walk pins the freed slot. The other owners must still find their entries.
    note("freed way taken over by a miss on a full bucket");
    for (int slice = 0; slice < 4; slice++) begin
      fre_key_t owners[4];
      logic [31:0] owner_ports[4];
      fre_key_t others[2];
      for (int index = 0; index < 4; index++) begin
        owners[index] = key_for(slice, 203);
        owner_ports[index] = random_ports(rng);
        for (int part = 1; part < 4; part++) begin
          void'(send(piece(owners[index], part, 4, 512, owner_ports[index])));
        end
      end
      wait_sent(2000);
      cycles(200);
      for (int index = 0; index < 2; index++) begin
        others[index] = key_for(slice);
        void'(send(fragment(others[index], 1480, 100, 0, 32'd0)));
      end
      void'(send(piece(owners[2], 0, 4, 512, owner_ports[2])));
      extra = key_for(slice, 203);
      void'(send(fragment(extra, 1480, 100, 0, 32'd0)));
      wait_out(5000);
      cycles(200);
      foreach (owners[index]) begin
        if (index != 2) begin
          void'(send(piece(owners[index], 0, 4, 512, owner_ports[index])));
        end
      end
      void'(send(fragment(extra, 0, 1480, 1, random_ports(rng))));
      foreach (others[index]) begin
        void'(send(fragment(others[index], 0, 1480, 1, random_ports(rng))));
      end
      wait_out(5000);
    end

    // full bucket: four held entries, then a fifth key
    note("bucket");
    for (int index = 0; index < 4; index++) begin
      keys.push_back(key_for(0, 17));
      ports.push_back(random_ports(rng));
      void'(send(fragment(keys[index], 1480, 100, 0, 32'd0)));
    end
    extra = key_for(0, 17);
    void'(send(fragment(extra, 1480, 100, 0, 32'h1234_5678)));
    void'(send(fragment(extra, 0, 1480, 1, random_ports(rng))));
    void'(send(fragment(extra, 0, 200, 0, random_ports(rng))));
    wait_out(5000);

    // complete one entry, and give its way time to be written back
    void'(send(fragment(keys[0], 0, 1480, 1, ports[0])));
    wait_out(5000);
    cycles(us_cycles(3.0));
    void'(send(fragment(extra, 0, 1480, 1, random_ports(rng))));
    for (int index = 1; index < 4; index++) begin
      void'(send(fragment(keys[index], 0, 1480, 1, ports[index])));
    end
    void'(send(fragment(extra, 1480, 8, 0, 32'd0)));
    wait_out(5000);
    keys.delete();
    ports.delete();

    // full window: twice as many keys as slots, each with held fragments
    slots = PENDING_SLOTS;
    note($sformatf("window of %0d slots", slots));
    for (int index = 0; index < 2 * slots; index++) begin
      keys.push_back(key_for(0));
      ports.push_back(random_ports(rng));
      for (int part = 1; part < 4; part++) begin
        void'(send(piece(keys[index], part, 4, 512, ports[index])));
      end
    end
    wait_out(5000);
    ready_percent = 0;
    fill_release_path(140);
    for (int index = 0; index < 2 * slots; index++) begin
      void'(send(piece(keys[index], 0, 4, 512, ports[index])));
    end
    for (int index = 0; index < 8; index++) begin
      void'(send(fragment(key_for(0), 8, 64, 1, 32'd0)));
    end
    cycles(1500);
    ready_percent = 100;
    wait_out(us_cycles(10.0));
    keys.delete();
    ports.delete();

    // Fill every slice's hold store, walk it empty and fill it again. A word that never returns
    // to the free map, or a picker that offers a word in use, shows only once the store is nearly full.
    for (int round = 0; round < 2; round++) begin
      note($sformatf("hold store of %0d words in every slice, round %0d", HOLD_WORDS, round));

      // Hold 16 fragments of each of 64 keys in every slice. In the second round key 1 holds
      // 15 and the last key 17, so that from key 2 on every list starts in the last column of
      // a bitmap row and ends in the next row.
      for (int index = 0; index < HOLD_WORDS / 16; index++) begin
        pieces.push_back(16);
        if (round == 1 && index == 1) begin
          pieces[index] = 15;
        end
        if (round == 1 && index == HOLD_WORDS / 16 - 1) begin
          pieces[index] = 17;
        end
        for (int slice = 0; slice < 4; slice++) begin
          keys.push_back(key_for(slice, (index * 4 + round) % 256));
          ports.push_back(random_ports(rng));
          for (int part = 1; part <= pieces[index]; part++) begin
            void'(send(piece(keys[$], part, pieces[index] + 1, 600, ports[$])));
          end
        end
      end
      wait_out(us_cycles(20.0));
      for (int slice = 0; slice < 4; slice++) begin
        if (model.held_in_slice(slice) != HOLD_WORDS) begin
          model.fail($sformatf("bench: %0d held in slice %0d, expected %0d", model.held_in_slice(slice), slice,
                               HOLD_WORDS));
        end
      end

      // no word left: a copy of a held piece, a new key's last fragment, a new key's first
      if (round == 1) begin
        fre_key_t extras[4];
        fre_key_t others[4];
        for (int slice = 0; slice < 4; slice++) begin
          void'(send(piece(keys[slice], 5, 17, 600, ports[slice])));
          extras[slice] = key_for(slice, 2);
          void'(send(fragment(extras[slice], 1600, 100, 0, 32'hCAFE_0001)));
          others[slice] = key_for(slice, 3);
          void'(send(fragment(others[slice], 0, 1600, 1, random_ports(rng))));
        end
        wait_out(5000);

        // release the first key of each slice; its byte count must not include the refused copy
        for (int slice = 0; slice < 4; slice++) begin
          void'(send(piece(keys[slice], 0, 17, 600, ports[slice])));
        end
        wait_out(5000);
        for (int slice = 0; slice < 4; slice++) begin
          void'(send(piece(keys[slice], 0, 17, 600, ports[slice])));
          void'(send(fragment(extras[slice], 1600, 100, 0, 32'd0)));
          void'(send(fragment(others[slice], 1600, 8, 0, 32'd0)));
          void'(send(fragment(extras[slice], 0, 1600, 1, random_ports(rng))));
        end
        wait_out(5000);

        // Walk every second list of slice 0 from key 2 on and fill the store again. A word
        // freed at the start of a row then sits beside one still in use, so exactly the
        // walked words must come back, and one fragment more is refused.
        note("every second list of slice 0 walked, then the store filled again");
        for (int index = 2; index < HOLD_WORDS / 16; index += 2) begin
          void'(send(piece(keys[4 * index], 0, pieces[index] + 1, 600, ports[4 * index])));
        end
        wait_out(us_cycles(10.0));
        free_words = HOLD_WORDS - model.held_in_slice(0);
        for (int index = 0; index < free_words; index += 16) begin
          refill.push_back(key_for(0, (index / 4 + 2) % 256));
          refill_ports.push_back(random_ports(rng));
          for (int part = 1; part <= 16 && index + part <= free_words; part++) begin
            void'(send(piece(refill[$], part, 17, 600, refill_ports[$])));
          end
        end
        void'(send(fragment(key_for(0, 3), 1600, 100, 0, 32'hCAFE_0002)));
        wait_out(5000);
        if (model.held_in_slice(0) != HOLD_WORDS) begin
          model.fail($sformatf("bench: %0d held in slice 0 after the refill, expected %0d", model.held_in_slice(0),
                               HOLD_WORDS));
        end
      end

      // release the rest
      for (int index = round == 1 ? 4 : 0; index < keys.size(); index++) begin
        if (round == 1 && index % 4 == 0 && (index / 4) % 2 == 0) begin
          continue;
        end
        void'(send(piece(keys[index], 0, pieces[index / 4] + 1, 600, ports[index])));
      end
      foreach (refill[index]) begin
        void'(send(piece(refill[index], 0, 17, 600, refill_ports[index])));
      end
      wait_out(us_cycles(20.0));
      keys.delete();
      ports.delete();
      pieces.delete();
      refill.delete();
      refill_ports.delete();

      // stop after a round that went wrong, since the next one needs an empty store
      if (model.errors > 0) begin
        finish_run();
      end
    end
    takeover_every_slot();
    drain();
  endtask

  // Overlap and poison rules.
  task automatic run_overlap();
    fre_key_t key;
    logic [31:0] ports;

    // first 0-1480, last 3000-4000, then 3504-4304 ends past the total
    note("fragment past the known total");
    key = key_for(0);
    ports = random_ports(rng);
    void'(send(span(key, 0, 1480, 1, ports)));
    void'(send(span(key, 3000, 4000, 0, 32'd0)));
    void'(send(span(key, 3504, 4304, 1, 32'd0)));
    void'(send(span(key, 1480, 3000, 1, 32'd0)));
    wait_out(5000);

    // balanced hole and overlap before the last fragment: it completes and is forwarded
    note("balanced hole and overlap");
    for (int variant = 0; variant < 2; variant++) begin
      key = key_for(1);
      ports = random_ports(rng);
      if (variant == 0) begin
        void'(send(span(key, 0, 1000, 1, ports)));
      end
      void'(send(span(key, 1000, 2000, 1, 32'd0)));
      void'(send(span(key, 1000, 2000, 1, 32'd0)));
      void'(send(span(key, 3000, 4000, 0, 32'd0)));
      if (variant == 1) begin
        void'(send(span(key, 0, 1000, 1, ports)));
      end
      wait_out(5000);
      cycles(50);
      void'(send(span(key, 2000, 3000, 1, 32'd0)));
      wait_out(5000);
    end

    // 129 copies of the middle: bytes received pass 65,535 before the last fragment
    note("129 copies before the last fragment");
    for (int variant = 0; variant < 2; variant++) begin
      key = key_for(2);
      ports = random_ports(rng);
      if (variant == 0) begin
        void'(send(span(key, 0, 1024, 1, ports)));
      end
      for (int copy = 0; copy < 129; copy++) begin
        void'(send(span(key, 1024, 2048, 1, 32'd0)));
      end
      void'(send(span(key, 2048, 3072, 0, 32'd0)));
      if (variant == 1) begin
        void'(send(span(key, 0, 1024, 1, ports)));
      end
      wait_out(10000);
    end

    // An odd count of bytes reaches the 65,535 limit exactly, which is allowed, and one byte
    // more poisons the entry.
    note("exactly 65,535 bytes before the last fragment");
    for (int slice = 0; slice < 4; slice++) begin
      key = key_for(slice);
      ports = random_ports(rng);
      void'(send(span(key, 0, 1023, 1, ports)));
      for (int copy = 0; copy < 63; copy++) begin
        void'(send(span(key, 1024, 2048, 1, 32'd0)));
      end
      void'(send(span(key, 2048, 2049, 1, 32'd0)));
      void'(send(span(key, 2048, 3072, 0, 32'd0)));
    end
    wait_out(10000);

    // each poison rule
    note("second first, second last, past 65,535, past the total, total below received");
    key = key_for(3);
    void'(send(span(key, 0, 800, 1, random_ports(rng))));
    void'(send(span(key, 0, 800, 1, random_ports(rng))));
    void'(send(span(key, 800, 1600, 0, 32'd0)));
    key = key_for(0);
    void'(send(span(key, 800, 1600, 0, 32'd0)));
    void'(send(span(key, 1600, 1608, 0, 32'd0)));
    void'(send(span(key, 0, 800, 1, random_ports(rng))));
    key = key_for(1);
    void'(send(span(key, 0, 800, 1, random_ports(rng))));
    void'(send(span(key, 64800, 66000, 1, 32'd0)));
    key = key_for(2);
    void'(send(span(key, 0, 800, 1, random_ports(rng))));
    void'(send(span(key, 2000, 4000, 0, 32'd0)));
    void'(send(span(key, 3992, 4008, 1, 32'd0)));
    key = key_for(3);
    void'(send(span(key, 0, 1480, 1, random_ports(rng))));
    void'(send(span(key, 1480, 2960, 1, 32'd0)));
    void'(send(span(key, 1000, 1100, 0, 32'd0)));
    wait_out(5000);

    // a first fragment poisons an entry with held fragments
    note("first fragment poisons held fragments");
    key = key_for(0);
    ports = random_ports(rng);
    void'(send(span(key, 3000, 4000, 0, 32'd0)));
    void'(send(span(key, 1480, 3000, 1, 32'd0)));
    void'(send(span(key, 0, 1600, 1, ports)));
    void'(send(span(key, 0, 1480, 1, random_ports(rng))));
    void'(send(span(key, 1480, 3000, 1, 32'd0)));
    wait_out(5000);

    // a non-first fragment poisons held fragments
    key = key_for(1);
    void'(send(span(key, 1480, 3000, 1, 32'd0)));
    void'(send(span(key, 3000, 4000, 0, 32'd0)));
    void'(send(span(key, 3000, 4000, 0, 32'd0)));
    void'(send(span(key, 0, 1480, 1, random_ports(rng))));
    wait_out(5000);

    // overlap check off, then on again
    note("check disabled");
    configure(30, 10, 1, 0);
    key = key_for(2);
    ports = random_ports(rng);
    void'(send(span(key, 0, 800, 1, ports)));
    void'(send(span(key, 0, 800, 1, random_ports(rng))));
    void'(send(span(key, 800, 1600, 1, 32'd0)));
    void'(send(span(key, 800, 1600, 0, 32'd0)));
    wait_out(5000);
    configure(30, 10, 1, 1);
    void'(send(span(key, 1600, 2400, 0, 32'd0)));
    void'(send(span(key, 0, 800, 1, random_ports(rng))));
    wait_out(5000);

    // random faults in many datagrams
    note("random faults");
    for (int index = 0; index < 120; index++) begin
      fre_datagram datagram;
      key = key_for(rng.below(4));
      datagram = new(key);
      datagram.cut(rng, rng.range(2, 6), 20);
      datagram.spoil(rng);
      if (rng.chance(50)) begin
        datagram.spoil(rng);
      end
      datagram.order(rng, order_e'(rng.below(3)));
      foreach (datagram.fragments[part]) begin
        void'(send(datagram.fragments[part]));
      end
      if (rng.chance(30)) begin
        cycles(rng.range(1, 30));
      end
    end
    wait_out(us_cycles(10.0));
    drain();
  endtask

  // Hold one non-first fragment for each of count new keys, in the given slice or spread over
  // all four. The keys are sent 100 ns after a predicted tick, which is later than any error
  // of the prediction, so each stamp is the tick just passed.
  task automatic make_tracked(ref int handles[$], ref fre_key_t keys[$], input int count, input int slice);
    fre_key_t key;
    while (timebase_count < 100 || timebase_count % 100 != 12) begin
      @(posedge tb_clk);
    end
    @(negedge clk);
    for (int index = 0; index < count; index++) begin
      key = key_for(slice >= 0 ? slice : index % 4);
      keys.push_back(key);
      handles.push_back(send(fragment(key, 1480, 200, 0, 32'd0)));
    end
    wait_sent(5000);
  endtask

  task automatic wait_all(ref int handles[$], input int limit);
    foreach (handles[index]) begin
      wait_record(handles[index], limit);
    end
  endtask

  // An entry made just after a tick is released in (expiry - 0.1 us, expiry + 0.8 us], taking
  // the ager's sweep of an idle slice; early and late widen this where a tick is in doubt.
  task automatic check_expiry_time(ref int handles[$], input real expiry_us, input real early_us,
                                   input real late_us, input string label);
    real elapsed;
    foreach (handles[index]) begin
      ref_record record;
      record = model.records[handles[index]];
      if (record.state != ST_DONE) begin
        continue;
      end
      elapsed = (record.out_ns - record.accept_ns) / 1000.0;
      if (elapsed < expiry_us - 0.2 - early_us || elapsed > expiry_us + 0.8 + late_us) begin
        model.fail($sformatf("%s: handle %0d released %0.2f us after it was held, expected %0.1f us",
                             label, handles[index], elapsed, expiry_us));
      end
    end
  endtask

  // index of a handle that has left, or -1
  function automatic int first_done(ref int handles[$]);
    foreach (handles[index]) begin
      if (model.records.exists(handles[index]) && model.records[handles[index]].state == ST_DONE) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Cases from the counterexamples of the slice pipeline model that need the ager, all in
  // slice 0 under a timeout of one unit.
  task automatic ageing_cases();
    int handles[$];
    int extras[$];
    fre_key_t keys[$];
    fre_key_t key;
    int late;
    int first;
    int start;
    int last_out;
    int offsets[7] = '{-6, -4, -2, 0, 2, 4, 6};

    // The next fragment of a key arrives once its timeout walk of 40 has begun to leave.
    note("case append-to-walk: a fragment of the key while its timeout walk runs");
    key = key_for(0, 200);
    for (int part = 1; part <= 40; part++) begin
      handles.push_back(send(piece(key, part, 42, 300, 32'd0)));
    end
    wait_sent(2000);
    start = cycle;
    while (first_done(handles) < 0 && cycle - start < us_cycles(4.0)) begin
      @(negedge clk);
    end
    late = send(piece(key, 41, 42, 300, 32'd0));
    wait_all(handles, us_cycles(2.0));
    wait_record(late, us_cycles(4.0));
    foreach (handles[index]) begin
      if (model.records[handles[index]].out_cycle >= model.records[late].out_cycle) begin
        model.fail($sformatf("append-to-walk: handle %0d of the walk left after the new entry's handle %0d",
                             handles[index], late));
      end
    end
    handles.delete();

    // Sixteen held keys in buckets 16 apart expire in one sweep. From the release of one
    // key the bench predicts the ager's read of the next row, 70 cycles on, and sends a
    // fragment of that key to meet the read within a few cycles either way.
    note("case expiry-skips-s2: fragments of expiring keys as the ager reads their rows");
    while (timebase_count < 100 || timebase_count % 100 != 12) begin
      @(posedge tb_clk);
    end
    @(negedge clk);
    for (int index = 0; index < 16; index++) begin
      keys.push_back(key_for(0, 16 * index + 5));
      handles.push_back(send(fragment(keys[index], 1480, 200, 0, 32'd0)));
    end
    wait_sent(2000);
    start = cycle;
    while (first_done(handles) < 0 && cycle - start < us_cycles(4.0)) begin
      @(negedge clk);
    end
    first = first_done(handles);
    if (first >= 0) begin
      last_out = model.records[handles[first]].out_cycle;
      for (int step = 1; step < 16; step++) begin
        int index;
        index = (first + step) % 16;
        while (cycle < last_out + 44 + offsets[step % 7]) begin
          @(negedge clk);
        end
        extras.push_back(send(fragment(keys[index], 2960, 300, 1, 32'd0)));
        wait_record(handles[index], us_cycles(3.0));
        last_out = model.records[handles[index]].out_cycle;
      end
    end
    wait_all(handles, us_cycles(3.0));
    wait_all(extras, us_cycles(4.0));
    handles.delete();
    extras.delete();
    keys.delete();

    // A datagram completes, and a copy of its last fragment follows in every cycle around
    // the write-back of the freed slot.
    note("case no-same-cycle-hit-check: a fragment in every cycle around the write-back of a freed slot");
    for (int gap = 0; gap < 16; gap++) begin
      key = key_for(0, 220 + gap);
      void'(send(span(key, 0, 800, 1, random_ports(rng))));
      void'(send(span(key, 800, 1600, 0, 32'd0)));
      wait_sent(200);
      cycles(gap);
      extras.push_back(send(span(key, 800, 1600, 0, 32'd0)));
      wait_sent(200);
    end
    wait_all(extras, us_cycles(4.0));
    extras.delete();
  endtask

  // Expiry while fragments arrive, setting changes, and expiry under steady misses.
  task automatic run_ageing();
    fre_traffic_source traffic;
    fre_flood_source flood;
    int handles[$];
    fre_key_t keys[$];
    int flood_us;
    flood_us = 10;
    void'($value$plusargs("flood_us=%d", flood_us));
    model.strict_ageing = 1;

    // Stamps taken in 1 us units read about 126 units old once the unit grows to 16 us, so
    // they are past a timeout of 70 and above 64 units. Four keys of one bucket in every
    // slice put an entry in each way.
    note("ages above 64 units after a unit change, in every way of a bucket");
    configure(70, 0, 1, 1);
    while (timebase_count < 100 || timebase_count % 100 != 12) begin
      @(posedge tb_clk);
    end
    @(negedge clk);
    for (int index = 0; index < 16; index++) begin
      handles.push_back(send(fragment(key_for(index / 4, 210), 1480, 200, 0, 32'd0)));
    end
    wait_sent(2000);
    cycles(200);
    configure(70, 4, 1, 1);
    wait_all(handles, us_cycles(3.0));
    handles.delete();
    keys.delete();

    // expiry with other traffic flowing
    note("timeout 8 us with traffic");
    configure(8, 0, 1, 1);
    traffic = new(model, rng, steer);
    traffic.valid_percent = 40;
    traffic.active_target = 12;
    traffic.late_percent = 20;
    source = traffic;
    make_tracked(handles, keys, 8, -1);
    cycles(us_cycles(1.0));
    foreach (keys[index]) begin
      fre_desc_t more;
      more = fragment(keys[index], 2960, 300, 1, 32'd0);
      if (model.decided(more)) begin
        void'(send(more));
      end
    end
    wait_all(handles, us_cycles(20.0));
    check_expiry_time(handles, 8.0, 0.0, 0.4, "ageing with traffic");
    foreach (keys[index]) begin
      void'(send(fragment(keys[index], 0, 1480, 1, random_ports(rng))));
    end
    wait_sent(5000);
    handles.delete();
    keys.delete();

    // a shorter timeout applies to entries already held
    note("timeout cut from 8 to 2 units");
    make_tracked(handles, keys, 4, -1);
    cycles(us_cycles(0.5));
    configure(2, 0, 1, 1);
    wait_all(handles, us_cycles(12.0));
    handles.delete();
    keys.delete();

    // a unit of 2 us
    note("unit 2 us, timeout 2 units");
    configure(2, 1, 1, 1);
    make_tracked(handles, keys, 4, -1);
    wait_all(handles, us_cycles(16.0));
    check_expiry_time(handles, 4.0, 2.0, 0.0, "ageing unit 2 us");
    handles.delete();
    keys.delete();
    stop_traffic(traffic, 20000);
    wait_out(us_cycles(10.0));

    // a timeout of 0 reads as 1
    note("timeout 0");
    configure(0, 0, 1, 1);
    make_tracked(handles, keys, 4, -1);
    wait_all(handles, us_cycles(6.0));
    check_expiry_time(handles, 1.0, 0.0, 0.0, "timeout 0");
    handles.delete();
    keys.delete();
    ageing_cases();

    // ager disabled: nothing expires, then enabled again
    note("ager disabled");
    configure(1, 0, 0, 1);
    make_tracked(handles, keys, 4, -1);
    cycles(us_cycles(3.0));
    foreach (handles[index]) begin
      if (model.records[handles[index]].state != ST_HELD) begin
        model.fail($sformatf("handle %0d left with the ager disabled", handles[index]));
      end
    end
    configure(2, 0, 1, 1);
    wait_all(handles, us_cycles(12.0));
    handles.delete();
    keys.delete();

    // steady misses of new non-first keys on every second cycle into slice 0
    note($sformatf("steady misses into slice 0 for %0d us", flood_us));
    configure(2, 0, 1, 1);
    make_tracked(handles, keys, 8, 0);
    flood = new(rng, steer, 0);
    source = flood;
    for (int step = 0; step < flood_us; step += 2) begin
      int released;
      cycles(us_cycles(2.0));
      released = 0;
      foreach (handles[index]) begin
        released += int'(model.records[handles[index]].state == ST_DONE);
      end
      note($sformatf("%0d us of misses, %0d in, %0d out, %0d of %0d tracked fragments released", step + 2,
                     transfers_in, transfers_out, released, handles.size()));
    end

    // the ager must have released every tracked fragment under the load
    foreach (handles[index]) begin
      if (model.records[handles[index]].state != ST_DONE) begin
        model.fail($sformatf("handle %0d still held after %0d us of steady misses", handles[index], flood_us));
      end
    end
    flood.stopping = 1;
    source = null;
    wait_all(handles, us_cycles(4.0));
    drain();
  endtask

  // Leave walks running in slot 7 of every slice: seven keys with one held fragment each take
  // slots 0 to 6, then a key with 60 held fragments, sent to the four slices in turn so that
  // its slot never idles, and its first fragment arrives while lookup is stopped.
  task automatic stall_walks();
    fre_key_t keys[4];
    logic [31:0] ports[4];
    note("walks held up by lookup in every slice");
    cycles(200);
    for (int slice = 0; slice < 4; slice++) begin
      for (int index = 0; index < 7; index++) begin
        void'(send(fragment(key_for(slice), 1480, 100, 0, 32'd0)));
      end
      keys[slice] = key_for(slice);
      ports[slice] = random_ports(rng);
    end
    for (int part = 1; part <= 60; part++) begin
      for (int slice = 0; slice < 4; slice++) begin
        void'(send(piece(keys[slice], part, 62, 400, ports[slice])));
      end
    end
    wait_sent(2000);
    ready_percent = 0;
    for (int slice = 0; slice < 4; slice++) begin
      void'(send(piece(keys[slice], 0, 62, 400, ports[slice])));
    end
    wait_sent(2000);
    cycles(400);
  endtask

  // Core reset alone in mid-traffic, at its minimum length.
  task automatic run_core_reset();
    fre_traffic_source traffic;
    fre_key_t key;
    int handle;
    for (int round = 0; round < 4; round++) begin
      note($sformatf("round %0d", round));

      // settings that the reset must undo
      configure(90, 0, 0, 0);
      traffic = new(model, rng, steer);
      traffic.late_percent = 50;
      traffic.spoil_percent = 10;
      ready_percent = 70;
      ready_bursty = round == 3;
      source = traffic;
      cycles(rng.range(1500, 3000));

      // traffic keeps offering through the reset, so a descriptor waits at the port as it ends
      pulse_core_reset(0.1 + 0.2 * real'(round));
      cycles(rng.range(200, 600));
      stop_traffic(traffic, 20000);
      ready_bursty = 1'b0;
      ready_percent = 100;
      wait_out(us_cycles(10.0));

      // defaults again: the overlap check is on
      key = key_for(round);
      void'(send(span(key, 0, 800, 1, random_ports(rng))));
      handle = send(span(key, 0, 800, 1, random_ports(rng)));
      wait_out(us_cycles(5.0));
    end

    // Resets around the flag toggle, whose crossing they meet in different cycles; the ager
    // must keep whole microseconds afterwards. The first reset meets walks that lookup holds
    // up, and every slot that had one must serve again.
    for (int offset = -8; offset <= 7; offset += 5) begin
      int handles[$];
      fre_key_t keys[$];
      if (offset == -8) begin
        stall_walks();
      end
      note($sformatf("reset %0d cycles from a predicted flag toggle", offset));
      while (timebase_count < 100 || timebase_count % 100 != (offset < 0 ? 1 : 2)) begin
        @(posedge tb_clk);
      end
      repeat ((offset < 0 ? 14 : 0) + offset) @(posedge clk);
      pulse_core_reset(0.3);
      ready_percent = 100;
      configure(2, 0, 1, 1);

      // Wait for the table clear, since the expiry check counts from acceptance and a
      // fragment held up by the clear would look as if it had expired early.
      cycles(400);
      model.strict_ageing = 1;
      make_tracked(handles, keys, 32, -1);
      wait_all(handles, us_cycles(6.0));
      check_expiry_time(handles, 2.0, 0.0, 0.0, $sformatf("after a reset %0d cycles from a toggle", offset));
      model.strict_ageing = 0;
    end

    // Test mode keeps both reset synchronisers in the path, so the port flops clear at edge R+2.
    note("reset with scan_mode high");
    scan_mode = 1'b1;
    void'(send(fragment(key_for(1), 0, 100, 0, random_ports(rng))));
    wait_out(us_cycles(2.0));
    fork
      pulse_core_reset(0.4);
    join_none
    while (core_low_edges < 3) begin
      @(negedge clk);
    end
    if (in_ready || out_valid) begin
      model.fail("in_ready or out_valid high three edges into the core reset with scan_mode high");
    end
    tb_rst_n = 1'b0;
    #(4.0 * timebase_period_ns);
    tb_rst_n = 1'b1;
    cycles(20);
    scan_mode = 1'b0;
    configure(2, 0, 1, 1);
    cycles(400);
    model.strict_ageing = 1;
    begin
      int handles[$];
      fre_key_t keys[$];
      make_tracked(handles, keys, 4, -1);
      wait_all(handles, us_cycles(6.0));
      check_expiry_time(handles, 2.0, 0.0, 0.0, "after a reset with scan_mode high");
    end
    model.strict_ageing = 0;

    // a reset with nothing queued and an access in the first cycle after it
    note("access in the first cycle after the reset");
    fork
      pulse_core_reset(0.5);
    join_none
    while (core_low_edges < 3) begin
      @(negedge clk);
    end
    handle = send(fragment(key_for(0), 0, 100, 0, random_ports(rng)));

    // every slice must release more than its merge buffer holds, on the credits it got back
    note("case no-release-credits: six releases from every slice after the reset");
    for (int index = 0; index < 24; index++) begin
      void'(send(fragment(key_for(index % 4), 0, 100, 0, random_ports(rng))));
    end
    wait_out(us_cycles(5.0));
    note($sformatf("the access was taken at edge D+%0d", model.records[handle].accept_cycle - release_cycle));
    drain();
  endtask

  // Timebase reset alone, in every phase of the flag toggle.
  task automatic run_timebase_reset();
    int straddling[$];
    int after[$];
    fre_key_t keys[$];
    int residue;
    int timeout_units;
    timeout_units = 2;
    configure(timeout_units, 0, 1, 1);
    model.strict_ageing = 1;
    for (int phase = -3; phase <= 4; phase++) begin

      // held entries just after a tick, and the reset before they expire
      make_tracked(straddling, keys, 4, -1);

      // The prescaler sees the reset two edges after tb_rst_n, so it lands phase edges from the toggle.
      residue = (phase + 99) % 100;
      while (timebase_count % 100 != residue) begin
        @(posedge tb_clk);
      end
      #1.0;
      tb_rst_n = 1'b0;
      void'(send(fragment(key_for(phase & 3), 0, 300, 0, random_ports(rng))));
      #(4.0 * timebase_period_ns);
      tb_rst_n = 1'b1;

      // entries made after the reset see whole ticks again
      make_tracked(after, keys, 4, -1);
      wait_all(straddling, us_cycles(8.0));
      wait_all(after, us_cycles(8.0));
      check_expiry_time(straddling, real'(timeout_units), 1.0, 1.0, $sformatf("reset in phase %0d", phase));
      check_expiry_time(after, real'(timeout_units), 0.0, 0.0, $sformatf("after the reset in phase %0d", phase));
      note($sformatf("phase %0d done", phase));
      straddling.delete();
      after.delete();
      keys.delete();
    end
    drain();
  endtask

  // Both resets together at their minimum lengths, from the state random traffic left.
  task automatic run_both_resets();
    fre_traffic_source traffic;
    int handles[$];
    fre_key_t keys[$];
    for (int round = 0; round < 3; round++) begin
      note($sformatf("round %0d", round));
      model.strict_ageing = 0;
      configure(rng.range(1, 3), 0, 1, rng.chance(50));
      traffic = new(model, rng, steer);
      traffic.late_percent = 50;
      traffic.spoil_percent = 10;
      traffic.config_permille = 2;
      traffic.unit_log2_max = 1;
      ready_bursty = 1'b1;
      source = traffic;
      cycles(rng.range(2000, 3500));

      // both asserted at once, each released after its own minimum
      @(posedge clk);
      #(period_ns * (0.2 + 0.25 * real'(round)));
      rst_n = 1'b0;
      tb_rst_n = 1'b0;
      #(4.0 * period_ns);
      rst_n = 1'b1;
      #(4.0 * timebase_period_ns - 4.0 * period_ns);
      tb_rst_n = 1'b1;
      cycles(300);
      stop_traffic(traffic, 20000);
      ready_bursty = 1'b0;
      ready_percent = 100;
      wait_out(us_cycles(10.0));

      // the timebase ticks again
      configure(2, 0, 1, 1);
      model.strict_ageing = 1;
      make_tracked(handles, keys, 4, -1);
      wait_all(handles, us_cycles(8.0));
      check_expiry_time(handles, 2.0, 0.0, 0.0, "after both resets");
      handles.delete();
      keys.delete();
    end
    drain();
  endtask

  // Random stress: traffic, settings and backpressure all random.
  task automatic run_random();
    fre_traffic_source traffic;
    int total;
    total = 24000;
    void'($value$plusargs("cycles=%d", total));
    traffic = new(model, rng, steer);
    traffic.min_fragments = 1;
    traffic.max_fragments = 8;
    traffic.spoil_percent = 15;
    traffic.config_permille = 1;
    traffic.reserved_permille = 10;
    traffic.active_target = 24;
    source = traffic;
    for (int done = 0; done < total; done += 2000) begin
      traffic.valid_percent = rng.range(30, 100);
      traffic.early_percent = rng.range(0, 60);
      traffic.late_percent = rng.range(0, 100 - traffic.early_percent);
      ready_bursty = rng.chance(25);
      ready_percent = rng.chance(30) ? 100 : rng.range(10, 100);

      // fixed settings to repeat a failing phase
      if ($value$plusargs("valid_percent=%d", traffic.valid_percent) &&
          $value$plusargs("ready_percent=%d", ready_percent)) begin
        ready_bursty = 1'b0;
      end
      note($sformatf("phase at cycle %0d: valid %0d%%, first early %0d%% late %0d%%, lookup %0s", cycle,
                     traffic.valid_percent, traffic.early_percent, traffic.late_percent,
                     ready_bursty ? "bursty" : $sformatf("ready %0d%%", ready_percent)));
      cycles(2000);
      note($sformatf("cycle %0d, %0d in, %0d out, %0d held, %0d abandoned", cycle, transfers_in,
               transfers_out, model.pending_held, traffic.abandoned));
    end
    stop_traffic(traffic, 40000);
    drain();
  endtask

  // Age out an entry from every window slot of every slice. An entry is seen by the ager only
  // after its slot has written it back, so a slot that never goes idle keeps its fragments held.
  task automatic age_every_slot();
    int handles[$];
    fre_key_t racers[$];

    // Every slot of every slice is proposed for write-back as its entry is freed, and the walk
    // push a cycle later cancels the proposal. The first fragment is delayed by up to three
    // cycles, so that a change of pipeline timing still leaves tries in which the two meet.
    note("walk pushes against the write-back of every slot");
    for (int slot = 0; slot < PENDING_SLOTS; slot++) begin
      for (int slice = 0; slice < 4; slice++) begin

        // hold one fragment of a new key for each lower slot, so that the racer takes this one
        for (int index = 0; index < slot; index++) begin
          handles.push_back(send(fragment(key_for(slice), 1480, 200, 0, 32'd0)));
        end
        racers.push_back(key_for(slice));
        handles.push_back(send(span(racers[$], 800, 1600, 0, 32'd0)));
        wait_sent(2000);
        cycles(slot % 4);

        // complete the racer on its first fragment
        void'(send(span(racers[$], 0, 800, 1, random_ports(rng))));
      end
      cycles(150);
    end

    // hold a fragment of each racer again, in a new entry
    foreach (racers[index]) begin
      handles.push_back(send(fragment(racers[index], 1480, 200, 0, 32'd0)));
    end
    wait_sent(2000);
    cycles(300);

    // Fifteen new keys fill slots 0 to 14 of each slice. They must age out before the window
    // is filled, since a full window would write the lowest slots back as victims.
    note("15 held keys in each window");
    for (int slice = 0; slice < 4; slice++) begin
      for (int index = 0; index < 15; index++) begin
        handles.push_back(send(fragment(key_for(slice), 1480, 200, 0, 32'd0)));
      end
    end
    wait_sent(2000);
    cycles(300);

    // expire them under a short timeout
    note($sformatf("ageing out %0d held fragments", handles.size()));
    model.strict_ageing = 1;
    configure(1, 0, 1, 1);
    wait_all(handles, us_cycles(14.0));
    handles.delete();

    // Stop on any error here, since every later step would wait on the fragments still held.
    if (model.errors > 0) begin
      finish_run();
    end
    cycles(300);

    // fill the window with sixteen keys, which leaves slot 15 to its idle write-back
    note("16 held keys in each window");
    for (int slice = 0; slice < 4; slice++) begin
      for (int index = 0; index < 16; index++) begin
        handles.push_back(send(fragment(key_for(slice), 1480, 200, 0, 32'd0)));
      end
    end
    wait_all(handles, us_cycles(14.0));
    if (model.errors > 0) begin
      finish_run();
    end
    model.strict_ageing = 0;
    configure(30, 10, 1, 1);
  endtask

  // Every window slot ageing out, then a full window where only one slot can be a victim while
  // a hit on it is in flight.
  task automatic run_victim();
    fre_key_t keys[$];
    logic [31:0] ports[$];
    fre_key_t victim;
    fre_key_t newcomer;
    int slots;
    age_every_slot();
    slots = PENDING_SLOTS;
    for (int variant = 0; variant < 3; variant++) begin
      note($sformatf("variant %0d, %0d slots", variant, slots));

      // slots - 1 keys with held fragments, and the victim key
      for (int index = 0; index < slots - 1; index++) begin
        keys.push_back(key_for(0));
        ports.push_back(random_ports(rng));
        for (int part = 1; part < 3; part++) begin
          void'(send(piece(keys[index], part, 3, 512, ports[index])));
        end
      end
      victim = key_for(0);
      newcomer = key_for(0);
      wait_out(5000);

      // stop lookup and fill the release path, so that walks stay queued
      ready_percent = 0;
      fill_release_path(140);
      for (int index = 0; index < slots - 1; index++) begin
        void'(send(piece(keys[index], 0, 3, 512, ports[index])));
      end
      void'(send(piece(victim, 2, 4, 400, 32'd0)));
      wait_sent(2000);
      cycles(20 + variant);

      // a hit on the victim right ahead of the miss that needs its slot
      if (variant == 2) begin
        void'(send(piece(victim, 0, 4, 400, random_ports(rng))));
      end else begin
        void'(send(piece(victim, 1, 4, 400, 32'd0)));
      end
      void'(send(fragment(newcomer, variant == 1 ? 0 : 800, 64, 1, variant == 1 ? random_ports(rng) : 32'd0)));
      void'(send(piece(victim, 3, 4, 400, 32'd0)));
      cycles(800);
      ready_percent = 100;
      wait_out(us_cycles(10.0));
      keys.delete();
      ports.delete();
    end
    drain();
  endtask

  // Fill the four ways of a bucket with held entries and give the slots time to write back.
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
    cycles(200);
  endtask

  // first bucket from start on that holds no entry in the model
  function automatic int empty_bucket(int slice, int start);
    for (int step = 0; step < 256; step++) begin
      ref_bucket state;
      state = model.bucket_of(slice, (start + step) % 256);
      if (state.sure + state.doubtful == 0) begin
        return (start + step) % 256;
      end
    end
    return start;
  endfunction

  // A new key right behind the completing fragment of a full bucket must take over the
  // freed way, with the freed entry in every slot of the window in turn. The completing
  // key's slot is the lowest free one, so held fragments of other keys fill the slots below.
  task automatic takeover_every_slot();
    fre_key_t owners[4];
    logic [31:0] owner_ports[4];
    fre_key_t taker;
    int bucket;
    int filler;
    int taker_handle;
    note("case takeover-every-slot: the freed way of every window slot taken over");
    for (int slot = 0; slot < PENDING_SLOTS - 1; slot++) begin
      bucket = empty_bucket(slot % 4, 100 + slot);
      fill_bucket(owners, owner_ports, slot % 4, bucket);

      // one held fragment in each of slot empty buckets, none of them the owners'
      filler = bucket;
      for (int index = 0; index < slot; index++) begin
        filler = empty_bucket(slot % 4, filler + 1);
        if (filler == bucket) begin
          filler = empty_bucket(slot % 4, filler + 1);
        end
        void'(send(fragment(key_for(slot % 4, filler), 1480, 100, 0, 32'd0)));
      end
      void'(send(piece(owners[0], 0, 4, 512, owner_ports[0])));
      taker = key_for(slot % 4, bucket);
      taker_handle = send(fragment(taker, 1480, 100, 0, 32'd0));
      wait_out(2000);
      if (model.records[taker_handle].state != ST_HELD) begin
        model.fail($sformatf("takeover from slot %0d: the new key's fragment was not held", slot));
      end
      for (int index = 1; index < 4; index++) begin
        void'(send(piece(owners[index], 0, 4, 512, owner_ports[index])));
      end
      void'(send(fragment(taker, 0, 1480, 1, random_ports(rng))));
      wait_out(2000);
    end
  endtask

  // Complete an entry of a full bucket and send a new key of the bucket behind it. The new key
  // must take over the freed way at once, whether the freed slot is pinned by a walk or not.
  // Then the old key misses while the new owner still holds the way, so its row read finds
  // its own old key on a way that the window masks.
  task automatic run_way_takeover();
    fre_key_t owners[4];
    logic [31:0] owner_ports[4];
    fre_key_t taker;
    logic [31:0] taker_ports;
    int bucket;
    int taker_handle;

    // the freed slot pinned by its walk, the new key right behind or a few cycles later
    note("case takeover-behind-completion: a new key behind the completing fragment of a full bucket");
    for (int variant = 0; variant < 8; variant++) begin
      bucket = 20 + variant;
      fill_bucket(owners, owner_ports, variant % 4, bucket);
      void'(send(piece(owners[variant % 4], 0, 4, 512, owner_ports[variant % 4])));
      if (variant >= 4) begin
        wait_sent(200);
        cycles(2 * variant - 7);
      end
      taker = key_for(variant % 4, bucket);
      taker_handle = send(fragment(taker, 1480, 100, 0, 32'd0));
      wait_out(2000);
      if (model.records[taker_handle].state != ST_HELD) begin
        model.fail($sformatf("takeover variant %0d: the new key's fragment was not held", variant));
      end

      // release the other owners and the new key
      foreach (owners[index]) begin
        if (index != variant % 4) begin
          void'(send(piece(owners[index], 0, 4, 512, owner_ports[index])));
        end
      end
      void'(send(fragment(taker, 0, 1480, 1, random_ports(rng))));
      wait_out(2000);
    end

    // a freed slot that no walk pins: the last fragment completes a forwarded entry
    note("case takeover-unpinned: a new key behind the last fragment of a full bucket");
    for (int gap = 0; gap < 6; gap++) begin
      bucket = 40 + gap;
      for (int index = 0; index < 4; index++) begin
        owners[index] = key_for(gap % 4, bucket);
        owner_ports[index] = random_ports(rng);
        void'(send(piece(owners[index], 0, 4, 512, owner_ports[index])));
        void'(send(piece(owners[index], 1, 4, 512, 32'd0)));
      end
      wait_out(2000);
      cycles(200);
      void'(send(piece(owners[0], 2, 4, 512, 32'd0)));
      void'(send(piece(owners[0], 3, 4, 512, 32'd0)));
      wait_sent(200);
      cycles(gap);
      taker = key_for(gap % 4, bucket);
      taker_handle = send(fragment(taker, 0, 800, 1, random_ports(rng)));
      wait_out(2000);
      if (model.records[taker_handle].seen_code != CODE_FORWARDED) begin
        model.fail($sformatf("takeover gap %0d: the new key's first fragment left with code %0d", gap,
                             model.records[taker_handle].seen_code));
      end
      for (int index = 1; index < 4; index++) begin
        void'(send(piece(owners[index], 2, 4, 512, 32'd0)));
        void'(send(piece(owners[index], 3, 4, 512, 32'd0)));
      end
      wait_out(2000);
    end

    // The new owner keeps its slot with a fragment every 40 cycles. The old key then misses
    // and finds its stale copy on the masked way, first in a full bucket, where it leaves with
    // code 3, then after another owner has completed, where it takes that way.
    note("case masked-own-key: the old key misses while the new owner holds its way");
    for (int variant = 0; variant < 8; variant++) begin
      int old_index;
      bucket = 60 + variant;
      old_index = variant % 4;
      fill_bucket(owners, owner_ports, variant % 4, bucket);
      taker = key_for(variant % 4, bucket);
      taker_ports = random_ports(rng);
      void'(send(piece(owners[old_index], 0, 4, 512, owner_ports[old_index])));
      void'(send(span(taker, 0, 800, 1, taker_ports)));
      for (int step = 0; step < 12; step++) begin
        wait_sent(200);
        cycles(40);
        void'(send(span(taker, 800 + 8 * step, 808 + 8 * step, 1, 32'd0)));
        if (step == 2 && variant >= 4) begin
          void'(send(piece(owners[(old_index + 1) % 4], 0, 4, 512, owner_ports[(old_index + 1) % 4])));
        end
        if (step == 6) begin
          void'(send(piece(owners[old_index], 1, 4, 512, 32'd0)));
        end
      end
      wait_out(2000);
      foreach (owners[index]) begin
        if (index != old_index && !(variant >= 4 && index == (old_index + 1) % 4)) begin
          void'(send(piece(owners[index], 0, 4, 512, owner_ports[index])));
        end
      end
      wait_out(2000);
    end
    drain();
  endtask

  // After a core reset the settings are their reset values, with no configuration packet:
  // the overlap check is on and the ager expires an entry after 30 units of 1,024 us. The
  // timebase runs at 2.2 core cycles a microsecond, so that the run takes
  // seconds, not the 30 ms that the reset unit needs at 100 MHz.
  task automatic run_reset_settings();
    int handles[$];
    fre_key_t keys[$];
    fre_key_t key;
    int start;
    real tick_ns;

    // Settings that the reset must undo. A second first fragment in every slice, which the
    // overlap check would poison, shows that the packet has reached the slices.
    configure(1, 0, 0, 0);
    for (int slice = 0; slice < 4; slice++) begin
      key = key_for(slice);
      void'(send(span(key, 0, 800, 1, random_ports(rng))));
      void'(send(span(key, 0, 800, 1, random_ports(rng))));
    end
    wait_out(2000);
    pulse_core_reset(0.3);
    tick_ns = 2.2 * period_ns;
    timebase_period_ns = tick_ns / 100.0;
    note($sformatf("timebase at %0.3f ns a microsecond", tick_ns));
    cycles(20);

    // the overlap check is on again
    key = key_for(0);
    void'(send(span(key, 0, 800, 1, random_ports(rng))));
    void'(send(span(key, 0, 800, 1, random_ports(rng))));
    wait_out(2000);

    // one held fragment in every slice, and nothing may leave before 29 units
    for (int slice = 0; slice < 4; slice++) begin
      keys.push_back(key_for(slice));
      handles.push_back(send(fragment(keys[slice], 1480, 200, 0, 32'd0)));
    end
    wait_sent(2000);
    start = cycle;
    while (first_done(handles) < 0 && real'(cycle - start) * period_ns < 31.0 * 1024.0 * tick_ns) begin
      cycles(1000);
    end
    note($sformatf("first held fragment released after %0.1f units", real'(cycle - start) * period_ns /
                   (1024.0 * tick_ns)));
    wait_all(handles, int'(2048.0 * tick_ns / period_ns));
    foreach (handles[index]) begin
      if (model.records[handles[index]].state == ST_DONE &&
          model.records[handles[index]].seen_code != CODE_TIMEOUT) begin
        model.fail($sformatf("handle %0d left with code %0d, expected the timeout code", handles[index],
                             model.records[handles[index]].seen_code));
      end
    end
    timebase_period_ns = 10.0;
  endtask

  // Stop lookup until slice 0's release path and the merge chain are full, and keep offering
  // slice 0 fragments that must leave: forwarded pieces of datagrams whose first fragment has
  // passed, first fragments that release held lists, and first fragments that complete a
  // datagram with a copy of a held piece right behind them. The block may stall ingress or
  // take the fragments in while the path is full, so the run counts both, and checks what
  // leaves once lookup is ready again.
  task automatic run_release_path_full();
    fre_key_t held_keys[$];
    logic [31:0] held_ports[$];
    fre_key_t open_keys[$];
    logic [31:0] open_ports[$];
    int open_sent[$];
    fre_key_t listed_keys[$];
    logic [31:0] listed_ports[$];
    int first_lists[$][$];
    int second_lists[$][$];
    int handle;
    int held_next;
    int listed_next;
    int second_next;
    int stop_cycle;
    int full_cycles;
    int stalled;
    int accepted;
    int offered;
    int resume_cycles;
    int queued;

    // 48 datagrams with three pieces held, 24 forwarding on, and 4 with 20 held that
    // complete on their first fragment, each in a bucket of its own
    note("held, open and completing datagrams in slice 0");
    for (int index = 0; index < 48; index++) begin
      held_keys.push_back(key_for(0, index));
      held_ports.push_back(random_ports(rng));
      for (int part = 1; part <= 3; part++) begin
        void'(send(piece(held_keys[index], part, 6, 512, held_ports[index])));
      end
    end
    for (int index = 0; index < 24; index++) begin
      open_keys.push_back(key_for(0, 100 + index));
      open_ports.push_back(random_ports(rng));
      open_sent.push_back(0);
      void'(send(span(open_keys[index], 0, 1480, 1, open_ports[index])));
    end
    for (int index = 0; index < 4; index++) begin
      int list[$];
      listed_keys.push_back(key_for(0, 200 + index));
      listed_ports.push_back(random_ports(rng));
      for (int part = 1; part <= 20; part++) begin
        list.push_back(send(piece(listed_keys[index], part, 21, 600, listed_ports[index])));
      end
      first_lists.push_back(list);
      second_lists.push_back('{});
    end
    wait_out(5000);

    // Stop lookup and offer a descriptor on every cycle, mostly forwarded pieces. Every
    // eighth is the first fragment of a held datagram, and five later comes a forwarded
    // piece of that datagram. Every 64 steps a listed datagram completes on its first
    // fragment with two copies of held pieces right behind it, which start a new entry, and
    // 24 steps later that entry's first fragment releases the copies.
    note("lookup stopped, releasable fragments offered on every cycle");
    ready_percent = 0;
    stop_cycle = cycle;
    held_next = 0;
    listed_next = 0;
    second_next = 0;
    for (int step = 0; step < 2400; step++) begin
      if (step % 64 == 40 && listed_next < listed_keys.size()) begin
        void'(send(piece(listed_keys[listed_next], 0, 21, 600, listed_ports[listed_next])));
        second_lists[listed_next].push_back(send(piece(listed_keys[listed_next], 5, 21, 600, 32'd0)));
        second_lists[listed_next].push_back(send(piece(listed_keys[listed_next], 7, 21, 600, 32'd0)));
        listed_next++;
      end else if (step % 64 == 0 && second_next < listed_next) begin
        void'(send(piece(listed_keys[second_next], 0, 21, 600, listed_ports[second_next])));
        second_next++;
      end else if (step % 8 == 3 && held_next < held_keys.size()) begin
        void'(send(piece(held_keys[held_next], 0, 6, 512, held_ports[held_next])));
        held_next++;
      end else if (step % 8 == 0 && held_next > 0 && step / 8 - 1 < held_keys.size()) begin
        void'(send(piece(held_keys[step / 8 - 1], 4, 6, 512, 32'd0)));
      end else begin
        int index;
        index = step % open_keys.size();
        void'(send(fragment(open_keys[index], 1480 + 64 * open_sent[index], 64, 1, 32'd0)));
        open_sent[index]++;
      end
    end

    // Count from 600 cycles after the stop, when ingress has offered more fragments than
    // the release FIFO, the merge chain and the slice's queue hold together.
    while (cycle < stop_cycle + 600) begin
      @(negedge clk);
    end
    full_cycles = 1500;
    stalled = 0;
    accepted = 0;
    offered = 0;
    for (int step = 0; step < full_cycles; step++) begin
      @(negedge clk);
      offered += int'(in_valid);
      stalled += int'(in_valid && !in_ready);
      accepted += int'(in_valid && in_ready);
    end
    if (offered != full_cycles) begin
      model.fail($sformatf("bench: ingress offered in %0d of %0d cycles while the path was full", offered,
                           full_cycles));
    end
    note($sformatf("path full for %0d cycles: %0d stalled, %0d descriptors accepted", full_cycles, stalled,
                   accepted));

    // The block must take requests again soon after lookup is ready.
    ready_percent = 100;
    queued = send_queue.size();
    resume_cycles = 0;
    while (!(in_valid && in_ready) && resume_cycles < 200) begin
      @(negedge clk);
      resume_cycles++;
    end
    if (resume_cycles >= 200) begin
      model.fail("ingress still stalled 200 cycles after lookup became ready");
    end
    note($sformatf("ingress took a descriptor %0d cycles after lookup became ready, %0d still queued",
                   resume_cycles, queued));
    wait_out(8 * queued + 5000);

    // The list that completion walked leaves ahead of the new entry's list.
    foreach (listed_keys[index]) begin
      int latest;
      latest = 0;
      foreach (first_lists[index][part]) begin
        if (model.records[first_lists[index][part]].out_cycle > latest) begin
          latest = model.records[first_lists[index][part]].out_cycle;
        end
      end
      foreach (second_lists[index][part]) begin
        if (model.records[second_lists[index][part]].out_cycle <= latest) begin
          model.fail($sformatf("key %s: handle %0d of the second list left at cycle %0d, before the first list ended at cycle %0d",
                               key_label(listed_keys[index]), second_lists[index][part],
                               model.records[second_lists[index][part]].out_cycle, latest));
        end
      end
    end
    drain();
    $display("FIGURE release_full_stall_cycles %0d", stalled);
    $display("FIGURE release_full_accepted %0d", accepted);
  endtask

  // Run selection

  initial begin
    longint seed_value;
    test_name = "workload";
    seed = 1;
    period_ns = 0.73529;
    timebase_period_ns = 10.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    watchdog_us = 150.0;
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
    source = null;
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
      "workload": run_workload();
      "latency": run_latency();
      "late_first": run_late_first();
      "same_bucket": run_same_bucket();
      "full": run_full();
      "overlap": run_overlap();
      "ageing": run_ageing();
      "core_reset": run_core_reset();
      "timebase_reset": run_timebase_reset();
      "both_resets": run_both_resets();
      "random": run_random();
      "victim": run_victim();
      "way_takeover": run_way_takeover();
      "reset_settings": run_reset_settings();
      "release_path_full": run_release_path_full();
      default: model.fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
