// ============================================================================
// mcf_divider_tb.sv : unit bench of the rounded divider
// ============================================================================

module mcf_divider_tb;

  localparam int LATENCY   = 9;
  localparam int DIVISIONS = 40000;
  localparam int SHIFTS    = 12;

  logic               clk;
  logic               reset = 1'b1;
  logic               test_enable = 1'b0;
  logic               start = 1'b0;
  logic signed [31:0] numerator = '0;
  logic        [16:0] divisor = 17'd1;
  logic               busy;
  logic               busy_next;
  logic               busy_next_seen;
  logic               done;
  logic signed [15:0] quotient;

  mcf_divider dut (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .start       (start),
    .numerator   (numerator),
    .divisor     (divisor),
    .busy        (busy),
    .busy_next   (busy_next),
    .done        (done),
    .quotient    (quotient)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // ----------------------------------------------------------------------------
  // Reference
  // ----------------------------------------------------------------------------

  function automatic longint rounded(longint value, longint weight);
    longint magnitude;
    longint result;

    magnitude = value < 0 ? -value : value;
    result    = (2 * magnitude + weight) / (2 * weight);
    return value < 0 ? -result : result;
  endfunction

  // Any weight, and a numerator whose mean lies in 16 bits
  task automatic pick(output logic signed [31:0] value, output logic [16:0] weight);
    longint low;
    longint high;
    longint span;
    int     kind;

    kind = $urandom_range(0, 9);
    case (kind)
      0:       weight = 17'd1;
      1:       weight = 17'h1ffff;
      2:       weight = 17'(1 << $urandom_range(0, 16));
      default: weight = 17'($urandom_range(1, 17'h1ffff));
    endcase
    low  = -32768 * longint'(weight);
    high = 32767 * longint'(weight);
    if (low < -(longint'(1) << 31)) begin
      low = -(longint'(1) << 31);
    end
    if (high > (longint'(1) << 31) - 1) begin
      high = (longint'(1) << 31) - 1;
    end
    span = high - low;
    case ($urandom_range(0, 7))
      0:       value = 32'(low);
      1:       value = 32'(high);
      2:       value = 32'(longint'($urandom_range(0, 8)) * longint'(weight) / 2 * ($urandom_range(0, 1) == 1 ? 1 : -1));
      3:       value = 32'($signed(17'($urandom_range(0, 2 * weight))) - $signed(18'(weight)));
      default: value = 32'(low + longint'({$urandom(), $urandom()} % (span + 1)));
    endcase
  endtask

  // ----------------------------------------------------------------------------
  // Stimulus and check
  // ----------------------------------------------------------------------------

  // Inputs change and outputs are read at the falling edge. Most starts wait
  // for the divider, some come in the cycle of done, and some abandon a
  // running division, which must then give no result.
  longint expected;
  int     due;
  int     cycle;
  int     issued;
  int     abandoned;
  int     back_to_back;
  int     checked;
  int     errors;

  task automatic fail(string message);
    if (errors < 10) begin
      $display("divider: cycle %0d %s", cycle, message);
    end
    errors++;
  endtask

  // The early busy must hold what busy shows after the edge
  always @(posedge clk) begin
    busy_next_seen <= busy_next;
  end

  // ----------------------------------------------------------------------------
  // Scan shift phases
  // ----------------------------------------------------------------------------

  // A shift starts in the middle of a division and leaves the divider in an
  // arbitrary state, so its outputs go unchecked until a reset has acted.
  // The assertions must stand down in the shift and be armed again before
  // the division that follows the reset, which is checked in full.
  typedef enum int {RUNNING, SHIFTING, SHIFT_END, RESETTING, REARMING} phase_t;

  phase_t phase = RUNNING;
  int     shift_points[$];
  int     shift_left;
  bit     armed_in_shift;
  int     reset_left;
  int     shifts;
  int     dropped;
  int     cleared_checks;
  int     rearm_checks;
  int     shift_jobs;
  bit     shift_job_due;

  function automatic int shift_length();
    return ($urandom_range(0, 3) == 0) ? $urandom_range(1, 4) : $urandom_range(5, 300);
  endfunction

  initial begin
    for (int k = 0; k < SHIFTS; k++) begin
      shift_points.push_back($urandom_range(100, DIVISIONS - 100));
    end
    shift_points.sort();
  end

  task automatic random_inputs();
    logic signed [31:0] value;
    logic        [16:0] weight;

    pick(value, weight);
    numerator = value;
    divisor   = weight;
    start     = busy ? $urandom_range(0, 49) == 0 : $urandom_range(0, 2) != 0;
  endtask

  // ----------------------------------------------------------------------------
  // Cycle
  // ----------------------------------------------------------------------------

  always @(negedge clk) begin
    logic signed [31:0] value;
    logic        [16:0] weight;
    logic               take;

    cycle++;
    if (phase == RUNNING || phase == REARMING) begin
      if (done) begin
        if (due != cycle) begin
          fail($sformatf("done, expected at cycle %0d", due));
        end else if (longint'(quotient) != expected) begin
          fail($sformatf("result %0d, expected %0d", quotient, expected));
        end else if (shift_job_due) begin
          shift_jobs++;
        end
        shift_job_due = 1'b0;
        checked++;
      end else if (due == cycle) begin
        fail("no done");
        shift_job_due = 1'b0;
      end
      if (busy != (due > cycle)) begin
        fail($sformatf("busy %0b", busy));
      end
      if (cycle > 1 && busy != busy_next_seen) begin
        fail($sformatf("busy %0b, early busy %0b", busy, busy_next_seen));
      end
    end

    start = 1'b0;
    case (phase)

      // Shift, with the inputs going on at random
      SHIFTING: begin
        if (dut.reset_defined !== 1'b0 && !armed_in_shift) begin
          fail("assertions armed in a scan shift");
          armed_in_shift = 1'b1;
        end
        cleared_checks++;
        random_inputs();
        shift_left--;
        if (shift_left == 0) begin
          test_enable = 1'b0;
          phase       = SHIFT_END;
        end
      end

      // One cycle with test_enable low, then a reset on at least two edges
      SHIFT_END: begin
        reset      = 1'b1;
        reset_left = $urandom_range(2, 6);
        phase      = RESETTING;
      end

      RESETTING: begin
        reset_left--;
        if (reset_left == 0) begin
          reset = 1'b0;
          phase = REARMING;
        end
      end

      // Assertions back on, then a division checked in full
      REARMING: begin
        if (dut.reset_defined !== 1'b1) begin
          fail("assertions not armed again after the reset");
        end else begin
          rearm_checks++;
        end
        pick(value, weight);
        numerator     = value;
        divisor       = weight;
        start         = 1'b1;
        expected      = rounded(longint'(value), longint'(weight));
        due           = cycle + LATENCY;
        shift_job_due = 1'b1;
        issued++;
        phase         = RUNNING;
      end

      default: begin
        reset = cycle < 4;

        // Shift in the middle of a division, which is then lost
        if (shift_points.size() > 0 && issued >= shift_points[0] && !shift_job_due
            && due >= cycle + 2 && due < cycle + LATENCY) begin
          void'(shift_points.pop_front());
          test_enable    = 1'b1;
          shift_left     = shift_length();
          armed_in_shift = 1'b0;
          phase          = SHIFTING;
          due            = 0;
          shifts++;
          dropped++;
          random_inputs();
        end else if (!reset && issued < DIVISIONS) begin
          pick(value, weight);
          numerator = value;
          divisor   = weight;
          if (due > cycle) begin
            take = !shift_job_due && $urandom_range(0, 49) == 0;
          end else begin
            take = $urandom_range(0, 2) != 0;
          end
          if (take) begin
            start = 1'b1;
            if (due > cycle) begin
              abandoned++;
            end
            if (due == cycle) begin
              back_to_back++;
            end
            expected = rounded(longint'(value), longint'(weight));
            due      = cycle + LATENCY;
            issued++;
          end
        end
      end
    endcase

    if (phase == RUNNING && issued == DIVISIONS && due < cycle) begin
      $display("divider: %0d divisions, %0d abandoned, %0d started in the cycle of done, %0d lost in %0d scan shifts over %0d cycles, %0d armed again, %0d checked after a shift, %0d errors",
               checked, abandoned, back_to_back, dropped, shifts, cleared_checks, rearm_checks, shift_jobs, errors);
      if (errors == 0 && checked == DIVISIONS - abandoned - dropped && shifts == SHIFTS
          && rearm_checks == SHIFTS && rearm_checks > 0 && shift_jobs == SHIFTS && cleared_checks >= SHIFTS) begin
        $display("UNIT PASS");
      end else begin
        $display("UNIT FAIL");
      end
      $finish;
    end
  end

  initial begin
    #4000000;
    $display("divider: watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
