// Entry update
module fre_entry_update
  import fre_pkg::*;
(
  // slot copy
  input  logic [86:0]  fields,
  input  logic         has_way,

  // request
  input  logic         expiry,
  input  logic         first,
  input  logic         last,
  input  logic [16:0]  frag_end,
  input  logic [16:0]  delta,
  input  logic [18:0]  settle,
  input  logic [18:0]  limit,
  input  logic [31:0]  frag_ports,

  // settings and time
  input  logic         overlap_enable,
  input  logic         ager_enable,
  input  logic [6:0]  timeout,
  input  logic [6:0]  time_now,

  // hold store word on offer
  input  logic         hold_available,
  input  logic [9:0]   hold_link,

  // results
  output logic [86:0]  next_fields,
  output logic         release_valid,
  output logic [3:0]   release_code,
  output logic [31:0]  release_ports,
  output logic         hold,
  output logic [9:0]   hold_next,
  output logic         walk,
  output logic [3:0]   walk_code,
  output logic [31:0]  walk_ports,
  output logic [9:0]   walk_top
);

  fre_entry_t current;
  fre_entry_t base;
  fre_entry_t updated;
  fre_entry_t result;

  logic [16:0]        remaining;
  logic               total_known;
  logic               overlap;
  logic               expired;
  logic               counted;
  logic               settled;
  logic signed [18:0] held_bytes;
  logic               below_zero;
  logic               below_limit;

  assign current = {fields[86], {KEY_W{1'b0}}, fields[85:0]};

  // A copy that is not valid is all zero, so a missing entry starts fresh
  // from it with only the valid bit and the stamp set.
  always_comb begin
    base = current;
    base.valid = 1'b1;
    if (!current.valid) begin
      base.stamp = time_now;
    end
  end

  // check the overlap rules
  assign remaining = base.outstanding + delta;
  assign total_known = base.last_seen | last;

  // Compare the outstanding bytes against -delta and -65,535 - delta, both
  // ready from S4, so the decisions need no carry out of the sum.
  assign held_bytes = $signed({{2{base.outstanding[16]}}, base.outstanding});
  assign settled = (held_bytes == $signed(settle));
  assign below_zero = (held_bytes < $signed(settle));
  assign below_limit = (held_bytes < $signed(limit));

  always_comb begin
    overlap = 1'b0;
    if (first && base.first_seen) begin
      overlap = 1'b1;
    end
    if (last && base.last_seen) begin
      overlap = 1'b1;
    end
    if (frag_end[16]) begin
      overlap = 1'b1;
    end
    if (base.last_seen && frag_end > {1'b0, base.total}) begin
      overlap = 1'b1;
    end
    if (total_known && below_zero) begin
      overlap = 1'b1;
    end
    if (!total_known && below_limit) begin
      overlap = 1'b1;
    end
    overlap = overlap & overlap_enable;
  end

  assign expired = ager_enable && current.valid && (7'(time_now - current.stamp) >= timeout);

  // apply the fragment or the expiry
  always_comb begin
    result = current;
    release_valid = 1'b0;
    release_code = CODE_FORWARDED;
    release_ports = frag_ports;
    hold = 1'b0;
    hold_next = hold_link;
    walk = 1'b0;
    walk_code = CODE_FORWARDED;
    walk_ports = base.ports;
    walk_top = base.top;
    counted = 1'b0;

    updated = base;
    updated.outstanding = remaining;
    updated.first_seen = base.first_seen | first;
    updated.last_seen = base.last_seen | last;
    if (last) begin
      updated.total = frag_end[15:0];
    end
    if (first) begin
      updated.ports = frag_ports;
    end

    if (expiry) begin
      if (expired) begin
        result = '0;
        walk = current.held;
        walk_code = CODE_TIMEOUT;
        walk_ports = current.ports;
        walk_top = current.top;
      end
    end else if (!current.valid && !has_way) begin
      release_valid = 1'b1;
      release_code = CODE_NO_ENTRY;
    end else if (base.poison) begin
      release_valid = 1'b1;
      release_code = CODE_OVERLAP;
      release_ports = base.ports;
    end else if (overlap) begin
      result = base;
      result.poison = 1'b1;
      result.held = 1'b0;
      release_valid = 1'b1;
      release_code = CODE_OVERLAP;
      release_ports = first ? frag_ports : base.ports;
      walk = base.held;
      walk_code = CODE_OVERLAP;
    end else if (first) begin
      result = updated;
      result.held = 1'b0;
      counted = 1'b1;
      release_valid = 1'b1;
      walk = base.held;
      walk_ports = frag_ports;
    end else if (base.first_seen) begin
      result = updated;
      counted = 1'b1;
      release_valid = 1'b1;
      release_ports = base.ports;
    end else if (hold_available) begin
      result = updated;
      result.top = hold_link;
      result.held = 1'b1;
      hold = 1'b1;
      hold_next = base.held ? base.top : hold_link;
    end else begin
      release_valid = 1'b1;
      release_code = CODE_NO_ENTRY;
    end

    // free a completed entry
    if (counted && result.first_seen && result.last_seen && settled) begin
      result = '0;
    end
  end

  assign next_fields = {result.valid, result[85:0]};

endmodule
