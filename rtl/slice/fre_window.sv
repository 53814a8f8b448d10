// Pending window
module fre_window
  import fre_pkg::*;
#(
  parameter int SLOTS = PENDING_SLOTS,
  parameter int INDEX_W = SLOT_W
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               odd,
  input  logic               enable,

  // S2 lookup
  input  fre_key_t           lookup_key,
  output logic [SLOTS-1:0]   lookup_match,
  output logic               lookup_free,
  output logic [INDEX_W-1:0] free_slot,
  input  logic               take,
  input  logic               take_late,

  // the request in R2 counts on its slot from the next cycle
  input  logic [SLOTS-1:0]   attach,

  // key of the slot allocated last cycle, written from R2
  input  logic               key_write,
  input  logic               key_capture,
  input  logic [INDEX_W-1:0] key_write_slot,
  input  fre_key_t           key_write_key,
  input  logic [7:0]         key_write_bucket,

  // S4 view of one slot and the way mask of one bucket
  input  logic [INDEX_W-1:0] view_slot,
  output logic               view_has_way,
  output logic [86:0]        view_fields,
  input  logic [7:0]         mask_bucket,
  output logic [3:0]         mask,
  output logic [SLOTS-1:0]   bucket_match,

  // freed entries whose way a miss may take over
  input  logic [SLOTS-1:0]   reclaim_match,
  output logic [3:0]         reclaim_ways,

  // S5 updates
  input  logic               write,
  input  logic [INDEX_W-1:0] write_slot,
  input  logic [86:0]        write_fields,
  input  logic               load,
  input  logic               load_has_way,
  input  logic [1:0]         load_way,
  input  logic               load_reclaim,
  input  logic               applied,

  // walks
  input  logic               walk_push,
  input  logic [INDEX_W-1:0] walk_push_slot,
  input  logic               walk_done,
  input  logic [INDEX_W-1:0] walk_done_slot,
  input  logic [INDEX_W-1:0] walk_slot,
  output fre_key_t           walk_key,

  // slots with a walk queued or running, and slots that requests count on
  output logic [SLOTS-1:0]   walking,
  output logic [SLOTS-1:0]   counted,
  output logic [SLOTS-1:0]   shared,

  // write-back
  input  logic               victim_needed,
  output logic [SLOTS-1:0]   released_slots,
  output logic               wb_write,
  output logic [7:0]         wb_bucket,
  output logic [1:0]         wb_way,
  output fre_entry_t         wb_entry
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

  localparam int IDLE_LIMIT = 63;
  localparam int SPARE_SLOTS = 2;
  localparam int SPARE_IDLE = 4;

  // keep the slot state
  logic [SLOTS-1:0] resident;
  logic [SLOTS-1:0] loaded;
  logic [SLOTS-1:0] leaving;
  logic [SLOTS-1:0] has_way;
  logic [1:0]       way [SLOTS];
  logic [2:0]       count [SLOTS];
  logic [5:0]       walks [SLOTS];
  logic [5:0]       idle [SLOTS];
  fre_key_t         key [SLOTS];
  logic [7:0]       bucket [SLOTS];
  logic [86:0]      fields [SLOTS];

  // compare the key against every slot in parallel
  logic [SLOTS-1:0]   match;
  logic [SLOTS-1:0]   free_pick;
  logic [INDEX_W-1:0] free_index;

  // A slot allocated last cycle has no key register yet. R2's copy of the
  // key stands in for it, or it was taken for a request that hit and is
  // given back now.
  logic [SLOTS-1:0] fresh;
  logic             forward_match;

  assign forward_match = key_write && (key_write_key == lookup_key);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (fresh[s]) begin
        match[s] = forward_match && key_write_slot == INDEX_W'(s);
      end else begin
        match[s] = resident[s] && (key[s] == lookup_key);
      end
    end
  end

  // pick the lowest free slot
  always_comb begin
    free_pick = '0;
    free_index = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!resident[s]) begin
        free_pick = '0;
        free_pick[s] = 1'b1;
        free_index = INDEX_W'(s);
      end
    end
  end

  assign lookup_match = match;
  assign lookup_free = |free_pick;
  assign free_slot = free_index;

  // Every request taken at S2 claims the lowest free slot before the
  // compare has settled. A miss keeps it, a hit gives it back a cycle later.
  // A miss that found no free slot claims one later from R2.
  logic [SLOTS-1:0] alloc;
  logic [SLOTS-1:0] unused;

  assign alloc = (take || take_late) ? free_pick : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= '0;
    end else begin
      fresh <= alloc;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      unused[s] = fresh[s] && !(key_write && key_write_slot == INDEX_W'(s));
    end
  end

  // read the S4 view and the way mask
  assign view_has_way = has_way[view_slot];
  assign view_fields = fields[view_slot];

  always_comb begin
    mask = '0;
    for (int s = 0; s < SLOTS; s++) begin
      bucket_match[s] = resident[s] && has_way[s] && bucket[s] == mask_bucket;
      if (bucket_match[s]) begin
        mask[way[s]] = 1'b1;
      end
    end
  end

  // A slot whose entry was freed still masks its way until it is written
  // back. A miss on a full bucket takes such a way over, so the bucket is
  // full only when four live entries hold it.
  logic [SLOTS-1:0] reclaim;

  always_comb begin
    reclaim_ways = '0;
    for (int s = 0; s < SLOTS; s++) begin
      reclaim[s] = reclaim_match[s] && resident[s] && has_way[s] && !fields[s][86];
      if (reclaim[s]) begin
        reclaim_ways[way[s]] = 1'b1;
      end
    end
  end

  assign walk_key = key[walk_slot];

  // A walk pushed in this cycle is not in the count until the next edge.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      walking[s] = walks[s] != 6'd0 || (walk_push && walk_push_slot == INDEX_W'(s));
      counted[s] = count[s] != 3'd0;
      shared[s] = count[s] > 3'd1;
    end
  end

  // Counts take a request from R2, a cycle after the compare. Proposal and
  // capture look at the registered counts only, since a later attach just
  // keeps the slot resident, but the release also waits for an attach or
  // a walk push that is in flight.
  logic [SLOTS-1:0] quiet;
  logic [SLOTS-1:0] idle_slot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      quiet[s] = count[s] == 3'd0 && walks[s] == 6'd0;
      idle_slot[s] = quiet[s] && !attach[s] && !(walk_push && walk_push_slot == INDEX_W'(s));
    end
  end

  // Write back idle slots early while few slots are free, so that a miss
  // rarely waits for a whole write-back. The free count is registered.
  logic spare_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_low <= 1'b0;
    end else begin
      spare_low <= $countones(~resident) <= SPARE_SLOTS;
    end
  end

  // select a slot to write back
  logic [SLOTS-1:0]   eligible;
  logic [SLOTS-1:0]   eligible_free;
  logic               propose;
  logic [INDEX_W-1:0] propose_index;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      eligible[s] = resident[s] && loaded[s] && !leaving[s] && quiet[s]
                    && (!fields[s][86] || idle[s] == 6'(IDLE_LIMIT) || victim_needed
                        || (spare_low && idle[s] >= 6'(SPARE_IDLE)));
      eligible_free[s] = eligible[s] && !fields[s][86];
    end
    propose_index = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (eligible[s]) begin
        propose_index = INDEX_W'(s);
      end
    end
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (eligible_free[s]) begin
        propose_index = INDEX_W'(s);
      end
    end
  end

  assign propose = enable && odd && (|eligible);

  // Write-back runs over four cycles: propose (odd), check and capture
  // (even), write (odd), drain (even). A request may still attach to a
  // leaving slot. Before the capture that cancels the write-back; after it
  // the captured copy is written anyway, and the slot stays resident if its
  // count is no longer zero when it drains. A hit in the drain cycle itself
  // is not seen here: R2 turns it into a miss in the next cycle.
  logic               proposed;
  logic [INDEX_W-1:0] proposed_slot;
  logic               capture;
  logic               writing;
  logic [INDEX_W-1:0] writing_slot;
  logic               writing_has_way;
  logic               draining;
  logic [INDEX_W-1:0] draining_slot;

  assign capture = proposed && quiet[proposed_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proposed <= 1'b0;
      writing <= 1'b0;
      draining <= 1'b0;
    end else begin
      proposed <= propose;
      writing <= capture;
      draining <= writing;
    end
  end

  always_ff @(posedge clk) begin
    if (propose) begin
      proposed_slot <= propose_index;
    end
    if (capture) begin
      writing_slot <= proposed_slot;
      writing_has_way <= has_way[proposed_slot];
    end
    if (writing) begin
      draining_slot <= writing_slot;
    end
  end

  logic wb_gclk;

  fre_clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (proposed),
    .test_enable (scan_en),
    .gclk        (wb_gclk)
  );

  always_ff @(posedge wb_gclk) begin
    wb_bucket <= bucket[proposed_slot];
    wb_way <= way[proposed_slot];
    wb_entry <= {fields[proposed_slot][86], key[proposed_slot], fields[proposed_slot][85:0]};
  end

  assign wb_write = writing && writing_has_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_slots <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        released_slots[s] <= draining && draining_slot == INDEX_W'(s) && idle_slot[s];
      end
    end
  end

  // update each slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic this_write;
    logic this_applied;
    logic this_push;
    logic this_done;
    logic this_propose;
    logic this_cancel;
    logic this_release;
    logic this_reclaim;

    assign this_write = write && write_slot == INDEX_W'(s);
    assign this_applied = applied && write_slot == INDEX_W'(s);
    assign this_push = walk_push && walk_push_slot == INDEX_W'(s);
    assign this_done = walk_done && walk_done_slot == INDEX_W'(s);
    assign this_propose = propose && propose_index == INDEX_W'(s);
    assign this_cancel = proposed && !capture && proposed_slot == INDEX_W'(s);
    assign this_release = draining && draining_slot == INDEX_W'(s) && idle_slot[s];
    assign this_reclaim = load && load_reclaim && reclaim[s] && way[s] == load_way;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        resident[s] <= 1'b0;
        loaded[s] <= 1'b0;
        leaving[s] <= 1'b0;
        has_way[s] <= 1'b0;
        way[s] <= '0;
        count[s] <= '0;
        walks[s] <= '0;
        idle[s] <= '0;
      end else begin
        count[s] <= count[s] + 3'(attach[s]) - 3'(this_applied);
        walks[s] <= walks[s] + 6'(this_push) - 6'(this_done);

        if (attach[s] || this_applied) begin
          idle[s] <= '0;
        end else if (idle[s] != 6'(IDLE_LIMIT)) begin
          idle[s] <= idle[s] + 6'd1;
        end

        if (alloc[s]) begin
          resident[s] <= 1'b1;
        end else if (this_release || unused[s]) begin
          resident[s] <= 1'b0;
        end

        if (alloc[s] || this_release) begin
          loaded[s] <= 1'b0;
          has_way[s] <= 1'b0;
        end else if (load && this_write) begin
          loaded[s] <= 1'b1;
          has_way[s] <= load_has_way;
        end else if (this_reclaim) begin
          has_way[s] <= 1'b0;
        end

        if (load && this_write) begin
          way[s] <= load_way;
        end

        if (this_propose) begin
          leaving[s] <= 1'b1;
        end else if (this_cancel || (draining && draining_slot == INDEX_W'(s))) begin
          leaving[s] <= 1'b0;
        end
      end
    end

    // Write key and bucket the cycle after allocation. A slot that a hit
    // gives back takes them too, which does no harm.
    logic        key_gclk;
    fre_key_t    key_reg;
    logic [7:0]  bucket_reg;
    logic [86:0] fields_reg;

    fre_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (key_capture && key_write_slot == INDEX_W'(s)),
      .test_enable (scan_en),
      .gclk        (key_gclk)
    );

    always_ff @(posedge key_gclk) begin
      key_reg <= key_write_key;
      bucket_reg <= key_write_bucket;
    end

    assign key[s] = key_reg;
    assign bucket[s] = bucket_reg;

    // write the entry copy, from S5 only
    logic fields_gclk;

    fre_clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (this_write),
      .test_enable (scan_en),
      .gclk        (fields_gclk)
    );

    always_ff @(posedge fields_gclk) begin
      fields_reg <= write_fields;
    end

    assign fields[s] = fields_reg;

    // never reuse or write back a slot that is counted or walked
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) alloc[s] |-> !resident[s] && count[s] == 3'd0 && walks[s] == 6'd0);
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) unused[s] |-> count[s] == 3'd0 && !attach[s]);
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) this_release |-> count[s] == 3'd0 && walks[s] == 6'd0);
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(count[s] == 3'd7 && attach[s]));
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(count[s] == 3'd0 && this_applied && !attach[s]));
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(walks[s] == 6'd0 && this_done && !this_push));
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) walks[s] <= 6'd33);
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) this_write |-> resident[s]);
  end

  // check one slot per key and one slot per way
  for (genvar i = 0; i < SLOTS; i++) begin : g_pair_i
    for (genvar j = i + 1; j < SLOTS; j++) begin : g_pair_j
      assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        !(resident[i] && resident[j] && key[i] == key[j] && !fresh[i] && !fresh[j]));
      assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        !(resident[i] && resident[j] && has_way[i] && has_way[j] && bucket[i] == bucket[j] && way[i] == way[j]));
    end
  end

endmodule
