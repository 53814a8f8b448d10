// Lander-FRE shared types
package fre_pkg;

  // sizing
  localparam int PENDING_SLOTS = 16;
  localparam int SLOT_W = $clog2(PENDING_SLOTS);

  // stream and key widths
  localparam int DESC_W = 416;
  localparam int KEY_W = 297;
  localparam int REL_W = 389;
  localparam int REQ_W = 393;

  // scan chains
  localparam int SLICE_SCAN_CHAINS = 24;
  localparam int TOP_SCAN_CHAINS = 16;
  localparam int SCAN_CHAINS = 4 * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // descriptor kinds
  localparam logic [1:0] KIND_FRAGMENT = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;

  // release codes
  localparam logic [3:0] CODE_FORWARDED = 4'd0;
  localparam logic [3:0] CODE_TIMEOUT = 4'd1;
  localparam logic [3:0] CODE_OVERLAP = 4'd2;
  localparam logic [3:0] CODE_NO_ENTRY = 4'd3;

  // table and hold store geometry
  localparam int BUCKETS = 256;
  localparam int WAYS = 4;
  localparam int HOLD_BANKS = 4;
  localparam int HOLD_WORDS = 1024;
  localparam int LINK_W = 10;

  // configuration limits
  localparam logic [6:0] TIMEOUT_MAX = 7'd120;
  localparam logic [6:0] TIMEOUT_RESET = 7'd30;
  localparam logic [3:0] UNIT_LOG2_RESET = 4'd10;

  // fragment key
  typedef struct packed {
    logic         ipv6;
    logic [127:0] source;
    logic [127:0] destination;
    logic [31:0]  ident;
    logic [7:0]   protocol;
  } fre_key_t;

  // descriptor on the ingress and egress streams
  typedef struct packed {
    logic [1:0]  kind;
    fre_key_t    key;
    logic [23:0] handle;
    logic [12:0] offset;
    logic [15:0] length;
    logic        mf;
    logic [31:0] ports;
    logic [3:0]  code;
    logic [26:0] reserved;
  } fre_desc_t;

  // request from the top to a slice
  typedef struct packed {
    logic [1:0]  kind;
    fre_key_t    key;
    logic [7:0]  bucket;
    logic [23:0] handle;
    logic [12:0] offset;
    logic [15:0] length;
    logic        mf;
    logic [31:0] ports;
  } fre_req_t;

  // release from a slice to the top
  typedef struct packed {
    logic [1:0]  kind;
    fre_key_t    key;
    logic [23:0] handle;
    logic [12:0] offset;
    logic [15:0] length;
    logic        mf;
    logic [31:0] ports;
    logic [3:0]  code;
  } fre_rel_t;

  // configuration carried in the key of a configuration descriptor
  typedef struct packed {
    logic [113:0] unused;
    logic         overlap_enable;
    logic         ager_enable;
    logic [3:0]   unit_log2;
    logic         unused_b7;
    logic [6:0]   timeout;
  } fre_config_t;

  // table entry, 384 bits, three 128-bit words a way
  typedef struct packed {
    logic        valid;
    fre_key_t    key;
    logic [31:0] ports;
    logic        first_seen;
    logic        last_seen;
    logic        poison;
    logic [9:0]  top;
    logic        held;
    logic [16:0] outstanding;
    logic [15:0] total;
    logic [6:0]  stamp;
  } fre_entry_t;

  // hold-store word
  typedef struct packed {
    logic [23:0] handle;
    logic [12:0] offset;
    logic [15:0] length;
    logic        mf;
    logic [9:0]  next;
  } fre_hold_t;

endpackage
