// Scan shift driver and checker
`timescale 1ns/1ps

module scan_shifter #(
  parameter int CHAINS = 24,
  parameter int CLOCKS = 1,
  parameter int EXTRA = 200,
  parameter int MAX_SHIFTS = 2048
) (
  input  logic [CLOCKS-1:0] shift_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done
);

  int chain_clock [CHAINS];
  string clock_name [CHAINS];
  int chain_length [CHAINS];
  int chain_inversions [CHAINS];
  bit listed [CHAINS];
  bit pattern [CHAINS][MAX_SHIFTS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int shifts [CLOCKS];
  int shift_count;
  int finished;
  logic [15:0] lfsr [CHAINS];

  // read the chain table
  initial begin
    string table_file, name;
    int stream, index, clock, length, inversions, longest, rows;
    done = 0;
    scan_in = '0;
    finished = 0;
    longest = 0;
    rows = 0;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan: FAIL no chain table (+chains=FILE)");
    end
    stream = $fopen(table_file, "r");
    if (stream == 0) begin
      $fatal(1, "scan: FAIL cannot read %s", table_file);
    end
    while ($fscanf(stream, "%d %d %d %d %s", index, clock, length, inversions, name) == 5) begin
      if (index < 0 || index >= CHAINS || listed[index] || clock >= CLOCKS || length >= MAX_SHIFTS) begin
        $fatal(1, "scan: FAIL bad table row %0d %0d %0d %0d", index, clock, length, inversions);
      end
      listed[index] = 1;
      chain_clock[index] = clock;
      clock_name[index] = name;
      chain_length[index] = length;
      chain_inversions[index] = inversions;
      longest = length > longest ? length : longest;
      rows++;
    end
    $fclose(stream);
    shift_count = longest + EXTRA;
    $display("scan: %0d chains in the table for %0d ports, longest %0d, %0d shifts a clock",
             rows, CHAINS, longest, shift_count);

    // seed a pattern generator for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hace1 ^ 16'(chain * 40503);
      pattern[chain][0] = lfsr[chain][0];
      scan_in[chain] = pattern[chain][0];
      first_mismatch[chain] = -1;
    end
  end

  // shift on each clock's falling edge
  for (genvar clock = 0; clock < CLOCKS; clock++) begin : g_clock
    always @(negedge shift_clk[clock]) begin
      if (shifts[clock] < shift_count) begin
        shift(clock);
      end
    end
  end

  task automatic shift(int clock);
    int step;
    step = shifts[clock];
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain] || chain_clock[chain] != clock) begin
        continue;
      end

      // compare the bit that entered a chain length ago
      if (step - chain_length[chain] + 1 >= 0) begin
        logic expected;
        expected = pattern[chain][step - chain_length[chain] + 1] ^ chain_inversions[chain][0];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (first_mismatch[chain] < 0) begin
            first_mismatch[chain] = step;
          end
        end
      end

      // drive the next bit
      lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
      if (step + 1 < MAX_SHIFTS) begin
        pattern[chain][step + 1] = lfsr[chain][0];
      end
      scan_in[chain] = lfsr[chain][0];
    end
    shifts[clock]++;
    if (shifts[clock] % 250 == 0) begin
      $display("scan: clock %0d, %0d of %0d shifts", clock, shifts[clock], shift_count);
    end
    if (shifts[clock] == shift_count) begin
      finished++;
      if (finished == CLOCKS) begin
        report();
      end
    end
  endtask

  task automatic report();
    int failed, missing;
    failed = 0;
    missing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        $display("scan: chain %3d FAIL not in the table", chain);
        missing++;
        continue;
      end
      if (mismatches[chain] == 0 && compared[chain] > 0) begin
        $display("scan: chain %3d %s length %4d inversions %4d compared %4d pass", chain,
                 clock_name[chain], chain_length[chain], chain_inversions[chain], compared[chain]);
      end else begin
        $display("scan: chain %3d %s length %4d inversions %4d compared %4d FAIL %0d wrong, first at shift %0d",
                 chain, clock_name[chain], chain_length[chain], chain_inversions[chain], compared[chain],
                 mismatches[chain], first_mismatch[chain]);
        failed++;
      end
    end
    if (failed + missing > 0) begin
      $error("scan: FAIL %0d chains shift wrongly and %0d are missing, of %0d", failed, missing, CHAINS);
    end else begin
      $display("scan: PASS all %0d chains shift", CHAINS);
    end
    done = 1;
  endtask

endmodule
