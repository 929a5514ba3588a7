// ============================================================================
// mcf_hint_in.sv : hint stream slave and configuration registers
// ============================================================================

module mcf_hint_in
  import mcf_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,

  input  logic                  hint_tvalid,
  output logic                  hint_tready,
  input  logic [HINT_WIDTH-1:0] hint_tdata,
  input  logic                  hint_tuser,
  input  logic                  hint_tlast,

  output logic                  pixel_valid,
  output logic [5:0]            pixel_beat,
  output logic [HINT_WIDTH-1:0] pixel_data,
  output logic                  header_valid,
  output block_desc_t           header,

  output logic                  luma_write_next,
  output logic [5:0]            luma_write_beat_next,
  output logic                  luma_write,
  output logic [3:0]            luma_write_slot,
  output logic [5:0]            luma_write_beat,
  output logic [31:0]           luma_write_data,

  input  logic                  slot_release
);

  localparam int BLOCKS_IN_FLIGHT = LUMA_SLOTS;

  if (PIXEL_LANES != 2 && PIXEL_LANES != 4) begin : g_lanes_check
    $fatal(1, "PIXEL_LANES must be 2 or 4, because the lanes must divide the 16 block rows");
  end

  // ----------------------------------------------------------------------------
  // Boundary registers
  // ----------------------------------------------------------------------------

  // The stream is registered as it arrives; the handshake is resolved from
  // these registers one cycle later.
  logic                  boundary_valid;
  logic                  boundary_ready;
  logic [HINT_WIDTH-1:0] boundary_data;
  logic                  boundary_user;
  logic                  boundary_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      boundary_valid <= 1'b0;
      boundary_ready <= 1'b0;
    end else begin
      boundary_valid <= hint_tvalid;
      boundary_ready <= hint_tready;
    end
  end

  always_ff @(posedge clk) begin
    boundary_data <= hint_tdata;
    boundary_user <= hint_tuser;
    boundary_last <= hint_tlast;
  end

  // ----------------------------------------------------------------------------
  // Beat decode
  // ----------------------------------------------------------------------------

  logic        accepted;
  logic        config_write;
  logic        pixel_accept;
  logic [5:0]  beat_index;
  logic        block_start;
  logic [7:0]  config_address;
  logic [31:0] config_value;

  assign accepted       = boundary_valid && boundary_ready;
  assign config_write   = accepted && boundary_user;
  assign pixel_accept   = accepted && !boundary_user;
  assign beat_index     = pixel_beat + 6'd1;
  assign block_start    = pixel_accept && beat_index == 6'd0;
  assign config_address = boundary_data[7:0];
  assign config_value   = boundary_data[63:32];

  // ----------------------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------------------

  logic [15:0] position_x;
  logic [15:0] position_y;
  logic [15:0] frame_last_x;
  logic [15:0] frame_last_y;
  logic [7:0]  reference;
  logic        advance_pending;
  logic        wrap_x;
  logic        wrap_y;
  logic [15:0] advanced_x;
  logic [15:0] advanced_y;

  // The frame is kept as its last column and row, W - 1 and H - 1, so that
  // the wrap compares run beside the increments. x + 1 equals W exactly
  // where x equals W - 1, both modulo 2^16.
  assign wrap_x = block_x == frame_last_x;
  assign wrap_y = block_y == frame_last_y;

  // Raster advance from the position the block took
  always_comb begin
    advanced_x = block_x + 16'd1;
    advanced_y = block_y;
    if (wrap_x) begin
      advanced_x = '0;
      if (wrap_y) begin
        advanced_y = '0;
      end else begin
        advanced_y = block_y + 16'd1;
      end
    end
  end

  logic config_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      advance_pending <= 1'b0;
    end else begin
      advance_pending <= block_start;
    end
  end

  mcf_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write || advance_pending || reset),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  // The position advances in the cycle after a block starts. A POSITION
  // write in that cycle comes later in the stream, so it wins.
  always_ff @(posedge config_clk) begin
    if (reset) begin
      position_x   <= '0;
      position_y   <= '0;
      frame_last_x <= FRAME_WIDTH_RESET - 16'd1;
      frame_last_y <= FRAME_HEIGHT_RESET - 16'd1;
      reference    <= '0;
    end else begin
      if (config_write && config_address == CFG_POSITION) begin
        position_x <= config_value[15:0];
        position_y <= config_value[31:16];
      end else if (advance_pending) begin
        position_x <= advanced_x;
        position_y <= advanced_y;
      end
      if (config_write && config_address == CFG_FRAME) begin
        frame_last_x <= config_value[15:0] - 16'd1;
        frame_last_y <= config_value[31:16] - 16'd1;
      end
      if (config_write && config_address == CFG_REFERENCE) begin
        reference <= config_value[7:0];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Block snapshot and framing
  // ----------------------------------------------------------------------------

  logic [15:0] block_x;
  logic [15:0] block_y;
  logic [7:0]  block_reference;
  logic [15:0] block_sequence;
  logic [3:0]  luma_slot;
  logic        framing_error;

  // The sequence number starts one below zero, so the first block takes 0.
  // The luma banks' write address takes a copy of its slot bits of its own,
  // placed by the banks rather than beside the header registers.
  always_ff @(posedge clk) begin
    if (reset) begin
      block_sequence <= '1;
      luma_slot      <= '1;
      framing_error  <= 1'b0;
    end else if (pixel_accept) begin
      if (block_start) begin
        block_sequence <= block_sequence + 16'd1;
        luma_slot      <= luma_slot + 4'd1;
        framing_error  <= boundary_last;
      end else begin
        framing_error  <= framing_error || (boundary_last != (beat_index == 6'd63));
      end
    end
  end

  logic block_clk;

  mcf_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_start || reset),
    .test_enable (test_enable),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (block_start) begin
      block_x         <= position_x;
      block_y         <= position_y;
      block_reference <= reference;
    end
  end

  always_comb begin
    header                    = '0;
    header.block_x            = block_x;
    header.block_y            = block_y;
    header.reference          = block_reference;
    header.sequence_number    = block_sequence;
    header.slot               = block_sequence[3:0];
    header.hint_framing_error = framing_error;
  end

  // ----------------------------------------------------------------------------
  // Pixel outputs
  // ----------------------------------------------------------------------------

  logic pixel_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      pixel_valid  <= 1'b0;
      pixel_beat   <= '1;
      header_valid <= 1'b0;
    end else begin
      pixel_valid  <= pixel_accept;
      header_valid <= pixel_accept && beat_index == 6'd63;
      if (pixel_accept) begin
        pixel_beat <= beat_index;
      end
    end
  end

  mcf_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (pixel_accept || reset),
    .test_enable (test_enable),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel_data <= boundary_data;
  end

  // The next cycle's write, for the luma banks' clock gates
  assign luma_write_next      = !reset && pixel_accept;
  assign luma_write_beat_next = beat_index;

  assign luma_write           = pixel_valid;
  assign luma_write_slot      = luma_slot;
  assign luma_write_beat      = pixel_beat;

  always_comb begin
    for (int pixel = 0; pixel < 4; pixel++) begin
      luma_write_data[8 * pixel +: 8] = pixel_data[64 * pixel + 56 +: 8];
    end
  end

  // ----------------------------------------------------------------------------
  // Blocks in flight and ready
  // ----------------------------------------------------------------------------

  logic [4:0] in_flight;
  logic [5:0] next_beat;
  logic       slots_full;
  logic       first_beat_next;
  logic       ready_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 5'(block_start) - 5'(slot_release);
    end
  end

  // The beat in flight across the boundary in this cycle is not yet seen,
  // so a first beat is assumed wherever it could be one.
  assign next_beat       = pixel_accept ? beat_index + 6'd1 : beat_index;
  assign slots_full      = in_flight == 5'(BLOCKS_IN_FLIGHT)
                        || (in_flight == 5'(BLOCKS_IN_FLIGHT - 1) && block_start);
  assign first_beat_next = next_beat == 6'd0 || (hint_tready && next_beat == 6'd63);

  if (PIXEL_LANES == 4) begin : g_every_cycle
    assign ready_next = !(slots_full && first_beat_next);
  end else begin : g_every_other
    assign ready_next = !(slots_full && first_beat_next) && !hint_tready;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hint_tready <= 1'b0;
    end else begin
      hint_tready <= ready_next;
    end
  end

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

`ifndef SYNTHESIS
  // From a random start the reset branch registers differ only in their
  // first value, so a reset seen on two edges in a row has reached every
  // unit. The assertions start one edge later. A scan shift loads every
  // register behind an open gate and leaves the state as arbitrary as at
  // power-up, so test_enable clears both and a reset must act again.
  logic [1:0] reset_history = '0;
  logic       reset_defined = 1'b0;

  always_ff @(posedge clk) begin
    if (test_enable !== 1'b0) begin
      reset_history <= '0;
      reset_defined <= 1'b0;
    end else begin
      reset_history <= {reset_history[0], reset};
      reset_defined <= reset_defined || reset_history == 2'b11;
    end
  end

  release_in_flight : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_defined) slot_release |-> in_flight != '0);
  flight_limit      : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_defined) in_flight <= 5'(BLOCKS_IN_FLIGHT));
  luma_slot_copy    : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_defined) luma_slot == block_sequence[3:0]);
`endif

endmodule
