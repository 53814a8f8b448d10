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

  localparam int ENTRIES = 128;
  localparam int BANKS = 8;
  localparam int ROW_W = 64 * BANKS;

  logic [7:0]       stored_count;
  logic [6:0]       write_address;
  logic [6:0]       read_address;
  logic             read_pending;
  logic             in_fire;
  logic             bypass;
  logic             write_enable;
  logic             read_enable;
  logic             out_keep;
  logic [1:0]       pair_left;
  logic             out_load;
  fre_rel_t         out_next;
  logic             prefetch_valid;
  logic             prefetch_load;
  fre_rel_t         prefetch_data;
  logic [ROW_W-1:0] write_row;
  logic [ROW_W-1:0] read_row;
  fre_rel_t         read_data;
  logic             unused_row;

  // Macro queue

  assign in_ready = stored_count != 8'(ENTRIES);
  assign in_fire = in_valid && in_ready;

  // count what stays in the output and prefetch registers this cycle
  assign out_keep = out_valid && !out_ready;
  assign pair_left = 2'(out_keep) + 2'(prefetch_valid);

  // skip the macros while they and the read stage are empty
  assign bypass = in_fire && stored_count == 8'd0 && !read_pending && pair_left != 2'd2;
  assign write_enable = in_fire && !bypass;

  // The regfile returns data one cycle after the read, and the data must be
  // stored in that cycle. Read only when a register will be free for it.
  assign read_enable = stored_count != 8'd0 && 2'(pair_left + 2'(read_pending)) <= 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      stored_count <= '0;
      write_address <= '0;
      read_address <= '0;
      read_pending <= 1'b0;
    end else begin
      stored_count <= stored_count + 8'(write_enable) - 8'(read_enable);
      write_address <= write_address + 7'(write_enable);
      read_address <= read_address + 7'(read_enable);
      read_pending <= read_enable;
    end
  end

  // store the release in the low bits of a row
  assign write_row = ROW_W'(in_data);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    fre_rf_128x64 u_rf (
      .clk   (clk),
      .wen   (write_enable),
      .waddr (write_address),
      .wdata (write_row[64*b +: 64]),
      .ren   (read_enable),
      .raddr (read_address),
      .rdata (read_row[64*b +: 64])
    );
  end

  // keep the release bits of the row
  assign read_data = read_row[$bits(fre_rel_t)-1:0];
  assign unused_row = ^read_row[ROW_W-1:$bits(fre_rel_t)];

  // Output and prefetch registers

  // fill the output register with the oldest release
  assign out_load = !out_keep && (prefetch_valid || read_pending || bypass);

  always_comb begin
    if (prefetch_valid) begin
      out_next = prefetch_data;
    end else if (read_pending) begin
      out_next = read_data;
    end else begin
      out_next = in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_keep || prefetch_valid || read_pending || bypass;
    end
  end

  fre_gated_register #(.WIDTH($bits(fre_rel_t))) u_out_data (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (out_load),
    .d       (out_next),
    .q       (out_data)
  );

  // fill the prefetch register when exactly one release is ahead
  assign prefetch_load = (out_keep != prefetch_valid) && (read_pending || bypass);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      prefetch_valid <= 1'b0;
    end else begin
      prefetch_valid <= (out_keep && prefetch_valid) || prefetch_load;
    end
  end

  fre_gated_register #(.WIDTH($bits(fre_rel_t))) u_prefetch_data (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (prefetch_load),
    .d       (read_pending ? read_data : in_data),
    .q       (prefetch_data)
  );

endmodule
