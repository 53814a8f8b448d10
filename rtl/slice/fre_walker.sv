// Hold-list walker
module fre_walker
  import fre_pkg::*;
#(
  parameter int INDEX_W = SLOT_W,
  parameter int DEPTH = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // walk queue
  input  logic               push,
  input  logic [INDEX_W-1:0] push_slot,
  input  logic [9:0]         push_top,
  input  logic [3:0]         push_code,
  input  logic [31:0]        push_ports,
  output logic               started,

  // hold store
  output logic               read,
  output logic [9:0]         read_link,
  input  fre_hold_t          read_word,
  input  logic               push_busy,
  input  logic [1:0]         push_bank,
  input  logic               space,
  output logic               wants,

  // slot key, and the end of a walk
  output logic [INDEX_W-1:0] slot,
  input  fre_key_t           slot_key,
  output logic               done,
  output logic               reading,

  // release
  output logic               release_valid,
  output fre_rel_t           release_data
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

  localparam int PTR_W = $clog2(DEPTH);

  // Codes 0 to 3 are the only ones a walk carries, so an entry keeps two bits.
  typedef struct packed {
    logic [INDEX_W-1:0] slot;
    logic [9:0]         top;
    logic [1:0]         code;
    logic [31:0]        ports;
  } walk_t;

  walk_t              queue [DEPTH];
  logic [PTR_W-1:0]   head_ptr;
  logic [PTR_W-1:0]   tail_ptr;
  logic [PTR_W:0]     count;

  logic               active;
  logic [1:0]         code;
  logic [31:0]        ports;

  // pop one word every second cycle, read then data
  assign wants = active && !reading;
  assign read = wants && space && !(push_busy && push_bank == read_link[9:8]);
  assign done = reading && (read_word.next == read_link);

  logic queue_empty;
  logic load;

  // Start the next walk only from idle. Chaining it on the last pop would
  // put the macro output on the queue's read path.
  assign queue_empty = (count == '0);
  assign load = !queue_empty && !active;
  assign started = load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ptr <= '0;
      tail_ptr <= '0;
      count <= '0;
      active <= 1'b0;
      reading <= 1'b0;
    end else begin
      if (push) begin
        tail_ptr <= tail_ptr + PTR_W'(1);
      end
      if (load) begin
        head_ptr <= head_ptr + PTR_W'(1);
      end
      count <= count + (PTR_W+1)'(push) - (PTR_W+1)'(load);

      if (load) begin
        active <= 1'b1;
      end else if (done) begin
        active <= 1'b0;
      end
      if (read) begin
        reading <= 1'b1;
      end else if (reading) begin
        reading <= 1'b0;
      end
    end
  end

  // track the current walk
  always_ff @(posedge clk) begin
    if (load) begin
      slot <= queue[head_ptr].slot;
      read_link <= queue[head_ptr].top;
      code <= queue[head_ptr].code;
    end else if (reading) begin
      read_link <= read_word.next;
    end
  end

  // Clear the ports after the first word of a walk whose code is not 0. Only
  // a parked release on top of a list has ports of its own, and the held
  // words below it take the entry's, which are zero.
  always_ff @(posedge clk) begin
    if (load) begin
      ports <= queue[head_ptr].ports;
    end else if (reading && code != CODE_FORWARDED[1:0]) begin
      ports <= '0;
    end
  end

  // write the queue entries, each behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    logic  entry_gclk;
    walk_t entry;

    fre_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && tail_ptr == PTR_W'(i)),
      .test_enable (scan_en),
      .gclk        (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry <= '{slot: push_slot, top: push_top, code: push_code[1:0], ports: push_ports};
    end

    assign queue[i] = entry;
  end

  // register the release
  logic release_gclk;

  fre_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (reading),
    .test_enable (scan_en),
    .gclk        (release_gclk)
  );

  always_ff @(posedge release_gclk) begin
    release_data <= '{
      kind:   KIND_FRAGMENT,
      key:    slot_key,
      handle: read_word.handle,
      offset: read_word.offset,
      length: read_word.length,
      mf:     read_word.mf,
      ports:  ports,
      code:   {2'b00, code}
    };
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= reading;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(push && count == (PTR_W+1)'(DEPTH) && !load));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) push |-> push_code[3:2] == 2'b00);

endmodule
