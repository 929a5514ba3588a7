// ============================================================================
// mcf_search_tb.sv : unit bench of search, SAD array and results
// ============================================================================

module mcf_search_tb;
  import mcf_pkg::*;

  localparam int HALVES        = 4 / PIXEL_LANES;
  localparam int JOBS          = 160;
  localparam int FAST_JOBS     = 60;
  localparam int RESET_JOB     = 110;
  localparam int SHIFT_LONGEST = 300;

  // ----------------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------------

  logic         clk;
  logic         reset = 1'b1;
  logic         test_enable = 1'b0;
  logic         job_valid = 1'b0;
  sad_job_t     job = '0;
  logic         job_done;
  logic         read_valid;
  logic         read_set;
  logic [2:0]   read_candidate;
  logic [1:0]   read_group;
  logic [1:0]   read_dx;
  logic [1:0]   read_dy;
  logic [3:0]   read_slot;
  logic [511:0] patch_rows = '0;
  logic [511:0] source_rows = '0;
  logic         lane_valid;
  logic         lane_half;
  logic         lane_first;
  logic         lane_last;
  logic         sum_valid;
  logic [15:0]  sum;
  logic         result_valid;
  result_t      result;
  logic         result_space;
  logic         result_tvalid;
  logic         result_tready = 1'b1;
  logic [127:0] result_tdata;
  logic         result_tlast;

  mcf_search u_search (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (test_enable),
    .job_valid      (job_valid),
    .job            (job),
    .job_done       (job_done),
    .read_valid_next (),
    .read_set_next  (),
    .read_valid     (read_valid),
    .read_set       (read_set),
    .read_candidate (read_candidate),
    .read_group     (read_group),
    .read_dx        (read_dx),
    .read_dy        (read_dy),
    .read_slot      (read_slot),
    .lane_valid     (lane_valid),
    .lane_half      (lane_half),
    .lane_first     (lane_first),
    .lane_last      (lane_last),
    .sum_valid      (sum_valid),
    .sum            (sum),
    .result_valid   (result_valid),
    .result         (result),
    .result_space   (result_space)
  );

  mcf_sad_array u_sad_array (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .lane_valid  (lane_valid),
    .lane_half   (lane_half),
    .lane_first  (lane_first),
    .lane_last   (lane_last),
    .patch_rows  (patch_rows),
    .source_rows (source_rows),
    .sum_valid   (sum_valid),
    .sum         (sum)
  );

  mcf_result_out u_result_out (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .result_valid  (result_valid),
    .result        (result),
    .result_space  (result_space),
    .result_tvalid (result_tvalid),
    .result_tready (result_tready),
    .result_tdata  (result_tdata),
    .result_tlast  (result_tlast)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // ----------------------------------------------------------------------------
  // Block and patch images, by luma slot
  // ----------------------------------------------------------------------------

  logic [7:0] source_pixel [16][16][16];
  logic [7:0] patch_pixel  [16][5][18][18];

  function automatic int sad(int slot, int candidate, int dx, int dy);
    int total = 0;
    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < 16; c++) begin
        int a = int'(source_pixel[slot][r][c]);
        int b = int'(patch_pixel[slot][candidate][r + dy][c + dx]);
        total += (a > b) ? a - b : b - a;
      end
    end
    return total;
  endfunction

  // Styles: random, flat, all at maximum, shifted copy with noise, equal
  // candidates
  task automatic fill_images(int slot, int style);
    logic [7:0] flat = 8'($urandom);
    int         copy = $urandom_range(0, 4);
    int         shift_x = $urandom_range(0, 2);
    int         shift_y = $urandom_range(0, 2);

    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < 16; c++) begin
        source_pixel[slot][r][c] = (style == 1) ? flat : (style == 2) ? 8'h00 : 8'($urandom);
      end
    end

    for (int k = 0; k < 5; k++) begin
      for (int r = 0; r < 18; r++) begin
        for (int c = 0; c < 18; c++) begin
          logic [7:0] value = 8'($urandom);
          if (style == 1) begin
            value = flat;
          end else if (style == 2) begin
            value = 8'hff;
          end else if (style == 3 && r >= shift_y && r < 16 + shift_y && c >= shift_x && c < 16 + shift_x) begin
            value = source_pixel[slot][r - shift_y][c - shift_x] + ((k == copy) ? 8'd0 : 8'($urandom_range(0, 3)));
          end else if (style == 4 && k > 0) begin
            value = patch_pixel[slot][k / 2][r][c];
          end
          patch_pixel[slot][k][r][c] = value;
        end
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Reference model
  // ----------------------------------------------------------------------------

  localparam int NEIGHBOR_DX [8] = '{-1,  0,  1, -1, 1, -1, 0, 1};
  localparam int NEIGHBOR_DY [8] = '{-1, -1, -1,  0, 0,  1, 1, 1};

  typedef struct {
    sad_job_t     job;
    int           best;
    result_t      result;
  } expected_job_t;

  function automatic expected_job_t model(sad_job_t job_in);
    expected_job_t expected;
    int            slot = int'(job_in.block.slot);
    int            cost [5];
    int            best = 0;
    int            refine = 0;
    int            final_cost;
    int            final_dx = 0;
    int            final_dy = 0;
    logic [15:0]   vector_x;
    logic [15:0]   vector_y;

    for (int k = 0; k < 5; k++) begin
      cost[k] = sad(slot, k, 1, 1);
      if (cost[k] < cost[best]) begin
        best = k;
      end
    end

    final_cost = cost[best];
    for (int n = 0; n < 8; n++) begin
      int value = sad(slot, best, 1 + NEIGHBOR_DX[n], 1 + NEIGHBOR_DY[n]);
      if (value < final_cost) begin
        final_cost = value;
        refine     = n + 1;
        final_dx   = NEIGHBOR_DX[n];
        final_dy   = NEIGHBOR_DY[n];
      end
    end

    vector_x = job_in.candidates[best].x + 16'(final_dx);
    vector_y = job_in.candidates[best].y + 16'(final_dy);

    expected.job  = job_in;
    expected.best = best;
    expected.result.first_beat = {job_in.block.sequence_number[13:0],
                                  job_in.block.reference,
                                  job_in.patch_framing_error,
                                  job_in.patch_tag_error,
                                  job_in.block.hint_framing_error,
                                  4'(refine),
                                  3'(best),
                                  16'(cost[4]),
                                  16'(final_cost),
                                  vector_y,
                                  vector_x,
                                  job_in.block.block_y,
                                  job_in.block.block_x};
    for (int k = 0; k < 4; k++) begin
      expected.result.second_beat[32*k +: 32] = {job_in.block.means[k].y, job_in.block.means[k].x};
    end
    return expected;
  endfunction

  // ----------------------------------------------------------------------------
  // Scheduler model
  // ----------------------------------------------------------------------------

  int            cycle;
  int            errors;
  int            created;
  int            finished;
  int            next_sequence;
  int            present_at;
  bit            pop_next;
  bit            fast;
  expected_job_t pending[$];
  result_t       results[$];

  function automatic logic [15:0] candidate_component();
    case ($urandom_range(0, 5))
      0:       return 16'h7fff;
      1:       return 16'h8000;
      2:       return 16'hffff;
      default: return 16'($urandom);
    endcase
  endfunction

  task automatic create_job();
    sad_job_t job_new;
    int       slot = next_sequence % 16;

    job_new.block.block_x            = 16'($urandom);
    job_new.block.block_y            = 16'($urandom);
    job_new.block.reference          = 8'($urandom);
    job_new.block.sequence_number    = 16'(next_sequence);
    job_new.block.slot               = 4'(slot);
    job_new.block.hint_framing_error = 1'($urandom);
    for (int k = 0; k < 4; k++) begin
      job_new.block.means[k].x = 16'($urandom);
      job_new.block.means[k].y = 16'($urandom);
    end
    for (int k = 0; k < 5; k++) begin
      job_new.candidates[k].x = (k == 4) ? 16'd0 : candidate_component();
      job_new.candidates[k].y = (k == 4) ? 16'd0 : candidate_component();
    end
    job_new.patch_tag_error     = 1'($urandom);
    job_new.patch_framing_error = 1'($urandom);

    fill_images(slot, (created < 5) ? created : $urandom_range(0, 4));
    pending.push_back(model(job_new));
    results.push_back(pending[$].result);
    next_sequence++;
    created++;
  endtask

  // ----------------------------------------------------------------------------
  // Read commands and lane timing
  // ----------------------------------------------------------------------------

  logic [511:0] patch_at  [int];
  logic [511:0] source_at [int];
  logic [2:0]   lane_at   [int];
  int           command_index;
  int           last_command_cycle;
  int           last_done_cycle;
  int           longest_interval;

  task automatic check_command();
    expected_job_t current;
    int            candidate;
    int            group;
    int            dx;
    int            dy;
    int            slot;

    if (pending.size() == 0) begin
      $display("ERROR cycle %0d: read with no job", cycle);
      errors++;
      return;
    end
    current = pending[0];

    group = command_index % 4;
    if (command_index < 20) begin
      candidate = command_index / 4;
      dx        = 1;
      dy        = 1;
    end else begin
      candidate = current.best;
      dx        = 1 + NEIGHBOR_DX[(command_index - 20) / 4];
      dy        = 1 + NEIGHBOR_DY[(command_index - 20) / 4];
    end

    if (read_set !== current.job.block.sequence_number[0] || read_slot !== current.job.block.slot
        || int'(read_candidate) != candidate || int'(read_group) != group
        || int'(read_dx) != dx || int'(read_dy) != dy) begin
      $display("ERROR cycle %0d: read %0d set %b slot %0d candidate %0d group %0d offset (%0d, %0d)",
               cycle, command_index, read_set, read_slot, read_candidate, read_group, read_dx, read_dy);
      errors++;
    end

    if (cycle - last_command_cycle < HALVES) begin
      $display("ERROR cycle %0d: reads closer than %0d cycles", cycle, HALVES);
      errors++;
    end
    last_command_cycle = cycle;

    // Rows of the command, three cycles on
    slot = int'(read_slot);
    for (int i = 0; i < 4; i++) begin
      for (int p = 0; p < 16; p++) begin
        int row = 4 * int'(read_group) + int'(read_dy) + i;
        patch_at[cycle + 3][128*i + 8*p +: 8]  = patch_pixel[slot][read_candidate][row][int'(read_dx) + p];
        source_at[cycle + 3][128*i + 8*p +: 8] = source_pixel[slot][4 * int'(read_group) + i][p];
      end
    end
    for (int half = 0; half < HALVES; half++) begin
      lane_at[cycle + 3 + half] = {1'(half), read_group == 2'd0, read_group == 2'd3};
    end

    command_index++;
  endtask

  task automatic check_cycle();
    if (read_valid) begin
      check_command();
    end

    if (job_done) begin
      if (command_index != 52 || !read_valid) begin
        $display("ERROR cycle %0d: job_done after %0d reads", cycle, command_index);
        errors++;
      end
      if (fast && last_done_cycle >= 0 && cycle - last_done_cycle > longest_interval) begin
        longest_interval = cycle - last_done_cycle;
      end
      last_done_cycle = cycle;
      command_index   = 0;
      pop_next        = 1'b1;
    end

    if (lane_at.exists(cycle)) begin
      if (lane_valid !== 1'b1 || {lane_half, lane_first, lane_last} !== lane_at[cycle]) begin
        $display("ERROR cycle %0d: lane %b%b%b%b, expected 1%b", cycle, lane_valid, lane_half, lane_first,
                 lane_last, lane_at[cycle]);
        errors++;
      end
      lane_at.delete(cycle);
    end else if (lane_valid !== 1'b0) begin
      $display("ERROR cycle %0d: lane_valid without a read", cycle);
      errors++;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Scan shifts
  // ----------------------------------------------------------------------------

  // The scheduler's job register sits behind a gate that a shift opens, so
  // the job takes a new value in every shift cycle and the outputs go
  // unchecked until the reset after it. The assertions must stand down in
  // the shift and be armed again by that reset, before the next job starts.
  int shift_job [$];
  int shift_read [$];
  int shift_length [$];
  int shift_reset [$];
  int shifts;
  int shift_left;
  int shift_jobs;
  int jobs_since_shift;
  int cleared_checks;
  int armed_checks;
  bit shift_armed;
  bit armed_in_shift;
  bit rearm_due;
  bit middle_reset_done;

  function automatic logic [2:0] units_armed();
    return {u_search.reset_defined, u_sad_array.reset_defined, u_result_out.reset_defined};
  endfunction

  // Shifts start in the middle of jobs spread over the run, the first for a
  // single cycle and the second for the longest
  task automatic plan_shifts();
    int count = $urandom_range(8, 14);
    int spacing = (JOBS - 24) / count;

    for (int k = 0; k < count; k++) begin
      shift_job.push_back(4 + spacing * k + $urandom_range(0, spacing / 2));
      shift_read.push_back($urandom_range(1, 51));
      shift_length.push_back((k == 0) ? 1 : (k == 1) ? SHIFT_LONGEST : $urandom_range(1, SHIFT_LONGEST));
      shift_reset.push_back((k == 0) ? 2 : $urandom_range(2, 6));
    end
  endtask

  task automatic check_followed();
    if (shifts > 0 && jobs_since_shift == 0) begin
      $display("ERROR cycle %0d: no job checked after shift %0d", cycle, shifts);
      errors++;
    end
  endtask

  task automatic shift_start();
    $display("cycle %0d: scan shift %0d in read %0d of job %0d, %0d cycles, reset %0d cycles", cycle, shifts + 1,
             command_index, pending[0].job.block.sequence_number, shift_length[shifts], shift_reset[shifts]);
    check_followed();
    test_enable      = 1'b1;
    shift_left       = shift_length[shifts];
    shift_armed      = 1'b0;
    armed_in_shift   = 1'b0;
    jobs_since_shift = 0;
    shifts++;
  endtask

  // One cycle with test_enable low, then the reset drops every job in flight
  task automatic shift_cycle();
    if (units_armed() !== 3'b000 && !armed_in_shift) begin
      $display("ERROR cycle %0d: assertions armed in a scan shift, reset_defined %b", cycle, units_armed());
      armed_in_shift = 1'b1;
      errors++;
    end
    cleared_checks++;

    shift_left--;
    if (shift_left == 0) begin
      test_enable = 1'b0;
      next_cycle();
      reset     = 1'b1;
      job_valid = 1'b0;
      repeat (shift_reset[shifts - 1]) next_cycle();
      reset     = 1'b0;
      finished += results.size();
      drop_all();
      rearm_due = 1'b1;
    end
  endtask

  task automatic check_armed();
    if (units_armed() !== 3'b111) begin
      $display("ERROR cycle %0d: assertions not armed after the reset, reset_defined %b", cycle, units_armed());
      errors++;
    end
    armed_checks++;
    rearm_due   = 1'b0;
    shift_armed = 1'b1;
  endtask

  // ----------------------------------------------------------------------------
  // Result stream
  // ----------------------------------------------------------------------------

  int beat;

  task automatic check_stream();
    if (result_tvalid && result_tready) begin
      if (results.size() == 0) begin
        $display("ERROR cycle %0d: result beat with none expected", cycle);
        errors++;
      end else begin
        logic [127:0] expected_beat = (beat == 1) ? results[0].second_beat : results[0].first_beat;
        if (result_tdata !== expected_beat || result_tlast !== 1'(beat)) begin
          $display("ERROR cycle %0d: beat %0d of block %0d\n  got      %h %b\n  expected %h %b", cycle, beat,
                   finished, result_tdata, result_tlast, expected_beat, 1'(beat));
          errors++;
        end
        if (beat == 1) begin
          void'(results.pop_front());
          finished++;
          if (shift_armed) begin
            shift_jobs++;
            jobs_since_shift++;
          end
        end
        beat ^= 1;
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------

  task automatic drop_all();
    pending.delete();
    results.delete();
    patch_at.delete();
    source_at.delete();
    lane_at.delete();
    command_index      = 0;
    beat               = 0;
    pop_next           = 1'b0;
    last_done_cycle    = -1;
  endtask

  task automatic next_cycle();
    @(negedge clk);
    cycle++;
  endtask

  initial begin
    drop_all();
    last_command_cycle = -10;
    longest_interval   = 0;
    present_at         = 0;
    cycle              = -5;
    plan_shifts();

    repeat (5) next_cycle();
    reset = 1'b0;

    while (finished < JOBS) begin
      fast = created <= FAST_JOBS;

      if (rearm_due) begin
        check_armed();
      end

      // The scheduler shows the next job in the cycle after job_done
      if (pop_next) begin
        void'(pending.pop_front());
        pop_next   = 1'b0;
        present_at = fast ? cycle : cycle + $urandom_range(0, 6);
      end
      while (pending.size() < 3 && created < JOBS) begin
        create_job();
      end
      job_valid = pending.size() > 0 && cycle >= present_at;
      job       = job_valid ? pending[0].job : sad_job_t'({$urandom, $urandom});
      if (shift_left > 0) begin
        for (int bit_index = 0; bit_index < $bits(sad_job_t); bit_index += 32) begin
          job[bit_index +: 32] = $urandom;
        end
      end

      result_tready = fast || $urandom_range(0, 3) != 0 || (cycle / 400) % 3 == 1;

      if (patch_at.exists(cycle)) begin
        patch_rows  = patch_at[cycle];
        source_rows = source_at[cycle];
        patch_at.delete(cycle);
        source_at.delete(cycle);
      end

      // Outputs of this cycle, all from registers
      if (shift_left == 0) begin
        check_cycle();
        check_stream();
      end

      // Reset in the middle of a job drops every block in flight. A shift
      // before it may carry created past RESET_JOB, so the first chance is
      // taken.
      if (created >= RESET_JOB && !middle_reset_done && command_index == 30 && shift_left == 0) begin
        middle_reset_done = 1'b1;
        next_cycle();
        reset     = 1'b1;
        job_valid = 1'b0;
        repeat (4) next_cycle();
        reset     = 1'b0;
        finished += results.size();
        drop_all();
      end else if (shift_left > 0) begin
        shift_cycle();
      end else if (shifts < shift_job.size() && created >= shift_job[shifts] && command_index == shift_read[shifts]
                   && (shifts == 0 || jobs_since_shift > 0)) begin
        shift_start();
      end

      next_cycle();

      if (cycle > 100000) begin
        $display("ERROR: no progress, %0d results", finished);
        errors++;
        break;
      end
    end

    check_followed();
    if (!middle_reset_done) begin
      $display("ERROR: no reset in the middle of a job");
      errors++;
    end
    if (shifts != shift_job.size() || rearm_due || shift_left > 0) begin
      $display("ERROR: %0d of %0d scan shifts completed", shifts - (rearm_due || shift_left > 0), shift_job.size());
      errors++;
    end
    if (cleared_checks == 0 || armed_checks != shifts) begin
      $display("ERROR: reset_defined checked low in %0d cycles and high after %0d of %0d resets", cleared_checks,
               armed_checks, shifts);
      errors++;
    end

    $display("lanes %0d, %0d scan shifts of %0d to %0d cycles, %0d jobs checked after them", PIXEL_LANES, shifts,
             shift_length.min()[0], shift_length.max()[0], shift_jobs);
    $display("lanes %0d, reset_defined checked in %0d shift cycles and after %0d resets", PIXEL_LANES,
             cleared_checks, armed_checks);
    $display("lanes %0d, %0d jobs, longest interval between jobs %0d cycles, %0d errors", PIXEL_LANES,
             finished, longest_interval, errors);
    if (longest_interval > BLOCK_PERIOD) begin
      $display("ERROR: a job took longer than %0d cycles", BLOCK_PERIOD);
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
