// ============================================================================
// mcf_result_out.sv : result buffer and stream master
// ============================================================================

module mcf_result_out
  import mcf_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  input  logic                     result_valid,
  input  result_t                  result,
  output logic                     result_space,

  output logic                     result_tvalid,
  input  logic                     result_tready,
  output logic [RESULT_WIDTH-1:0]  result_tdata,
  output logic                     result_tlast
);

  // Two blocks of two beats each
  localparam int DEPTH = 4;

  // ----------------------------------------------------------------------------
  // Occupancy
  // ----------------------------------------------------------------------------

  logic [2:0] count_q;
  logic [2:0] count_d;
  logic [2:0] kept;
  logic       tvalid_q;
  logic       pop;

  assign pop     = tvalid_q & result_tready;
  assign kept    = count_q - {2'd0, pop};
  assign count_d = kept + (result_valid ? 3'd2 : 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q  <= 3'd0;
      tvalid_q <= 1'b0;
    end else begin
      count_q  <= count_d;
      tvalid_q <= count_d != 3'd0;
    end
  end

  // The search starts a job only while the buffer is empty. At that moment
  // at most the job before it still has a result on the way, so both fit.
  assign result_space = count_q == 3'd0;

  // ----------------------------------------------------------------------------
  // Beat queue
  // ----------------------------------------------------------------------------

  // Entry 0 is the beat on the port. A result lands behind the beats that
  // stay, first beat ahead of second.
  logic [DEPTH-1:0][RESULT_WIDTH-1:0] beat_q;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic load_first;
    logic load_second;

    assign load_first  = result_valid && kept == 3'(entry);
    assign load_second = result_valid && kept + 3'd1 == 3'(entry);

    if (entry < DEPTH - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (load_first) begin
          beat_q[entry] <= result.first_beat;
        end else if (load_second) begin
          beat_q[entry] <= result.second_beat;
        end else if (pop) begin
          beat_q[entry] <= beat_q[entry+1];
        end
      end
    end else begin : g_tail
      always_ff @(posedge clk) begin
        if (load_first) begin
          beat_q[entry] <= result.first_beat;
        end else if (load_second) begin
          beat_q[entry] <= result.second_beat;
        end
      end
    end
  end

  // Blocks enter as pairs and leave a beat at a time, so the head is a
  // second beat exactly when the count is odd.
  assign result_tvalid = tvalid_q;
  assign result_tdata  = beat_q[0];
  assign result_tlast  = count_q[0];

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------

  no_overflow : assert property (
    @(posedge clk) disable iff (reset)
    result_valid |-> kept <= 3'(DEPTH - 2)
  );

endmodule
