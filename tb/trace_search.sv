// ============================================================================
// trace_search.sv : search turn-around signals dumped to a trace
// ============================================================================

module trace_search (
  input logic clk,
  input logic reset,
  input logic candidates_in,
  input logic refine_in
);

  string trace_file;

  initial begin
    if ($value$plusargs("trace=%s", trace_file)) begin
      $dumpfile(trace_file);
      $dumpvars(1, trace_search);
    end
  end

endmodule

bind mcf_search trace_search u_trace (.*);
