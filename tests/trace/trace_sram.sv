// ============================================================================
// trace_sram.sv : SRAM enables and block framing dumped to a trace
// ============================================================================

module trace_sram (
  input logic clk,
  input logic rst_n,
  input logic hint_tvalid,
  input logic hint_tready,
  input logic hint_tlast,
  input logic result_tvalid,
  input logic result_tready,
  input logic result_tlast
);

  string trace_file;

  initial begin
    if ($value$plusargs("sram_trace=%s", trace_file)) begin
      $dumpfile(trace_file);
      $dumpvars;
    end
  end

endmodule

bind bluebottle_mcf trace_sram u_sram_trace (.*);

bind mcf_sram_sp_64x256 trace_sram_enable u_sram_trace (
  .chip_enable (enable),
  .write       (enable && write),
  .read        (enable && !write)
);

bind mcf_sram_tp_64x64 trace_sram_enable u_sram_trace (
  .chip_enable (write || read),
  .write       (write),
  .read        (read)
);
