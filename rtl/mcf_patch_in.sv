// ============================================================================
// mcf_patch_in.sv : patch stream slave and beat checks
// ============================================================================

module mcf_patch_in
  import mcf_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    patch_tvalid,
  output logic                    patch_tready,
  input  logic [PATCH_WIDTH-1:0]  patch_tdata,
  input  logic [7:0]              patch_tuser,
  input  logic                    patch_tlast,

  input  logic                    fill_ready,
  // Only the tag bits of the sequence number are checked
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]             fill_sequence,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    fill_done,
  output logic                    fill_tag_error,
  output logic                    fill_framing_error,

  output logic                    write_next,
  output logic                    write_set_next,
  output logic                    write_half_next,
  output logic                    write,
  output logic                    write_set,
  output logic [2:0]              write_candidate,
  output logic [3:0]              write_beat,
  output logic [PATCH_WIDTH-1:0]  write_data
);

  // ----------------------------------------------------------------------------
  // Boundary registers
  // ----------------------------------------------------------------------------

  // The stream is sampled every cycle with no gate in front of the flops,
  // because the input budget leaves no room for logic. Whether a beat was
  // taken is known a cycle later, from the ready that went with it.
  logic                    beat_valid_q;
  logic [PATCH_WIDTH-1:0]  beat_data_q;
  logic [7:0]              beat_user_q;
  logic                    beat_last_q;
  logic                    ready_q;
  logic                    ready_sampled_q;
  logic                    accepted;

  always_ff @(posedge clk) begin
    beat_valid_q <= patch_tvalid;
    beat_data_q  <= patch_tdata;
    beat_user_q  <= patch_tuser;
    beat_last_q  <= patch_tlast;
  end

  assign accepted = beat_valid_q && ready_sampled_q;

  // ----------------------------------------------------------------------------
  // Beat count
  // ----------------------------------------------------------------------------

  logic [2:0] candidate_q;
  logic [3:0] beat_q;
  logic       patch_end;
  logic       block_end;

  assign patch_end = beat_q == 4'd8;
  assign block_end = patch_end && candidate_q == 3'd4;

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_q <= '0;
      beat_q      <= '0;
    end else if (accepted) begin
      beat_q <= patch_end ? 4'd0 : beat_q + 4'd1;
      if (patch_end) begin
        candidate_q <= block_end ? 3'd0 : candidate_q + 3'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Ready
  // ----------------------------------------------------------------------------

  // Ready is decided two cycles ahead of the count, so the beat just taken
  // and the one that may be on the port now are both counted against the
  // 45 of the block. After the last beat it stays low until the scheduler
  // has moved on to the next block.
  logic last_open;
  logic room;

  assign last_open = candidate_q == 3'd4 && beat_q == 4'd7;
  assign room      = !(block_end && (accepted || ready_q)) && !(last_open && accepted && ready_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q         <= 1'b0;
      ready_sampled_q <= 1'b0;
    end else begin
      ready_q         <= fill_ready && !fill_done && room;
      ready_sampled_q <= ready_q;
    end
  end

  assign patch_tready = ready_q;

  // ----------------------------------------------------------------------------
  // Tag and framing checks
  // ----------------------------------------------------------------------------

  logic [7:0] expected_user;
  logic       done_q;
  logic       tag_error_q;
  logic       framing_error_q;

  assign expected_user = {fill_sequence[3:0], fill_sequence[0], candidate_q};

  always_ff @(posedge clk) begin
    if (reset || done_q) begin
      done_q          <= 1'b0;
      tag_error_q     <= 1'b0;
      framing_error_q <= 1'b0;
    end else if (accepted) begin
      done_q          <= block_end;
      tag_error_q     <= tag_error_q || beat_user_q != expected_user;
      framing_error_q <= framing_error_q || beat_last_q != patch_end;
    end
  end

  assign fill_done          = done_q;
  assign fill_tag_error     = tag_error_q;
  assign fill_framing_error = framing_error_q;

  // ----------------------------------------------------------------------------
  // Patch store write
  // ----------------------------------------------------------------------------

  logic                    write_q;
  logic                    write_set_q;
  logic [2:0]              write_candidate_q;
  logic [3:0]              write_beat_q;
  logic [PATCH_WIDTH-1:0]  write_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= 1'b0;
    end else begin
      write_q <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    write_set_q       <= fill_sequence[0];
    write_candidate_q <= candidate_q;
    write_beat_q      <= beat_q;
    write_data_q      <= beat_data_q;
  end

  // The next cycle's write, for the patch banks' clock gates
  assign write_next      = !reset && accepted;
  assign write_set_next  = fill_sequence[0];
  assign write_half_next = beat_q[0];

  assign write           = write_q;
  assign write_set       = write_set_q;
  assign write_candidate = write_candidate_q;
  assign write_beat      = write_beat_q;
  assign write_data      = write_data_q;

endmodule
