// Reset control
module fre_reset_ctrl #(
  parameter int CORE_COPIES = 1
) (
  input  logic                   clk,
  input  logic                   tb_clk,
  input  logic                   rst_n,
  input  logic                   tb_rst_n,
  output logic                   rst_port_n,
  output logic [CORE_COPIES-1:0] rst_core_n,
  output logic [3:0]             rst_slice_n,
  output logic                   tb_rst_sync_n
);

  // synchronise the core reset
  fre_reset_sync u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (rst_port_n)
  );

  // Release the core one cycle after the port flops. Each unit has its own
  // copy of the core reset, placed with the unit, so that no single flop
  // drives the whole spine.
  logic [3:0] rst_slice_early_n;

  always_ff @(posedge clk) begin
    rst_core_n <= {CORE_COPIES{rst_port_n}};
    rst_slice_early_n <= {4{rst_port_n}};
  end

  // release each slice one cycle after the core
  always_ff @(posedge clk) begin
    rst_slice_n <= rst_slice_early_n;
  end

  // synchronise the timebase reset
  fre_reset_sync u_timebase_sync (
    .clk       (tb_clk),
    .rst_in_n  (tb_rst_n),
    .rst_out_n (tb_rst_sync_n)
  );

endmodule
