// ============================================================================
// mcf_sched.sv : block queue, patch requests and SAD jobs
// ============================================================================

module mcf_sched
  import mcf_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,

  input  logic                   desc_valid,
  input  block_desc_t            desc,

  output logic                   preq_valid,
  input  logic                   preq_ready,
  output logic [PREQ_WIDTH-1:0]  preq_data,

  output logic                   fill_ready,
  output logic [15:0]            fill_sequence,
  input  logic                   fill_done,
  input  logic                   fill_tag_error,
  input  logic                   fill_framing_error,

  output logic                   job_valid,
  output sad_job_t               job,
  input  logic                   job_done,

  output logic                   slot_release
);

  // The slot is the entry's index, so only the sequence number's upper bits
  // are kept
  typedef struct packed {
    logic [15:0]    block_x;
    logic [15:0]    block_y;
    logic [7:0]     reference;
    logic [15:4]    sequence_upper;
    logic           hint_framing_error;
    vector_t [3:0]  means;
  } entry_t;

  // Nearest integer pel, ties away from zero
  function automatic logic [15:0] integer_pel(input logic [15:0] quarter_pel);
    logic signed [16:0] biased;
    biased = 17'(signed'(quarter_pel)) + (quarter_pel[15] ? 17'sd1 : 17'sd2);
    return 16'(biased >>> 2);
  endfunction

  // The same rounding as an increment of the floor, carried by the run of
  // ones above bit 2, so that no adder stands between the job register and
  // the search's vector register.
  function automatic logic [15:0] integer_pel_fast(input logic [15:0] quarter_pel);
    logic [15:0] floor;
    logic        round;
    logic [15:0] ones_below;
    floor         = {{2{quarter_pel[15]}}, quarter_pel[15:2]};
    round         = quarter_pel[1] && (quarter_pel[0] || !quarter_pel[15]);
    ones_below[0] = round;
    for (int index = 1; index < 16; index++) begin
      ones_below[index] = ones_below[index - 1] && floor[index - 1];
    end
    return floor ^ ones_below;
  endfunction

  // Sum with a carry-in, by a prefix of generate and propagate bits
  function automatic logic [11:0] prefix_sum(input logic [11:0] left, input logic [11:0] right,
                                             input logic carry_in);
    logic [11:0] propagate_bits;
    logic [11:0] group_generate;
    logic [11:0] group_propagate;
    logic [11:0] carry;
    propagate_bits  = left ^ right;
    group_generate  = left & right;
    group_propagate = propagate_bits;
    for (int span = 1; span < 12; span = span * 2) begin
      for (int index = 11; index >= span; index--) begin
        group_generate[index]  = group_generate[index] || (group_propagate[index] && group_generate[index - span]);
        group_propagate[index] = group_propagate[index] && group_propagate[index - span];
      end
    end
    carry = {group_generate[10:0] | (group_propagate[10:0] & {11{carry_in}}), carry_in};
    return propagate_bits ^ carry;
  endfunction

  // Patch origin 16 block + I(mean) - 1. The low four bits depend on the
  // mean alone, and they borrow from the block position only when the
  // rounding adds nothing and the floor's low bits are zero. The upper
  // bits are block + high - 1 in carry-save form, and the borrow's absence
  // is the carry-in, which enters the prefix last.
  function automatic logic [15:0] origin(input logic [11:0] block, input logic [15:0] mean);
    logic        round;
    logic        borrow;
    logic [3:0]  low;
    logic [11:0] high;
    round  = mean[1] && (mean[0] || !mean[15]);
    low    = mean[5:2] - 4'(!round);
    borrow = !round && mean[5:2] == 4'd0;
    high   = {{2{mean[15]}}, mean[15:6]};
    return {prefix_sum(~(block ^ high), {block[10:0] | high[10:0], 1'b0}, !borrow), low};
  endfunction

  // Slot read with a one-hot select, decoded a cycle ahead
  function automatic entry_t entry_read(input entry_t [LUMA_SLOTS-1:0] table_in,
                                        input logic [LUMA_SLOTS-1:0] select);
    entry_t value;
    value = '0;
    for (int index = 0; index < LUMA_SLOTS; index++) begin
      value = value | (table_in[index] & {$bits(entry_t){select[index]}});
    end
    return value;
  endfunction

  // ----------------------------------------------------------------------------
  // Block counts
  // ----------------------------------------------------------------------------

  // Blocks leave in sequence order, so every count is kept from the oldest
  // block: received, waiting for requests and loaded with patches.
  logic [3:0]   job_slot_q;
  logic [3:0]   request_slot_q;
  logic [15:0]  request_select_q;
  logic [4:0]   occupancy_q;
  logic [4:0]   waiting_q;
  logic [1:0]   loaded_q;
  logic         requests_done;
  logic         requests_done_q;

  // A block's last request is counted a cycle after it leaves the stage.
  // The one-hot select turns with its slot.
  always_ff @(posedge clk) begin
    if (reset) begin
      job_slot_q         <= '0;
      request_slot_q     <= '0;
      occupancy_q        <= '0;
      waiting_q          <= '0;
      loaded_q           <= '0;
      requests_done_q    <= 1'b0;
      request_select_q   <= 16'd1;
    end else begin
      job_slot_q         <= job_slot_q + 4'(job_done);
      request_slot_q     <= request_slot_q + 4'(requests_done_q);
      if (requests_done_q) begin
        request_select_q <= {request_select_q[14:0], request_select_q[15]};
      end
      occupancy_q        <= occupancy_q + 5'(desc_valid) - 5'(job_done);
      waiting_q          <= waiting_q + 5'(desc_valid) - 5'(requests_done_q);
      loaded_q           <= loaded_q + 2'(fill_done) - 2'(job_done);
      requests_done_q    <= requests_done;
    end
  end

  // ----------------------------------------------------------------------------
  // Descriptor queue
  // ----------------------------------------------------------------------------

  // An entry is indexed by the block's slot and written once per block.
  entry_t [LUMA_SLOTS-1:0] entry;

  for (genvar index = 0; index < LUMA_SLOTS; index++) begin : g_entry

    logic    entry_clk;
    entry_t  entry_q;

    mcf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((desc_valid && desc.slot == 4'(index)) || reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q.block_x            <= desc.block_x;
      entry_q.block_y            <= desc.block_y;
      entry_q.reference          <= desc.reference;
      entry_q.sequence_upper     <= desc.sequence_number[15:4];
      entry_q.hint_framing_error <= desc.hint_framing_error;
      entry_q.means              <= desc.means;
    end

    assign entry[index] = entry_q;

  end

  // ----------------------------------------------------------------------------
  // Request read stage
  // ----------------------------------------------------------------------------

  // One candidate a cycle leaves the queue here, and the origin is added on
  // the way to the port. The next block's first candidate waits until the
  // last one of this block has moved on and been counted. The stage moves
  // whenever the skid register is empty, so preq_ready reaches no register
  // of this stage.
  logic          stage_valid_q;
  logic [2:0]    stage_candidate_q;
  vector_t       stage_mean_q;
  logic [11:0]   stage_x_q;
  logic [11:0]   stage_y_q;
  logic [2:0]    request_candidate_q;
  logic [3:0]    request_pick_q;
  logic          stage_load;
  logic          stage_move;
  logic          skid_valid_q;
  entry_t        request_entry;
  vector_t       request_mean;
  logic [15:0]   request_sequence;

  assign request_entry    = entry_read(entry, request_select_q);
  assign request_sequence = {request_entry.sequence_upper, request_slot_q};
  assign stage_move       = stage_valid_q && !skid_valid_q;
  assign stage_load       = waiting_q != '0
                            && !(stage_valid_q && stage_candidate_q == 3'd4)
                            && !requests_done_q
                            && (!stage_valid_q || stage_move);
  assign requests_done    = stage_move && stage_candidate_q == 3'd4;

  // The candidate's mean is picked by a one-hot copy of the candidate count.
  // Candidate 4 is the zero vector, so its pick is empty.
  always_comb begin
    request_mean = '0;
    for (int candidate = 0; candidate < 4; candidate++) begin
      request_mean = request_mean | (request_entry.means[candidate] & {$bits(vector_t){request_pick_q[candidate]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid_q       <= 1'b0;
      request_candidate_q <= '0;
      request_pick_q      <= 4'd1;
    end else begin
      stage_valid_q <= stage_load || (stage_valid_q && !stage_move);
      if (stage_load) begin
        request_candidate_q <= request_candidate_q == 3'd4 ? 3'd0 : request_candidate_q + 3'd1;
        request_pick_q      <= {request_pick_q[2:0], request_candidate_q == 3'd4};
      end
    end
  end

  // A load needs a waiting block, so the gate opens on that count alone.
  logic stage_clk;

  mcf_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (waiting_q != '0 || reset),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (stage_load) begin
      stage_candidate_q <= request_candidate_q;
      stage_mean_q      <= request_mean;
      stage_x_q         <= request_entry.block_x[11:0];
      stage_y_q         <= request_entry.block_y[11:0];
    end
  end

  // ----------------------------------------------------------------------------
  // Request port
  // ----------------------------------------------------------------------------

  // A request that leaves the stage while the port is stalled waits in the
  // skid register. preq_ready then loads only the port and skid registers.
  logic                   preq_valid_q;
  logic [PREQ_WIDTH-1:0]  preq_data_q;
  logic [PREQ_WIDTH-1:0]  skid_data_q;
  logic [PREQ_WIDTH-1:0]  request_word;
  logic [15:0]            origin_x;
  logic [15:0]            origin_y;

  assign origin_x     = origin(stage_x_q, stage_mean_q.x);
  assign origin_y     = origin(stage_y_q, stage_mean_q.y);
  assign request_word = {request_sequence,
                         request_entry.reference,
                         request_slot_q,
                         request_slot_q[0],
                         stage_candidate_q,
                         origin_y,
                         origin_x};

  always_ff @(posedge clk) begin
    if (reset) begin
      preq_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      preq_valid_q <= stage_move || skid_valid_q || (preq_valid_q && !preq_ready);
      skid_valid_q <= !preq_ready && (skid_valid_q || (stage_move && preq_valid_q));
    end
  end

  // The port register takes the new word, the skid word or its own, and
  // preq_ready only forms the three selects from registered states.
  logic take_word;
  logic take_skid;
  logic keep_word;

  assign take_word = preq_ready ? !skid_valid_q : !preq_valid_q;
  assign take_skid = preq_ready && skid_valid_q;
  assign keep_word = !preq_ready && preq_valid_q;

  always_ff @(posedge clk) begin
    preq_data_q <= ({PREQ_WIDTH{take_word}} & request_word)
                   | ({PREQ_WIDTH{take_skid}} & skid_data_q)
                   | ({PREQ_WIDTH{keep_word}} & preq_data_q);
  end

  // The skid register loads with every move, which needs a waiting block.
  always_ff @(posedge stage_clk) begin
    if (stage_move) begin
      skid_data_q <= request_word;
    end
  end

  assign preq_valid = preq_valid_q;
  assign preq_data  = preq_data_q;

  // ----------------------------------------------------------------------------
  // Patch fill
  // ----------------------------------------------------------------------------

  // The next block to fill follows the loaded ones. Its set is free while
  // fewer than two blocks are loaded, since the block two earlier has then
  // ended its search.
  logic [3:0] fill_slot;
  logic [1:0] tag_error_q;
  logic [1:0] framing_error_q;

  assign fill_ready    = 5'(loaded_q) < occupancy_q && loaded_q != 2'd2;
  assign fill_slot     = job_slot_q + 4'(loaded_q);
  assign fill_sequence = {entry[fill_slot].sequence_upper, fill_slot};

  always_ff @(posedge clk) begin
    if (fill_done) begin
      tag_error_q[fill_sequence[0]]     <= fill_tag_error;
      framing_error_q[fill_sequence[0]] <= fill_framing_error;
    end
  end

  // ----------------------------------------------------------------------------
  // Job port
  // ----------------------------------------------------------------------------

  // The job register follows the oldest entry while no job is shown and is
  // held while one is. After job_done it takes a cycle to load the next
  // block, and job_valid waits for it.
  logic    job_valid_q;
  logic    job_clk;
  entry_t  job_entry_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      job_valid_q <= 1'b0;
    end else begin
      job_valid_q <= loaded_q != '0 && !job_done;
    end
  end

  mcf_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (!job_valid_q || reset),
    .test_enable (test_enable),
    .gated_clk   (job_clk)
  );

  // Three copies of the slot select each read a third of the entry, so
  // that no select flop drives the whole register.
  localparam int ENTRY_BITS = $bits(entry_t);
  localparam int PART_BITS  = (ENTRY_BITS + 2) / 3;

  logic [2:0][15:0] job_select_q;
  entry_t [2:0]     job_read;
  entry_t           job_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      job_select_q <= {3{16'd1}};
    end else if (job_done) begin
      for (int part = 0; part < 3; part++) begin
        job_select_q[part] <= {job_select_q[part][14:0], job_select_q[part][15]};
      end
    end
  end

  always_comb begin
    for (int part = 0; part < 3; part++) begin
      job_read[part] = entry_read(entry, job_select_q[part]);
    end
    for (int index = 0; index < ENTRY_BITS; index++) begin
      job_word[index] = job_read[index / PART_BITS][index];
    end
  end

  always_ff @(posedge job_clk) begin
    job_entry_q <= job_word;
  end

  assign job_valid = job_valid_q;

  assign job.block.block_x            = job_entry_q.block_x;
  assign job.block.block_y            = job_entry_q.block_y;
  assign job.block.reference          = job_entry_q.reference;
  assign job.block.sequence_number    = {job_entry_q.sequence_upper, job_slot_q};
  assign job.block.slot               = job_slot_q;
  assign job.block.hint_framing_error = job_entry_q.hint_framing_error;
  assign job.block.means              = job_entry_q.means;
  assign job.patch_tag_error          = tag_error_q[job_slot_q[0]];
  assign job.patch_framing_error      = framing_error_q[job_slot_q[0]];

  for (genvar candidate = 0; candidate < 4; candidate++) begin : g_candidate
    assign job.candidates[candidate].x = integer_pel_fast(job_entry_q.means[candidate].x);
    assign job.candidates[candidate].y = integer_pel_fast(job_entry_q.means[candidate].y);
  end

  assign job.candidates[4] = '0;

  // ----------------------------------------------------------------------------
  // Slot release
  // ----------------------------------------------------------------------------

  logic slot_release_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_release_q <= 1'b0;
    end else begin
      slot_release_q <= job_done;
    end
  end

  assign slot_release = slot_release_q;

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

  // At most sixteen blocks are in flight, so the queue has room for every
  // descriptor, and they come in sequence order.
  queue_room : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
    desc_valid |-> occupancy_q < 5'd16
  );

  desc_in_order : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
    desc_valid |-> desc.slot == job_slot_q + 4'(occupancy_q)
                   && desc.slot == desc.sequence_number[3:0]
  );

  job_done_shown : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
    job_done |-> job_valid_q && waiting_q < occupancy_q
  );

  fill_done_ready : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
    fill_done |-> fill_ready
  );

  // Selects decoded ahead must match the slots and candidate that they
  // replace, and the split origin must equal the plain sum.
  select_match : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
    job_select_q == {3{16'd1 << job_slot_q}}
    && request_select_q == 16'd1 << request_slot_q
    && request_pick_q == (request_candidate_q == 3'd4 ? 4'd0 : 4'd1 << request_candidate_q[1:0])
  );

  origin_match : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
    stage_valid_q |-> origin_x == {stage_x_q, 4'd0} + integer_pel(stage_mean_q.x) - 16'd1
                      && origin_y == {stage_y_q, 4'd0} + integer_pel(stage_mean_q.y) - 16'd1
  );

  function automatic logic candidates_exact(input entry_t held, input sad_job_t shown);
    logic exact;
    exact = 1'b1;
    for (int candidate = 0; candidate < 4; candidate++) begin
      exact = exact && shown.candidates[candidate].x == integer_pel(held.means[candidate].x)
                    && shown.candidates[candidate].y == integer_pel(held.means[candidate].y);
    end
    return exact;
  endfunction

  candidate_match : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
    job_valid_q |-> candidates_exact(job_entry_q, job)
  );

  // The skid register fills only behind a stalled request, and its clock
  // runs while a block waits.
  skid_behind_port : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
    skid_valid_q |-> preq_valid_q
  );

  stage_clock_open : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
    stage_valid_q |-> waiting_q != '0
  );
`endif

endmodule
