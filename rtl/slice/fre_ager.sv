// Entry ager
module fre_ager
  import fre_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             odd,

  // table read requests
  output logic             wants,
  output logic             force_grant,
  output logic [7:0]       bucket,
  output logic             key_read,
  output logic [1:0]       way,
  input  logic             grant,

  // scan result in S5
  input  logic             scan_valid,
  input  logic [3:0][86:0] fields,
  input  logic [3:0]       mask,
  input  logic [6:0]       time_now,
  input  logic [6:0]       timeout,
  input  logic             ager_enable,

  // key read result, the cycle after its capture
  input  logic             key_valid,

  // expiry request into S2
  output logic             expiry_valid,
  input  logic             expiry_accept
);

  typedef enum logic [2:0] {
    SCAN,
    SCAN_WAIT,
    SCAN_CHECK,
    KEY,
    KEY_WAIT,
    KEY_CHECK,
    EXPIRY
  } state_t;

  localparam int STARVE_LIMIT = 15;

  state_t     state;
  logic [3:0] pending;
  logic [3:0] starve;

  // find expired ways of the scanned row
  logic [3:0] expired;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      fre_entry_t entry;
      entry = {fields[w][86], {KEY_W{1'b0}}, fields[w][85:0]};
      expired[w] = ager_enable && entry.valid && !mask[w] && (7'(time_now - entry.stamp) >= timeout);
    end
  end

  // pick the lowest pending way
  always_comb begin
    way = '0;
    for (int w = 3; w >= 0; w--) begin
      if (pending[w]) begin
        way = 2'(w);
      end
    end
  end

  logic [3:0] pending_left;

  always_comb begin
    pending_left = pending;
    pending_left[way] = 1'b0;
  end

  assign wants = enable && (state == SCAN || state == KEY);
  assign key_read = (state == KEY);
  assign force_grant = wants && starve == 4'(STARVE_LIMIT);
  assign expiry_valid = (state == EXPIRY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SCAN;
      bucket <= '0;
      pending <= '0;
    end else begin
      case (state)
        SCAN: begin
          if (grant) begin
            state <= SCAN_WAIT;
          end
        end
        SCAN_WAIT: begin
          if (scan_valid) begin
            pending <= expired;
            state <= SCAN_CHECK;
          end
        end
        SCAN_CHECK: begin
          if (pending != 4'd0) begin
            state <= KEY;
          end else begin
            bucket <= bucket + 8'd1;
            state <= SCAN;
          end
        end
        KEY: begin
          if (grant) begin
            state <= KEY_WAIT;
          end
        end
        KEY_WAIT: begin
          state <= KEY_CHECK;
        end
        KEY_CHECK: begin
          if (key_valid) begin
            state <= EXPIRY;
          end else begin
            pending <= pending_left;
            if (pending_left != 4'd0) begin
              state <= KEY;
            end else begin
              bucket <= bucket + 8'd1;
              state <= SCAN;
            end
          end
        end
        EXPIRY: begin
          if (expiry_accept) begin
            pending <= pending_left;
            if (pending_left != 4'd0) begin
              state <= KEY;
            end else begin
              bucket <= bucket + 8'd1;
              state <= SCAN;
            end
          end
        end
        default: begin
          state <= SCAN;
        end
      endcase
    end
  end

  // Count the even cycles since the last grant. At the limit the ager takes
  // the next even cycle ahead of a waiting miss, which bounds a sweep under
  // full load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starve <= '0;
    end else if (grant) begin
      starve <= '0;
    end else if (!odd && starve != 4'(STARVE_LIMIT)) begin
      starve <= starve + 4'd1;
    end
  end

endmodule
