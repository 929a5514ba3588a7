// ============================================================================
// mcf_result_out_tb.sv : unit bench of the result output
// ============================================================================

module mcf_result_out_tb;
  import mcf_pkg::*;

  localparam int CYCLES = 20000;

  logic         clk;
  logic         reset = 1'b1;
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
    .test_enable   (1'b0),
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
      push_pending = 1'b0;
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
        void'(expected.pop_front());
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
  // Phases
  // ----------------------------------------------------------------------------

  initial begin
    stalled = 1'b0;
    repeat (4) @(negedge clk);
    reset = 1'b0;

    for (cycle = 0; cycle < CYCLES; cycle++) begin

      // Ready always, often, rarely, and in long stalls
      case ((cycle / 2000) % 4)
        0:       ready_percent = 100;
        1:       ready_percent = 50;
        2:       ready_percent = 10;
        default: ready_percent = ((cycle / 300) % 2 == 0) ? 0 : 100;
      endcase
      start_percent = ((cycle / 5000) % 2 == 0) ? 100 : 30;

      result_tready = $urandom_range(0, 99) < ready_percent;
      search_model();
      stream_check();

      // Reset in mid-traffic drops every result
      if (cycle == CYCLES / 2) begin
        @(negedge clk);
        reset         = 1'b1;
        result_valid  = 1'b0;
        job_active    = 1'b0;
        push_pending  = 1'b0;
        stalled       = 1'b0;
        expected.delete();
        @(negedge clk);
        if (result_tvalid || result_tlast) begin
          $display("ERROR: stream not idle after a reset edge");
          errors++;
        end
        repeat (3) @(negedge clk);
        reset = 1'b0;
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

    $display("%0d beats checked, %0d errors", beats_checked, errors);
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
