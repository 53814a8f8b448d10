// Ingress skid and decode
module fre_ingress
  import fre_pkg::*;
(
  input  logic       clk,
  input  logic       rst_port_n,
  input  logic       rst_core_n,
  input  logic       scan_en,

  // parser stream
  input  logic       in_valid,
  output logic       in_ready,
  input  fre_desc_t  in_data,

  // decoded request
  output logic       decode_valid,
  output fre_req_t   decode_request,
  output logic [1:0] decode_slice,
  output logic       decode_config,
  input  logic       decode_take,

  // time unit for the timebase
  output logic [3:0] unit_log2
);

  typedef struct packed {
    logic [1:0]  kind;
    fre_key_t    key;
    logic [23:0] handle;
    logic [12:0] offset;
    logic [15:0] length;
    logic        mf;
    logic [31:0] ports;
  } ingress_t;

  ingress_t    incoming;
  logic        in_fire;
  logic        skid_valid;
  logic        skid_valid_next;
  logic        skid_free;
  logic        skid_load;
  ingress_t    skid_data;
  logic        overflow_valid;
  logic        overflow_valid_next;
  logic        overflow_load;
  ingress_t    overflow_data;
  logic        decode_load;
  logic [9:0]  hash;
  fre_req_t    request;
  fre_config_t config_fields;
  logic        unused_fields;

  // drop the egress-only fields
  assign incoming.kind = in_data.kind;
  assign incoming.key = in_data.key;
  assign incoming.handle = in_data.handle;
  assign incoming.offset = in_data.offset;
  assign incoming.length = in_data.length;
  assign incoming.mf = in_data.mf;
  assign incoming.ports = in_data.ports;

  // Skid register

  assign in_fire = in_valid && in_ready;
  assign decode_load = skid_valid && (!decode_valid || decode_take);
  assign skid_free = !skid_valid || decode_load;

  // refill from the overflow register first
  always_comb begin
    skid_valid_next = skid_valid;
    overflow_valid_next = overflow_valid;
    if (skid_free) begin
      skid_valid_next = overflow_valid || in_fire;
      overflow_valid_next = 1'b0;
    end else if (in_fire) begin
      overflow_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      skid_valid <= 1'b0;
      overflow_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      overflow_valid <= overflow_valid_next;
    end
  end

  // take new data only while the overflow register is empty
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !overflow_valid_next;
    end
  end

  assign skid_load = skid_free && (overflow_valid || in_fire);
  assign overflow_load = !skid_free && in_fire;

  fre_gated_register #(.WIDTH($bits(ingress_t))) u_skid_data (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (skid_load),
    .d       (overflow_valid ? overflow_data : incoming),
    .q       (skid_data)
  );

  fre_gated_register #(.WIDTH($bits(ingress_t))) u_overflow_data (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (overflow_load),
    .d       (incoming),
    .q       (overflow_data)
  );

  // Decode register

  fre_hash u_hash (
    .key  (skid_data.key),
    .hash (hash)
  );

  // attach the bucket to the request
  assign request.kind = skid_data.kind;
  assign request.key = skid_data.key;
  assign request.bucket = hash[7:0];
  assign request.handle = skid_data.handle;
  assign request.offset = skid_data.offset;
  assign request.length = skid_data.length;
  assign request.mf = skid_data.mf;
  assign request.ports = skid_data.ports;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      decode_valid <= 1'b0;
    end else if (decode_load) begin
      decode_valid <= 1'b1;
    end else if (decode_take) begin
      decode_valid <= 1'b0;
    end
  end

  fre_gated_register #(.WIDTH($bits(fre_req_t) + 3)) u_decode_data (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (decode_load),
    .d       ({request, hash[9:8], skid_data.kind == KIND_CONFIG}),
    .q       ({decode_request, decode_slice, decode_config})
  );

  // apply a new time unit as its configuration leaves decode
  assign config_fields = fre_config_t'(decode_request.key.source);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      unit_log2 <= UNIT_LOG2_RESET;
    end else if (decode_take && decode_config) begin
      unit_log2 <= config_fields.unit_log2;
    end
  end

  // gather bits that no logic reads, for lint
  assign unused_fields = ^{in_data.code, in_data.reserved, config_fields.unused, config_fields.unused_b7,
                           config_fields.timeout, config_fields.ager_enable, config_fields.overlap_enable};

endmodule
