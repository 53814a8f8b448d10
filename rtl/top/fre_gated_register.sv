// Clock-gated data register
module fre_gated_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  fre_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
