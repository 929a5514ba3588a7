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

  assign busy = remaining != '0;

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
  // Restoring division
  // ----------------------------------------------------------------------------

  // One step shifts the next dividend bit into the remainder and the new
  // quotient bit into the bottom of the same word.
  function automatic logic [33:0] divide_step(
    input logic [17:0] remainder_value,
    input logic [15:0] shift_value,
    input logic [16:0] divisor_value
  );
    logic [18:0] shifted;
    logic [18:0] difference;

    // The difference lies between -2d and 2d, so 19 bits hold its sign
    shifted    = {remainder_value, shift_value[15]};
    difference = shifted - {1'b0, divisor_value, 1'b0};
    if (difference[18]) begin
      divide_step = {shifted[17:0], shift_value[14:0], 1'b0};
    end else begin
      divide_step = {difference[17:0], shift_value[14:0], 1'b1};
    end
  endfunction

  logic        divide_clk;
  logic [17:0] remainder;
  logic [15:0] shift_bits;
  logic [16:0] stage_divisor;
  logic        negate;
  logic [33:0] cycle_word;

  for (genvar step = 0; step < CYCLE_STEPS; step++) begin : g_step
    logic [33:0] step_in;
    logic [33:0] step_out;

    if (step == 0) begin : g_from_register
      assign step_in = {remainder, shift_bits};
    end else begin : g_from_step
      assign step_in = g_step[step - 1].step_out;
    end

    assign step_out = divide_step(step_in[33:16], step_in[15:0], stage_divisor);
  end

  assign cycle_word = g_step[CYCLE_STEPS - 1].step_out;

  mcf_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (start || busy || reset),
    .test_enable (test_enable),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (start) begin
      remainder     <= dividend_zero ? 18'd0 : {1'b0, dividend_sum[32:16]};
      shift_bits    <= dividend_zero ? 16'd0 : dividend_sum[15:0];
      stage_divisor <= divisor;
      negate        <= negative && !dividend_zero;
    end else begin
      remainder     <= cycle_word[33:16];
      shift_bits    <= cycle_word[15:0];
    end
  end

  assign quotient = {16{negate}} ^ shift_bits;

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------

`ifndef SYNTHESIS
  // From a random start the reset branch registers differ only in their
  // first value, so a reset seen on two edges in a row has reached every
  // unit. The assertions start one edge later.
  logic [1:0] reset_history = '0;
  logic       reset_defined = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[0], reset};
    reset_defined <= reset_defined || reset_history == 2'b11;
  end

  // The gate is closed while the divider holds no job, so nothing behind
  // it moves.
  gate_closed_when_idle : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
    !(start || busy || reset) |=> $stable({remainder, shift_bits, stage_divisor, negate})
  );
`endif

endmodule
