// ============================================================================
// mcf_sad_array_tb.sv : unit bench of the SAD array
// ============================================================================

module mcf_sad_array_tb;
  import mcf_pkg::*;

  localparam int HALVES      = 4 / PIXEL_LANES;
  localparam int EVALUATIONS = 400;
  localparam int LATENCY     = 4;
  localparam int SHIFTS      = 12;
  localparam int BEATS       = 4 * HALVES;

  logic         clk;
  logic         reset = 1'b1;
  logic         test_enable = 1'b0;
  logic         lane_valid = 1'b0;
  logic         lane_half = 1'b0;
  logic         lane_first = 1'b0;
  logic         lane_last = 1'b0;
  logic [511:0] patch_rows = '0;
  logic [511:0] source_rows = '0;
  logic         sum_valid;
  logic [15:0]  sum;

  mcf_sad_array dut (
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

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // ----------------------------------------------------------------------------
  // Checker
  // ----------------------------------------------------------------------------

  int cycle;
  int errors;
  int checked;
  int expected_sum[$];
  int expected_cycle[$];
  bit expected_after_shift[$];
  bit checking = 1'b1;
  int shift_jobs;

  // Outputs go unchecked from the start of a scan shift until its reset
  always @(negedge clk) begin
    cycle <= cycle + 1;

    if (checking) begin
      if (expected_cycle.size() > 0 && expected_cycle[0] == cycle) begin
        if (!sum_valid || sum !== 16'(expected_sum[0])) begin
          $display("ERROR cycle %0d: sum_valid %b sum %0d, expected %0d", cycle, sum_valid, sum, expected_sum[0]);
          errors++;
        end else if (expected_after_shift[0]) begin
          shift_jobs++;
        end
        void'(expected_sum.pop_front());
        void'(expected_cycle.pop_front());
        void'(expected_after_shift.pop_front());
        checked++;
      end else if (sum_valid !== 1'b0 && !reset) begin
        $display("ERROR cycle %0d: unexpected sum_valid", cycle);
        errors++;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------------

  // Styles: random pixels, maximum difference, equal rows, small differences
  function automatic logic [7:0] pixel(int style, logic [7:0] other);
    case (style)
      0:       return 8'($urandom);
      1:       return 8'hff;
      2:       return other;
      default: return other + 8'($urandom_range(0, 6)) - 8'd3;
    endcase
  endfunction

  // ----------------------------------------------------------------------------
  // Scan shift phases
  // ----------------------------------------------------------------------------

  // A shift starts in the middle of an evaluation and lasts 1 to 300 cycles,
  // with evaluations going on at random. It leaves the array in an arbitrary
  // state, so every sum on the way is dropped. The assertions must stand
  // down in the shift and be armed again before the evaluation that follows
  // the reset, which is checked in full.
  int shift_evaluations[$];
  bit shifting;
  bit armed_in_shift;
  int shift_left;
  int shifts;
  int cleared_checks;
  int rearm_checks;

  function automatic int shift_length();
    return ($urandom_range(0, 3) == 0) ? $urandom_range(1, 4) : $urandom_range(5, 300);
  endfunction

  task automatic shift_start();
    test_enable    = 1'b1;
    shifting       = 1'b1;
    armed_in_shift = 1'b0;
    shift_left     = shift_length();
    checking       = 1'b0;
    shifts++;
    expected_sum.delete();
    expected_cycle.delete();
    expected_after_shift.delete();
  endtask

  // Every stimulus cycle ends here
  task automatic next_cycle();
    @(negedge clk);
    if (shifting) begin
      if (dut.reset_defined !== 1'b0 && !armed_in_shift) begin
        $display("ERROR cycle %0d: assertions armed in a scan shift", cycle);
        armed_in_shift = 1'b1;
        errors++;
      end
      cleared_checks++;
      shift_left--;
    end
  endtask

  function automatic bit shift_over();
    return shifting && shift_left == 0;
  endfunction

  // ----------------------------------------------------------------------------
  // Evaluations
  // ----------------------------------------------------------------------------

  task automatic idle_cycles(int count);
    for (int i = 0; i < count && !shift_over(); i++) begin
      lane_valid  = 1'b0;
      lane_first  = 1'($urandom);
      lane_last   = 1'($urandom);
      patch_rows  = {16{$urandom}};
      source_rows = {16{$urandom}};
      next_cycle();
    end
  endtask

  // A shift may start before beat shift_beat, and the evaluation stops where
  // a shift ends. An evaluation that meets a shift gives no expected sum.
  task automatic evaluation(int style, int gap_limit, int shift_beat = -1, bit after_shift = 1'b0);
    int total = 0;
    int beat = 0;
    bit lost = shifting;

    for (int group = 0; group < 4; group++) begin
      logic [511:0] patch_group;
      logic [511:0] source_group;

      for (int p = 0; p < 64; p++) begin
        source_group[8*p +: 8] = (style == 1) ? 8'h00 : 8'($urandom);
        patch_group[8*p +: 8]  = pixel(style, source_group[8*p +: 8]);
        total += (patch_group[8*p +: 8] > source_group[8*p +: 8])
                 ? int'(patch_group[8*p +: 8]) - int'(source_group[8*p +: 8])
                 : int'(source_group[8*p +: 8]) - int'(patch_group[8*p +: 8]);
      end

      // Rows hold over both halves of a group
      for (int half = 0; half < HALVES; half++) begin
        if (beat == shift_beat) begin
          shift_start();
          lost = 1'b1;
        end
        if (shift_over()) begin
          return;
        end
        lane_valid  = 1'b1;
        lane_half   = 1'(half);
        lane_first  = group == 0;
        lane_last   = group == 3;
        patch_rows  = patch_group;
        source_rows = source_group;
        if (group == 3 && half == HALVES - 1 && !lost) begin
          expected_sum.push_back(total);
          expected_cycle.push_back(cycle + LATENCY);
          expected_after_shift.push_back(after_shift);
        end
        next_cycle();
        beat++;
      end

      lane_half = 1'b0;
      idle_cycles($urandom_range(0, gap_limit));
    end
  endtask

  // Shift from the middle of an evaluation, then the reset and a checked one
  task automatic scan_shift(int style, int gap_limit);
    evaluation(style, gap_limit, $urandom_range(1, BEATS - 1));
    while (!shift_over()) begin
      evaluation($urandom_range(0, 3), $urandom_range(0, 3));
    end
    lane_half   = 1'b0;
    test_enable = 1'b0;
    shifting    = 1'b0;
    idle_cycles(1);

    reset = 1'b1;
    idle_cycles($urandom_range(2, 6));
    reset = 1'b0;
    idle_cycles(1);

    if (dut.reset_defined !== 1'b1) begin
      $display("ERROR cycle %0d: assertions not armed again after the reset", cycle);
      errors++;
    end else begin
      rearm_checks++;
    end
    checking = 1'b1;
    evaluation($urandom_range(0, 3), gap_limit, -1, 1'b1);
  endtask

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------

  initial begin
    for (int k = 0; k < SHIFTS; k++) begin
      int point;

      do begin
        point = $urandom_range(0, EVALUATIONS - 1);
      end while (point == EVALUATIONS / 2 || point inside {shift_evaluations});
      shift_evaluations.push_back(point);
    end
    shift_evaluations.sort();

    repeat (5) @(negedge clk);
    reset = 1'b0;

    // Corner cases
    evaluation(1, 0);
    evaluation(2, 0);
    evaluation(3, 2);

    for (int n = 0; n < EVALUATIONS; n++) begin
      if (shift_evaluations.size() > 0 && shift_evaluations[0] == n) begin
        void'(shift_evaluations.pop_front());
        scan_shift($urandom_range(0, 3), (n % 4 == 0) ? 3 : 0);
      end else begin
        evaluation($urandom_range(0, 3), (n % 4 == 0) ? 3 : 0);
      end

      // Reset with an evaluation in flight drops it
      if (n == EVALUATIONS / 2) begin
        reset = 1'b1;
        expected_sum.delete();
        expected_cycle.delete();
        expected_after_shift.delete();
        idle_cycles(4);
        reset = 1'b0;
      end
    end

    idle_cycles(8);

    if (expected_sum.size() != 0) begin
      $display("ERROR %0d sums missing", expected_sum.size());
      errors++;
    end
    if (shifts != SHIFTS || rearm_checks != SHIFTS || rearm_checks == 0 || shift_jobs != SHIFTS || cleared_checks < SHIFTS) begin
      $display("ERROR %0d scan shifts, %0d armed again, %0d checked after a shift", shifts, rearm_checks, shift_jobs);
      errors++;
    end

    $display("lanes %0d, %0d sums checked, %0d scan shifts over %0d cycles, %0d armed again, %0d sums checked after a shift, %0d errors",
             PIXEL_LANES, checked, shifts, cleared_checks, rearm_checks, shift_jobs, errors);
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
