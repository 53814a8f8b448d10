// Release merge stage
module fre_merge_stage
  import fre_pkg::*;
#(
  parameter int STAGE = 0
) (
  input  logic     clk,
  input  logic     rst_port_n,
  input  logic     rst_core_n,
  input  logic     scan_en,

  // own slice
  input  logic     rel_valid,
  input  fre_rel_t rel_data,
  output logic     rel_credit,

  // chain from the west
  input  logic     chain_valid,
  input  fre_rel_t chain_data,
  output logic     chain_ready,

  // chain to the east
  output logic     merge_valid,
  output fre_rel_t merge_data,
  input  logic     merge_ready
);

  localparam int DEPTH = 4;

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] buffer_count;
  fre_rel_t   buffer_data [DEPTH];
  logic       slice_available;
  logic       buffer_first;
  logic       port_first;
  logic       chain_available;
  fre_rel_t   chain_head;
  logic       slice_turn;
  logic       stage_free;
  logic       pick_slice;
  logic       pick_chain;
  logic       bypass;
  logic       push;
  logic       pop;

  // Slice buffer

  assign slice_available = buffer_count != 3'd0 || rel_valid;

  // pass a release straight through when the buffer is empty
  assign bypass = pick_slice && buffer_count == 3'd0;
  assign pop = pick_slice && buffer_count != 3'd0;
  assign push = rel_valid && !bypass;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      buffer_count <= buffer_count + 3'(push) - 3'(pop);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    fre_gated_register #(.WIDTH($bits(fre_rel_t))) u_data (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (push && write_pointer == 2'(i)),
      .d       (rel_data),
      .q       (buffer_data[i])
    );
  end

  // catch a release sent without a credit
  assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1) !(push && buffer_count == 3'(DEPTH)))
    else $error("release from the slice with a full buffer");

  // return one credit for each release that leaves the buffer
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      rel_credit <= 1'b0;
    end else begin
      rel_credit <= pick_slice;
    end
  end

  // Chain input and arbitration

  if (STAGE == 0) begin : g_first

    logic unused_chain;

    assign unused_chain = ^{chain_valid, chain_data};
    assign chain_available = 1'b0;
    assign chain_head = '0;
    assign chain_ready = 1'b0;
    assign slice_turn = 1'b1;

  end else begin : g_chain

    localparam int SHARE_W = $clog2(STAGE + 1);

    logic               skid_valid;
    fre_rel_t           skid_data;
    logic [SHARE_W-1:0] share_count;

    // hold one chain release while the stage serves its slice
    assign chain_ready = !skid_valid;
    assign chain_available = skid_valid || chain_valid;
    assign chain_head = skid_valid ? skid_data : chain_data;

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        skid_valid <= 1'b0;
      end else begin
        skid_valid <= chain_available && !pick_chain;
      end
    end

    fre_gated_register #(.WIDTH($bits(fre_rel_t))) u_skid_data (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (!skid_valid && chain_valid && !pick_chain),
      .d       (chain_data),
      .q       (skid_data)
    );

    // serve the chain STAGE times for each slice release under load
    assign slice_turn = !chain_available || share_count == SHARE_W'(STAGE);

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        share_count <= '0;
      end else if (pick_slice) begin
        share_count <= '0;
      end else if (pick_chain && slice_available) begin
        share_count <= share_count + SHARE_W'(1);
      end
    end

  end

  // Output register

  assign stage_free = !merge_valid || merge_ready;
  assign pick_slice = stage_free && slice_available && slice_turn;
  assign pick_chain = stage_free && chain_available && !pick_slice;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      merge_valid <= 1'b0;
    end else if (stage_free) begin
      merge_valid <= pick_slice || pick_chain;
    end
  end

  // Select rel_valid last, because it comes from the slice late in the cycle
  // and fans out to every bit of the output register.
  assign buffer_first = slice_turn && buffer_count != 3'd0;
  assign port_first = slice_turn && buffer_count == 3'd0 && rel_valid;

  fre_gated_register #(.WIDTH($bits(fre_rel_t))) u_merge_data (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (pick_slice || pick_chain),
    .d       (buffer_first ? buffer_data[read_pointer] : port_first ? rel_data : chain_head),
    .q       (merge_data)
  );

endmodule
