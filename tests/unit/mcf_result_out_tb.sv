// ============================================================================
// mcf_result_out_tb.sv : unit bench of the result output
// ============================================================================

module mcf_result_out_tb;
  import mcf_pkg::*;

  localparam int CYCLES = 20000;
  localparam int SHIFTS = 12;

  logic         clk;
  logic         reset = 1'b1;
  logic         test_enable = 1'b0;
  logic         result_valid = 1'b0;
  result_t      result = '0;
  logic         result_space;
  logic         result_tvalid;
  logic         result_tready = 1'b0;
  logic [127:0] result_tdata;
  logic         result_tlast;

  mcf_result_out dut (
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
  // Search model
  // ----------------------------------------------------------------------------

  // A job starts only with result_space high and runs at least 12 cycles.
  // Its result follows 1 to 10 cycles after it ends, as the search's
  // last evaluations do, so at most one result is on its way at a start.
  int           cycle;
  int           errors;
  int           beats_checked;
  logic [128:0] expected[$];
  bit           expected_after_shift[$];
  bit           shift_job_started;
  bit           shift_job_due;
  bit           job_active;
  int           job_end;
  bit           push_pending;
  int           push_cycle;
  int           start_percent;
  int           ready_percent;

  task automatic search_model();
    result_valid = 1'b0;

    if (push_pending && push_cycle == cycle) begin
      result_valid = 1'b1;
      result       = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      expected.push_back({1'b0, result.first_beat});
      expected.push_back({1'b1, result.second_beat});
      expected_after_shift.push_back(1'b0);
      expected_after_shift.push_back(shift_job_started);
      shift_job_started = 1'b0;
      push_pending      = 1'b0;
    end

    if (job_active && cycle == job_end) begin
      job_active   = 1'b0;
      push_pending = 1'b1;
      push_cycle   = cycle + $urandom_range(1, 10);
    end else if (!job_active && result_space && $urandom_range(0, 99) < start_percent) begin
      job_active = 1'b1;
      job_end    = cycle + $urandom_range(12, 70);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Stream checker
  // ----------------------------------------------------------------------------

  logic         stalled;
  logic [128:0] stalled_beat;
  int           shift_jobs;
  int           errors_at_shift_job;

  task automatic stream_check();
    if (stalled && (!result_tvalid || {result_tlast, result_tdata} !== stalled_beat)) begin
      $display("ERROR cycle %0d: beat changed while stalled", cycle);
      errors++;
    end

    if (result_tvalid && result_tready) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: beat with none expected", cycle);
        errors++;
      end else begin
        if ({result_tlast, result_tdata} !== expected[0]) begin
          $display("ERROR cycle %0d: beat %h, expected %h", cycle, {result_tlast, result_tdata}, expected[0]);
          errors++;
        end
        if (expected_after_shift[0]) begin
          if (errors == errors_at_shift_job) begin
            shift_jobs++;
          end
          shift_job_due = 1'b0;
        end
        void'(expected.pop_front());
        void'(expected_after_shift.pop_front());
        beats_checked++;
      end
    end

    if (!result_tvalid && result_tlast) begin
      $display("ERROR cycle %0d: tlast without tvalid", cycle);
      errors++;
    end

    stalled      = result_tvalid && !result_tready;
    stalled_beat = {result_tlast, result_tdata};
  endtask

  // ----------------------------------------------------------------------------
  // Inputs
  // ----------------------------------------------------------------------------

  // Ready always, often, rarely, and in long stalls
  task automatic drive_inputs();
    case ((cycle / 2000) % 4)
      0:       ready_percent = 100;
      1:       ready_percent = 50;
      2:       ready_percent = 10;
      default: ready_percent = ((cycle / 300) % 2 == 0) ? 0 : 100;
    endcase
    start_percent = ((cycle / 5000) % 2 == 0) ? 100 : 30;

    result_tready = $urandom_range(0, 99) < ready_percent;
    search_model();
  endtask

  // Reset in mid-traffic drops every result
  task automatic reset_unit(int length);
    reset         = 1'b1;
    result_valid  = 1'b0;
    job_active    = 1'b0;
    push_pending  = 1'b0;
    stalled       = 1'b0;
    expected.delete();
    expected_after_shift.delete();
    @(negedge clk);
    cycle++;
    if (result_tvalid || result_tlast) begin
      $display("ERROR: stream not idle after a reset edge");
      errors++;
    end
    repeat (length - 1) begin
      @(negedge clk);
      cycle++;
    end
    reset = 1'b0;
  endtask

  // ----------------------------------------------------------------------------
  // Scan shift phases
  // ----------------------------------------------------------------------------

  // A shift starts while a result is being sent and lasts 1 to 300 cycles,
  // with the search and the stream's ready going on at random. It leaves the
  // output in an arbitrary state, so nothing is checked until a reset has
  // acted. The assertions must stand down in the shift and be armed again
  // before the next job starts, and that job's result is checked in full.
  int shift_points[$];
  int shifts;
  int cleared_checks;
  int rearm_checks;

  function automatic int shift_length();
    return ($urandom_range(0, 3) == 0) ? $urandom_range(1, 4) : $urandom_range(5, 300);
  endfunction

  task automatic scan_shift();
    int length;
    bit armed_in_shift;

    length      = shift_length();
    test_enable = 1'b1;
    shifts++;
    for (int i = 0; i < length; i++) begin
      @(negedge clk);
      cycle++;
      if (dut.reset_defined !== 1'b0 && !armed_in_shift) begin
        $display("ERROR cycle %0d: assertions armed in a scan shift", cycle);
        armed_in_shift = 1'b1;
        errors++;
      end
      cleared_checks++;
      if (i == length - 1) begin
        test_enable = 1'b0;
      end
      drive_inputs();
    end

    @(negedge clk);
    cycle++;
    reset_unit($urandom_range(2, 6));
    result_tready = $urandom_range(0, 99) < ready_percent;
    @(negedge clk);
    cycle++;

    if (dut.reset_defined !== 1'b1) begin
      $display("ERROR cycle %0d: assertions not armed again after the reset", cycle);
      errors++;
    end else begin
      rearm_checks++;
    end
    job_active          = 1'b1;
    job_end             = cycle + $urandom_range(12, 70);
    shift_job_started   = 1'b1;
    shift_job_due       = 1'b1;
    errors_at_shift_job = errors;
    drive_inputs();
    stream_check();
  endtask

  // ----------------------------------------------------------------------------
  // Phases
  // ----------------------------------------------------------------------------

  initial begin
    bit mid_reset_done;

    for (int k = 0; k < SHIFTS; k++) begin
      shift_points.push_back($urandom_range(100, CYCLES - 2000));
    end
    shift_points.sort();

    stalled = 1'b0;
    repeat (4) @(negedge clk);
    reset = 1'b0;

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      drive_inputs();
      stream_check();

      // Shift while a result is on its way out
      if (shift_points.size() > 0 && cycle >= shift_points[0] && !shift_job_due
          && result_tvalid) begin
        void'(shift_points.pop_front());
        scan_shift();
      end

      if (cycle >= CYCLES / 2 && !mid_reset_done && !shift_job_due) begin
        mid_reset_done = 1'b1;
        @(negedge clk);
        reset_unit(4);
      end

      @(negedge clk);
    end

    // Drain
    result_tready = 1'b1;
    result_valid  = 1'b0;
    for (int i = 0; i < 8; i++) begin
      stream_check();
      @(negedge clk);
    end

    if (expected.size() != 0) begin
      $display("ERROR %0d beats lost", expected.size());
      errors++;
    end
    if (shifts != SHIFTS || rearm_checks != SHIFTS || rearm_checks == 0 || shift_jobs != SHIFTS || cleared_checks < SHIFTS) begin
      $display("ERROR %0d scan shifts, %0d armed again, %0d checked after a shift", shifts, rearm_checks, shift_jobs);
      errors++;
    end

    $display("%0d beats checked, %0d scan shifts over %0d cycles, %0d armed again, %0d results checked after a shift, %0d errors",
             beats_checked, shifts, cleared_checks, rearm_checks, shift_jobs, errors);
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
