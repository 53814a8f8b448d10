// Hold store and free lists
module fre_hold_store
  import fre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // free list set-up after reset, one word of each bank a cycle
  input  logic        clear,
  input  logic [7:0]  clear_row,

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
  output fre_hold_t   read_word,

  // fewer than 8 words free
  output logic        words_low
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

  logic [3:0][255:0] free_map;
  logic [3:0]        offer_valid;
  logic [3:0][7:0]   offer_index;
  logic [3:0][15:0]  offer_row;
  logic [3:0][15:0]  offer_column;
  logic [3:0][15:0]  freed_row;
  logic [3:0][15:0]  freed_column;
  logic [1:0]        bank;
  logic [1:0]        read_bank;
  logic [3:0][63:0]  rdata;

  function automatic logic [15:0] one_hot(input logic [3:0] value);
    one_hot = '0;
    one_hot[value] = 1'b1;
  endfunction

  function automatic logic [1:0] lowest_of_4(input logic [3:0] bits);
    lowest_of_4[1] = !bits[0] && !bits[1];
    lowest_of_4[0] = !bits[0] && (bits[1] || !bits[2]);
  endfunction

  function automatic logic [3:0] lowest_of_16(input logic [15:0] bits);
    logic [3:0]      quad_free;
    logic [3:0][1:0] quad_lowest;
    logic [1:0]      quad;
    for (int q = 0; q < 4; q++) begin
      quad_free[q] = |bits[4*q +: 4];
      quad_lowest[q] = lowest_of_4(bits[4*q +: 4]);
    end
    quad = lowest_of_4(quad_free);
    lowest_of_16 = {quad, quad_lowest[quad]};
  endfunction

  // Register the frees as row and column strobes, so that no single net
  // reaches all 1,024 bitmap flops. The clear after reset frees every word
  // in turn, which is why the bitmap itself needs no reset. A popped word
  // returns to the bitmap two edges after its data is out.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        freed_row[k] <= '0;
      end else if (clear) begin
        freed_row[k] <= one_hot(clear_row[7:4]);
      end else begin
        freed_row[k] <= (release_word && read_link[9:8] == 2'(k)) ? one_hot(read_link[7:4]) : '0;
      end
      freed_column[k] <= one_hot(clear ? clear_row[3:0] : read_link[3:0]);
    end
  end

  // Strike the word on offer from the bitmap, one edge after it is offered.
  // It stays reserved until a push takes it, so a take never has to reach
  // the bitmap.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 256; i++) begin
        if (offer_row[k][i / 16] && offer_column[k][i % 16]) begin
          free_map[k][i] <= 1'b0;
        end else if (freed_row[k][i / 16] && freed_column[k][i % 16]) begin
          free_map[k][i] <= 1'b1;
        end
      end
    end
  end

  // Offer the lowest free word of each bank, apart from the one on offer,
  // which the bitmap may still show as free.
  for (genvar k = 0; k < 4; k++) begin : g_offer
    logic [255:0]     candidates;
    logic [15:0]      group_free;
    logic [15:0][3:0] group_lowest;
    logic [3:0]       group;
    logic             next_valid;
    logic [7:0]       next_index;
    logic             renew;

    always_comb begin
      for (int i = 0; i < 256; i++) begin
        candidates[i] = free_map[k][i] && !(offer_row[k][i / 16] && offer_column[k][i % 16]);
      end
      for (int g = 0; g < 16; g++) begin
        group_free[g] = |candidates[16*g +: 16];
        group_lowest[g] = lowest_of_16(candidates[16*g +: 16]);
      end
    end

    assign group = lowest_of_16(group_free);
    assign next_valid = |group_free;
    assign next_index = {group, group_lowest[group]};
    assign renew = !offer_valid[k] || (take && bank == 2'(k));

    // offer nothing until the clear has freed every word
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        offer_valid[k] <= 1'b0;
        offer_row[k] <= '0;
      end else if (renew) begin
        offer_valid[k] <= next_valid;
        offer_row[k] <= next_valid ? one_hot(next_index[7:4]) : '0;
      end
    end

    always_ff @(posedge clk) begin
      if (renew) begin
        offer_index[k] <= next_index;
        offer_column[k] <= one_hot(next_index[3:0]);
      end
    end
  end

  // pick a bank, away from the walker if possible
  logic [3:0] preferred;

  assign preferred = offer_valid & ~(4'b0001 << avoid_bank);

  always_comb begin
    bank = '0;
    for (int k = 3; k >= 0; k--) begin
      if (offer_valid[k]) begin
        bank = 2'(k);
      end
    end
    for (int k = 3; k >= 0; k--) begin
      if (preferred[k]) begin
        bank = 2'(k);
      end
    end
  end

  assign available = |offer_valid;
  assign link = {bank, offer_index[bank]};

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
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(push_here && read_here));
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_bank <= read_link[9:8];
    end
  end

  assign read_word = rdata[read_bank];

  // Count the free words. A take is counted at its push, a cycle after S5,
  // and a pop when its data is out. The clear frees four words a cycle.
  logic [10:0] free_words;
  logic [10:0] free_words_next;

  assign free_words_next = free_words
                           + (clear ? 11'd4 : 11'd0)
                           + 11'(release_word)
                           - 11'(push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_words <= '0;
      words_low <= 1'b1;
    end else begin
      free_words <= free_words_next;
      words_low <= free_words_next < 11'd8;
    end
  end

`ifndef SYNTHESIS
  // check the count against the bitmaps, the offers and the words on their way
  logic [10:0] words_seen;
  logic [1:0]  settled;

  always_comb begin
    words_seen = 11'(push);
    for (int k = 0; k < 4; k++) begin
      words_seen = words_seen + 11'(offer_valid[k]);
      words_seen = words_seen + 11'(|freed_row[k]);
      for (int i = 0; i < 256; i++) begin
        words_seen = words_seen + 11'(free_map[k][i] && !(offer_row[k][i / 16] && offer_column[k][i % 16]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      settled <= '0;
    end else if (settled != 2'd3) begin
      settled <= settled + 2'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || settled != 2'd3) free_words == words_seen);
`endif
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) free_words <= 11'd1024);

  // check that a take finds a free word
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) take |-> available);

  // check that a popped word was in use
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) release_word |-> !free_map[read_link[9:8]][read_link[7:0]]);

endmodule
