// ============================================================================
// mcf_sad_array.sv : SAD lanes and evaluation sums
// ============================================================================

module mcf_sad_array
  import mcf_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,

  input  logic          lane_valid,
  input  logic          lane_half,
  input  logic          lane_first,
  input  logic          lane_last,
  input  logic [511:0]  patch_rows,
  input  logic [511:0]  source_rows,

  output logic          sum_valid,
  output logic [15:0]   sum
);

  localparam int LANE_BITS = 128;

  // ----------------------------------------------------------------------------
  // Control pipeline
  // ----------------------------------------------------------------------------

  // A row group takes two lane beats at L = 2, so the evaluation starts on the
  // first half and ends on the second.
  logic group_start;
  logic group_end;

  if (PIXEL_LANES == 4) begin : g_full_group
    assign group_start = lane_first;
    assign group_end   = lane_last;
  end else begin : g_half_group
    assign group_start = lane_first & ~lane_half;
    assign group_end   = lane_last & lane_half;
  end

  logic input_valid_q;
  logic input_first_q;
  logic input_last_q;
  logic stage_valid_q;
  logic stage_first_q;
  logic stage_last_q;
  logic partial_valid_q;
  logic partial_first_q;
  logic partial_last_q;
  logic sum_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid_q   <= 1'b0;
      stage_valid_q   <= 1'b0;
      partial_valid_q <= 1'b0;
      sum_valid_q     <= 1'b0;
    end else begin
      input_valid_q   <= lane_valid;
      stage_valid_q   <= input_valid_q;
      partial_valid_q <= stage_valid_q;
      sum_valid_q     <= partial_valid_q & partial_last_q;
    end
  end

  always_ff @(posedge clk) begin
    input_first_q   <= group_start;
    input_last_q    <= group_end;
    stage_first_q   <= input_first_q;
    stage_last_q    <= input_last_q;
    partial_first_q <= stage_first_q;
    partial_last_q  <= stage_last_q;
  end

  // ----------------------------------------------------------------------------
  // Lane-input clock gate
  // ----------------------------------------------------------------------------

  logic lane_clk;

  mcf_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  // ----------------------------------------------------------------------------
  // Pixel lanes
  // ----------------------------------------------------------------------------

  logic [PIXEL_LANES-1:0][11:0] lane_sums;

  for (genvar lane = 0; lane < PIXEL_LANES; lane++) begin : g_lane

    // Row select
    logic [LANE_BITS-1:0] patch_lane_d;
    logic [LANE_BITS-1:0] source_lane_d;

    if (PIXEL_LANES == 4) begin : g_row
      assign patch_lane_d  = patch_rows[LANE_BITS*lane +: LANE_BITS];
      assign source_lane_d = source_rows[LANE_BITS*lane +: LANE_BITS];
    end else begin : g_row
      assign patch_lane_d  = lane_half ? patch_rows[LANE_BITS*(lane+2) +: LANE_BITS]
                                       : patch_rows[LANE_BITS*lane +: LANE_BITS];
      assign source_lane_d = lane_half ? source_rows[LANE_BITS*(lane+2) +: LANE_BITS]
                                       : source_rows[LANE_BITS*lane +: LANE_BITS];
    end

    // Lane inputs
    logic [LANE_BITS-1:0] patch_lane_q;
    logic [LANE_BITS-1:0] source_lane_q;

    always_ff @(posedge lane_clk) begin
      patch_lane_q  <= patch_lane_d;
      source_lane_q <= source_lane_d;
    end

    // Stage A: absolute differences, then two carry-save levels that take
    // each quad of pixels to a sum and a carry word
    logic [15:0][7:0] difference;
    logic [3:0][8:0]  quad_sum_q;
    logic [3:0][7:0]  quad_carry_q;

    for (genvar pixel = 0; pixel < 16; pixel++) begin : g_pixel
      logic [7:0] patch_pixel;
      logic [7:0] source_pixel;
      logic [8:0] forward;
      logic [7:0] backward;

      assign patch_pixel       = patch_lane_q[8*pixel +: 8];
      assign source_pixel      = source_lane_q[8*pixel +: 8];
      assign forward           = {1'b0, patch_pixel} - {1'b0, source_pixel};
      assign backward          = source_pixel - patch_pixel;
      assign difference[pixel] = forward[8] ? backward : forward[7:0];
    end

    for (genvar quad = 0; quad < 4; quad++) begin : g_quad
      logic [7:0] first_sum;
      logic [7:0] first_carry;
      logic [8:0] second_a;
      logic [8:0] second_b;
      logic [8:0] second_c;

      assign first_sum   = difference[4*quad] ^ difference[4*quad+1] ^ difference[4*quad+2];
      assign first_carry = (difference[4*quad] & difference[4*quad+1])
                           | (difference[4*quad] & difference[4*quad+2])
                           | (difference[4*quad+1] & difference[4*quad+2]);

      assign second_a = {1'b0, first_sum};
      assign second_b = {first_carry, 1'b0};
      assign second_c = {1'b0, difference[4*quad+3]};

      // The carry out of the top bit is always zero, since two of its three
      // inputs are, so only eight carry bits are kept.
      always_ff @(posedge clk) begin
        quad_sum_q[quad]   <= second_a ^ second_b ^ second_c;
        quad_carry_q[quad] <= (second_a[7:0] & second_b[7:0])
                              | (second_a[7:0] & second_c[7:0])
                              | (second_b[7:0] & second_c[7:0]);
      end
    end

    // Stage B: the eight words to one sum
    logic [11:0] lane_total;
    logic [11:0] partial_sum_q;

    always_comb begin
      lane_total = '0;
      for (int quad = 0; quad < 4; quad++) begin
        lane_total = lane_total + 12'(quad_sum_q[quad]) + {3'b0, quad_carry_q[quad], 1'b0};
      end
    end

    always_ff @(posedge clk) begin
      partial_sum_q <= lane_total;
    end

    assign lane_sums[lane] = partial_sum_q;
  end

  // ----------------------------------------------------------------------------
  // Evaluation sum
  // ----------------------------------------------------------------------------

  logic [15:0] running_sum_q;
  logic [15:0] group_sum;

  always_comb begin
    group_sum = '0;
    for (int lane = 0; lane < PIXEL_LANES; lane++) begin
      group_sum = group_sum + 16'(lane_sums[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid_q) begin
      running_sum_q <= (partial_first_q ? 16'd0 : running_sum_q) + group_sum;
    end
  end

  assign sum_valid = sum_valid_q;
  assign sum       = running_sum_q;

  // ----------------------------------------------------------------------------
  // Assertions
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

  if (PIXEL_LANES == 4) begin : g_full_check
    lane_half_unused : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_defined) lane_valid |-> !lane_half);
  end
`endif

endmodule
