// ============================================================================
// mcf_pkg.sv : sizes, field layouts and shared types
// ============================================================================

package mcf_pkg;

  // ----------------------------------------------------------------------------
  // Sizing
  // ----------------------------------------------------------------------------

  // The lane count may be set from the command line for the two-lane build.
`ifdef MCF_PIXEL_LANES
  localparam int PIXEL_LANES = `MCF_PIXEL_LANES;
`else
  localparam int PIXEL_LANES = 4;
`endif

  localparam int BLOCK_PERIOD   = 256 / PIXEL_LANES;
  localparam int SAD_LANES      = 16 * PIXEL_LANES;
  localparam int LUMA_SLOTS     = 16;
  localparam int CANDIDATES     = 5;
  localparam int NEIGHBORS      = 8;
  localparam int PATCH_ROWS     = 18;
  localparam int PATCH_BEATS    = 9;
  localparam int BLOCK_BEATS    = 64;

  // ----------------------------------------------------------------------------
  // Stream widths
  // ----------------------------------------------------------------------------

  localparam int HINT_WIDTH     = 256;
  localparam int PATCH_WIDTH    = 512;
  localparam int PREQ_WIDTH     = 64;
  localparam int RESULT_WIDTH   = 128;
  localparam int SCAN_CHAINS    = 16;

  // ----------------------------------------------------------------------------
  // Configuration addresses
  // ----------------------------------------------------------------------------

  localparam logic [7:0] CFG_POSITION  = 8'h00;
  localparam logic [7:0] CFG_FRAME     = 8'h01;
  localparam logic [7:0] CFG_REFERENCE = 8'h02;

  localparam logic [15:0] FRAME_WIDTH_RESET  = 16'd240;
  localparam logic [15:0] FRAME_HEIGHT_RESET = 16'd135;

  // ----------------------------------------------------------------------------
  // Status bits of a result
  // ----------------------------------------------------------------------------

  localparam int STATUS_HINT_FRAMING  = 0;
  localparam int STATUS_PATCH_TAG     = 1;
  localparam int STATUS_PATCH_FRAMING = 2;

  // ----------------------------------------------------------------------------
  // Block descriptor
  // ----------------------------------------------------------------------------

  typedef struct packed {
    logic signed [15:0] x;
    logic signed [15:0] y;
  } vector_t;

  typedef struct packed {
    logic [15:0]       block_x;
    logic [15:0]       block_y;
    logic [7:0]        reference;
    logic [15:0]       sequence_number;
    logic [3:0]        slot;
    logic              hint_framing_error;
    vector_t [3:0]     means;
  } block_desc_t;

  // ----------------------------------------------------------------------------
  // SAD job: a loaded block, as the search sees it
  // ----------------------------------------------------------------------------

  // Candidates are in integer pel; candidate 4 is the zero vector.
  typedef struct packed {
    block_desc_t       block;
    vector_t [4:0]     candidates;
    logic              patch_tag_error;
    logic              patch_framing_error;
  } sad_job_t;

  // ----------------------------------------------------------------------------
  // Result of one block, as the two beats carry it
  // ----------------------------------------------------------------------------

  typedef struct packed {
    logic [127:0]      second_beat;
    logic [127:0]      first_beat;
  } result_t;

endpackage
