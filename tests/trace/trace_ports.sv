// ============================================================================
// trace_ports.sv : port transfers and search starts dumped to a trace
// ============================================================================

module trace_ports (
  input logic       clk,
  input logic       rst_n,
  input logic       hint_beat,
  input logic       hint_user,
  input logic       hint_last,
  input logic       request_valid,
  input logic       request_ready,
  input logic [2:0] request_candidate,
  input logic       patch_beat,
  input logic       patch_last,
  input logic       result_beat,
  input logic       result_last,
  input logic       search_start
);

  string trace_file;

  initial begin
    if ($value$plusargs("port_trace=%s", trace_file)) begin
      $dumpfile(trace_file);
      $dumpvars(1, trace_ports);
    end
  end

endmodule

// The search start is read inside the search unit, in the cycle in which it
// leaves its idle state with a job.
bind bluebottle_mcf trace_ports u_port_trace (
  .clk               (clk),
  .rst_n             (rst_n),
  .hint_beat         (hint_tvalid && hint_tready),
  .hint_user         (hint_tuser),
  .hint_last         (hint_tlast),
  .request_valid     (preq_valid),
  .request_ready     (preq_ready),
  .request_candidate (preq_data[34:32]),
  .patch_beat        (patch_tvalid && patch_tready),
  .patch_last        (patch_tlast),
  .result_beat       (result_tvalid && result_tready),
  .result_last       (result_tlast),
  .search_start      (u_search.job_start)
);
