// Reset synchroniser
module fre_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic meta;
  logic sync;

  // Assertion is synchronised as well as release, so that no asynchronous
  // edge reaches a flop that drives a port.
  always_ff @(posedge clk) begin
    meta <= rst_in_n;
    sync <= meta;
  end

  // bypass in test mode
  assign rst_out_n = scan_mode ? rst_in_n : sync;

endmodule
