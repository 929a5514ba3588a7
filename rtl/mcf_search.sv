// ============================================================================
// mcf_search.sv : candidate and refine search sequencing
// ============================================================================

module mcf_search
  import mcf_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        job_valid,
  input  sad_job_t    job,
  output logic        job_done,

  output logic        read_valid_next,
  output logic        read_set_next,
  output logic        read_valid,
  output logic        read_set,
  output logic [2:0]  read_candidate,
  output logic [1:0]  read_group,
  output logic [1:0]  read_dx,
  output logic [1:0]  read_dy,
  output logic [3:0]  read_slot,

  output logic        lane_valid,
  output logic        lane_half,
  output logic        lane_first,
  output logic        lane_last,
  input  logic        sum_valid,
  input  logic [15:0] sum,

  output logic        result_valid,
  output result_t     result,
  input  logic        result_space
);

  localparam bit FULL_RATE         = PIXEL_LANES == 4;
  localparam int TURN_AROUND_LIMIT = 10;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_CANDIDATE,
    STATE_TURN,
    STATE_REFINE
  } search_state_t;

  // ----------------------------------------------------------------------------
  // Read sequencer
  // ----------------------------------------------------------------------------

  search_state_t state_q;
  search_state_t state_d;
  logic          read_valid_q;
  logic          read_valid_d;
  logic [2:0]    candidate_q;
  logic [1:0]    group_q;
  logic [1:0]    dx_q;
  logic [1:0]    dy_q;
  logic          set_q;
  logic [3:0]    slot_q;
  logic [2:0]    best_q;

  logic          job_start;
  logic          candidate_end;
  logic          refine_start;
  logic          refine_end;
  logic          searching;
  logic          offset_step;
  logic [3:0]    offset_next;

  assign job_start     = state_q == STATE_IDLE && job_valid && result_space;
  assign candidate_end = state_q == STATE_CANDIDATE && read_valid_q && candidate_q == 3'd4 && group_q == 2'd3;
  assign refine_end    = state_q == STATE_REFINE && read_valid_q && dx_q == 2'd2 && dy_q == 2'd2 && group_q == 2'd3;
  assign searching     = state_q == STATE_CANDIDATE || state_q == STATE_REFINE;

  always_comb begin
    state_d = state_q;
    case (state_q)
      STATE_IDLE:      if (job_start)     state_d = STATE_CANDIDATE;
      STATE_CANDIDATE: if (candidate_end) state_d = STATE_TURN;
      STATE_TURN:      if (refine_start)  state_d = STATE_REFINE;
      default:         if (refine_end)    state_d = STATE_IDLE;
    endcase
  end

  // Candidates read at offset (1, 1), then the neighbors in raster order
  // around it. The walk returns to (1, 1) after the last neighbor, ready for
  // the next job.
  always_comb begin
    case ({dx_q, dy_q})
      {2'd1, 2'd1}: offset_next = {2'd0, 2'd0};
      {2'd0, 2'd0}: offset_next = {2'd1, 2'd0};
      {2'd1, 2'd0}: offset_next = {2'd2, 2'd0};
      {2'd2, 2'd0}: offset_next = {2'd0, 2'd1};
      {2'd0, 2'd1}: offset_next = {2'd2, 2'd1};
      {2'd2, 2'd1}: offset_next = {2'd0, 2'd2};
      {2'd0, 2'd2}: offset_next = {2'd1, 2'd2};
      {2'd1, 2'd2}: offset_next = {2'd2, 2'd2};
      default:      offset_next = {2'd1, 2'd1};
    endcase
  end

  // At L = 2 a command is followed by an idle cycle, since each row group
  // takes two lane beats.
  assign read_valid_d = job_start || refine_start
                        || (searching && !candidate_end && !refine_end && (FULL_RATE || !read_valid_q));

  assign offset_step = refine_start || (state_q == STATE_REFINE && read_valid_q && group_q == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q      <= STATE_IDLE;
      read_valid_q <= 1'b0;
      candidate_q  <= 3'd0;
      group_q      <= 2'd0;
      dx_q         <= 2'd1;
      dy_q         <= 2'd1;
    end else begin
      state_q      <= state_d;
      read_valid_q <= read_valid_d;

      if (read_valid_q) begin
        group_q <= group_q + 2'd1;
      end

      if (state_q == STATE_CANDIDATE && read_valid_q && group_q == 2'd3) begin
        candidate_q <= candidate_end ? 3'd0 : candidate_q + 3'd1;
      end

      if (offset_step) begin
        {dx_q, dy_q} <= offset_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      set_q  <= job.block.sequence_number[0];
      slot_q <= job.block.slot;
    end
  end

  // The next cycle's read, for the SRAM clock gates
  assign read_valid_next = !reset && read_valid_d;
  assign read_set_next   = job_start ? job.block.sequence_number[0] : set_q;

  // The first refine command leaves in the cycle after the best select, so
  // the candidate comes straight from that register.
  assign read_valid     = read_valid_q;
  assign read_set       = set_q;
  assign read_candidate = state_q == STATE_REFINE ? best_q : candidate_q;
  assign read_group     = group_q;
  assign read_dx        = dx_q;
  assign read_dy        = dy_q;
  assign read_slot      = slot_q;
  assign job_done       = refine_end;

  // ----------------------------------------------------------------------------
  // Lane pipeline
  // ----------------------------------------------------------------------------

  logic address_valid_q;
  logic address_first_q;
  logic address_last_q;
  logic data_valid_q;
  logic data_first_q;
  logic data_last_q;
  logic lane_valid_q;
  logic lane_first_q;
  logic lane_last_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid_q <= 1'b0;
      data_valid_q    <= 1'b0;
    end else begin
      address_valid_q <= read_valid_q;
      data_valid_q    <= address_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    address_first_q <= group_q == 2'd0;
    address_last_q  <= group_q == 2'd3;
    data_first_q    <= address_first_q;
    data_last_q     <= address_last_q;
    if (data_valid_q) begin
      lane_first_q <= data_first_q;
      lane_last_q  <= data_last_q;
    end
  end

  // A row group holds its first and last marks over both halves at L = 2.
  if (PIXEL_LANES == 4) begin : g_full_lanes
    always_ff @(posedge clk) begin
      if (reset) begin
        lane_valid_q <= 1'b0;
      end else begin
        lane_valid_q <= data_valid_q;
      end
    end

    assign lane_half = 1'b0;
  end else begin : g_half_lanes
    logic lane_half_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_valid_q <= 1'b0;
        lane_half_q  <= 1'b0;
      end else begin
        lane_valid_q <= data_valid_q | (lane_valid_q & ~lane_half_q);
        lane_half_q  <= lane_valid_q & ~lane_half_q;
      end
    end

    assign lane_half = lane_half_q;
  end

  assign lane_valid = lane_valid_q;
  assign lane_first = lane_first_q;
  assign lane_last  = lane_last_q;

  // ----------------------------------------------------------------------------
  // Best select and refinement
  // ----------------------------------------------------------------------------

  logic [3:0]  evaluation_q;
  logic [15:0] cost_q;
  logic [15:0] zero_cost_q;
  logic [3:0]  refine_q;
  logic [1:0]  step_x_q;
  logic [1:0]  step_y_q;
  logic [1:0]  step_x;
  logic [1:0]  step_y;
  logic [3:0]  best_pick_q;
  logic        final_q;
  logic        result_valid_q;
  logic        last_evaluation;
  logic        take;

  assign last_evaluation = evaluation_q == 4'd12;
  assign refine_start    = state_q == STATE_TURN && sum_valid && evaluation_q == 4'd4;
  assign take            = evaluation_q == 4'd0 || sum < cost_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      evaluation_q   <= 4'd0;
      final_q        <= 1'b0;
      result_valid_q <= 1'b0;
    end else begin
      if (sum_valid) begin
        evaluation_q <= last_evaluation ? 4'd0 : evaluation_q + 4'd1;
      end
      final_q        <= sum_valid && last_evaluation;
      result_valid_q <= final_q;
    end
  end

  // Neighbor n of the raster walk moves the vector by one pel in each
  // component, down (bit 1) or up (bit 0). The step is kept beside the
  // neighbor's number, so the final add reads it from a register.
  always_comb begin
    case (evaluation_q)
      4'd5:    {step_x, step_y} = {2'b10, 2'b10};
      4'd6:    {step_x, step_y} = {2'b00, 2'b10};
      4'd7:    {step_x, step_y} = {2'b01, 2'b10};
      4'd8:    {step_x, step_y} = {2'b10, 2'b00};
      4'd9:    {step_x, step_y} = {2'b01, 2'b00};
      4'd10:   {step_x, step_y} = {2'b10, 2'b01};
      4'd11:   {step_x, step_y} = {2'b00, 2'b01};
      4'd12:   {step_x, step_y} = {2'b01, 2'b01};
      default: {step_x, step_y} = {2'b00, 2'b00};
    endcase
  end

  // Strictly less, so the lower candidate and the center win ties
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      if (take) begin
        cost_q <= sum;
        if (evaluation_q <= 4'd4) begin
          best_q      <= evaluation_q[2:0];
          best_pick_q <= evaluation_q == 4'd4 ? 4'd0 : 4'd1 << evaluation_q[1:0];
        end else begin
          refine_q <= evaluation_q - 4'd4;
          step_x_q <= step_x;
          step_y_q <= step_y;
        end
      end
      if (evaluation_q == 4'd0) begin
        refine_q <= 4'd0;
        step_x_q <= 2'b00;
        step_y_q <= 2'b00;
      end
      if (evaluation_q == 4'd4) begin
        zero_cost_q <= sum;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Result fields
  // ----------------------------------------------------------------------------

  logic [15:0]       block_x_q;
  logic [15:0]       block_y_q;
  logic [7:0]        reference_q;
  logic [13:0]       sequence_q;
  logic [2:0]        status_q;
  vector_t [3:0]     means_q;
  logic [15:0]       vector_x_q;
  logic [15:0]       vector_y_q;

  // One pel up or down, by the run of ones or zeros below each bit, so the
  // step needs no carry chain.
  function automatic logic [15:0] step_pel(input logic [15:0] value, input logic [1:0] step);
    logic [15:0] ones_below;
    logic [15:0] zeros_below;
    ones_below[0]  = 1'b1;
    zeros_below[0] = 1'b1;
    for (int index = 1; index < 16; index++) begin
      ones_below[index]  = ones_below[index - 1] && value[index - 1];
      zeros_below[index] = zeros_below[index - 1] && !value[index - 1];
    end
    return value ^ ({16{step[0]}} & ones_below | {16{step[1]}} & zeros_below);
  endfunction

  // The best candidate by a one-hot pick kept beside best_q. Candidate 4 is
  // the zero vector, so its pick is empty.
  vector_t best_vector;

  always_comb begin
    best_vector = '0;
    for (int candidate = 0; candidate < 4; candidate++) begin
      best_vector = best_vector | (job.candidates[candidate] & {$bits(vector_t){best_pick_q[candidate]}});
    end
  end

  // The job leaves the scheduler with job_done, so everything the result
  // still needs is copied then. The final vector is added a cycle after the
  // last neighbor's sum.
  logic result_clk;

  mcf_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (refine_end || final_q || reset),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (refine_end) begin
      block_x_q   <= job.block.block_x;
      block_y_q   <= job.block.block_y;
      reference_q <= job.block.reference;
      sequence_q  <= job.block.sequence_number[13:0];
      status_q    <= {job.patch_framing_error, job.patch_tag_error, job.block.hint_framing_error};
      means_q     <= job.block.means;
      vector_x_q  <= best_vector.x;
      vector_y_q  <= best_vector.y;
    end else if (final_q) begin
      vector_x_q  <= step_pel(vector_x_q, step_x_q);
      vector_y_q  <= step_pel(vector_y_q, step_y_q);
    end
  end

  assign result_valid = result_valid_q;

  assign result.first_beat = {sequence_q,
                              reference_q,
                              status_q,
                              refine_q,
                              best_q,
                              zero_cost_q,
                              cost_q,
                              vector_y_q,
                              vector_x_q,
                              block_y_q,
                              block_x_q};

  for (genvar mean = 0; mean < 4; mean++) begin : g_mean
    assign result.second_beat[32*mean +: 32] = {means_q[mean].y, means_q[mean].x};
  end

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

  // The last candidate row group enters the lane inputs at candidates_in
  // and the first refine row group at refine_in. The second must follow
  // within the turn-around limit.
  logic candidates_in;
  logic refine_in;

  assign candidates_in = lane_valid && lane_last && lane_half == !FULL_RATE && state_q == STATE_TURN;
  assign refine_in     = lane_valid && lane_first && !lane_half && state_q == STATE_REFINE
                         && dx_q == 2'd0 && dy_q == 2'd0;

  // A reset inside the window ends the loop, so such windows are left out.
  turn_around : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
    $past(candidates_in, TURN_AROUND_LIMIT)
      && !$past(reset, 1) && !$past(reset, 2) && !$past(reset, 3) && !$past(reset, 4) && !$past(reset, 5)
      && !$past(reset, 6) && !$past(reset, 7) && !$past(reset, 8) && !$past(reset, 9)
    |-> refine_in || $past(refine_in, 1) || $past(refine_in, 2) || $past(refine_in, 3)
        || $past(refine_in, 4) || $past(refine_in, 5) || $past(refine_in, 6)
        || $past(refine_in, 7) || $past(refine_in, 8) || $past(refine_in, 9)
  );

  // The final vector must equal the plain sum of the best candidate and the
  // offset of the kept neighbor number.
  function automatic logic [3:0] refine_offset(input logic [3:0] refine);
    case (refine)
      4'd0:    return { 2'sd0,  2'sd0};
      4'd1:    return {-2'sd1, -2'sd1};
      4'd2:    return { 2'sd0, -2'sd1};
      4'd3:    return { 2'sd1, -2'sd1};
      4'd4:    return {-2'sd1,  2'sd0};
      4'd5:    return { 2'sd1,  2'sd0};
      4'd6:    return {-2'sd1,  2'sd1};
      4'd7:    return { 2'sd0,  2'sd1};
      default: return { 2'sd1,  2'sd1};
    endcase
  endfunction

  logic [3:0] offset;

  assign offset = refine_offset(refine_q);

  step_match : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
    final_q |-> step_pel(vector_x_q, step_x_q) == vector_x_q + {{14{offset[3]}}, offset[3:2]}
                && step_pel(vector_y_q, step_y_q) == vector_y_q + {{14{offset[1]}}, offset[1:0]}
  );

  best_match : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
    refine_end |-> best_vector == job.candidates[best_q]
  );

  job_held : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
    state_q != STATE_IDLE |-> job_valid && $stable(job)
  );

  vector_order : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
    !(refine_end && final_q)
  );

  // The SRAM read gates load read_valid_next on every edge, reset included,
  // so the read it announces must be the next command in reset too. This
  // check is therefore not disabled by reset, only by an unknown start.
  read_announced : assert property (
    @(posedge clk) disable iff (reset_defined !== 1'b1)
    read_valid_q == $past(read_valid_next)
  );
`endif

endmodule
