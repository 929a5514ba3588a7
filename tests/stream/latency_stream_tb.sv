// ============================================================================
// latency_stream_tb.sv : throughput of a long block stream at one cache latency
// ============================================================================
//
// Every port is ready, the hint stream offers an unbroken run of blocks, and
// the cache sends each request's nine beats back to back, the last of them
// taken +latency=N edges after the edge that took the request (integration
// notes, section 6), unless an earlier patch is still being sent. The pixel
// data are random. The bench prints the edges of each block's first hint
// beat, beat 63, first request and last result beat, and the latencies that
// it gave; scripts/latency_stream.py reads them. +probe=FROM:TO also prints
// the cluster's division events in that window of edges.

`timescale 1ns/1ps

module latency_stream_tb;

  localparam int LANES = mcf_pkg::PIXEL_LANES;
  localparam int BEATS = 64;
  localparam int MOST  = 4096;

  real    period_ns = 0.678;
  int     latency   = 0;
  int     blocks    = 136;
  logic   clk       = 1'b0;
  logic   rst_n     = 1'b0;
  longint edge_no   = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.678;
    if (!$value$plusargs("latency=%d", latency))
      $fatal(1, "STREAM FAIL: no +latency=N");
    if (!$value$plusargs("blocks=%d", blocks))
      blocks = 136;
    if (latency < 9)
      $fatal(1, "STREAM FAIL: latency %0d under the nine beats of a patch", latency);
    if (blocks < 2 || blocks > MOST)
      $fatal(1, "STREAM FAIL: %0d blocks", blocks);
  end

  initial forever #(period_ns / 2.0) clk = ~clk;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic          hint_tvalid   = 1'b0;
  logic          hint_tready;
  logic [255:0]  hint_tdata    = '0;
  logic          hint_tlast    = 1'b0;
  logic          preq_valid;
  logic [63:0]   preq_data;
  logic          patch_tvalid  = 1'b0;
  logic          patch_tready;
  logic [511:0]  patch_tdata   = '0;
  logic [7:0]    patch_tuser   = '0;
  logic          patch_tlast   = 1'b0;
  logic          result_tvalid;
  logic [127:0]  result_tdata;
  logic          result_tlast;
  logic [15:0]   scan_out;

  bluebottle_mcf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hint_tvalid   (hint_tvalid),
    .hint_tready   (hint_tready),
    .hint_tdata    (hint_tdata),
    .hint_tuser    (1'b0),
    .hint_tlast    (hint_tlast),
    .preq_valid    (preq_valid),
    .preq_ready    (1'b1),
    .preq_data     (preq_data),
    .patch_tvalid  (patch_tvalid),
    .patch_tready  (patch_tready),
    .patch_tdata   (patch_tdata),
    .patch_tuser   (patch_tuser),
    .patch_tlast   (patch_tlast),
    .result_tvalid (result_tvalid),
    .result_tready (1'b1),
    .result_tdata  (result_tdata),
    .result_tlast  (result_tlast),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Random data
  // --------------------------------------------------------------------------

  logic [31:0] state = 32'h2545f491;

  function automatic logic [31:0] word();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [255:0] hint_word();
    logic [255:0] value;
    for (int k = 0; k < 8; k++)
      value[32 * k +: 32] = word();
    return value;
  endfunction

  function automatic logic [511:0] patch_word();
    logic [511:0] value;
    for (int k = 0; k < 16; k++)
      value[32 * k +: 32] = word();
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Records, in block order
  // --------------------------------------------------------------------------

  longint first_beat  [MOST];
  longint beat_63     [MOST];
  longint first_req   [MOST];
  longint result_last [MOST];

  longint request_edge [$];
  logic [7:0] request_tag [$];

  int beats_sent    = 0;
  int requests      = 0;
  int patches       = 0;
  int patch_beat    = 0;
  int results       = 0;
  int result_beat   = 0;
  int errors        = 0;
  int outstanding   = 0;
  int most_out      = 0;
  int exact         = 0;
  int latency_least = 1 << 30;
  int latency_most  = 0;
  int patch_waits   = 0;
  longint patch_end = 0;

  // One process for every port, so that the records never race
  always @(posedge clk) begin
    longint due;

    edge_no++;
    if (rst_n) begin
      // Hint stream
      if (hint_tvalid && hint_tready) begin
        if (beats_sent % BEATS == 0)
          first_beat[beats_sent / BEATS] = edge_no;
        if (beats_sent % BEATS == BEATS - 1)
          beat_63[beats_sent / BEATS] = edge_no;
        beats_sent++;
      end

      // Requests, five a block
      if (preq_valid) begin
        if (requests % 5 == 0)
          first_req[requests / 5] = edge_no;
        request_edge.push_back(edge_no);
        request_tag.push_back(preq_data[39:32]);
        requests++;
        outstanding++;
        if (outstanding > most_out)
          most_out = outstanding;
      end

      // Patch beats
      if (patch_tvalid && !patch_tready)
        patch_waits++;
      if (patch_tvalid && patch_tready) begin
        patch_beat++;
        if (patch_beat == 9) begin
          due = request_edge[0] + longint'(latency);
          if (edge_no - request_edge[0] < latency_least)
            latency_least = int'(edge_no - request_edge[0]);
          if (edge_no - request_edge[0] > latency_most)
            latency_most = int'(edge_no - request_edge[0]);
          // A patch is late only when the one before it was still being sent
          if (edge_no == due)
            exact++;
          else if (!(edge_no > due && patch_end + 9 == edge_no)) begin
            if (errors < 20)
              $display("ERROR edge %0d: patch %0d ends %0d edges after its request", edge_no,
                       patches, edge_no - request_edge[0]);
            errors++;
          end
          patch_end = edge_no;
          void'(request_edge.pop_front());
          void'(request_tag.pop_front());
          patch_beat = 0;
          patches++;
          outstanding--;
        end
      end

      // Results, two beats a block
      if (result_tvalid) begin
        result_beat++;
        if (result_tlast != (result_beat == 2)) begin
          if (errors < 20)
            $display("ERROR edge %0d: result_tlast %0b on beat %0d", edge_no, result_tlast,
                     result_beat);
          errors++;
        end
        if (result_beat == 2) begin
          result_last[results] = edge_no;
          results++;
          result_beat = 0;
        end
      end
    end

    // The next hint beat
    hint_tvalid <= rst_n && beats_sent < blocks * BEATS;
    hint_tlast  <= beats_sent % BEATS == BEATS - 1;
    hint_tdata  <= hint_word();

    // The next patch beat: the first is taken at the request's edge plus
    // N - 8, or on the edge after the previous patch's last beat. A beat on
    // offer is held until it is taken.
    if (patch_tvalid && !patch_tready) begin
      patch_tvalid <= 1'b1;
    end else if (request_edge.size() > 0 && (patch_beat > 0
        || edge_no + 1 >= request_edge[0] + longint'(latency) - 8)) begin
      patch_tvalid <= 1'b1;
      patch_tuser  <= request_tag[0];
      patch_tlast  <= patch_beat == 8;
      patch_tdata  <= patch_word();
    end else begin
      patch_tvalid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Cluster events, for +probe=FROM:TO (edges)
  // --------------------------------------------------------------------------

  // The seed division of a block and the final division of the block before
  // it share the cluster's dividers (specification, section 4.1).
  longint probe_from = 0;
  longint probe_to   = -1;

  initial begin
    string window;
    if ($value$plusargs("probe=%s", window))
      if ($sscanf(window, "%d:%d", probe_from, probe_to) != 2)
        $fatal(1, "STREAM FAIL: +probe=%s is not FROM:TO", window);
  end

  always @(posedge clk) begin
    if (rst_n && edge_no >= probe_from && edge_no <= probe_to) begin
      if (hint_tvalid && hint_tready && hint_tlast)
        $display("EVENT %0d beat_63", edge_no);
      if (hint_tvalid && !hint_tready)
        $display("EVENT %0d hint_held", edge_no);
      if (dut.u_cluster.seed_issue)
        $display("EVENT %0d seed_issue", edge_no);
      if (dut.u_cluster.snapshot_take)
        $display("EVENT %0d snapshot", edge_no);
      if (dut.u_cluster.final_issue)
        $display("EVENT %0d final_issue", edge_no);
      if (dut.u_cluster.final_abort)
        $display("EVENT %0d final_abort", edge_no);
      if (dut.u_cluster.desc_valid)
        $display("EVENT %0d descriptor", edge_no);
    end
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    longint limit;

    repeat (8) @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;

    limit = longint'(blocks) * 1024 + 64 * longint'(latency) + 4096;
    while (results < blocks && edge_no < limit)
      @(posedge clk);
    repeat (4) @(posedge clk);

    if (results != blocks) begin
      $display("ERROR: %0d results of %0d in %0d edges", results, blocks, edge_no);
      errors++;
    end
    if (requests != 5 * blocks || patches != 5 * blocks) begin
      $display("ERROR: %0d requests and %0d patches for %0d blocks", requests, patches, blocks);
      errors++;
    end

    $display("STREAM lanes %0d latency %0d blocks %0d", LANES, latency, blocks);
    $display("PATCH latency least %0d most %0d exact %0d of %0d, outstanding most %0d, waits %0d",
             latency_least, latency_most, exact, patches, most_out, patch_waits);
    for (int b = 0; b < results && b < MOST; b++)
      $display("BLOCK %0d first_beat %0d beat_63 %0d first_request %0d result_last %0d", b,
               first_beat[b], beat_63[b], first_req[b], result_last[b]);
    if (errors == 0)
      $display("STREAM PASS");
    else
      $display("STREAM FAIL: %0d errors", errors);
    $finish;
  end

endmodule
