// ============================================================================
// mcf_divider.sv : rounded weighted-mean divider, pipelined
// ============================================================================

module mcf_divider (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_enable,
  input  logic               start,
  input  logic signed [31:0] numerator,
  input  logic        [16:0] divisor,
  output logic signed [15:0] quotient
);

  // A mean lies within 16 bits signed, so the rounded magnitude, less one
  // where the numerator is negative, needs 15 quotient bits.
  localparam int QUOTIENT_BITS = 15;
  localparam int STAGE_STEPS   = 2;
  localparam int STEP_STAGES   = (QUOTIENT_BITS + STAGE_STEPS - 1) / STAGE_STEPS;

  // ----------------------------------------------------------------------------
  // Dividend
  // ----------------------------------------------------------------------------

  // A negative numerator is divided as 2|n| - d, which gives the rounded
  // magnitude less one. Its complement is then the result, so no negation
  // follows the division. Where 2|n| - d is below zero the result is zero.
  logic        negative;
  logic [33:0] dividend_sum;
  logic        dividend_clk;
  logic [32:0] dividend;
  logic [16:0] dividend_divisor;
  logic        dividend_negate;
  logic        dividend_zero;

  assign negative     = numerator[31];
  assign dividend_sum = {2'b00, numerator[30:0] ^ {31{negative}}, negative}
                      + {{16{negative}}, {1'b0, divisor} ^ {18{negative}}}
                      + {32'd0, negative, 1'b0};

  mcf_clock_gate u_dividend_gate (
    .clk         (clk),
    .enable      (start | reset),
    .test_enable (test_enable),
    .gated_clk   (dividend_clk)
  );

  always_ff @(posedge dividend_clk) begin
    dividend         <= dividend_sum[32:0];
    dividend_divisor <= divisor;
    dividend_negate  <= negative;
    dividend_zero    <= dividend_sum[33];
  end

  // ----------------------------------------------------------------------------
  // Restoring division, two quotient bits a stage
  // ----------------------------------------------------------------------------

  // One step shifts the next dividend bit into the remainder and the new
  // quotient bit into the bottom of the same word.
  function automatic logic [32:0] divide_step(
    input logic [17:0] remainder,
    input logic [14:0] shift_bits,
    input logic [16:0] divisor_value
  );
    logic [18:0] shifted;
    logic [18:0] difference;
    logic        taken;

    // The difference lies between -2d and 2d, so 19 bits hold its sign
    shifted    = {remainder, shift_bits[14]};
    difference = shifted - {1'b0, divisor_value, 1'b0};
    taken      = ~difference[18];
    if (taken) begin
      divide_step = {difference[17:0], shift_bits[13:0], 1'b1};
    end else begin
      divide_step = {shifted[17:0], shift_bits[13:0], 1'b0};
    end
  endfunction

  for (genvar stage = 0; stage < STEP_STAGES; stage++) begin : g_stage

    localparam int STEPS = (QUOTIENT_BITS - stage * STAGE_STEPS < STAGE_STEPS)
                         ? QUOTIENT_BITS - stage * STAGE_STEPS : STAGE_STEPS;

    logic [17:0] remainder_in;
    logic [14:0] shift_in;
    logic [16:0] divisor_in;
    logic        negate_in;
    // The last stage keeps only the quotient bits of its word
    /* verilator lint_off UNUSEDSIGNAL */
    logic [32:0] stage_word;
    /* verilator lint_on UNUSEDSIGNAL */

    // Stage inputs
    if (stage == 0) begin : g_first
      assign remainder_in = dividend_zero ? 18'd0 : dividend[32:15];
      assign shift_in     = dividend_zero ? 15'd0 : dividend[14:0];
      assign divisor_in   = dividend_divisor;
      assign negate_in    = dividend_negate & ~dividend_zero;
    end else begin : g_next
      assign remainder_in = g_stage[stage - 1].g_register.remainder;
      assign shift_in     = g_stage[stage - 1].g_register.shift_bits;
      assign divisor_in   = g_stage[stage - 1].g_register.stage_divisor;
      assign negate_in    = g_stage[stage - 1].g_register.negate;
    end

    // Steps
    for (genvar step = 0; step < STEPS; step++) begin : g_step
      logic [32:0] step_in;
      logic [32:0] step_out;

      if (step == 0) begin : g_from_stage
        assign step_in = {remainder_in, shift_in};
      end else begin : g_from_step
        assign step_in = g_step[step - 1].step_out;
      end

      assign step_out = divide_step(step_in[32:15], step_in[14:0], divisor_in);
    end

    assign stage_word = g_step[STEPS - 1].step_out;

    // Stage registers, or the signed result after the last stage
    if (stage < STEP_STAGES - 1) begin : g_register
      logic [17:0] remainder;
      logic [14:0] shift_bits;
      logic [16:0] stage_divisor;
      logic        negate;

      always_ff @(posedge clk) begin
        remainder     <= stage_word[32:15];
        shift_bits    <= stage_word[14:0];
        stage_divisor <= divisor_in;
        negate        <= negate_in;
      end
    end else begin : g_result
      always_ff @(posedge clk) begin
        quotient <= {16{negate_in}} ^ {1'b0, stage_word[14:0]};
      end
    end

  end

endmodule
