// ============================================================================
// mcf_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module mcf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;

  // Asserted asynchronously, released on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan capture takes the reset straight from the pin
  assign rst_sync_n = test_mode ? rst_n : stage[1];

endmodule
