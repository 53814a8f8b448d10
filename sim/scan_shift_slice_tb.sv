// Slice scan shift testbench
`timescale 1ns/1ps

module scan_shift_slice_tb;
  import fre_pkg::*;

  logic clk = 0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;
  logic req_credit, rel_valid;
  logic [REL_W-1:0] rel_data;
  logic done;

  // shift at 100 MHz
  always #5 clk = ~clk;

  // hold the slice in shift with its functional inputs idle
  fre_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .req_valid(1'b0),
    .req_data('0),
    .req_credit(req_credit),
    .rel_valid(rel_valid),
    .rel_data(rel_data),
    .rel_credit(1'b0),
    .time_now(7'd0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shifter #(.CHAINS(SLICE_SCAN_CHAINS), .CLOCKS(1)) u_shifter (
    .shift_clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .done(done)
  );

  initial begin
    $display("scan: fre_slice in shift");
    wait (done);
    #1 $finish;
  end
endmodule
