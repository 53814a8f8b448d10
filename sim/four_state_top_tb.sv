// Top four-state reset testbench
`timescale 1ns/1ps

module four_state_top_tb;
  import fre_pkg::*;

  localparam int RESET_CYCLES = 4;
  localparam int TB_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;
  localparam int CONTROLS = 2 + 4 * 5;

  logic clk = 0;
  logic tb_clk = 0;
  logic rst_n = 0;
  logic tb_rst_n = 0;
  logic in_ready, out_valid;
  logic [DESC_W-1:0] out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  // core clock at 1.36 GHz, timebase at 100 MHz
  always #0.368 clk = ~clk;
  always #5 tb_clk = ~tb_clk;

  // keep every input idle, scan off, lookup ready
  fre_top dut (
    .clk(clk),
    .tb_clk(tb_clk),
    .rst_n(rst_n),
    .tb_rst_n(tb_rst_n),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data('0),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_data(out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // ports, then each slice's handshake and time
  logic [CONTROLS-1:0] controls;
  string names [CONTROLS];
  assign controls[0] = in_ready;
  assign controls[1] = out_valid;
  assign controls[2] = dut.u_slice0.req_valid;
  assign controls[3] = dut.u_slice0.req_credit;
  assign controls[4] = dut.u_slice0.rel_valid;
  assign controls[5] = dut.u_slice0.rel_credit;
  assign controls[6] = $isunknown(dut.u_slice0.time_now);
  assign controls[7] = dut.u_slice1.req_valid;
  assign controls[8] = dut.u_slice1.req_credit;
  assign controls[9] = dut.u_slice1.rel_valid;
  assign controls[10] = dut.u_slice1.rel_credit;
  assign controls[11] = $isunknown(dut.u_slice1.time_now);
  assign controls[12] = dut.u_slice2.req_valid;
  assign controls[13] = dut.u_slice2.req_credit;
  assign controls[14] = dut.u_slice2.rel_valid;
  assign controls[15] = dut.u_slice2.rel_credit;
  assign controls[16] = $isunknown(dut.u_slice2.time_now);
  assign controls[17] = dut.u_slice3.req_valid;
  assign controls[18] = dut.u_slice3.req_credit;
  assign controls[19] = dut.u_slice3.rel_valid;
  assign controls[20] = dut.u_slice3.rel_credit;
  assign controls[21] = $isunknown(dut.u_slice3.time_now);

  bit time_bus [CONTROLS];
  int failed;

  initial begin
    names[0] = "in_ready";
    names[1] = "out_valid";
    for (int slice = 0; slice < 4; slice++) begin
      names[2 + 5 * slice] = $sformatf("u_slice%0d.req_valid", slice);
      names[3 + 5 * slice] = $sformatf("u_slice%0d.req_credit", slice);
      names[4 + 5 * slice] = $sformatf("u_slice%0d.rel_valid", slice);
      names[5 + 5 * slice] = $sformatf("u_slice%0d.rel_credit", slice);
      names[6 + 5 * slice] = $sformatf("u_slice%0d.time_now", slice);
      time_bus[6 + 5 * slice] = 1;
    end
  end

  // Sample each signal between edges. After power-up the time bus is only
  // reported, because the netlist counts the flag's unknown first value into time_us.
  task automatic check_window(string phase, bit with_time);
    int unknown [CONTROLS];
    int first_unknown [CONTROLS];
    int highs [CONTROLS];
    for (int index = 0; index < CONTROLS; index++) begin
      first_unknown[index] = -1;
    end
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if (controls[index] !== 1'b0 && controls[index] !== 1'b1 || time_bus[index] && controls[index]) begin
          unknown[index]++;
          if (first_unknown[index] < 0) first_unknown[index] = cycle;
        end else if (controls[index]) begin
          highs[index]++;
        end
      end
    end
    for (int index = 0; index < CONTROLS; index++) begin
      if (time_bus[index] && !with_time) begin
        $display("four-state: %s: %s %s in %0d of %0d cycles, not checked", phase, names[index],
                 unknown[index] ? "unknown" : "known", unknown[index] ? unknown[index] : CHECK_CYCLES,
                 CHECK_CYCLES);
      end else if (unknown[index] == 0 && time_bus[index]) begin
        $display("four-state: %s: %s known in all %0d cycles, pass", phase, names[index], CHECK_CYCLES);
      end else if (unknown[index] == 0) begin
        $display("four-state: %s: %s known in all %0d cycles, high in %0d, pass", phase, names[index],
                 CHECK_CYCLES, highs[index]);
      end else begin
        $display("four-state: %s: %s FAIL unknown in %0d cycles, first %0d cycles after reset", phase,
                 names[index], unknown[index], first_unknown[index]);
        failed++;
      end
    end
  endtask

  initial begin
    failed = 0;

    // hold both resets from power-up, each for its own minimum
    $display("four-state: fre_top from X, rst_n low for %0d clk cycles, tb_rst_n low for %0d tb_clk cycles",
             RESET_CYCLES, TB_RESET_CYCLES);
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk) rst_n = 1;
      end
      begin
        repeat (TB_RESET_CYCLES) @(posedge tb_clk);
        @(negedge tb_clk) tb_rst_n = 1;
      end
    join
    $display("four-state: both resets ended at %0.3f ns", $realtime);
    check_window("both resets", 0);

    // reset the core alone while the timebase runs
    @(negedge clk) rst_n = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1;
    $display("four-state: core reset ended at %0.3f ns", $realtime);
    check_window("rst_n alone", 1);

    // reset the timebase alone
    @(negedge tb_clk) tb_rst_n = 0;
    repeat (TB_RESET_CYCLES) @(posedge tb_clk);
    @(negedge tb_clk) tb_rst_n = 1;
    $display("four-state: timebase reset ended at %0.3f ns", $realtime);
    check_window("tb_rst_n alone", 1);

    $display("four-state: out_data has %0d unknown bits and scan_out %0d (not reset, not checked)",
             count_unknown(out_data), count_unknown(scan_out));
    if (failed > 0) begin
      $error("four-state: FAIL %0d unknown control signals after reset", failed);
    end else begin
      $display("four-state: PASS every control signal known after each reset");
    end
    $finish;
  end

  function automatic int count_unknown(logic [DESC_W-1:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < DESC_W; bit_index++) begin
      count += $isunknown(value[bit_index]);
    end
    return count;
  endfunction
endmodule
