// Lander-FRE port runs
package fre_port_pkg;

  import fre_pkg::*;
  import fre_ref_pkg::*;
  import fre_stim_pkg::*;

  function automatic int smaller(int first, int second);
    return first < second ? first : second;
  endfunction

  // Datagrams in progress at once, each cut into pieces of one size and a shorter last piece.
  // Every call offers the next piece of one of them, picked at random, so the source never
  // leaves a cycle empty. A datagram whose pieces have all gone is replaced by a new one.
  class fre_interleaved_source extends fre_source;
    fre_random rng;
    fre_datagram active[$];
    fre_key_t finished[$];
    int most_pieces;
    int in_order_percent;
    int reversed_percent;
    bit stopping;
    int started;
    int reused;

    function new(fre_random source_rng, int in_flight, int pieces, int in_order, int reversed);
      fre_datagram datagram;
      rng = source_rng;
      most_pieces = pieces;
      in_order_percent = in_order;
      reversed_percent = reversed;
      stopping = 0;
      started = 0;
      reused = 0;
      emitted = 0;
      repeat (in_flight) begin
        datagram = new_datagram();
        active.push_back(datagram);
      end
    endfunction

    function void swap(fre_datagram datagram, int one, int other);
      fre_desc_t kept;
      kept = datagram.fragments[one];
      datagram.fragments[one] = datagram.fragments[other];
      datagram.fragments[other] = kept;
    endfunction

    // in offset order, last piece first (reversed), or shuffled
    function void arrange(fre_datagram datagram);
      int pick;
      int count;
      count = datagram.fragments.size();
      pick = rng.below(100);
      if (pick < in_order_percent) begin
        return;
      end
      if (pick < in_order_percent + reversed_percent) begin
        for (int index = 0; index < count / 2; index++) begin
          swap(datagram, index, count - 1 - index);
        end
        return;
      end
      for (int index = count - 1; index > 0; index--) begin
        swap(datagram, index, rng.below(index + 1));
      end
    endfunction

    function fre_datagram new_datagram();
      fre_datagram datagram;
      fre_key_t key;
      int pick;
      int count;
      int size;
      int last;

      // pick the key, a finished datagram's in one case of ten
      if (finished.size() > 0 && rng.chance(10)) begin
        pick = rng.below(finished.size());
        key = finished[pick];
        finished.delete(pick);
        reused++;
      end else begin
        key = random_key(rng, rng.chance(30));
      end
      datagram = new(key);
      datagram.ports = random_ports(rng);

      // Pick the piece size and count. Count times size stays below 65,536, so the total does too.
      pick = rng.below(100);
      if (pick < 4) begin
        count = rng.range(2, 3);
        size = 8 * rng.range(1, smaller(4096, 65535 / (8 * count)));
      end else if (pick < 9) begin
        size = 8 * rng.range(1, 1024);
        count = rng.range(2, smaller(most_pieces, 65535 / size));
      end else begin
        count = rng.range(2, most_pieces);
        size = 8 * rng.range(1, smaller(185, 65535 / (8 * count)));
      end
      last = rng.range(1, size - 1);

      // cut and order the pieces
      for (int index = 0; index < count; index++) begin
        datagram.fragments.push_back(fragment(key, index * size, index < count - 1 ? size : last,
                                              index < count - 1, index == 0 ? datagram.ports : 32'd0));
      end
      arrange(datagram);
      started++;
      return datagram;
    endfunction

    virtual function bit next(output fre_desc_t desc);
      fre_datagram datagram;
      int index;
      desc = '0;
      if (active.size() == 0) begin
        return 0;
      end
      index = rng.below(active.size());
      datagram = active[index];
      desc = datagram.fragments[datagram.sent];
      datagram.sent++;
      if (datagram.done()) begin
        finished.push_back(datagram.key);
        if (stopping) begin
          active.delete(index);
        end else begin
          datagram = new_datagram();
          active[index] = datagram;
        end
      end
      emitted++;
      return 1;
    endfunction
  endclass

  // Descriptors that a run step queues, offered in order
  class fre_queue_source extends fre_source;
    fre_desc_t queue[$];

    virtual function bit next(output fre_desc_t desc);
      desc = '0;
      if (queue.size() == 0) begin
        return 0;
      end
      desc = queue.pop_front();
      emitted++;
      return 1;
    endfunction
  endclass

endpackage

module fre_port_tb;

  import fre_pkg::*;
  import fre_ref_pkg::*;
  import fre_stim_pkg::*;
  import fre_port_pkg::*;

  logic clk;
  logic tb_clk;
  logic rst_n;
  logic tb_rst_n;
  logic in_valid;
  logic in_ready;
  logic out_valid;
  logic out_ready;
  logic scan_en;
  logic scan_mode;
  fre_desc_t in_data;
  fre_desc_t out_data;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  fre_top dut (.*);

  // run settings
  string test_name;
  int seed;
  real period_ns;
  real clk_period_ns;
  real watchdog_us;

  // bench state
  fre_ref_model model;
  fre_random rng;
  fre_random junk_rng;
  fre_steer steer;
  fre_source source;
  int cycle;
  int next_handle;
  int low_edges;
  int high_edges;
  int quiet_until;
  int timebase_edges;
  bit checks_on;
  bit shifting;
  bit codes_forwarded_only;
  int ready_percent;
  int taken_in;
  int taken_out;

  // counted window
  bit counting;
  int window_target;
  int window_cycles;
  int window_accepted;
  int window_stalls;
  int window_empty;
  int most_held;

  // The simulator is two-state, so every bench signal starts from a set value.
  initial begin
    {clk, tb_clk, rst_n, tb_rst_n, in_valid, out_ready, scan_en, scan_mode} = '0;
    in_data = '0;
    scan_in = '0;
    {cycle, low_edges, high_edges, quiet_until, timebase_edges, taken_in, taken_out} = '0;
    {checks_on, shifting, codes_forwarded_only, counting} = '0;
    {window_target, window_cycles, window_accepted, window_stalls, window_empty, most_held} = '0;
    next_handle = 1;
    ready_percent = 100;
  end

  // Both clocks from one process. A run may change the clk period, and edges are placed from
  // absolute time so that a period of fractional picoseconds does not drift.
  task automatic run_clocks();
    real clk_edge_ns;
    real tb_edge_ns;
    clk_edge_ns = clk_period_ns / 2.0;
    tb_edge_ns = 2.718281828;
    forever begin
      if (clk_edge_ns <= tb_edge_ns) begin
        #(clk_edge_ns - $realtime);
        clk = !clk;
        clk_edge_ns += clk_period_ns / 2.0;
      end else begin
        #(tb_edge_ns - $realtime);
        tb_clk = !tb_clk;
        tb_edge_ns += 5.0;
      end
    end
  endtask

  function automatic fre_desc_t noise();
    return fre_desc_t'({junk_rng.next(), junk_rng.next(), junk_rng.next(), junk_rng.next(), junk_rng.next(),
                        junk_rng.next(), junk_rng.next()});
  endfunction

  // Port process: monitor, counters and driver on every rising clk edge
  always @(posedge clk) begin
    fre_desc_t desc;
    bit in_taken;
    bit out_taken;
    cycle++;
    model.set_clock(cycle, $realtime);
    in_taken = in_valid && in_ready;
    out_taken = out_valid && out_ready;

    // Track the core reset. The fourth edge with rst_n low is the first at which nothing may
    // transfer, and the ports stay quiet up to edge D+2.
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
    end else begin
      if (low_edges >= 4) begin
        quiet_until = cycle + 2;
      end
      low_edges = 0;
      high_edges++;
    end
    if (low_edges == 4) begin
      model.core_reset();
      checks_on = 1'b1;
    end
    if (checks_on && (low_edges >= 4 || cycle <= quiet_until) && (in_ready || out_valid)) begin
      model.fail($sformatf("in_ready %0d out_valid %0d in the core reset, %0d edges low and %0d high", in_ready,
                           out_valid, low_edges, high_edges));
    end

    // check transfers against the model
    if (checks_on && in_taken) begin
      taken_in++;
      model.accept(in_data, cycle, $realtime);
    end
    if (checks_on && out_taken) begin
      taken_out++;
      model.observe(out_data, cycle, $realtime);
      if (codes_forwarded_only && out_data.code != CODE_FORWARDED) begin
        model.fail($sformatf("handle %0d (key %s, offset %0d) left with code %0d, every fragment must leave with code 0",
                             out_data.handle, key_label(out_data.key), out_data.offset, out_data.code));
      end
    end
    if (model.pending_held > most_held) begin
      most_held = model.pending_held;
    end

    // count the window, which ends at the edge that takes its last descriptor
    if (counting) begin
      window_cycles++;
      window_empty += int'(!in_valid);
      window_stalls += int'(in_valid && !in_ready);
      window_accepted += int'(in_taken);
      counting = window_accepted < window_target;
    end

    // offer the next descriptor, numbered, with noise in the bits the block must ignore
    if (!in_valid || in_taken) begin
      if (source != null && source.next(desc)) begin
        desc.handle = 24'(next_handle);
        desc.code = 4'(junk_rng.next());
        desc.reserved = 27'(junk_rng.next());
        next_handle++;
        in_valid <= 1'b1;
        in_data <= desc;
      end else begin
        in_valid <= 1'b0;
        in_data <= noise();
      end
    end
    out_ready <= ready_percent >= 100 || junk_rng.chance(ready_percent);
    if (shifting) begin
      scan_in <= SCAN_CHAINS'({junk_rng.next(), junk_rng.next()});
    end
    if (cycle % 128 == 0) begin
      model.update_ageing();
    end
  end

  // Predict the microsecond flag. The prescaler starts two edges after its reset is released and
  // toggles the flag every 100 edges.
  always @(posedge tb_clk) begin
    if (!tb_rst_n) begin
      if (timebase_edges > 0 && checks_on) begin
        model.timebase_reset();
      end
      timebase_edges = 0;
    end else begin
      timebase_edges++;
      if (timebase_edges >= 102 && (timebase_edges - 2) % 100 == 0 && high_edges >= 3) begin
        model.tick();
      end
    end
  end

  // Run steps, on the falling clk edge

  function automatic void note(string message);
    $display("%s: %0.2f us: %s", test_name, $realtime / 1000.0, message);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic finish_run();
    model.summary(test_name);
    note($sformatf("%0d descriptors in, %0d out, %0d cycles", taken_in, taken_out, cycle));
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;

    // hold the caller, since the simulator stops only at the end of the time step
    #1;
  endtask

  task automatic watch();
    while ($realtime < watchdog_us * 1000.0 && model.errors <= 200) begin
      #1000;
    end
    if (model.errors <= 200) begin
      model.fail($sformatf("watchdog: still running after %0.1f us", watchdog_us));
    end
    finish_run();
  endtask

  // Power-up: both resets low with the clocks running, then released one after the other.
  task automatic power_up();
    repeat (6) @(posedge tb_clk);
    #3.1;
    tb_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
  endtask

  // Wait until the source is empty, then until everything accepted has left.
  task automatic wait_drained(int limit);
    int start;
    start = cycle;
    do begin
      @(negedge clk);
    end while ((in_valid || model.pending() > 0) && cycle - start < limit);
    if (model.pending() > 0) begin
      model.fail($sformatf("%0d descriptors still in the block %0d cycles after the last was sent (%0d held):%s",
                           model.pending(), limit, model.pending_held, model.pending_list(4)));
    end
  endtask

  // Runs

  // ooo_throughput: interleaved datagrams, some sent out of order, on every cycle with lookup
  // always ready. Each slice clears its table for 256 cycles after the reset, so the traffic
  // starts 300 cycles after it.
  task automatic run_ooo_throughput(int count, int most_pieces, int in_order, int reversed);
    fre_interleaved_source traffic;
    int warm;
    int start;
    int next_note;
    real figure;
    warm = 2000;
    void'($value$plusargs("count=%d", count));
    void'($value$plusargs("max_pieces=%d", most_pieces));
    void'($value$plusargs("in_order_percent=%d", in_order));
    void'($value$plusargs("reversed_percent=%d", reversed));
    cycles(300);
    traffic = new(rng, 64, most_pieces, in_order, reversed);
    note($sformatf("64 datagrams of 2 to %0d pieces, %0d%% in order, %0d%% reversed, the rest shuffled", most_pieces,
                   in_order, reversed));
    codes_forwarded_only = 1'b1;
    source = traffic;
    cycles(warm);

    // count the window
    note($sformatf("counting the next %0d accepted descriptors", count));
    window_target = count;
    counting = 1'b1;
    start = cycle;
    next_note = 10000;
    while (counting && cycle - start < 4 * count) begin
      @(negedge clk);
      if (counting && window_accepted >= next_note) begin
        note($sformatf("%0d accepted in %0d cycles, %0d stalled", window_accepted, window_cycles, window_stalls));
        next_note += 10000;
      end
    end
    if (counting) begin
      model.fail($sformatf("only %0d descriptors accepted in %0d cycles", window_accepted, window_cycles));
      counting = 1'b0;
    end
    note($sformatf("window closed: %0d accepted in %0d cycles, %0d stalled, %0d fragments held at most",
                   window_accepted, window_cycles, window_stalls, most_held));

    // finish the datagrams in progress, then drain
    traffic.stopping = 1;
    start = cycle;
    while (traffic.active.size() > 0 && cycle - start < 20000) begin
      @(negedge clk);
    end
    source = null;
    wait_drained(20000);
    cycles(300);
    note($sformatf("%0d datagrams sent, %0d on the key of a finished one", traffic.started, traffic.reused));
    if (window_empty > 0) begin
      model.fail($sformatf("bench: in_valid low in %0d cycles of the window", window_empty));
    end
    figure = real'(window_accepted) / real'(window_cycles > 0 ? window_cycles : 1);
    $display("FIGURE ooo_ingress_per_cycle %0.5f", figure);
    $display("FIGURE ooo_stall_cycles %0d", window_stalls);
    if (window_stalls > 0) begin
      model.fail($sformatf("ingress stalled %0d cycles with one descriptor offered on every cycle, %0.5f a cycle",
                           window_stalls, figure));
    end
  endtask

  // Mixed traffic with lookup ready three cycles in four, until the block is empty.
  task automatic mixed_traffic(int length);
    fre_traffic_source traffic;
    int start;
    traffic = new(model, rng, steer);
    ready_percent = 75;
    source = traffic;
    cycles(length);
    traffic.stopping = 1;
    start = cycle;
    while (traffic.active.size() > 0 && cycle - start < 20000) begin
      @(negedge clk);
    end
    source = null;
    ready_percent = 100;
    wait_drained(20000);
    note($sformatf("%0d descriptors in, %0d out, the block is empty", taken_in, taken_out));
  endtask

  // shift_quiet: scan shift after traffic, at the shift clock or at full rate, with the RTL's own
  // assertions watching, then a pin reset and traffic again.
  task automatic run_shift_quiet(bit full_rate);
    fre_queue_source opening;
    fre_key_t key;
    cycles(300);
    note("2,000 cycles of mixed traffic");
    mixed_traffic(2000);

    // Open 8 datagrams in every slice, so that their valid entries hold window slots. A slot
    // idle for 63 cycles writes back and gives up its key, so the shift follows at once.
    opening = new();
    for (int index = 0; index < 32; index++) begin
      key = steer.aim(random_key(rng, rng.chance(30)), index % 4, rng.below(256));
      opening.queue.push_back(fragment(key, 0, 1024, 1, random_ports(rng)));
    end
    source = opening;
    wait_drained(2000);
    source = null;
    note("8 datagrams open in every slice, their first fragments forwarded");

    // shift random bits
    note($sformatf("scan shift for 400 cycles, clk at %0.2f ns", full_rate ? period_ns : 10.0));
    checks_on = 1'b0;
    if (!full_rate) begin
      clk_period_ns = 10.0;
    end
    scan_en = 1'b1;
    scan_mode = 1'b1;
    shifting = 1'b1;
    cycles(400);
    shifting = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    cycles(2);

    // reset through the pins, as for a functional run after a pattern
    note("pin reset of both domains");
    rst_n = 1'b0;
    tb_rst_n = 1'b0;
    repeat (6) @(posedge tb_clk);
    tb_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    #(clk_period_ns * 0.37);
    rst_n = 1'b1;
    clk_period_ns = period_ns;
    cycles(300);
    if (!checks_on) begin
      model.fail("bench: the pin reset was not seen");
    end

    note("1,000 cycles of mixed traffic after the reset");
    mixed_traffic(1000);
    cycles(300);
  endtask

  // Run selection

  initial begin
    longint seed_value;
    test_name = "ooo_throughput";
    seed = 1;
    period_ns = 0.73529;
    watchdog_us = 100.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    clk_period_ns = period_ns;
    model = new();
    model.trace = $test$plusargs("trace");

    // A constructor argument that is a call reads as zero in the simulator, so seeds go through a variable.
    seed_value = longint'(seed) * 7919 + longint'(test_name.len());
    rng = new(seed_value);
    seed_value = longint'(seed) + 29;
    junk_rng = new(seed_value);
    steer = new();
    source = null;
    model.set_clock(0, 0.0);
    $display("%s: seed %0d, clk period %0.5f ns", test_name, seed, period_ns);
    fork
      run_clocks();
      watch();
    join_none
    power_up();
    case (test_name)
      "ooo_throughput": run_ooo_throughput(30000, 45, 50, 25);
      "ooo_throughput_last_first": run_ooo_throughput(20000, 16, 0, 100);
      "shift_quiet": run_shift_quiet(1'b0);
      "shift_quiet_full_rate": run_shift_quiet(1'b1);
      default: model.fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
