// Request credits and spine register
module fre_spine
  import fre_pkg::*;
(
  input  logic       clk,
  input  logic       rst_port_n,
  input  logic       rst_core_n,
  input  logic       scan_en,

  // decoded request
  input  logic       decode_valid,
  input  fre_req_t   decode_request,
  input  logic [1:0] decode_slice,
  input  logic       decode_config,
  output logic       decode_take,

  // slice request ports
  output logic [3:0] req_valid,
  output fre_req_t   req_data,
  input  logic [3:0] req_credit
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

  logic [3:0] credit_pulse;
  logic [3:0] credit_count [4];
  logic [3:0] has_credit;
  logic [3:0] send;

  // capture the credit pulses
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      credit_pulse <= '0;
    end else begin
      credit_pulse <= req_credit;
    end
  end

  // count the places free in each slice input FIFO
  for (genvar s = 0; s < 4; s++) begin : g_credit
    assign has_credit[s] = credit_count[s] != 4'd0;

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        credit_count[s] <= '0;
      end else begin
        credit_count[s] <= credit_count[s] + 4'(credit_pulse[s]) - 4'(send[s]);
      end
    end
  end

  // catch a slice that grants more places than it has
  for (genvar s = 0; s < 4; s++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || !checks_armed) !(credit_pulse[s] && credit_count[s] == 4'd8))
      else $error("request credit beyond the input FIFO depth");
  end

  // send a fragment to its slice, a configuration to all four
  assign decode_take = decode_valid && (decode_config ? &has_credit : has_credit[decode_slice]);

  for (genvar s = 0; s < 4; s++) begin : g_send
    assign send[s] = decode_take && (decode_config || decode_slice == 2'(s));
  end

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      req_valid <= '0;
    end else begin
      req_valid <= send;
    end
  end

  fre_gated_register #(.WIDTH($bits(fre_req_t))) u_req_data (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (decode_take),
    .d       (decode_request),
    .q       (req_data)
  );

endmodule
