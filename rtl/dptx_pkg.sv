// ======================================================================
// dptx_pkg.sv
// Shared constants and types of the transmitter
// ======================================================================

package dptx_pkg;

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------

  localparam int LANES          = 4;
  localparam int STREAMS        = 4;
  localparam int SOURCES        = 5;
  localparam int FRAME_SLOTS    = 64;
  localparam int FEC_SLOTS      = 127;
  localparam int FRONT_STAGES   = 6;
  localparam int TIMESTAMP_BITS = 24;
  localparam int STREAM_DEPTH   = 128;
  localparam int PACKET_DEPTH   = 64;
  localparam int RATE_BITS      = 22;
  localparam int ENTRY_BITS     = 3;

  // ----------------------------------------------------------------------
  // Slot table entries
  // ----------------------------------------------------------------------

  localparam logic [2:0] ENTRY_PACKET = 3'd4;
  localparam logic [2:0] ENTRY_UNUSED = 3'd7;

  // ----------------------------------------------------------------------
  // Slot tags carried with each slot position
  // ----------------------------------------------------------------------

  typedef enum logic [1:0] {
    KIND_FRAME         = 2'd0,
    KIND_PARITY_FIRST  = 2'd1,
    KIND_PARITY_SECOND = 2'd2
  } slot_kind_t;

  typedef struct packed {
    slot_kind_t kind;
    logic       flag;
  } slot_tag_t;

  // ----------------------------------------------------------------------
  // Crossbar selects
  // ----------------------------------------------------------------------

  localparam logic [2:0] SOURCE_PACKET  = 3'd4;
  localparam logic [2:0] SOURCE_CONTROL = 3'd5;

  typedef struct packed {
    logic [2:0] source;
    logic [1:0] index;
  } slot_select_t;

  // ----------------------------------------------------------------------
  // Regional gates, in the order of the advance replicas
  // ----------------------------------------------------------------------

  localparam int GATE_STREAM0      = 0;
  localparam int GATE_PACKET       = 4;
  localparam int GATE_ALLOC        = 5;
  localparam int GATE_XBAR_NORTH   = 6;
  localparam int GATE_XBAR_SOUTH   = 7;
  localparam int GATE_XBAR_MERGE   = 8;
  localparam int GATE_RS           = 9;
  localparam int GATE_LANE_FRONT0  = 10;
  localparam int GATE_LANE_GEAR1   = 14;
  localparam int GATES             = 17;

  // ----------------------------------------------------------------------
  // Scrambler
  // ----------------------------------------------------------------------

  localparam logic [22:0] LANE_SEED [LANES] = '{
    23'h1DBFBC,
    23'h0607BB,
    23'h1EC760,
    23'h18C0DB
  };

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------

  localparam logic [7:0] ADDR_SLOT_TABLE     = 8'h00;
  localparam logic [7:0] ADDR_RATE           = 8'h08;
  localparam logic [7:0] ADDR_LANE_COUNT     = 8'h0C;
  localparam logic [7:0] ADDR_COMMIT         = 8'h0D;
  localparam logic [7:0] ADDR_COMMIT_STATUS  = 8'h0E;
  localparam logic [7:0] ADDR_LINK_STATUS    = 8'h10;
  localparam logic [7:0] ADDR_UNDERRUN       = 8'h11;
  localparam logic [7:0] ADDR_FRAME_COUNT    = 8'h15;

endpackage
