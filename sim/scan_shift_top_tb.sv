// Top scan shift testbench
`timescale 1ns/1ps

module scan_shift_top_tb;
  import fre_pkg::*;

  logic clk = 0;
  logic tb_clk = 0;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic in_ready, out_valid;
  logic [DESC_W-1:0] out_data;
  logic done;

  // shift both clocks at 100 MHz, tb_clk a quarter period behind
  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 tb_clk = ~tb_clk;
  end

  // hold the block in shift with its functional inputs idle
  fre_top dut (
    .clk(clk),
    .tb_clk(tb_clk),
    .rst_n(1'b1),
    .tb_rst_n(1'b1),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data('0),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_data(out_data),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shifter #(.CHAINS(SCAN_CHAINS), .CLOCKS(2)) u_shifter (
    .shift_clk({tb_clk, clk}),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .done(done)
  );

  initial begin
    $display("scan: fre_top in shift");
    wait (done);
    #1 $finish;
  end
endmodule
