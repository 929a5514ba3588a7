// ============================================================================
// bluebottle_mcf.sv : render-hint motion candidate fuser, top level
// ============================================================================

module bluebottle_mcf
  import mcf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       hint_tvalid,
  output logic                       hint_tready,
  input  logic [HINT_WIDTH-1:0]      hint_tdata,
  input  logic                       hint_tuser,
  input  logic                       hint_tlast,

  output logic                       preq_valid,
  input  logic                       preq_ready,
  output logic [PREQ_WIDTH-1:0]      preq_data,

  input  logic                       patch_tvalid,
  output logic                       patch_tready,
  input  logic [PATCH_WIDTH-1:0]     patch_tdata,
  input  logic [7:0]                 patch_tuser,
  input  logic                       patch_tlast,

  output logic                       result_tvalid,
  input  logic                       result_tready,
  output logic [RESULT_WIDTH-1:0]    result_tdata,
  output logic                       result_tlast,

  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  // ----------------------------------------------------------------------------
  // Reset synchronizer and tree
  // ----------------------------------------------------------------------------

  logic       rst_sync_n;
  logic [1:0] reset_tree;
  logic       reset_front;
  logic       reset_memory;
  logic       reset_search;

  mcf_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_tree   <= {reset_tree[0], ~rst_sync_n};
    reset_front  <= reset_tree[1];
    reset_memory <= reset_tree[1];
    reset_search <= reset_tree[1];
  end

  // ----------------------------------------------------------------------------
  // Internal interfaces
  // ----------------------------------------------------------------------------

  // Hint input to clustering
  logic                    pixel_valid;
  logic [5:0]              pixel_beat;
  logic [HINT_WIDTH-1:0]   pixel_data;
  logic                    header_valid;
  block_desc_t             header;

  // Luma writes
  logic                    luma_write_next;
  logic [5:0]              luma_write_beat_next;
  logic                    luma_write;
  logic [3:0]              luma_write_slot;
  logic [5:0]              luma_write_beat;
  logic [31:0]             luma_write_data;

  // Clustering to scheduler
  logic                    desc_valid;
  block_desc_t             desc;

  // Scheduler to hint input
  logic                    slot_release;

  // Scheduler and patch input
  logic                    fill_ready;
  logic [15:0]             fill_sequence;
  logic                    fill_done;
  logic                    fill_tag_error;
  logic                    fill_framing_error;

  // Patch input to patch store
  logic                    patch_write_next;
  logic                    patch_write_set_next;
  logic                    patch_write_half_next;
  logic                    patch_write;
  logic                    patch_write_set;
  logic [2:0]              patch_write_candidate;
  logic [3:0]              patch_write_beat;
  logic [PATCH_WIDTH-1:0]  patch_write_data;

  // Scheduler and search
  logic                    job_valid;
  sad_job_t                job;
  logic                    job_done;

  // Search read commands
  logic                    read_valid_next;
  logic                    read_set_next;
  logic                    read_valid;
  logic                    read_set;
  logic [2:0]              read_candidate;
  logic [1:0]              read_group;
  logic [1:0]              read_dx;
  logic [1:0]              read_dy;
  logic [3:0]              read_slot;

  // Aligned rows into the SAD lanes
  logic [511:0]            patch_rows;
  logic [511:0]            source_rows;

  // Search and SAD array
  logic                    lane_valid;
  logic                    lane_half;
  logic                    lane_first;
  logic                    lane_last;
  logic                    sum_valid;
  logic [15:0]             sum;

  // Search to result output
  logic                    result_valid;
  result_t                 result;
  logic                    result_space;

  // Handshake registers before the reset gating
  logic                    hint_tready_q;
  logic                    patch_tready_q;
  logic                    preq_valid_q;
  logic                    result_tvalid_q;
  logic                    result_tlast_q;

  // ----------------------------------------------------------------------------
  // Front end
  // ----------------------------------------------------------------------------

  mcf_hint_in u_hint_in (
    .clk                  (clk),
    .reset                (reset_front),
    .test_enable          (scan_en),
    .hint_tvalid          (hint_tvalid),
    .hint_tready          (hint_tready_q),
    .hint_tdata           (hint_tdata),
    .hint_tuser           (hint_tuser),
    .hint_tlast           (hint_tlast),
    .pixel_valid          (pixel_valid),
    .pixel_beat           (pixel_beat),
    .pixel_data           (pixel_data),
    .header_valid         (header_valid),
    .header               (header),
    .luma_write_next      (luma_write_next),
    .luma_write_beat_next (luma_write_beat_next),
    .luma_write           (luma_write),
    .luma_write_slot      (luma_write_slot),
    .luma_write_beat      (luma_write_beat),
    .luma_write_data      (luma_write_data),
    .slot_release         (slot_release)
  );

  mcf_cluster u_cluster (
    .clk          (clk),
    .reset        (reset_front),
    .test_enable  (scan_en),
    .pixel_valid  (pixel_valid),
    .pixel_beat   (pixel_beat),
    .pixel_data   (pixel_data),
    .header_valid (header_valid),
    .header       (header),
    .desc_valid   (desc_valid),
    .desc         (desc)
  );

  // ----------------------------------------------------------------------------
  // Requests, patches and luma
  // ----------------------------------------------------------------------------

  mcf_sched u_sched (
    .clk                (clk),
    .reset              (reset_memory),
    .test_enable        (scan_en),
    .desc_valid         (desc_valid),
    .desc               (desc),
    .preq_valid         (preq_valid_q),
    .preq_ready         (preq_ready),
    .preq_data          (preq_data),
    .fill_ready         (fill_ready),
    .fill_sequence      (fill_sequence),
    .fill_done          (fill_done),
    .fill_tag_error     (fill_tag_error),
    .fill_framing_error (fill_framing_error),
    .job_valid          (job_valid),
    .job                (job),
    .job_done           (job_done),
    .slot_release       (slot_release)
  );

  mcf_patch_in u_patch_in (
    .clk                (clk),
    .reset              (reset_memory),
    .patch_tvalid       (patch_tvalid),
    .patch_tready       (patch_tready_q),
    .patch_tdata        (patch_tdata),
    .patch_tuser        (patch_tuser),
    .patch_tlast        (patch_tlast),
    .fill_ready         (fill_ready),
    .fill_sequence      (fill_sequence),
    .fill_done          (fill_done),
    .fill_tag_error     (fill_tag_error),
    .fill_framing_error (fill_framing_error),
    .write_next         (patch_write_next),
    .write_set_next     (patch_write_set_next),
    .write_half_next    (patch_write_half_next),
    .write              (patch_write),
    .write_set          (patch_write_set),
    .write_candidate    (patch_write_candidate),
    .write_beat         (patch_write_beat),
    .write_data         (patch_write_data)
  );

  mcf_patch_store u_patch_store (
    .clk             (clk),
    .reset           (reset_memory),
    .test_enable     (scan_en),
    .write_next      (patch_write_next),
    .write_set_next  (patch_write_set_next),
    .write_half_next (patch_write_half_next),
    .write           (patch_write),
    .write_set       (patch_write_set),
    .write_candidate (patch_write_candidate),
    .write_beat      (patch_write_beat),
    .write_data      (patch_write_data),
    .read_next       (read_valid_next),
    .read_set_next   (read_set_next),
    .read            (read_valid),
    .read_set        (read_set),
    .read_candidate  (read_candidate),
    .read_group      (read_group),
    .read_dx         (read_dx),
    .read_dy         (read_dy),
    .patch_rows      (patch_rows)
  );

  mcf_luma_queue u_luma_queue (
    .clk             (clk),
    .reset           (reset_memory),
    .test_enable     (scan_en),
    .write_next      (luma_write_next),
    .write_beat_next (luma_write_beat_next),
    .write           (luma_write),
    .write_slot      (luma_write_slot),
    .write_beat      (luma_write_beat),
    .write_data      (luma_write_data),
    .read_next       (read_valid_next),
    .read            (read_valid),
    .read_slot       (read_slot),
    .read_group      (read_group),
    .source_rows     (source_rows)
  );

  // ----------------------------------------------------------------------------
  // SAD array, search and results
  // ----------------------------------------------------------------------------

  mcf_search u_search (
    .clk             (clk),
    .reset           (reset_search),
    .test_enable     (scan_en),
    .job_valid       (job_valid),
    .job             (job),
    .job_done        (job_done),
    .read_valid_next (read_valid_next),
    .read_set_next   (read_set_next),
    .read_valid      (read_valid),
    .read_set        (read_set),
    .read_candidate  (read_candidate),
    .read_group      (read_group),
    .read_dx         (read_dx),
    .read_dy         (read_dy),
    .read_slot       (read_slot),
    .lane_valid      (lane_valid),
    .lane_half       (lane_half),
    .lane_first      (lane_first),
    .lane_last       (lane_last),
    .sum_valid       (sum_valid),
    .sum             (sum),
    .result_valid    (result_valid),
    .result          (result),
    .result_space    (result_space)
  );

  mcf_sad_array u_sad_array (
    .clk         (clk),
    .reset       (reset_search),
    .test_enable (scan_en),
    .lane_valid  (lane_valid),
    .lane_half   (lane_half),
    .lane_first  (lane_first),
    .lane_last   (lane_last),
    .patch_rows  (patch_rows),
    .source_rows (source_rows),
    .sum_valid   (sum_valid),
    .sum         (sum)
  );

  mcf_result_out u_result_out (
    .clk           (clk),
    .reset         (reset_search),
    .test_enable   (scan_en),
    .result_valid  (result_valid),
    .result        (result),
    .result_space  (result_space),
    .result_tvalid (result_tvalid_q),
    .result_tready (result_tready),
    .result_tdata  (result_tdata),
    .result_tlast  (result_tlast_q)
  );

  // ----------------------------------------------------------------------------
  // Handshake outputs
  // ----------------------------------------------------------------------------

  // Each interface's handshake closes on the first edge after rst_n falls,
  // from the synchronizer's asynchronous clear, and only then does the
  // reset tree reach the logic behind it. One register per interface lets
  // each sit beside its own ports.
  logic hint_open_q;
  logic patch_open_q;
  logic request_open_q;
  logic result_open_q;

  always_ff @(posedge clk) begin
    hint_open_q    <= rst_sync_n;
    patch_open_q   <= rst_sync_n;
    request_open_q <= rst_sync_n;
    result_open_q  <= rst_sync_n;
  end

  assign hint_tready   = hint_tready_q   & hint_open_q;
  assign patch_tready  = patch_tready_q  & patch_open_q;
  assign preq_valid    = preq_valid_q    & request_open_q;
  assign result_tvalid = result_tvalid_q & result_open_q;
  assign result_tlast  = result_tlast_q  & result_open_q;

`ifndef SYNTHESIS
  // The synchronizer holds a defined value once rst_n has been low, and
  // each stage of the tree an edge later. The assertion reads reset_front
  // at two edges, so it starts on the fifth. A scan shift leaves the
  // synchronizer and the tree arbitrary until rst_n is low again.
  logic       sync_defined = 1'b0;
  logic [4:0] tree_defined = '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_defined <= 1'b1;
    end else if (scan_en !== 1'b0) begin
      sync_defined <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_en !== 1'b0) begin
      tree_defined <= '0;
    end else begin
      tree_defined <= {tree_defined[3:0], sync_defined};
    end
  end

  ports_close_before_reset : assert property (
    @(posedge clk) disable iff (!tree_defined[4])
    $rose(reset_front) |-> !hint_open_q && !patch_open_q && !request_open_q && !result_open_q
  );
`endif

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
