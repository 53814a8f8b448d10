// Fragment table and S4 capture
module fre_table
  import fre_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // row clear after reset
  input  logic             clear,
  input  logic [7:0]       clear_row,

  // bucket read, even cycles
  input  logic             read,
  input  logic [7:0]       read_bucket,

  // write-back, odd cycles
  input  logic             write,
  input  logic [7:0]       write_bucket,
  input  logic [1:0]       write_way,
  input  fre_entry_t       write_entry,

  // S4 compare and capture
  input  logic             compare,
  input  fre_key_t         compare_key,
  output logic [3:0]       hit,
  output logic [3:0][86:0] fields,

  // key capture for the ager
  input  logic             key_capture,
  input  logic [1:0]       key_way,
  output logic             key_valid,
  output fre_key_t         key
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

  logic [11:0][127:0] rdata;
  fre_entry_t [3:0]   row;

  // place way w in macros 3w (upper word) to 3w+2
  for (genvar m = 0; m < 12; m++) begin : g_macro
    localparam int WAY = m / 3;
    localparam int WORD = 2 - (m % 3);

    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [127:0] wdata;
    logic         way_write;

    assign way_write = write && (write_way == 2'(WAY));
    assign ce = clear | read | way_write;
    assign we = clear | way_write;
    assign addr = clear ? clear_row : (way_write ? write_bucket : read_bucket);
    assign wdata = clear ? '0 : write_entry[WORD*128 +: 128];

    fre_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rdata[m])
    );
  end

  // assemble the four ways
  for (genvar w = 0; w < 4; w++) begin : g_row
    assign row[w] = {rdata[3*w], rdata[3*w+1], rdata[3*w+2]};
  end

  // Only compare and register fit behind the macro outputs, so way select
  // and the entry mux are left to S5.
  logic [3:0]       hit_next;
  logic [3:0][86:0] fields_next;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      hit_next[w] = row[w].valid && (row[w].key == compare_key);
      fields_next[w] = {row[w].valid, row[w][85:0]};
    end
  end

  logic capture_gclk;

  fre_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (compare),
    .test_enable (scan_en),
    .gclk        (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    hit <= hit_next;
    fields <= fields_next;
  end

  // capture one way's key for an expiry request
  logic key_gclk;

  fre_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (key_capture),
    .test_enable (scan_en),
    .gclk        (key_gclk)
  );

  always_ff @(posedge key_gclk) begin
    key <= row[key_way].key;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= key_capture && row[key_way].valid;
    end
  end

  // check that reads and writes keep to their own cycles
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(read && (write || clear)));

endmodule
