// ============================================================================
// mcf_sram_sp_64x256.sv : single-port 64x256 SRAM wrapper
// ============================================================================

module mcf_sram_sp_64x256 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable_next,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // ----------------------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------------------

  // The gate clocks the macro only in cycles with the chip enable high. Its
  // enable is checked at the gate's clock pin, which runs ahead of the
  // register clock, so it comes from a register of its own loaded one cycle
  // ahead with the next cycle's chip enable.
  logic gate_enable;
  logic ram_clk;

  always_ff @(posedge clk) begin
    gate_enable <= enable_next;
  end

  mcf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  // ----------------------------------------------------------------------------
  // Macro
  // ----------------------------------------------------------------------------

  fakeram7_64x256 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
