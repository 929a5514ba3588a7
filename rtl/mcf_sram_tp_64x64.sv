// ============================================================================
// mcf_sram_tp_64x64.sv : two-port 64x64 register file wrapper
// ============================================================================

module mcf_sram_tp_64x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_next,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_next,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  // ----------------------------------------------------------------------------
  // Clock gates
  // ----------------------------------------------------------------------------

  // Each port's clock runs only in cycles with its enable high. A gate's
  // enable is checked at its clock pin, ahead of the register clock, so it
  // comes from a register of its own loaded one cycle ahead.
  logic write_gate_enable;
  logic read_gate_enable;
  logic write_clk;
  logic read_clk;

  always_ff @(posedge clk) begin
    write_gate_enable <= write_next;
    read_gate_enable  <= read_next;
  end

  mcf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  mcf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  // ----------------------------------------------------------------------------
  // Macro
  // ----------------------------------------------------------------------------

  fakeregfile_64x64 u_ram (
    .wclk      (write_clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (read_clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
