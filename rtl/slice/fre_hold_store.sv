// Hold store and free lists
module fre_hold_store
  import fre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // word allocation in S5
  input  logic [1:0]  avoid_bank,
  output logic        available,
  output logic [9:0]  link,
  input  logic        take,

  // push in S6
  input  logic        push,
  input  logic [9:0]  push_link,
  input  fre_hold_t   push_word,

  // walker pop, data in the next cycle
  input  logic        read,
  input  logic [9:0]  read_link,
  input  logic        release_word,
  output fre_hold_t   read_word
);

  logic [3:0][255:0] free_map;
  logic [3:0][7:0]   first_free;
  logic [3:0][7:0]   last_free;
  logic [3:0]        bank_free;
  logic              taken;
  logic [9:0]        taken_link;
  logic              taken_before;
  logic [9:0]        taken_before_link;
  logic [1:0]        read_bank;
  logic [3:0][63:0]  rdata;

  function automatic logic [7:0] find_first(input logic [255:0] map);
    find_first = '0;
    for (int i = 255; i >= 0; i--) begin
      if (map[i]) begin
        find_first = 8'(i);
      end
    end
  endfunction

  function automatic logic [7:0] find_last(input logic [255:0] map);
    find_last = '0;
    for (int i = 0; i < 256; i++) begin
      if (map[i]) begin
        find_last = 8'(i);
      end
    end
  endfunction

  // Update the free bitmaps. A popped word is freed while its data is out,
  // and a take claims its word a cycle late to keep S5 off the bitmap
  // enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 256; i++) begin
          if (taken && taken_link == {2'(k), 8'(i)}) begin
            free_map[k][i] <= 1'b0;
          end else if (release_word && read_link == {2'(k), 8'(i)}) begin
            free_map[k][i] <= 1'b1;
          end
        end
      end
    end
  end

  // Keep the lowest and the highest free word of each bank. They come from
  // a bitmap that lacks the last two takes, so those are struck out below.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_free <= '0;
      taken <= 1'b0;
      taken_link <= '0;
      taken_before <= 1'b0;
      taken_before_link <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        bank_free[k] <= |free_map[k];
      end
      taken <= take;
      taken_link <= link;
      taken_before <= taken;
      taken_before_link <= taken_link;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      first_free[k] <= find_first(free_map[k]);
      last_free[k] <= find_last(free_map[k]);
    end
  end

  // pick a bank, away from the walker if possible
  logic [3:0]      first_ok;
  logic [3:0]      last_ok;
  logic [3:0]      bank_ok;
  logic [3:0]      preferred;
  logic [3:0][7:0] index;
  logic [1:0]      bank;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      first_ok[k] = bank_free[k] && !(taken && taken_link == {2'(k), first_free[k]})
                    && !(taken_before && taken_before_link == {2'(k), first_free[k]});
      last_ok[k] = bank_free[k] && !(taken && taken_link == {2'(k), last_free[k]})
                   && !(taken_before && taken_before_link == {2'(k), last_free[k]});
      bank_ok[k] = first_ok[k] | last_ok[k];
      index[k] = first_ok[k] ? first_free[k] : last_free[k];
      preferred[k] = bank_ok[k] && (avoid_bank != 2'(k));
    end
    bank = '0;
    for (int k = 3; k >= 0; k--) begin
      if (bank_ok[k]) begin
        bank = 2'(k);
      end
    end
    for (int k = 3; k >= 0; k--) begin
      if (preferred[k]) begin
        bank = 2'(k);
      end
    end
  end

  assign available = |bank_ok;
  assign link = {bank, index[bank]};

  // drive the banks
  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic       push_here;
    logic       read_here;
    logic       ce;
    logic [7:0] addr;

    assign push_here = push && (push_link[9:8] == 2'(k));
    assign read_here = read && (read_link[9:8] == 2'(k));
    assign ce = push_here | read_here;
    assign addr = push_here ? push_link[7:0] : read_link[7:0];

    fre_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (push_here),
      .addr  (addr),
      .wdata (push_word),
      .rdata (rdata[k])
    );

    // check that the walker yields the bank to a push
    assert property (@(posedge clk) disable iff (!rst_n) !(push_here && read_here));
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_bank <= read_link[9:8];
    end
  end

  assign read_word = rdata[read_bank];

  // check that a take finds a free word
  assert property (@(posedge clk) disable iff (!rst_n) take |-> available);

endmodule
