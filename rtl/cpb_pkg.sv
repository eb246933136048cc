// Shared types and constants of the coded picture buffer
package cpb_pkg;

  // Stream geometry
  localparam int BEAT_BYTES = 16;
  localparam int PACKET_BEATS = 12;
  localparam int PACKET_BYTES = 188;
  localparam int BANKS = 16;
  localparam int BANK_ROWS = 256;
  localparam int DESC_ENTRIES = 1024;
  localparam int STC_COUNT = 4;

  // Event kinds on evt_kind
  localparam logic [1:0] EVT_DECODE = 2'd0;
  localparam logic [1:0] EVT_UNDERFLOW = 2'd1;
  localparam logic [1:0] EVT_OVERFLOW = 2'd2;

  // Ingress FIFO to PES parser: one packet beat, framing already checked
  typedef struct packed {
    logic valid;
    logic [5:0] program_id;
    logic [3:0] index;
    logic [127:0] data;
  } ingress_beat_t;

  // PES parser to start-code scanner
  typedef struct packed {
    logic valid;
    logic [5:0] program_id;
    logic [3:0] index;
    logic [127:0] data;
    logic payload_valid;
    logic [3:0] payload_first;
    logic [3:0] payload_last;
    logic discontinuity;
    logic pes_start;
    logic pts_valid;
    logic [32:0] pts;
    logic dts_valid;
    logic [32:0] dts;
  } pes_beat_t;

  // Start-code scanner to packer
  typedef struct packed {
    logic valid;
    logic [5:0] program_id;
    logic [3:0] index;
    logic [127:0] data;
    logic payload_valid;
    logic [3:0] payload_first;
    logic [3:0] payload_last;
    logic discontinuity;
    logic pes_start;
    logic pts_valid;
    logic [32:0] pts;
    logic dts_valid;
    logic [32:0] dts;
    logic unit_start;
    logic [1:0] unit_back;
    logic [3:0] unit_lane;
  } scan_beat_t;

  // Packer to descriptor writer: stream events of one beat, in this order
  typedef struct packed {
    logic valid;
    logic [5:0] program_id;
    logic discard;
    logic discard_overflow;
    logic [31:0] discard_end;
    logic timestamps;
    logic pts_valid;
    logic [32:0] pts;
    logic dts_valid;
    logic [32:0] dts;
    logic boundary;
    logic [31:0] boundary_offset;
  } unit_event_t;

  // Payload write bus, one word to one bank
  typedef struct packed {
    logic valid;
    logic [3:0] bank;
    logic [7:0] row;
    logic [127:0] data;
  } bank_write_t;

endpackage
