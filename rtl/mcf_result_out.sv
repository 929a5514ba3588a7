// ============================================================================
// mcf_result_out.sv : result buffer and stream master
// ============================================================================

module mcf_result_out
  import mcf_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_enable,

  input  logic                     result_valid,
  input  result_t                  result,
  output logic                     result_space,

  output logic                     result_tvalid,
  input  logic                     result_tready,
  output logic [RESULT_WIDTH-1:0]  result_tdata,
  output logic                     result_tlast
);

  // With the port register this holds two blocks
  localparam int QUEUE_DEPTH = 3;

  // ----------------------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------------------

  logic       tvalid_q;
  logic       tlast_q;
  logic [1:0] queue_count_q;
  logic [1:0] queue_count_d;
  logic [1:0] kept;
  logic       pop;
  logic       load_head;
  logic       shift;
  logic       direct;

  // The port register is refilled only in a cycle in which it is empty, so
  // result_tready, which arrives late, reaches a few control bits and none of
  // the data. A beat is followed by an idle cycle, which the two beats per
  // block leave plenty of room for.
  assign pop       = tvalid_q & result_tready;
  assign load_head = !tvalid_q && (queue_count_q != 2'd0 || result_valid);
  assign shift     = load_head && queue_count_q != 2'd0;
  assign direct    = load_head && queue_count_q == 2'd0;
  assign kept      = queue_count_q - {1'b0, shift};

  always_comb begin
    queue_count_d = kept;
    if (result_valid) begin
      queue_count_d = kept + (direct ? 2'd1 : 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tvalid_q      <= 1'b0;
      tlast_q       <= 1'b0;
      queue_count_q <= 2'd0;
    end else begin
      tvalid_q      <= load_head || (tvalid_q && !pop);
      queue_count_q <= queue_count_d;

      // Blocks arrive whole and leave a beat at a time, so the beat that
      // moves up from the queue is a second beat exactly when the queue
      // holds an odd count.
      if (load_head) begin
        tlast_q <= shift && queue_count_q[0];
      end else if (pop) begin
        tlast_q <= 1'b0;
      end
    end
  end

  // The search starts a job only while everything here is empty. At that
  // moment at most the job before it still has a result on the way, so both
  // fit.
  assign result_space = !tvalid_q && queue_count_q == 2'd0;

  // ----------------------------------------------------------------------------
  // Beat queue
  // ----------------------------------------------------------------------------

  logic [QUEUE_DEPTH-1:0][RESULT_WIDTH-1:0] queue_q;
  logic [RESULT_WIDTH-1:0]                  arriving_first;

  // A first beat that goes straight to the port leaves only the second here
  assign arriving_first = direct ? result.second_beat : result.first_beat;

  logic queue_clk;

  mcf_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (result_valid || shift || reset),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic [RESULT_WIDTH-1:0] next_entry;

    if (entry < QUEUE_DEPTH - 1) begin : g_next
      assign next_entry = queue_q[entry+1];
    end else begin : g_last
      assign next_entry = queue_q[entry];
    end

    always_ff @(posedge queue_clk) begin
      if (result_valid && kept == 2'(entry)) begin
        queue_q[entry] <= arriving_first;
      end else if (result_valid && kept + 2'd1 == 2'(entry)) begin
        queue_q[entry] <= result.second_beat;
      end else if (shift) begin
        queue_q[entry] <= next_entry;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Port register
  // ----------------------------------------------------------------------------

  logic [RESULT_WIDTH-1:0] head_q;

  always_ff @(posedge clk) begin
    if (load_head) begin
      head_q <= shift ? queue_q[0] : result.first_beat;
    end
  end

  assign result_tvalid = tvalid_q;
  assign result_tdata  = head_q;
  assign result_tlast  = tlast_q;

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

  no_overflow : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
    result_valid |-> kept + (direct ? 2'd1 : 2'd2) <= 2'(QUEUE_DEPTH)
  );
`endif

endmodule
