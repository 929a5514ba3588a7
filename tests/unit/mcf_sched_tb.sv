// ============================================================================
// mcf_sched_tb.sv : unit bench of the scheduler
// ============================================================================

module mcf_sched_tb;
  import mcf_pkg::*;

  localparam int CYCLES = 40000;

  logic         clk;
  logic         reset = 1'b1;
  logic         test_enable = 1'b0;
  logic         desc_valid = 1'b0;
  block_desc_t  desc = '0;
  logic         preq_valid;
  logic         preq_ready = 1'b0;
  logic [63:0]  preq_data;
  logic         fill_ready;
  logic [15:0]  fill_sequence;
  logic         fill_done = 1'b0;
  logic         fill_tag_error = 1'b0;
  logic         fill_framing_error = 1'b0;
  logic         job_valid;
  sad_job_t     job;
  logic         job_done = 1'b0;
  logic         slot_release;

  mcf_sched dut (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (test_enable),
    .desc_valid         (desc_valid),
    .desc               (desc),
    .preq_valid         (preq_valid),
    .preq_ready         (preq_ready),
    .preq_data          (preq_data),
    .fill_ready         (fill_ready),
    .fill_sequence      (fill_sequence),
    .fill_done          (fill_done),
    .fill_tag_error     (fill_tag_error),
    .fill_framing_error (fill_framing_error),
    .job_valid          (job_valid),
    .job                (job),
    .job_done           (job_done),
    .slot_release       (slot_release)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  int  cycle;
  int  errors;

  // Output checks are off while a scan shift leaves the state arbitrary
  bit  checking = 1'b1;

  // ----------------------------------------------------------------------------
  // Reference model
  // ----------------------------------------------------------------------------

  // Integer pel by the rounding rule of the specification
  function automatic logic [15:0] integer_pel(logic [15:0] value);
    int signed quarter;
    int        magnitude;
    int signed rounded;
    quarter   = int'(signed'(value));
    magnitude = quarter < 0 ? -quarter : quarter;
    rounded   = (2 * magnitude + 4) / 8;
    return 16'(quarter < 0 ? -rounded : rounded);
  endfunction

  function automatic logic [63:0] request(block_desc_t block, int candidate);
    logic [15:0] move_x;
    logic [15:0] move_y;
    move_x = candidate == 4 ? 16'd0 : integer_pel(block.means[candidate].x);
    move_y = candidate == 4 ? 16'd0 : integer_pel(block.means[candidate].y);
    return {block.sequence_number,
            block.reference,
            block.sequence_number[3:0],
            block.sequence_number[0],
            3'(candidate),
            16'(16 * block.block_y) + move_y - 16'd1,
            16'(16 * block.block_x) + move_x - 16'd1};
  endfunction

  // Quarter-pel components that hit the rounding ties and the range ends
  function automatic logic [15:0] component();
    case ($urandom_range(0, 5))
      0:       return 16'($urandom_range(0, 16)) - 16'd8;
      1:       return 16'(4 * $urandom_range(0, 400)) + 16'd2 - 16'd800;
      2:       return $urandom_range(0, 1) == 1 ? 16'h7fff - 16'($urandom_range(0, 3)) : 16'h8000 + 16'($urandom_range(0, 3));
      default: return 16'($urandom);
    endcase
  endfunction

  // Blocks by sequence number
  block_desc_t  blocks [int];
  bit           block_tag_error [int];
  bit           block_framing_error [int];
  int           requests_issued [int];
  int           received;
  int           requested;
  int           filled;
  int           finished;
  int           released;
  int           released_after_shift;

  // ----------------------------------------------------------------------------
  // Clustering model
  // ----------------------------------------------------------------------------

  // A new descriptor only while fewer than sixteen blocks are in flight
  int   desc_percent;
  int   desc_cycle [int];

  task automatic drive_desc();
    desc_valid = 1'b0;
    if (received - released < 16 && $urandom_range(0, 99) < desc_percent) begin
      desc_valid              = 1'b1;
      desc.block_x            = $urandom_range(0, 3) == 0 ? 16'hffff - 16'($urandom_range(0, 3)) : 16'($urandom_range(0, 200));
      desc.block_y            = 16'($urandom);
      desc.reference          = 8'($urandom);
      desc.sequence_number    = 16'(received);
      desc.slot               = 4'(received);
      desc.hint_framing_error = 1'($urandom);
      for (int mean = 0; mean < 4; mean++) begin
        desc.means[mean].x = component();
        desc.means[mean].y = component();
      end
      blocks[received]          = desc;
      requests_issued[received] = 0;
      desc_cycle[received]      = cycle;
      received++;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Reference cache model
  // ----------------------------------------------------------------------------

  // With the port always ready a block's five requests take seven cycles
  // from its descriptor, or seven from the previous block's last request.
  int   ready_percent;
  int   slowest_requests;
  int   last_request_cycle;
  bit   full_rate_checked;

  task automatic check_request();
    if (preq_valid && preq_ready) begin
      if (requested >= received) begin
        if (checking) begin
          $display("ERROR cycle %0d: request with no block waiting", cycle);
          errors++;
        end
      end else begin
        if (checking && preq_data !== request(blocks[requested], requests_issued[requested])) begin
          $display("ERROR cycle %0d: request %h, expected %h", cycle, preq_data,
                   request(blocks[requested], requests_issued[requested]));
          errors++;
        end
        requests_issued[requested]++;
        if (requests_issued[requested] == 5) begin
          if (checking && cycle - desc_cycle[requested] > 7 && cycle - last_request_cycle > 7) begin
            slowest_requests++;
          end
          last_request_cycle = cycle;
          requested++;
        end
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Patch input model
  // ----------------------------------------------------------------------------

  // The block's patches come some time after its requests. fill_ready
  // names the next block from the cycle after fill_done.
  int   fill_latency;
  int   fill_end;
  bit   filling;
  int   fill_block;

  task automatic drive_fill();
    bit expected_ready;

    fill_done = 1'b0;

    // The next block to fill is in the queue and the block two earlier has
    // ended its search
    expected_ready = filled < received && filled - finished < 2;
    if (checking && (fill_ready !== expected_ready || (fill_ready && fill_sequence !== 16'(filled)))) begin
      $display("ERROR cycle %0d: fill_ready %b block %0d, expected %b block %0d",
               cycle, fill_ready, fill_sequence, expected_ready, filled);
      errors++;
    end

    if (filling && cycle >= fill_end) begin
      fill_done                       = 1'b1;
      fill_tag_error                  = 1'($urandom);
      fill_framing_error              = 1'($urandom);
      block_tag_error[fill_block]     = fill_tag_error;
      block_framing_error[fill_block] = fill_framing_error;
      filling = 1'b0;
      filled++;
    end else if (!filling && fill_ready && requested > filled) begin
      filling    = 1'b1;
      fill_block = filled;
      fill_end   = cycle + $urandom_range(0, fill_latency);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Search model
  // ----------------------------------------------------------------------------

  int        search_length;
  int        search_end;
  bit        searching;
  sad_job_t  job_held;
  bit        job_done_prior;
  int        filled_start;
  int        finished_start;
  int        filled_prior;
  int        finished_prior;
  int        jobs_checked;
  int        jobs_after_shifts;
  int        shifts_done;

  function automatic sad_job_t expected_job(int number);
    sad_job_t expected;
    expected.block = blocks[number];
    for (int candidate = 0; candidate < 4; candidate++) begin
      expected.candidates[candidate].x = integer_pel(blocks[number].means[candidate].x);
      expected.candidates[candidate].y = integer_pel(blocks[number].means[candidate].y);
    end
    expected.candidates[4]       = '0;
    expected.patch_tag_error     = block_tag_error[number];
    expected.patch_framing_error = block_framing_error[number];
    return expected;
  endfunction

  task automatic drive_search();
    bit expected_valid;

    job_done_prior = job_done;
    job_done       = 1'b0;

    // Valid a cycle after the oldest block is loaded, low for a cycle after
    // each job_done
    expected_valid = filled_prior > finished_prior && !job_done_prior;
    if (checking && job_valid !== expected_valid) begin
      $display("ERROR cycle %0d: job_valid %b, expected %b", cycle, job_valid, expected_valid);
      errors++;
    end

    if (checking && searching && job !== job_held) begin
      $display("ERROR cycle %0d: job changed during its search", cycle);
      errors++;
    end

    if (job_valid && !searching) begin
      if (checking && job !== expected_job(finished)) begin
        $display("ERROR cycle %0d: job %h, expected %h", cycle, job, expected_job(finished));
        errors++;
      end
      searching    = 1'b1;
      job_held     = job;
      search_end   = cycle + $urandom_range(0, search_length);
      if (checking) begin
        jobs_checked++;
        if (shifts_done != 0) jobs_after_shifts++;
      end
    end

    if (searching && cycle >= search_end) begin
      job_done  = 1'b1;
      searching = 1'b0;
      finished++;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Slot release
  // ----------------------------------------------------------------------------

  bit release_expected;

  task automatic check_release();
    release_expected = job_done;
    if (checking && slot_release !== release_expected) begin
      $display("ERROR cycle %0d: slot_release %b, expected %b", cycle, slot_release, release_expected);
      errors++;
    end
    if (slot_release) released++;
    if (slot_release && checking) released_after_shift++;
  endtask

  // ----------------------------------------------------------------------------
  // Scan shift
  // ----------------------------------------------------------------------------

  // Each shift starts in the middle of a job, with requests going out,
  // patches arriving or a search running in turn, while traffic goes on.
  // It ends with a cycle of test_enable low and a reset, and the next shift
  // waits until a block has gone through in full after that reset.
  localparam int SHIFT_LONGEST = 300;
  localparam int SHIFT_WAIT    = 2000;

  int  shift_total;
  int  shift_start [$];
  int  shift_left;
  int  shift_shortest;
  int  shift_longest;
  int  shift_waited;
  bit  shifting;
  bit  shift_reset_due;
  bit  armed_check_due;
  int  defined_checks;

  task automatic plan_shifts();
    int window;
    shift_total    = $urandom_range(10, 16);
    window         = (CYCLES - 3000) / shift_total;
    shift_shortest = SHIFT_LONGEST;
    shift_longest  = 0;
    for (int shift = 0; shift < shift_total; shift++) begin
      shift_start.push_back(500 + shift * window + $urandom_range(0, window / 2));
    end
  endtask

  function automatic bit job_under_way(int kind);
    case (kind)
      0:       return requested < received && requests_issued[requested] inside {[1:4]};
      1:       return filling;
      default: return searching;
    endcase
  endfunction

  // The mid-run reset must not fall inside a shift or its reset
  function automatic bit shift_due();
    if (shift_start.size() == 0 || cycle < shift_start[0]) return 1'b0;
    if (shifts_done != 0 && released_after_shift == 0) return 1'b0;
    if (cycle > CYCLES / 2 - SHIFT_LONGEST - 20 && cycle <= CYCLES / 2 + 10) return 1'b0;
    return cycle <= CYCLES - 2500;
  endfunction

  task automatic start_shift();
    int length;
    case (shifts_done)
      0:       length = 1;
      1:       length = SHIFT_LONGEST;
      default: length = $urandom_range(0, 2) == 0 ? $urandom_range(1, 8) : $urandom_range(1, SHIFT_LONGEST);
    endcase
    shift_shortest = length < shift_shortest ? length : shift_shortest;
    shift_longest  = length > shift_longest ? length : shift_longest;
    void'(shift_start.pop_front());
    test_enable  = 1'b1;
    checking     = 1'b0;
    shifting     = 1'b1;
    shift_left   = length - 1;
    shift_waited = 0;
    shifts_done++;
  endtask

  task automatic step_shift();
    if (shifting) begin
      if (dut.reset_defined !== 1'b0) begin
        $display("ERROR cycle %0d: assertions armed during a scan shift", cycle);
        errors++;
      end
      defined_checks++;
      if (shift_left == 0) begin
        // The chains leave every register at a value of their own, so the
        // control registers take random values at the end of the shift.
        dut.job_valid_q   = 1'($urandom);
        dut.occupancy_q   = 5'($urandom);
        dut.waiting_q     = 5'($urandom);
        dut.loaded_q      = 2'($urandom);
        dut.job_slot_q    = 4'($urandom);
        dut.stage_valid_q = 1'($urandom);
        dut.skid_valid_q  = 1'($urandom);
        test_enable     = 1'b0;
        shifting        = 1'b0;
        shift_reset_due = 1'b1;
      end else begin
        shift_left--;
      end
    end else if (shift_due()) begin
      shift_waited++;
      if (job_under_way(shifts_done % 3) || (shift_waited > SHIFT_WAIT && received > released)) begin
        start_shift();
      end
    end
  endtask

  // Reset with the port ready, checking that every output stays quiet
  task automatic reset_in_traffic(int edges);
    reset = 1'b1;
    restart();
    preq_ready = 1'b1;
    for (int i = 0; i < edges; i++) begin
      @(negedge clk);
      cycle++;
      if (preq_valid || fill_ready || job_valid || slot_release) begin
        $display("ERROR cycle %0d: activity during reset", cycle);
        errors++;
      end
    end
    reset = 1'b0;
  endtask

  // ----------------------------------------------------------------------------
  // Phases
  // ----------------------------------------------------------------------------

  task automatic restart();
    blocks.delete();
    block_tag_error.delete();
    block_framing_error.delete();
    requests_issued.delete();
    desc_cycle.delete();
    received         = 0;
    requested        = 0;
    filled           = 0;
    finished         = 0;
    released         = 0;
    filling          = 1'b0;
    searching        = 1'b0;
    job_done_prior   = 1'b0;
    release_expected = 1'b0;
    filled_start     = 0;
    finished_start   = 0;
    filled_prior     = 0;
    finished_prior   = 0;
    desc_valid       = 1'b0;
    fill_done        = 1'b0;
    job_done         = 1'b0;
  endtask

  initial begin
    restart();
    plan_shifts();
    slowest_requests   = 0;
    last_request_cycle = 0;
    repeat (4) @(negedge clk);
    reset = 1'b0;

    for (cycle = 0; cycle < CYCLES; cycle++) begin

      // Full rate first, then stalls on every side
      case ((cycle / 4000) % 5)
        0:       begin desc_percent = 2;   ready_percent = 100; fill_latency = 60;  search_length = 60;  end
        1:       begin desc_percent = 50;  ready_percent = 30;  fill_latency = 5;   search_length = 5;   end
        2:       begin desc_percent = 100; ready_percent = 90;  fill_latency = 200; search_length = 20;  end
        3:       begin desc_percent = 20;  ready_percent = ((cycle / 500) % 2 == 0) ? 0 : 100;
                       fill_latency = 10;  search_length = 100; end
        default: begin desc_percent = 100; ready_percent = 100; fill_latency = 0;   search_length = 0;   end
      endcase

      if (cycle >= 4000 && !full_rate_checked) begin
        full_rate_checked = 1'b1;
        if (slowest_requests != 0) begin
          $display("ERROR: %0d blocks with slow requests at full rate", slowest_requests);
          errors++;
        end
      end

      // Assertions back after a shift's reset, before the next job
      if (armed_check_due) begin
        if (dut.reset_defined !== 1'b1) begin
          $display("ERROR cycle %0d: assertions not armed after the reset that followed a scan shift", cycle);
          errors++;
        end
        defined_checks++;
        armed_check_due = 1'b0;
      end

      // Counts as the registers saw them one and two edges ago
      filled_prior   = filled_start;
      finished_prior = finished_start;
      filled_start   = filled;
      finished_start = finished;

      preq_ready = $urandom_range(0, 99) < ready_percent;
      check_release();
      check_request();
      drive_fill();
      drive_search();
      drive_desc();

      // A shift's reset follows its cycle of test_enable low
      if (shift_reset_due) begin
        reset_in_traffic(shifts_done == 1 ? 2 : $urandom_range(2, 6));
        shift_reset_due      = 1'b0;
        armed_check_due      = 1'b1;
        checking             = 1'b1;
        released_after_shift = 0;
      end else begin
        step_shift();
      end

      // Reset in mid-traffic drops every block
      if (cycle == CYCLES / 2 + 5) begin
        @(negedge clk);
        cycle++;
        reset_in_traffic(4);
      end

      @(negedge clk);
    end

    if (shifts_done < 5 || (shifts_done != 0 && released_after_shift == 0)) begin
      $display("ERROR: %0d scan shifts, %0d blocks released after the last", shifts_done, released_after_shift);
      errors++;
    end

    $display("%0d scan shifts of %0d to %0d cycles, %0d assertion arming checks, %0d jobs checked after them",
             shifts_done, shift_shortest, shift_longest, defined_checks, jobs_after_shifts);
    $display("%0d blocks requested, %0d jobs checked, %0d errors", requested, jobs_checked, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
