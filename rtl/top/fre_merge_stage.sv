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

  // chain to the east, straight from this stage's registers
  output logic     merge_valid,
  output fre_rel_t merge_data,
  input  logic     merge_ready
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

  localparam int DEPTH = 4;

  logic       captured_valid;
  fre_rel_t   captured_data;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] buffer_count;
  fre_rel_t   buffer_data [DEPTH];
  logic       buffer_empty;
  logic       slice_available;
  fre_rel_t   slice_head;
  logic       chain_available;
  fre_rel_t   chain_head;
  logic       slice_turn;
  logic       pick_slice;
  logic       pick_chain;
  logic       push;
  logic       pop;

  // Slice side

  // Capture the slice's outputs before any logic, so that no path runs from
  // inside the slice into the arbitration.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= rel_valid;
    end
  end

  fre_gated_register #(.WIDTH($bits(fre_rel_t))) u_captured_data (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (rel_valid),
    .d       (rel_data),
    .q       (captured_data)
  );

  // Queue a captured release that is not sent on at once. The credits keep
  // the capture register and the buffer together at 4 releases at most.
  assign buffer_empty = (buffer_count == 3'd0);
  assign slice_available = !buffer_empty || captured_valid;
  assign slice_head = buffer_empty ? captured_data : buffer_data[read_pointer];
  assign pop = pick_slice && !buffer_empty;
  assign push = captured_valid && !(pick_slice && buffer_empty);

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
      .d       (captured_data),
      .q       (buffer_data[i])
    );
  end

  // catch a release sent without a credit
  assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || !checks_armed) !(push && buffer_count == 3'(DEPTH)))
    else $error("release from the slice with a full buffer");

  // return one credit for each release that leaves for the chain
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      rel_credit <= 1'b0;
    end else begin
      rel_credit <= pick_slice;
    end
  end

  // Chain side

  if (STAGE == 0) begin : g_first

    logic unused_chain;

    assign unused_chain = ^{chain_valid, chain_data};
    assign chain_available = 1'b0;
    assign chain_head = '0;
    assign chain_ready = 1'b0;
    assign slice_turn = 1'b1;

  end else begin : g_chain

    localparam int SHARE_W = $clog2(STAGE + 1);

    logic               head_valid;
    logic               skid_valid;
    fre_rel_t           skid_data;
    logic               take;
    logic               head_load;
    logic [SHARE_W-1:0] share_count;

    // Register the chain in a head and a skid entry. The west stage sends
    // only while the skid is empty, so chain_ready comes from a flop.
    assign chain_ready = !skid_valid;
    assign take = chain_valid && !skid_valid;
    assign head_load = !head_valid || pick_chain;
    assign chain_available = head_valid;

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        head_valid <= 1'b0;
        skid_valid <= 1'b0;
      end else begin
        if (head_load) begin
          head_valid <= skid_valid || take;
        end
        skid_valid <= skid_valid ? !head_load : (take && !head_load);
      end
    end

    fre_gated_register #(.WIDTH($bits(fre_rel_t))) u_head_data (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (head_load && (skid_valid || take)),
      .d       (skid_valid ? skid_data : chain_data),
      .q       (chain_head)
    );

    fre_gated_register #(.WIDTH($bits(fre_rel_t))) u_skid_data (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (take && !head_load),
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

    assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || !checks_armed) skid_valid |-> head_valid);

  end

  // Selection

  // The east stage or the release FIFO takes the selected release in this
  // cycle, so the merge is one multiplexer between registers.
  assign pick_slice = merge_ready && slice_available && slice_turn;
  assign pick_chain = merge_ready && chain_available && !pick_slice;
  assign merge_valid = pick_slice || pick_chain;
  assign merge_data = pick_slice ? slice_head : chain_head;

endmodule
