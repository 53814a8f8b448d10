// Release FIFO and output register
module fre_release_fifo
  import fre_pkg::*;
(
  input  logic     clk,
  input  logic     rst_port_n,
  input  logic     rst_core_n,
  input  logic     scan_en,

  // from the last merge stage
  input  logic     in_valid,
  input  fre_rel_t in_data,
  output logic     in_ready,

  // output register
  output logic     out_valid,
  output fre_rel_t out_data,
  input  logic     out_ready
);

  // Arm the checks after eight cycles in reset. Before the first reset the state
  // is random, and a copy of the reset can read low by chance for a few cycles.
  // Scan shift loads every register with scan data, so the checks stay off
  // from the first cycle of scan_en until the next reset.
  logic [3:0] reset_cycles = '0;
  logic       checks_armed = 1'b0;
  always @(posedge clk) begin
    reset_cycles <= (rst_core_n || scan_en) ? 4'd0 : reset_cycles + 4'(!reset_cycles[3]);
    if (scan_en) checks_armed <= 1'b0;
    else if (reset_cycles[3]) checks_armed <= 1'b1;
  end

  localparam int ENTRIES = 128;
  localparam int BANKS = 8;
  localparam int BANK_W = 49;
  localparam int ROW_W = BANK_W * BANKS;

  logic [7:0]       stored_count;
  logic             stored_empty;
  logic             stored_full;
  logic [6:0]       write_address;
  logic [6:0]       read_address;
  logic             read_pending;
  logic             in_fire;
  logic [2:0]       committed;
  logic             room;
  logic             bypass;
  logic             write_enable;
  logic             read_enable;
  logic             arrive;
  fre_rel_t         arrive_data;
  logic             out_free;
  logic             out_load;
  fre_rel_t         out_next;
  logic [1:0]       spare_count;
  logic             spare_head;
  logic             spare_push;
  logic             spare_pop;
  fre_rel_t         spare_data [2];
  logic [ROW_W-1:0] write_row;
  logic [ROW_W-1:0] read_row;
  fre_rel_t         read_data;
  logic             unused_row;

  // Macro queue

  assign in_ready = !stored_full;
  assign in_fire = in_valid && in_ready;

  // Count the releases already bound for the output register and its two
  // spares, as if lookup took nothing in this cycle. Reads and the bypass
  // then never wait for out_ready, which keeps out_ready off the macro
  // counters.
  assign room = committed < 3'd3;

  // skip the macros while they and the read stage are empty
  assign bypass = in_fire && stored_empty && !read_pending && room;
  assign write_enable = in_fire && !bypass;
  assign read_enable = !stored_empty && room;

  // keep empty and full as flops, since both steer the next cycle at once
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      stored_count <= '0;
      stored_empty <= 1'b1;
      stored_full <= 1'b0;
    end else if (write_enable && !read_enable) begin
      stored_count <= stored_count + 8'd1;
      stored_empty <= 1'b0;
      stored_full <= stored_count == 8'(ENTRIES - 1);
    end else if (read_enable && !write_enable) begin
      stored_count <= stored_count - 8'd1;
      stored_empty <= stored_count == 8'd1;
      stored_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      write_address <= '0;
      read_address <= '0;
      read_pending <= 1'b0;
      committed <= '0;
    end else begin
      write_address <= write_address + 7'(write_enable);
      read_address <= read_address + 7'(read_enable);
      read_pending <= read_enable;
      committed <= committed + 3'(read_enable) + 3'(bypass) - 3'(out_valid && out_ready);
    end
  end

  // Spread the release over all eight banks, 49 bits in each. A bank that
  // held only spare bits would be unread and drop out of the design. The top
  // 3 bits of bank 7 are spare.
  assign write_row = ROW_W'(in_data);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    fre_rf_128x64 #(.WIDTH(BANK_W)) u_rf (
      .clk   (clk),
      .wen   (write_enable),
      .waddr (write_address),
      .wdata (write_row[BANK_W*b +: BANK_W]),
      .ren   (read_enable),
      .raddr (read_address),
      .rdata (read_row[BANK_W*b +: BANK_W])
    );
  end

  // keep the release bits of the row
  assign read_data = read_row[$bits(fre_rel_t)-1:0];
  assign unused_row = ^read_row[ROW_W-1:$bits(fre_rel_t)];

  // Output register and spares

  // take the macro data or the bypassed release, oldest first
  assign arrive = read_pending || bypass;
  assign arrive_data = read_pending ? read_data : in_data;

  // fill the output register from the spares, else from the arrival
  assign out_free = !out_valid || out_ready;
  assign out_load = out_free && (spare_count != 2'd0 || arrive);
  assign out_next = (spare_count != 2'd0) ? spare_data[spare_head] : arrive_data;

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= spare_count != 2'd0 || arrive;
    end
  end

  fre_gated_register #(.WIDTH($bits(fre_rel_t))) u_out_data (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (out_load),
    .d       (out_next),
    .q       (out_data)
  );

  // park an arrival that the output register can't take
  assign spare_pop = out_free && spare_count != 2'd0;
  assign spare_push = arrive && !(out_free && spare_count == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      spare_count <= '0;
      spare_head <= 1'b0;
    end else begin
      spare_count <= spare_count + 2'(spare_push) - 2'(spare_pop);
      spare_head <= spare_head ^ spare_pop;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_spare
    fre_gated_register #(.WIDTH($bits(fre_rel_t))) u_data (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (spare_push && (spare_head ^ spare_count[0]) == 1'(i)),
      .d       (arrive_data),
      .q       (spare_data[i])
    );
  end

  assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || !checks_armed) !(spare_push && !spare_pop && spare_count == 2'd2))
    else $error("release FIFO spares overrun");
  assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || !checks_armed) committed == 3'(out_valid) + 3'(spare_count) + 3'(read_pending))
    else $error("release FIFO count of committed releases is off");

endmodule
