// ============================================================================
// mcf_divider.sv : rounded weighted-mean divider, two bits a cycle
// ============================================================================

module mcf_divider (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_enable,
  input  logic               start,
  input  logic signed [31:0] numerator,
  input  logic        [16:0] divisor,
  output logic               busy,
  output logic               busy_next,
  output logic               done,
  output logic signed [15:0] quotient
);

  // A mean lies within 16 bits signed, so the quotient is below 2^15 and
  // its first bit of 16 is always zero. Sixteen steps keep every cycle alike.
  localparam int QUOTIENT_BITS = 16;
  localparam int CYCLE_STEPS   = 2;
  localparam int STEP_CYCLES   = QUOTIENT_BITS / CYCLE_STEPS;

  // ----------------------------------------------------------------------------
  // Dividend
  // ----------------------------------------------------------------------------

  // A negative numerator is divided as 2|n| - d, which gives the rounded
  // magnitude less one. Its complement is then the result, so no negation
  // follows the division. Where 2|n| - d is below zero the result is zero.
  logic        negative;
  logic [33:0] dividend_sum;
  logic        dividend_zero;

  assign negative      = numerator[31];
  assign dividend_sum  = {2'b00, numerator[30:0] ^ {31{negative}}, negative}
                       + {{16{negative}}, {1'b0, divisor} ^ {18{negative}}}
                       + {32'd0, negative, 1'b0};
  assign dividend_zero = dividend_sum[33];

  // ----------------------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------------------

  // A start while busy abandons the running division and takes the new one.
  logic [3:0] remaining;

  assign busy      = remaining != '0;
  assign busy_next = !reset && (start || remaining > 4'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= '0;
      done      <= 1'b0;
    end else begin
      done <= remaining == 4'd1 && !start;
      if (start) begin
        remaining <= 4'(STEP_CYCLES);
      end else if (busy) begin
        remaining <= remaining - 4'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Restoring division, radix 4
  // ----------------------------------------------------------------------------

  // Both bits of a cycle come from one step: the remainder with the next
  // two dividend bits is compared with 2d, 4d and 6d at once, rather than
  // with 2d twice in a chain. The remainder stays below 2d, so the word
  // stays below 8d and the step gives the two restoring steps' bits.
  logic        divide_clk;
  logic [17:0] remainder;
  logic [15:0] shift_bits;
  logic [16:0] stage_divisor;
  logic [18:0] triple_divisor;
  logic        negate;
  logic        zero_result;
  logic [19:0] step_word;
  logic [20:0] less_two;
  logic [20:0] less_four;
  logic [20:0] less_six;
  logic [1:0]  step_bits;
  logic [17:0] step_remainder;
  logic [33:0] cycle_word;

  assign step_word = {remainder, shift_bits[15:14]};
  assign less_two  = 21'(step_word) - 21'({stage_divisor, 1'b0});
  assign less_four = 21'(step_word) - 21'({stage_divisor, 2'b00});
  assign less_six  = 21'(step_word) - 21'({triple_divisor, 1'b0});

  always_comb begin
    if (!less_six[20]) begin
      step_bits      = 2'd3;
      step_remainder = less_six[17:0];
    end else if (!less_four[20]) begin
      step_bits      = 2'd2;
      step_remainder = less_four[17:0];
    end else if (!less_two[20]) begin
      step_bits      = 2'd1;
      step_remainder = less_two[17:0];
    end else begin
      step_bits      = 2'd0;
      step_remainder = step_word[17:0];
    end
  end

  assign cycle_word = {step_remainder, shift_bits[13:0], step_bits};

  mcf_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (start || busy || reset),
    .test_enable (test_enable),
    .gated_clk   (divide_clk)
  );

  // A zero result is flagged at the start and forced at the output, so the
  // dividend's sign does not select all 34 bits of the start word. The
  // division that runs meanwhile is discarded.
  always_ff @(posedge divide_clk) begin
    if (start) begin
      remainder      <= {1'b0, dividend_sum[32:16]};
      shift_bits     <= dividend_sum[15:0];
      stage_divisor  <= divisor;
      triple_divisor <= 19'(divisor) + {1'b0, divisor, 1'b0};
      negate         <= negative && !dividend_zero;
      zero_result    <= dividend_zero;
    end else begin
      remainder      <= cycle_word[33:16];
      shift_bits     <= cycle_word[15:0];
    end
  end

  assign quotient = zero_result ? 16'd0 : {16{negate}} ^ shift_bits;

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

  // The gate is closed while the divider holds no job, so nothing behind
  // it moves.
  gate_closed_when_idle : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
    !(start || busy || reset) |=> $stable({remainder, shift_bits, stage_divisor, triple_divisor, negate, zero_result})
  );

  // Two restoring steps of one bit, as the reference for the radix-4 step
  function automatic logic [33:0] divide_step(
    input logic [17:0] remainder_value,
    input logic [15:0] shift_value,
    input logic [16:0] divisor_value
  );
    logic [18:0] shifted;
    logic [18:0] difference;

    shifted    = {remainder_value, shift_value[15]};
    difference = shifted - {1'b0, divisor_value, 1'b0};
    if (difference[18]) begin
      divide_step = {shifted[17:0], shift_value[14:0], 1'b0};
    end else begin
      divide_step = {difference[17:0], shift_value[14:0], 1'b1};
    end
  endfunction

  logic [33:0] first_step;
  logic [33:0] second_step;

  assign first_step  = divide_step(remainder, shift_bits, stage_divisor);
  assign second_step = divide_step(first_step[33:16], first_step[15:0], stage_divisor);

  triple_held       : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
    busy |-> triple_divisor == 19'(stage_divisor) * 19'd3
  );
  radix_four_step   : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
    busy && !zero_result |-> cycle_word == second_step
  );
  busy_next_matches : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
    1'b1 |=> busy == $past(busy_next)
  );
`endif

endmodule
