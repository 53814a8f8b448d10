// Release queue and output register
module fre_release_queue
  import fre_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int CREDITS = 4
) (
  input  logic     clk,
  input  logic     rst_n,
  input  logic     scan_en,

  // sources: S6 first, then the walker
  input  logic     first_valid,
  input  fre_rel_t first_data,
  input  logic     second_valid,
  input  fre_rel_t second_data,

  // output port and credits
  input  logic     credit,
  output logic     sent,
  output logic     rel_valid,
  output fre_rel_t rel_data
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

  fre_rel_t          store [DEPTH];
  logic [PTR_W-1:0]  head_ptr;
  logic [PTR_W-1:0]  tail_ptr;
  logic [PTR_W:0]    count;
  logic [2:0]        credits;

  // Feed the output register from the queue when it holds anything, else
  // straight from a source. Whatever is not sent is queued.
  logic     queue_valid;
  logic     take_queue;
  logic     take_first;
  logic     take_second;
  logic     push_first;
  logic     push_second;
  fre_rel_t send_data;

  // A returning credit is spent in the cycle it arrives, which keeps the
  // loop through the top's capture register at 4 cycles.
  assign queue_valid = (count != '0);
  assign sent = (credits != 3'd0 || credit) && (queue_valid || first_valid || second_valid);
  assign take_queue = sent && queue_valid;
  assign take_first = sent && !queue_valid && first_valid;
  assign take_second = sent && !queue_valid && !first_valid && second_valid;
  assign push_first = first_valid && !take_first;
  assign push_second = second_valid && !take_second;

  always_comb begin
    if (queue_valid) begin
      send_data = store[head_ptr];
    end else if (first_valid) begin
      send_data = first_data;
    end else begin
      send_data = second_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ptr <= '0;
      tail_ptr <= '0;
      count <= '0;
      credits <= 3'(CREDITS);
      rel_valid <= 1'b0;
    end else begin
      head_ptr <= head_ptr + PTR_W'(take_queue);
      tail_ptr <= tail_ptr + PTR_W'(push_first) + PTR_W'(push_second);
      count <= count + (PTR_W+1)'(push_first) + (PTR_W+1)'(push_second) - (PTR_W+1)'(take_queue);
      credits <= credits + 3'(credit) - 3'(sent);
      rel_valid <= sent;
    end
  end

  // load the output register
  logic out_gclk;

  fre_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (sent),
    .test_enable (scan_en),
    .gclk        (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    rel_data <= send_data;
  end

  // Entries are written from either source, the second source one place
  // behind the first when both push.
  for (genvar i = 0; i < DEPTH; i++) begin : g_store
    logic     write_first;
    logic     write_second;
    logic     store_gclk;
    fre_rel_t entry;

    assign write_first = push_first && tail_ptr == PTR_W'(i);
    assign write_second = push_second && (tail_ptr + PTR_W'(push_first)) == PTR_W'(i);

    fre_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (write_first | write_second),
      .test_enable (scan_en),
      .gclk        (store_gclk)
    );

    always_ff @(posedge store_gclk) begin
      entry <= write_first ? first_data : second_data;
    end

    assign store[i] = entry;
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    count + (PTR_W+1)'(push_first) + (PTR_W+1)'(push_second) - (PTR_W+1)'(take_queue) <= (PTR_W+1)'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) credits <= 3'(CREDITS));

endmodule
