// ============================================================================
// trace_register_load.sv : load share of register groups
// ============================================================================

module trace_register_load #(
  parameter int FLOPS = 0
) (
  input logic clk,
  input logic reset,
  input logic load
);

  // A gate that opens on the load or the reset clocks the group on these edges
  longint edges = 0;
  longint loads = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (load || reset) begin
      loads <= loads + 1;
    end
  end

  final begin
    $display("register_load %m flops=%0d loads=%0d edges=%0d", FLOPS, loads, edges);
  end

endmodule

// ----------------------------------------------------------------------------
// Hint input
// ----------------------------------------------------------------------------

bind mcf_hint_in trace_register_load #(.FLOPS(72)) u_load_config (.clk, .reset, .load(config_write || advance_pending));
bind mcf_hint_in trace_register_load #(.FLOPS(40)) u_load_block (.clk, .reset, .load(block_start));
bind mcf_hint_in trace_register_load #(.FLOPS(23)) u_load_sequence (.clk, .reset, .load(pixel_accept));

// ----------------------------------------------------------------------------
// Patch input
// ----------------------------------------------------------------------------

bind mcf_patch_in trace_register_load #(.FLOPS(10)) u_load_count (.clk, .reset, .load(accepted));
bind mcf_patch_in trace_register_load #(.FLOPS(521)) u_load_beat (.clk, .reset, .load(ready_q));
bind mcf_patch_in trace_register_load #(.FLOPS(520)) u_load_write (.clk, .reset, .load(accepted));

// ----------------------------------------------------------------------------
// Clustering
// ----------------------------------------------------------------------------

bind mcf_cluster trace_register_load #(.FLOPS(57)) u_load_header_0 (.clk, .reset, .load(header_valid && !header_write_index));
bind mcf_cluster trace_register_load #(.FLOPS(57)) u_load_header_1 (.clk, .reset, .load(header_valid && header_write_index));
bind mcf_cluster trace_register_load #(.FLOPS(7)) u_load_tile_write (.clk, .reset, .load(write_valid));
bind mcf_cluster trace_register_load #(.FLOPS(1600)) u_load_write_delay (.clk, .reset, .load(|write_delay_valid));
bind mcf_cluster trace_register_load #(.FLOPS(366)) u_load_pass1 (.clk, .reset, .load(pixel_valid));
bind mcf_cluster trace_register_load #(.FLOPS(126)) u_load_beat_sum (.clk, .reset, .load(write_delay_valid[0]));
bind mcf_cluster trace_register_load #(.FLOPS(160)) u_load_lane (.clk, .reset, .load(pass2_a_valid));
bind mcf_cluster trace_register_load #(.FLOPS(670)) u_load_distance (.clk, .reset, .load(pass2_b_valid || pass2_c_valid));

// ----------------------------------------------------------------------------
// Scheduler
// ----------------------------------------------------------------------------

bind mcf_sched trace_register_load #(.FLOPS(59)) u_load_stage (.clk, .reset, .load(stage_load));
bind mcf_sched trace_register_load #(.FLOPS(59)) u_load_stage_enable (.clk, .reset, .load(waiting_q != '0));
bind mcf_sched trace_register_load #(.FLOPS(64)) u_load_request (.clk, .reset, .load(stage_move));
bind mcf_sched trace_register_load #(.FLOPS(64)) u_load_request_enable (.clk, .reset, .load(stage_valid_q));

// ----------------------------------------------------------------------------
// Search
// ----------------------------------------------------------------------------

bind mcf_search trace_register_load #(.FLOPS(217)) u_load_result (.clk, .reset, .load(refine_end || final_q));
bind mcf_search trace_register_load #(.FLOPS(5)) u_load_job (.clk, .reset, .load(job_start));

// ----------------------------------------------------------------------------
// Result output
// ----------------------------------------------------------------------------

bind mcf_result_out trace_register_load #(.FLOPS(384)) u_load_queue (.clk, .reset, .load(result_valid || shift));
bind mcf_result_out trace_register_load #(.FLOPS(128)) u_load_head (.clk, .reset, .load(load_head));
bind mcf_result_out trace_register_load #(.FLOPS(512)) u_load_queue_enable (.clk, .reset, .load(result_valid || queue_count_q != '0));

// ----------------------------------------------------------------------------
// Luma queue
// ----------------------------------------------------------------------------

bind mcf_luma_queue trace_register_load #(.FLOPS(1024)) u_load_read (.clk, .reset, .load(read));
