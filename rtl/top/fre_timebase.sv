// Timebase and time units
module fre_timebase (
  input  logic       clk,
  input  logic       rst_core_n,
  input  logic       tb_clk,
  input  logic       tb_rst_sync_n,
  input  logic [3:0] unit_log2,
  output logic [6:0] time_now
);

  localparam int PRESCALE = 100;

  logic [6:0]  prescaler;
  logic        flag;
  logic        flag_sync;
  logic        flag_seen;
  logic        tick;
  logic [21:0] time_us;

  // toggle the flag once a microsecond
  always_ff @(posedge tb_clk) begin
    if (!tb_rst_sync_n) begin
      prescaler <= '0;
      flag <= 1'b0;
    end else if (prescaler == 7'(PRESCALE - 1)) begin
      prescaler <= '0;
      flag <= !flag;
    end else begin
      prescaler <= prescaler + 7'd1;
    end
  end

  // bring the flag into the core domain
  fre_sync u_flag_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (flag),
    .q     (flag_sync)
  );

  // count each change of the flag
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      flag_seen <= 1'b0;
      tick <= 1'b0;
      time_us <= '0;
    end else begin
      flag_seen <= flag_sync;
      tick <= flag_sync != flag_seen;
      if (tick) begin
        time_us <= time_us + 22'd1;
      end
    end
  end

  // scale to the configured unit
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      time_now <= '0;
    end else begin
      time_now <= 7'(time_us >> unit_log2);
    end
  end

endmodule
