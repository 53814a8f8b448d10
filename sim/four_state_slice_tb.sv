// Slice four-state reset testbench
`timescale 1ns/1ps

module four_state_slice_tb;
  import fre_pkg::*;

  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;
  localparam int CONTROLS = 2;

  logic clk = 0;
  logic rst_n = 0;
  logic req_credit, rel_valid;
  logic [REL_W-1:0] rel_data;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  // core clock at 1.36 GHz
  always #0.368 clk = ~clk;

  // keep every input idle, scan off
  fre_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(1'b0),
    .req_data('0),
    .req_credit(req_credit),
    .rel_valid(rel_valid),
    .rel_data(rel_data),
    .rel_credit(1'b0),
    .time_now(7'd0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  logic [CONTROLS-1:0] controls;
  string names [CONTROLS] = '{"req_credit", "rel_valid"};
  assign controls = {rel_valid, req_credit};

  int unknown [CONTROLS];
  int first_unknown [CONTROLS];
  int highs [CONTROLS];

  initial begin
    int failed;

    // hold reset for its minimum length
    $display("four-state: fre_slice from X, rst_n low for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1;
    $display("four-state: reset released at %0.3f ns, checking %0d cycles", $realtime, CHECK_CYCLES);

    // sample the outputs between edges
    for (int index = 0; index < CONTROLS; index++) begin
      first_unknown[index] = -1;
    end
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          unknown[index]++;
          if (first_unknown[index] < 0) first_unknown[index] = cycle;
        end else if (controls[index]) begin
          highs[index]++;
        end
      end
    end

    // report each output
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] == 0) begin
        $display("four-state: %s known in all %0d cycles, high in %0d, pass", names[index], CHECK_CYCLES,
                 highs[index]);
      end else begin
        $display("four-state: %s FAIL unknown in %0d cycles, first %0d cycles after reset", names[index],
                 unknown[index], first_unknown[index]);
        failed++;
      end
    end
    $display("four-state: rel_data has %0d unknown bits and scan_out %0d (not reset, not checked)",
             count_unknown(rel_data), count_unknown(scan_out));
    if (failed > 0) begin
      $error("four-state: FAIL %0d of %0d control outputs unknown after reset", failed, CONTROLS);
    end else begin
      $display("four-state: PASS all %0d control outputs known after reset", CONTROLS);
    end
    $finish;
  end

  function automatic int count_unknown(logic [REL_W-1:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < REL_W; bit_index++) begin
      count += $isunknown(value[bit_index]);
    end
    return count;
  endfunction
endmodule
