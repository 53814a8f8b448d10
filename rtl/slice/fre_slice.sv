// Fragment slice
module fre_slice
  import fre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  fre_req_t    req_data,
  output logic        req_credit,
  output logic        rel_valid,
  output fre_rel_t    rel_data,
  input  logic        rel_credit,
  input  logic [6:0]  time_now,
  input  logic        scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  // Arm the checks after eight cycles in reset. Before the first reset the state
  // is random, and a copy of the reset can read low by chance for a few cycles.
  // Scan shift loads every register with scan data, so the checks stay off
  // from the first cycle of scan_en until the next reset.
  logic [3:0] reset_cycles = '0;
  logic       checks_armed = 1'b0;
  always @(posedge clk) begin
    reset_cycles <= (rst_n || scan_en) ? 4'd0 : reset_cycles + 4'(!reset_cycles[3]);
    if (scan_en) checks_armed <= 1'b0;
    else if (reset_cycles[3]) checks_armed <= 1'b1;
  end

  localparam int RELEASE_DEPTH = 8;
  localparam int WALK_DEPTH = 32;

  typedef enum logic [1:0] {
    OP_FRAGMENT,
    OP_EXPIRY,
    OP_PASS
  } op_t;

  // request past S2, where the bucket has gone to the table address
  typedef struct packed {
    logic [1:0]  kind;
    fre_key_t    key;
    logic [23:0] handle;
    logic [12:0] offset;
    logic [15:0] length;
    logic        mf;
    logic [31:0] ports;
  } request_t;

  // tie off the chains, which are stitched in layout
  assign scan_out = '0;

  // register the inputs
  logic       rst_local_n;
  logic       rst_queue_n;
  logic       rst_window_n;
  logic       rst_store_n;
  logic       credit_in;
  logic [6:0] time_q;

  always_ff @(posedge clk) begin
    time_q <= time_now;
  end

  // Capture the reset once for each group of units. The copies share the
  // load that one flop would drive and leave reset at the same edge.
  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
    rst_queue_n <= rst_n;
    rst_window_n <= rst_n;
    rst_store_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= rel_credit;
    end
  end

  // count cycle parity and clear the table
  logic       odd;
  logic       even;
  logic       clearing;
  logic [7:0] clear_row;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      odd <= 1'b0;
      clearing <= 1'b1;
      clear_row <= '0;
    end else begin
      odd <= !odd;
      if (clearing) begin
        clear_row <= clear_row + 8'd1;
        if (clear_row == 8'd255) begin
          clearing <= 1'b0;
        end
      end
    end
  end

  assign even = !odd;

  // declare signals used ahead of their stage
  logic               r2_valid;
  logic               r2_advance;
  logic               r3_valid;
  logic               r3_loader;
  logic               expiry_valid;
  logic               expiry_taken;
  logic [7:0]         ager_bucket;
  fre_key_t           expiry_key;
  logic               victim_needed;
  logic               words_low;
  logic [PENDING_SLOTS-1:0] window_walking;
  logic [PENDING_SLOTS-1:0] window_counted;
  logic [PENDING_SLOTS-1:0] window_shared;

  // hold the head of the queue in S1

  fre_req_t expiry_req;
  logic     head_valid;
  logic     head_expiry;
  fre_req_t head_data;
  logic     accept;

  always_comb begin
    expiry_req = '0;
    expiry_req.key = expiry_key;
    expiry_req.bucket = ager_bucket;
  end

  fre_input_fifo u_fifo (
    .clk          (clk),
    .rst_n        (rst_queue_n),
    .scan_en      (scan_en),
    .ready        (!clearing),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .expiry_valid (expiry_valid),
    .expiry_data  (expiry_req),
    .expiry_taken (expiry_taken),
    .head_valid   (head_valid),
    .head_expiry  (head_expiry),
    .head_data    (head_data),
    .accept       (accept),
    .credit       (req_credit)
  );

  // compare the head against the window in S2

  logic head_config;
  logic head_pass;
  logic head_lookup;
  logic r2_free;
  logic take_lookup;

  assign head_config = head_valid && !head_expiry && head_data.kind == KIND_CONFIG;
  assign head_pass = head_valid && !head_expiry && head_data.kind[1];
  assign head_lookup = head_valid && (head_expiry || head_data.kind == KIND_FRAGMENT);

  // Acceptance does not wait for the window compare. A miss that finds no
  // free slot waits in R2 and takes the next slot that frees.
  assign r2_free = !r2_valid || r2_advance;
  assign accept = head_config || ((head_pass || head_lookup) && r2_free);
  assign take_lookup = head_lookup && r2_free;

  // apply settings in stream order at S2
  fre_config_t config_word;
  logic [6:0]  timeout;
  logic        ager_enable;
  logic        overlap_enable;

  assign config_word = fre_config_t'(head_data.key.source);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      timeout <= TIMEOUT_RESET;
      ager_enable <= 1'b1;
      overlap_enable <= 1'b1;
    end else if (head_config) begin
      if (config_word.timeout == 7'd0) begin
        timeout <= 7'd1;
      end else if (config_word.timeout > TIMEOUT_MAX) begin
        timeout <= TIMEOUT_MAX;
      end else begin
        timeout <= config_word.timeout;
      end
      ager_enable <= config_word.ager_enable;
      overlap_enable <= config_word.overlap_enable;
    end
  end

  logic [PENDING_SLOTS-1:0] lookup_match;
  logic                     lookup_free;
  logic [SLOT_W-1:0]        free_slot;

  // keep a slot free for the next miss
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      victim_needed <= 1'b0;
    end else begin
      victim_needed <= !lookup_free;
    end
  end

  // The compare result is registered as a one-hot match vector, and R2
  // works out hit, slot and readiness from it in the next cycle.
  op_t                      r2_op;
  logic                     r2_overlap;
  fre_req_t                 r2_req;
  logic                     r2_new;
  logic [PENDING_SLOTS-1:0] r2_match;
  logic                     r2_claimed;
  logic                     r2_late;
  logic                     r2_late_new;
  logic                     r2_lost;
  logic [SLOT_W-1:0]        r2_free_slot;
  logic [PENDING_SLOTS-1:0] window_released_slots;

  logic                     r2_any_match;
  logic [SLOT_W-1:0]        r2_hit_slot;
  logic                     r2_hit;
  logic                     slot_lost;
  logic                     r2_hit_now;
  logic                     r2_owned;
  logic                     r2_ready;
  logic                     r2_loader;
  logic [SLOT_W-1:0]        r2_slot;
  logic                     key_write;
  logic                     key_capture;
  logic [PENDING_SLOTS-1:0] attach;
  logic                     take_late;

  always_comb begin
    r2_hit_slot = '0;
    for (int s = 0; s < PENDING_SLOTS; s++) begin
      if (r2_match[s]) begin
        r2_hit_slot = r2_hit_slot | SLOT_W'(s);
      end
    end
  end

  // A hit on the slot that was released at the end of the last cycle
  // becomes a miss and waits here for a slot of its own.
  assign r2_any_match = |r2_match;
  assign r2_hit = r2_any_match && !r2_lost;
  assign slot_lost = r2_valid && r2_hit && |(r2_match & window_released_slots);
  assign r2_hit_now = r2_hit && !slot_lost;
  assign r2_owned = (r2_claimed && !r2_any_match) || r2_late;
  assign r2_ready = (r2_op == OP_PASS) || r2_hit_now || r2_owned;
  assign r2_loader = (r2_op != OP_PASS) && !r2_hit;
  assign r2_slot = r2_hit_now ? r2_hit_slot : r2_free_slot;
  assign take_late = r2_valid && !r2_ready && lookup_free;
  assign key_write = (r2_new && r2_claimed && !r2_any_match) || r2_late_new;
  assign key_capture = (r2_new && r2_claimed) || r2_late_new;

  always_comb begin
    for (int s = 0; s < PENDING_SLOTS; s++) begin
      attach[s] = (r2_new && !slot_lost && (r2_match[s] || (r2_claimed && !r2_any_match && r2_free_slot == SLOT_W'(s))))
                  || (r2_late_new && r2_free_slot == SLOT_W'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      r2_valid <= 1'b0;
      r2_new <= 1'b0;
      r2_match <= '0;
      r2_claimed <= 1'b0;
      r2_late <= 1'b0;
      r2_late_new <= 1'b0;
      r2_lost <= 1'b0;
    end else begin
      r2_new <= take_lookup;
      r2_late_new <= take_late;
      if (r2_free) begin
        r2_valid <= head_pass || head_lookup;
        r2_match <= take_lookup ? lookup_match : '0;
        r2_claimed <= take_lookup && lookup_free;
        r2_late <= 1'b0;
        r2_lost <= 1'b0;
      end else begin
        r2_late <= r2_late || take_late;
        r2_lost <= r2_lost || slot_lost;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r2_free || take_late) begin
      r2_free_slot <= free_slot;
    end
  end

  // With few hold words free, a hit may leave only when no walk and no
  // other request is on its slot, so that its release never has to park.
  // The check is registered and holds a cycle later, because only
  // requests already past S2 can queue a walk for the slot. The request's
  // own count is on the slot from its second cycle in R2.
  logic [PENDING_SLOTS-1:0] slot_busy;
  logic                     r2_fallback_ok;

  assign slot_busy = window_walking | (r2_new ? window_counted : window_shared);

  always_ff @(posedge clk) begin
    if (!rst_local_n || r2_free) begin
      r2_fallback_ok <= 1'b0;
    end else begin
      r2_fallback_ok <= !r2_hit || (r2_hit_now && !(|(r2_match & slot_busy)));
    end
  end

  // R2 takes a plain load enable, which arrives too late for a clock gate
  always_ff @(posedge clk) begin
    if (r2_free) begin
      r2_op <= head_expiry ? OP_EXPIRY : (head_pass ? OP_PASS : OP_FRAGMENT);
      r2_overlap <= overlap_enable;
      r2_req <= head_data;
    end
  end

  // admit into S3

  logic [3:0] release_pending;
  logic [3:0] release_used;
  logic       release_claimed;
  logic [5:0] walk_reserved;
  logic       walk_unused;
  logic       walk_taken;
  logic       walker_wants;
  logic       walker_turn;
  logic       ager_wants;
  logic       ager_force;
  logic       ager_key_read;
  logic [1:0] ager_way;
  logic       r2_needs_release;
  logic       r2_needs_walk;
  logic       r2_placed;
  logic       release_room;
  logic       space_ok;
  logic       loader_go;
  logic       other_go;
  logic       ager_go;
  logic       table_read;
  logic [7:0] read_bucket;

  // Reserve a walk-queue place before S3, so nothing after S2 ever stalls
  // and S4's register is always free for a read. A fragment needs no release
  // place, since S5 parks a release that finds none, unless the hold store
  // is low on words. Kinds 2 and 3 always claim a place here. S2 leaves the
  // last two places to S5. While words are low it also yields to a waiting
  // walker, so that held lists and timeouts still drain while every fragment
  // claims at S2. Otherwise the walker waits behind one S2 claim at most
  // (walker_turn), or a stream of kinds 2 and 3 could hold the count at 6.
  assign release_used = release_pending + 4'(release_claimed);
  assign release_room = (release_used + 4'(walker_wants && (words_low || walker_turn))) < 4'(RELEASE_DEPTH - 1);
  assign r2_needs_release = (r2_op == OP_PASS) || (r2_op == OP_FRAGMENT && words_low);
  assign r2_needs_walk = (r2_op != OP_PASS);
  assign r2_placed = r2_needs_release;
  assign space_ok = (!r2_needs_release || (release_room && (r2_op == OP_PASS || r2_fallback_ok)))
                    && (!r2_needs_walk || walk_reserved < 6'(WALK_DEPTH));

  // A miss reads on an even cycle and then holds S5 for two cycles, so
  // nothing enters S3 on the odd cycle behind it.
  assign loader_go = even && r2_valid && r2_ready && r2_loader && space_ok && !ager_force;
  assign other_go = r2_valid && r2_ready && !r2_loader && space_ok && !(odd && r3_valid && r3_loader);
  assign r2_advance = loader_go || other_go;
  assign ager_go = even && ager_wants && !loader_go;
  assign table_read = loader_go || ager_go;
  assign read_bucket = loader_go ? r2_req.bucket : ager_bucket;

  // register S3

  op_t               r3_op;
  logic              r3_placed;
  logic [SLOT_W-1:0] r3_slot;
  logic              r3_overlap;
  request_t          r3_req;
  logic              r3_ager_scan;
  logic              r3_ager_key;
  logic [1:0]        r3_ager_way;
  logic [7:0]        r3_table_bucket;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      r3_valid <= 1'b0;
      r3_loader <= 1'b0;
      r3_ager_scan <= 1'b0;
      r3_ager_key <= 1'b0;
    end else begin
      r3_valid <= r2_advance;
      r3_loader <= loader_go;
      r3_ager_scan <= ager_go && !ager_key_read;
      r3_ager_key <= ager_go && ager_key_read;
    end
  end

  always_ff @(posedge clk) begin
    r3_ager_way <= ager_way;
    r3_table_bucket <= read_bucket;
  end

  logic r3_gclk;

  fre_clock_gate u_r3_gate (
    .clk         (clk),
    .enable      (r2_advance),
    .test_enable (scan_en),
    .gclk        (r3_gclk)
  );

  always_ff @(posedge r3_gclk) begin
    r3_op <= r2_op;
    r3_placed <= r2_placed;
    r3_slot <= r2_slot;
    r3_overlap <= r2_overlap;
    r3_req <= '{
      kind:   r2_req.kind,
      key:    r2_req.key,
      handle: r2_req.handle,
      offset: r2_req.offset,
      length: r2_req.length,
      mf:     r2_req.mf,
      ports:  r2_req.ports
    };
  end

  // compare and capture in S4

  logic [3:0]       table_hit;
  logic [3:0][86:0] table_fields;
  logic             table_key_valid;
  logic             window_has_way;
  logic [86:0]      window_fields;
  logic [3:0]       window_mask;
  logic [PENDING_SLOTS-1:0] window_bucket_match;
  logic [3:0]       reclaim_ways;

  // do the fragment arithmetic ahead of S5
  logic               r3_first;
  logic               r3_last;
  logic [16:0]        r3_end;
  logic signed [18:0] r3_delta;

  assign r3_first = (r3_req.offset == 13'd0);
  assign r3_last = !r3_req.mf;
  assign r3_end = {1'b0, r3_req.offset, 3'b000} + {1'b0, r3_req.length};
  assign r3_delta = $signed({2'b00, r3_last ? r3_end : 17'd0}) - $signed({3'b000, r3_req.length});

  // register S5

  logic               r4_valid;
  logic               r4_load_phase;
  logic               r4_ager_scan;
  logic [3:0]         r4_mask;
  logic [PENDING_SLOTS-1:0] r4_bucket_match;
  op_t                r4_op;
  logic               r4_placed;
  logic [SLOT_W-1:0]  r4_slot;
  logic               r4_overlap;
  request_t           r4_req;
  logic [87:0]        r4_view;
  logic               r4_first;
  logic               r4_last;
  logic [16:0]        r4_end;
  logic [16:0]        r4_delta;
  logic signed [18:0] r4_settle;
  logic signed [18:0] r4_limit;
  logic               r4_stay;
  logic               r4_writes;
  logic               r4_walking;

  assign r4_stay = r4_valid && r4_load_phase;
  assign r4_writes = r4_valid && (r4_op != OP_PASS);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      r4_valid <= 1'b0;
      r4_load_phase <= 1'b0;
      r4_ager_scan <= 1'b0;
    end else begin
      r4_valid <= r3_valid || r4_stay;
      r4_load_phase <= r3_valid && r3_loader;
      r4_ager_scan <= r3_ager_scan;
    end
  end

  always_ff @(posedge clk) begin
    r4_mask <= window_mask;
    r4_bucket_match <= window_bucket_match;
  end

  logic r4_gclk;

  fre_clock_gate u_r4_gate (
    .clk         (clk),
    .enable      (r3_valid),
    .test_enable (scan_en),
    .gclk        (r4_gclk)
  );

  always_ff @(posedge r4_gclk) begin
    r4_op <= r3_op;
    r4_placed <= r3_placed;
    r4_slot <= r3_slot;
    r4_overlap <= r3_overlap;
    r4_req <= r3_req;
    r4_first <= r3_first;
    r4_last <= r3_last;
    r4_end <= r3_end;
    r4_delta <= r3_delta[16:0];
    r4_settle <= -r3_delta;
    r4_limit <= -19'sd65535 - r3_delta;
  end

  // Take the slot view in S4, or the copy that S5 is writing to the same
  // slot in this cycle, so that S5 starts from a register.
  logic        view_forward;
  logic [87:0] written_view;
  logic        view_gclk;

  assign view_forward = r4_stay || (r4_writes && r4_slot == r3_slot);

  fre_clock_gate u_view_gate (
    .clk         (clk),
    .enable      (r3_valid || r4_stay),
    .test_enable (scan_en),
    .gclk        (view_gclk)
  );

  always_ff @(posedge view_gclk) begin
    r4_view <= view_forward ? written_view : {window_has_way, window_fields};
  end

  // load and update in S5

  logic load_phase;
  logic apply_phase;
  logic apply_lookup;

  assign load_phase = r4_valid && r4_load_phase;
  assign apply_phase = r4_valid && !r4_load_phase;
  assign apply_lookup = apply_phase && (r4_op != OP_PASS);

  // select a way on a miss, with ways of resident slots masked
  logic [3:0]  take_hit;
  logic [3:0]  free_way;
  logic        load_has_way;
  logic [1:0]  load_way;
  logic        load_reclaim;
  logic [86:0] load_fields;

  always_comb begin
    take_hit = table_hit & ~r4_mask;
    for (int w = 0; w < 4; w++) begin
      free_way[w] = !table_fields[w][86] && !r4_mask[w];
    end
    load_has_way = (|take_hit) || (|free_way) || (|reclaim_ways);
    load_reclaim = !(|take_hit) && !(|free_way) && (|reclaim_ways);
    load_way = '0;
    for (int w = 3; w >= 0; w--) begin
      if (reclaim_ways[w]) begin
        load_way = 2'(w);
      end
    end
    for (int w = 3; w >= 0; w--) begin
      if (free_way[w]) begin
        load_way = 2'(w);
      end
    end
    if (|take_hit) begin
      load_way = '0;
      for (int w = 0; w < 4; w++) begin
        if (take_hit[w]) begin
          load_way = load_way | 2'(w);
        end
      end
    end
    load_fields = '0;
    for (int w = 0; w < 4; w++) begin
      if (take_hit[w]) begin
        load_fields = load_fields | table_fields[w];
      end
    end
  end

  // read, modify and write the slot copy
  logic        hold_available;
  logic [9:0]  hold_link;
  logic [86:0] next_fields;
  logic        release_valid;
  logic [3:0]  release_code;
  logic [31:0] release_ports;
  logic        hold;
  logic [9:0]  hold_next;
  logic        walk;
  logic [3:0]  walk_code;
  logic [31:0] walk_ports;
  logic [9:0]  walk_top;

  fre_entry_update u_update (
    .fields         (r4_view[86:0]),
    .has_way        (r4_view[87]),
    .expiry         (r4_op == OP_EXPIRY),
    .first          (r4_first),
    .last           (r4_last),
    .frag_end       (r4_end),
    .delta          (r4_delta),
    .settle         (r4_settle),
    .limit          (r4_limit),
    .frag_ports     (r4_req.ports),
    .overlap_enable (r4_overlap),
    .ager_enable    (ager_enable),
    .timeout        (timeout),
    .time_now       (time_q),
    .hold_available (hold_available),
    .hold_link      (hold_link),
    .next_fields    (next_fields),
    .release_valid  (release_valid),
    .release_code   (release_code),
    .release_ports  (release_ports),
    .hold           (hold),
    .hold_next      (hold_next),
    .walk           (walk),
    .walk_code      (walk_code),
    .walk_ports     (walk_ports),
    .walk_top       (walk_top)
  );

  logic        slot_write;
  logic [86:0] write_fields;
  logic        release_full;
  logic        park;
  logic        hold_take;

  assign slot_write = load_phase || apply_lookup;
  assign write_fields = load_phase ? load_fields : next_fields;

  // Park a release when the queue has no place, or when its slot has a walk
  // queued or running, so that no release overtakes a parked one of its key.
  // Both terms come from flops, which leaves one gate after the release.
  assign release_full = release_used == 4'(RELEASE_DEPTH);
  assign park = apply_lookup && release_valid && !r4_placed && (release_full || r4_walking);
  assign hold_take = apply_lookup && (hold || park);

  // Take the slot's walking bit with the view. A walk that S5 queues for the
  // same slot in this cycle is not counted until two edges later, so it is
  // forwarded here.
  logic walk_forward;

  assign walk_forward = apply_lookup && r4_slot == r3_slot && (walk || park);

  always_ff @(posedge view_gclk) begin
    r4_walking <= r4_stay ? window_walking[r4_slot] : (window_walking[r3_slot] || walk_forward);
  end

  // queue a walk a cycle later, off the S5 path
  logic              walk_push;
  logic [SLOT_W-1:0] walk_slot;
  logic [9:0]        walk_push_top;
  logic [3:0]        walk_push_code;
  logic [31:0]       walk_push_ports;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      walk_push <= 1'b0;
    end else begin
      walk_push <= apply_lookup && (walk || park);
    end
  end

  // A parked word heads its walk, on top of the list when the same update
  // starts one, and the walk then carries the release's code and ports.
  always_ff @(posedge clk) begin
    walk_slot <= r4_slot;
    walk_push_top <= park ? hold_link : walk_top;
    walk_push_code <= walk ? walk_code : release_code;
    walk_push_ports <= park ? release_ports : walk_ports;
  end

  assign written_view = {load_phase ? load_has_way : r4_view[87], write_fields};

  // register S6

  logic       r5_valid;
  logic       r5_release;
  logic       r5_placed;
  fre_rel_t   r5_rel;
  logic       r5_push;
  logic [9:0] r5_push_link;
  fre_hold_t  r5_push_word;
  logic       r5_load;

  assign r5_load = apply_phase && (r4_op != OP_EXPIRY);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      r5_valid <= 1'b0;
      r5_release <= 1'b0;
      r5_push <= 1'b0;
    end else begin
      r5_valid <= r5_load;
      r5_release <= r5_load && ((r4_op == OP_PASS) || (release_valid && !park));
      r5_push <= hold_take;
    end
  end

  logic r5_gclk;

  fre_clock_gate u_r5_gate (
    .clk         (clk),
    .enable      (r5_load),
    .test_enable (scan_en),
    .gclk        (r5_gclk)
  );

  always_ff @(posedge r5_gclk) begin
    r5_placed <= r4_placed;
    r5_rel.kind <= r4_req.kind;
    r5_rel.key <= r4_req.key;
    r5_rel.handle <= r4_req.handle;
    r5_rel.offset <= r4_req.offset;
    r5_rel.length <= r4_req.length;
    r5_rel.mf <= r4_req.mf;
    r5_rel.ports <= (r4_op == OP_PASS) ? r4_req.ports : release_ports;
    r5_rel.code <= (r4_op == OP_PASS) ? CODE_NO_ENTRY : release_code;
    r5_push_link <= hold_link;
    r5_push_word <= '{
      handle: r4_req.handle,
      offset: r4_req.offset,
      length: r4_req.length,
      mf:     r4_req.mf,
      next:   park ? (walk ? walk_top : hold_link) : hold_next
    };
  end

  // connect the units

  logic              wb_write;
  logic [7:0]        wb_bucket;
  logic [1:0]        wb_way;
  fre_entry_t        wb_entry;
  logic [SLOT_W-1:0] walker_slot;
  fre_key_t          walker_key;
  logic              walker_done;
  logic              walker_done_q;
  logic [SLOT_W-1:0] walker_done_slot;
  logic              walker_release_valid_next;
  logic              walker_started;
  logic              walker_read;
  logic [9:0]        walker_link;
  fre_hold_t         walker_word;
  logic              walker_release_valid;
  fre_rel_t          walker_release;
  logic              sent;

  // give the walker a turn after an S2 claim that it waited behind
  always_ff @(posedge clk) begin
    if (!rst_local_n || !walker_wants || walker_read) begin
      walker_turn <= 1'b0;
    end else if (r2_advance && r2_placed) begin
      walker_turn <= 1'b1;
    end
  end

  fre_window u_window (
    .clk            (clk),
    .rst_n          (rst_window_n),
    .scan_en        (scan_en),
    .odd            (odd),
    .enable         (!clearing),
    .lookup_key     (head_data.key),
    .lookup_match   (lookup_match),
    .lookup_free    (lookup_free),
    .free_slot      (free_slot),
    .take           (take_lookup),
    .take_late      (take_late),
    .attach         (attach),
    .key_write      (key_write),
    .key_capture    (key_capture),
    .key_write_slot (r2_free_slot),
    .key_write_key  (r2_req.key),
    .key_write_bucket (r2_req.bucket),
    .view_slot      (r3_slot),
    .view_has_way   (window_has_way),
    .view_fields    (window_fields),
    .mask_bucket    (r3_table_bucket),
    .mask           (window_mask),
    .bucket_match   (window_bucket_match),
    .reclaim_match  (r4_bucket_match),
    .reclaim_ways   (reclaim_ways),
    .write          (slot_write),
    .write_slot     (r4_slot),
    .write_fields   (write_fields),
    .load           (load_phase),
    .load_has_way   (load_has_way),
    .load_way       (load_way),
    .load_reclaim   (load_reclaim),
    .applied        (apply_lookup),
    .walk_push      (walk_push),
    .walk_push_slot (walk_slot),
    .walk_done      (walker_done_q),
    .walk_done_slot (walker_done_slot),
    .walk_slot      (walker_slot),
    .walk_key       (walker_key),
    .walking        (window_walking),
    .counted        (window_counted),
    .shared         (window_shared),
    .victim_needed  (victim_needed),
    .released_slots (window_released_slots),
    .wb_write       (wb_write),
    .wb_bucket      (wb_bucket),
    .wb_way         (wb_way),
    .wb_entry       (wb_entry)
  );

  fre_table u_table (
    .clk          (clk),
    .rst_n        (rst_store_n),
    .scan_en      (scan_en),
    .clear        (clearing),
    .clear_row    (clear_row),
    .read         (table_read),
    .read_bucket  (read_bucket),
    .write        (wb_write),
    .write_bucket (wb_bucket),
    .write_way    (wb_way),
    .write_entry  (wb_entry),
    .compare      ((r3_valid && r3_loader) || r3_ager_scan),
    .compare_key  (r3_req.key),
    .hit          (table_hit),
    .fields       (table_fields),
    .key_capture  (r3_ager_key),
    .key_way      (r3_ager_way),
    .key_valid    (table_key_valid),
    .key          (expiry_key)
  );

  fre_ager u_ager (
    .clk          (clk),
    .rst_n        (rst_store_n),
    .enable       (!clearing),
    .odd          (odd),
    .wants        (ager_wants),
    .force_grant  (ager_force),
    .bucket       (ager_bucket),
    .key_read     (ager_key_read),
    .way          (ager_way),
    .grant        (ager_go),
    .scan_valid   (r4_ager_scan),
    .fields       (table_fields),
    .mask         (r4_mask),
    .time_now     (time_q),
    .timeout      (timeout),
    .ager_enable  (ager_enable),
    .key_valid    (table_key_valid),
    .expiry_valid (expiry_valid),
    .expiry_accept(expiry_taken)
  );

  fre_hold_store u_hold (
    .clk        (clk),
    .rst_n      (rst_store_n),
    .scan_en    (scan_en),
    .clear      (clearing),
    .clear_row  (clear_row),
    .avoid_bank (walker_link[9:8]),
    .available  (hold_available),
    .link       (hold_link),
    .take       (hold_take),
    .push       (r5_push),
    .push_link  (r5_push_link),
    .push_word  (r5_push_word),
    .read       (walker_read),
    .read_link  (walker_link),
    .release_word (walker_release_valid_next),
    .read_word  (walker_word),
    .words_low  (words_low)
  );

  fre_walker #(
    .DEPTH (WALK_DEPTH)
  ) u_walker (
    .clk           (clk),
    .rst_n         (rst_store_n),
    .scan_en       (scan_en),
    .push          (walk_push),
    .push_slot     (walk_slot),
    .push_top      (walk_push_top),
    .push_code     (walk_push_code),
    .push_ports    (walk_push_ports),
    .started       (walker_started),
    .read          (walker_read),
    .read_link     (walker_link),
    .read_word     (walker_word),
    .push_busy     (r5_push),
    .push_bank     (r5_push_link[9:8]),
    .space         (release_used < 4'(RELEASE_DEPTH - 2)),
    .wants         (walker_wants),
    .slot          (walker_slot),
    .slot_key      (walker_key),
    .done          (walker_done),
    .reading       (walker_release_valid_next),
    .release_valid (walker_release_valid),
    .release_data  (walker_release)
  );

  fre_release_queue #(
    .DEPTH (RELEASE_DEPTH)
  ) u_release (
    .clk          (clk),
    .rst_n        (rst_queue_n),
    .scan_en      (scan_en),
    .first_valid  (r5_valid && r5_release),
    .first_data   (r5_rel),
    .second_valid (walker_release_valid),
    .second_data  (walker_release),
    .credit       (credit_in),
    .sent         (sent),
    .rel_valid    (rel_valid),
    .rel_data     (rel_data)
  );

  // end a walk in the window a cycle late
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      walker_done_q <= 1'b0;
    end else begin
      walker_done_q <= walker_done;
    end
  end

  always_ff @(posedge clk) begin
    walker_done_slot <= walker_slot;
  end

  // Count the release places in use: claims from S2, S5 and the walker,
  // releases at S6 and queued releases. The S5 claim is counted from the S6
  // register, a cycle late, and release_used adds it back for the claims.
  // A request that claimed at S2 and was then held gives its place back.
  assign release_claimed = r5_release && !r5_placed;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      release_pending <= '0;
      walk_reserved <= '0;
      walk_unused <= 1'b0;
      walk_taken <= 1'b0;
    end else begin
      release_pending <= release_pending
                         + 4'(r2_advance && r2_needs_release)
                         + 4'(release_claimed)
                         + 4'(walker_read)
                         - 4'(r5_valid && r5_placed && !r5_release)
                         - 4'(sent);
      walk_unused <= apply_lookup && !walk && !park;
      walk_taken <= walker_started;
      walk_reserved <= walk_reserved
                       + 6'(r2_advance && r2_needs_walk)
                       - 6'(walk_unused)
                       - 6'(walk_taken);
    end
  end

  // check the pipeline invariants
  assert property (@(posedge clk) disable iff (!rst_local_n || !checks_armed) !(r3_valid && r4_stay));
  assert property (@(posedge clk) disable iff (!rst_local_n || !checks_armed) table_read |-> even);
  assert property (@(posedge clk) disable iff (!rst_local_n || !checks_armed) apply_lookup && !r4_view[86] |-> r4_view[85:0] == '0);
  assert property (@(posedge clk) disable iff (!rst_local_n || !checks_armed) wb_write |-> odd);
  assert property (@(posedge clk) disable iff (!rst_local_n || !checks_armed) release_used <= 4'(RELEASE_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_local_n || !checks_armed) walk_reserved <= 6'(WALK_DEPTH));

  // check the parking rules
  assert property (@(posedge clk) disable iff (!rst_local_n || !checks_armed) park |-> hold_available);
  assert property (@(posedge clk) disable iff (!rst_local_n || !checks_armed) apply_lookup && r4_placed |-> !r4_walking);
  assert property (@(posedge clk) disable iff (!rst_local_n || !checks_armed) park && walk |-> walk_code == release_code);

  // A loaded miss can find its own key on a masked way only when a slot of another key has
  // taken the way over from a freed entry, whose old words the RAM still holds.
  for (genvar s = 0; s < PENDING_SLOTS; s++) begin : g_masked_hit
    assert property (@(posedge clk) disable iff (!rst_local_n || !checks_armed)
      load_phase && r4_bucket_match[s] && table_hit[u_window.way[s]] |-> u_window.key[s] != r4_req.key);
  end

endmodule
