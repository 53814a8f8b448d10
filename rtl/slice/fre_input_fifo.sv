// Slice input FIFO
module fre_input_fifo
  import fre_pkg::*;
(
  input  logic     clk,
  input  logic     rst_n,
  input  logic     scan_en,
  input  logic     ready,

  // request port
  input  logic     req_valid,
  input  fre_req_t req_data,

  // expiry request, taken ahead of the queue
  input  logic     expiry_valid,
  input  fre_req_t expiry_data,
  output logic     expiry_taken,

  // S1 register, the head that S2 compares
  output logic     head_valid,
  output logic     head_expiry,
  output fre_req_t head_data,
  input  logic     accept,

  output logic     credit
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

  localparam int DEPTH = 8;
  localparam int PTR_W = $clog2(DEPTH);

  fre_req_t         store [DEPTH];
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W:0]   count;
  logic             granted;
  logic [3:0]       owed;

  // The S1 register is the head. It loads an expiry request first, then
  // the oldest queued request, then the port.
  logic head_free;
  logic store_empty;
  logic from_store;
  logic from_port;
  logic to_store;

  assign head_free = !head_valid || accept;
  assign store_empty = (count == '0);
  assign expiry_taken = head_free && expiry_valid;
  assign from_store = head_free && !expiry_valid && !store_empty;
  assign from_port = head_free && !expiry_valid && store_empty && req_valid;
  assign to_store = req_valid && !from_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_expiry <= 1'b0;
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (head_free) begin
        head_valid <= expiry_valid || !store_empty || req_valid;
        head_expiry <= expiry_valid;
      end
      read_ptr <= read_ptr + PTR_W'(from_store);
      write_ptr <= write_ptr + PTR_W'(to_store);
      count <= count + (PTR_W+1)'(to_store) - (PTR_W+1)'(from_store);
    end
  end

  // The head takes a plain load enable, which arrives too late for a clock
  // gate.
  always_ff @(posedge clk) begin
    if (head_free) begin
      if (expiry_valid) begin
        head_data <= expiry_data;
      end else if (!store_empty) begin
        head_data <= store[read_ptr];
      end else begin
        head_data <= req_data;
      end
    end
  end

  // The port is written into the free entry whenever the head may be busy,
  // and the write pointer moves only for a request that the head did not
  // take. This keeps the port's valid out of the clock gate enables. While
  // an expiry request holds the head, all 8 entries can be in use and the
  // write pointer then points at the oldest one, so a full store is never
  // written.
  logic store_full;
  logic store_capture;

  assign store_full = (count == (PTR_W+1)'(DEPTH));
  assign store_capture = (head_valid || !store_empty || expiry_valid) && !store_full;

  for (genvar i = 0; i < DEPTH; i++) begin : g_store
    logic     store_gclk;
    fre_req_t entry;

    fre_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (store_capture && write_ptr == PTR_W'(i)),
      .test_enable (scan_en),
      .gclk        (store_gclk)
    );

    always_ff @(posedge store_gclk) begin
      entry <= req_data;
    end

    assign store[i] = entry;
  end

  // Grant the full depth once the clear has finished, then one credit for
  // every request that leaves. A request that leaves while nothing is owed
  // sends its credit at once, which keeps the credit loop at 5 cycles.
  logic left;
  logic send_credit;

  assign left = accept && !head_expiry;
  assign send_credit = (owed != 4'd0) || left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= 1'b0;
      owed <= '0;
      credit <= 1'b0;
    end else begin
      granted <= granted | ready;
      owed <= owed + ((ready && !granted) ? 4'(DEPTH) : 4'd0) + 4'(left) - 4'(send_credit);
      credit <= send_credit;
    end
  end

  // check for more requests than credits
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(to_store && store_full));

endmodule
