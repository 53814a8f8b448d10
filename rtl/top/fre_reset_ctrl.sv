// Reset control
module fre_reset_ctrl (
  input  logic       clk,
  input  logic       tb_clk,
  input  logic       rst_n,
  input  logic       tb_rst_n,
  input  logic       scan_mode,
  output logic       rst_port_n,
  output logic       rst_core_n,
  output logic [3:0] rst_slice_n,
  output logic       tb_rst_sync_n
);

  // synchronise the core reset
  fre_reset_sync u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_port_n)
  );

  // release the core one cycle after the port flops
  always_ff @(posedge clk) begin
    rst_core_n <= rst_port_n;
  end

  // release each slice one cycle after the core
  always_ff @(posedge clk) begin
    rst_slice_n <= {4{rst_core_n}};
  end

  // synchronise the timebase reset
  fre_reset_sync u_timebase_sync (
    .clk       (tb_clk),
    .rst_in_n  (tb_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (tb_rst_sync_n)
  );

endmodule
