// ============================================================================
// mcf_sad_array_tb.sv : unit bench of the SAD array
// ============================================================================

module mcf_sad_array_tb;
  import mcf_pkg::*;

  localparam int HALVES      = 4 / PIXEL_LANES;
  localparam int EVALUATIONS = 400;
  localparam int LATENCY     = 4;

  logic         clk;
  logic         reset = 1'b1;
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
    .test_enable (1'b0),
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

  always @(negedge clk) begin
    cycle <= cycle + 1;

    if (expected_cycle.size() > 0 && expected_cycle[0] == cycle) begin
      if (!sum_valid || sum !== 16'(expected_sum[0])) begin
        $display("ERROR cycle %0d: sum_valid %b sum %0d, expected %0d", cycle, sum_valid, sum, expected_sum[0]);
        errors++;
      end
      void'(expected_sum.pop_front());
      void'(expected_cycle.pop_front());
      checked++;
    end else if (sum_valid !== 1'b0 && !reset) begin
      $display("ERROR cycle %0d: unexpected sum_valid", cycle);
      errors++;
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

  task automatic idle_cycles(int count);
    for (int i = 0; i < count; i++) begin
      lane_valid  = 1'b0;
      lane_first  = 1'($urandom);
      lane_last   = 1'($urandom);
      patch_rows  = {16{$urandom}};
      source_rows = {16{$urandom}};
      @(negedge clk);
    end
  endtask

  task automatic evaluation(int style, int gap_limit);
    int total = 0;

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
        lane_valid  = 1'b1;
        lane_half   = 1'(half);
        lane_first  = group == 0;
        lane_last   = group == 3;
        patch_rows  = patch_group;
        source_rows = source_group;
        if (group == 3 && half == HALVES - 1) begin
          expected_sum.push_back(total);
          expected_cycle.push_back(cycle + LATENCY);
        end
        @(negedge clk);
      end

      lane_half = 1'b0;
      idle_cycles($urandom_range(0, gap_limit));
    end
  endtask

  initial begin
    repeat (5) @(negedge clk);
    reset = 1'b0;

    // Corner cases
    evaluation(1, 0);
    evaluation(2, 0);
    evaluation(3, 2);

    for (int n = 0; n < EVALUATIONS; n++) begin
      evaluation($urandom_range(0, 3), (n % 4 == 0) ? 3 : 0);

      // Reset with an evaluation in flight drops it
      if (n == EVALUATIONS / 2) begin
        reset = 1'b1;
        expected_sum.delete();
        expected_cycle.delete();
        idle_cycles(4);
        reset = 1'b0;
      end
    end

    idle_cycles(8);

    if (expected_sum.size() != 0) begin
      $display("ERROR %0d sums missing", expected_sum.size());
      errors++;
    end

    $display("lanes %0d, %0d sums checked, %0d errors", PIXEL_LANES, checked, errors);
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
