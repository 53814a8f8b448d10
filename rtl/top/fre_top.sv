// Lander-FRE top level
module fre_top
  import fre_pkg::*;
(
  input  logic                   clk,
  input  logic                   tb_clk,
  input  logic                   rst_n,
  input  logic                   tb_rst_n,

  // parser stream
  input  logic                   in_valid,
  output logic                   in_ready,
  input  fre_desc_t              in_data,

  // lookup stream
  output logic                   out_valid,
  input  logic                   out_ready,
  output fre_desc_t              out_data,

  // test
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // core reset copies, one per unit
  localparam int RESET_INGRESS = 0;
  localparam int RESET_SPINE = 1;
  localparam int RESET_MERGE = 2;
  localparam int RESET_EGRESS = 6;
  localparam int RESET_TIME = 7;
  localparam int RESET_COPIES = 8;

  logic                    rst_port_n;
  logic [RESET_COPIES-1:0] rst_core_n;
  logic [3:0]              rst_slice_n;
  logic       tb_rst_sync_n;
  logic [3:0] unit_log2;
  logic [6:0] time_now;

  logic       decode_valid;
  fre_req_t   decode_request;
  logic [1:0] decode_slice;
  logic       decode_config;
  logic       decode_take;

  logic [3:0] req_valid;
  fre_req_t   req_data;
  logic [3:0] req_credit;
  logic [3:0] rel_valid;
  fre_rel_t   rel_data [4];
  logic [3:0] rel_credit;

  logic [3:0] merge_valid;
  fre_rel_t   merge_data [4];
  logic [3:0] chain_ready;
  logic       release_ready;
  fre_rel_t   release_data;
  logic       unused_inputs;

  // Resets and time

  fre_reset_ctrl #(
    .CORE_COPIES (RESET_COPIES)
  ) u_reset_ctrl (
    .clk           (clk),
    .tb_clk        (tb_clk),
    .rst_n         (rst_n),
    .tb_rst_n      (tb_rst_n),
    .rst_port_n    (rst_port_n),
    .rst_core_n    (rst_core_n),
    .rst_slice_n   (rst_slice_n),
    .tb_rst_sync_n (tb_rst_sync_n)
  );

  fre_timebase u_timebase (
    .clk           (clk),
    .rst_core_n    (rst_core_n[RESET_TIME]),
    .tb_clk        (tb_clk),
    .tb_rst_sync_n (tb_rst_sync_n),
    .unit_log2     (unit_log2),
    .time_now      (time_now)
  );

  // Ingress

  fre_ingress u_ingress (
    .clk            (clk),
    .rst_port_n     (rst_port_n),
    .rst_core_n     (rst_core_n[RESET_INGRESS]),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .decode_valid   (decode_valid),
    .decode_request (decode_request),
    .decode_slice   (decode_slice),
    .decode_config  (decode_config),
    .decode_take    (decode_take),
    .unit_log2      (unit_log2)
  );

  fre_spine u_spine (
    .clk            (clk),
    .rst_port_n     (rst_port_n),
    .rst_core_n     (rst_core_n[RESET_SPINE]),
    .scan_en        (scan_en),
    .decode_valid   (decode_valid),
    .decode_request (decode_request),
    .decode_slice   (decode_slice),
    .decode_config  (decode_config),
    .decode_take    (decode_take),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_credit     (req_credit)
  );

  // Slices, west to east

  fre_slice u_slice0 (
    .clk        (clk),
    .rst_n      (rst_slice_n[0]),
    .req_valid  (req_valid[0]),
    .req_data   (req_data),
    .req_credit (req_credit[0]),
    .rel_valid  (rel_valid[0]),
    .rel_data   (rel_data[0]),
    .rel_credit (rel_credit[0]),
    .time_now   (time_now),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0 +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[0 +: SLICE_SCAN_CHAINS])
  );

  fre_slice u_slice1 (
    .clk        (clk),
    .rst_n      (rst_slice_n[1]),
    .req_valid  (req_valid[1]),
    .req_data   (req_data),
    .req_credit (req_credit[1]),
    .rel_valid  (rel_valid[1]),
    .rel_data   (rel_data[1]),
    .rel_credit (rel_credit[1]),
    .time_now   (time_now),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  fre_slice u_slice2 (
    .clk        (clk),
    .rst_n      (rst_slice_n[2]),
    .req_valid  (req_valid[2]),
    .req_data   (req_data),
    .req_credit (req_credit[2]),
    .rel_valid  (rel_valid[2]),
    .rel_data   (rel_data[2]),
    .rel_credit (rel_credit[2]),
    .time_now   (time_now),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  fre_slice u_slice3 (
    .clk        (clk),
    .rst_n      (rst_slice_n[3]),
    .req_valid  (req_valid[3]),
    .req_data   (req_data),
    .req_credit (req_credit[3]),
    .rel_valid  (rel_valid[3]),
    .rel_data   (rel_data[3]),
    .rel_credit (rel_credit[3]),
    .time_now   (time_now),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // top chains are stitched in layout
  assign scan_out[SCAN_CHAINS-1:4*SLICE_SCAN_CHAINS] = '0;

  // gather inputs that no logic reads, for lint
  assign unused_inputs = ^{scan_mode, scan_in[SCAN_CHAINS-1:4*SLICE_SCAN_CHAINS], chain_ready[0]};

  // Release merge, west to east

  fre_merge_stage #(.STAGE(0)) u_merge0 (
    .clk         (clk),
    .rst_port_n  (rst_port_n),
    .rst_core_n  (rst_core_n[RESET_MERGE + 0]),
    .scan_en     (scan_en),
    .rel_valid   (rel_valid[0]),
    .rel_data    (rel_data[0]),
    .rel_credit  (rel_credit[0]),
    .chain_valid (1'b0),
    .chain_data  ('0),
    .chain_ready (chain_ready[0]),
    .merge_valid (merge_valid[0]),
    .merge_data  (merge_data[0]),
    .merge_ready (chain_ready[1])
  );

  fre_merge_stage #(.STAGE(1)) u_merge1 (
    .clk         (clk),
    .rst_port_n  (rst_port_n),
    .rst_core_n  (rst_core_n[RESET_MERGE + 1]),
    .scan_en     (scan_en),
    .rel_valid   (rel_valid[1]),
    .rel_data    (rel_data[1]),
    .rel_credit  (rel_credit[1]),
    .chain_valid (merge_valid[0]),
    .chain_data  (merge_data[0]),
    .chain_ready (chain_ready[1]),
    .merge_valid (merge_valid[1]),
    .merge_data  (merge_data[1]),
    .merge_ready (chain_ready[2])
  );

  fre_merge_stage #(.STAGE(2)) u_merge2 (
    .clk         (clk),
    .rst_port_n  (rst_port_n),
    .rst_core_n  (rst_core_n[RESET_MERGE + 2]),
    .scan_en     (scan_en),
    .rel_valid   (rel_valid[2]),
    .rel_data    (rel_data[2]),
    .rel_credit  (rel_credit[2]),
    .chain_valid (merge_valid[1]),
    .chain_data  (merge_data[1]),
    .chain_ready (chain_ready[2]),
    .merge_valid (merge_valid[2]),
    .merge_data  (merge_data[2]),
    .merge_ready (chain_ready[3])
  );

  fre_merge_stage #(.STAGE(3)) u_merge3 (
    .clk         (clk),
    .rst_port_n  (rst_port_n),
    .rst_core_n  (rst_core_n[RESET_MERGE + 3]),
    .scan_en     (scan_en),
    .rel_valid   (rel_valid[3]),
    .rel_data    (rel_data[3]),
    .rel_credit  (rel_credit[3]),
    .chain_valid (merge_valid[2]),
    .chain_data  (merge_data[2]),
    .chain_ready (chain_ready[3]),
    .merge_valid (merge_valid[3]),
    .merge_data  (merge_data[3]),
    .merge_ready (release_ready)
  );

  // Egress

  fre_release_fifo u_release_fifo (
    .clk        (clk),
    .rst_port_n (rst_port_n),
    .rst_core_n (rst_core_n[RESET_EGRESS]),
    .scan_en    (scan_en),
    .in_valid   (merge_valid[3]),
    .in_data    (merge_data[3]),
    .in_ready   (release_ready),
    .out_valid  (out_valid),
    .out_data   (release_data),
    .out_ready  (out_ready)
  );

  // clear the reserved bits
  assign out_data = {release_data, 27'd0};

endmodule
