// Reset synchroniser
module fre_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic meta;
  logic sync;

  // Assertion is synchronised as well as release, so that no asynchronous
  // edge reaches a flop that drives a port. Both flops are on the scan
  // chains, so in test the second stage drives the reset.
  always_ff @(posedge clk) begin
    meta <= rst_in_n;
    sync <= meta;
  end

  assign rst_out_n = sync;

endmodule
