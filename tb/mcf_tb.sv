// ============================================================================
// mcf_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module mcf_tb;
  import mcf_model::*;

  localparam int LANES        = mcf_pkg::PIXEL_LANES;
  localparam int BLOCK_PERIOD = 256 / LANES;

  // Block kinds that the generator makes
  localparam int KIND_MOTION    = 0;
  localparam int KIND_PAN       = 1;
  localparam int KIND_QUADRANTS = 2;
  localparam int KIND_LATTICE   = 3;
  localparam int KIND_NOISE     = 4;
  localparam int KIND_EXTREME   = 5;
  localparam int KINDS          = 6;

  // Hint framing faults that the generator injects
  localparam int FRAMING_NONE      = 0;
  localparam int FRAMING_MISSING   = 1;
  localparam int FRAMING_EXTRA     = 2;
  localparam int FRAMING_EARLY     = 3;
  localparam int FRAMING_FIRST     = 4;

  // Stream a reset is aimed at
  localparam int STREAM_HINT    = 0;
  localparam int STREAM_REQUEST = 1;
  localparam int STREAM_PATCH   = 2;
  localparam int STREAM_RESULT  = 3;
  localparam int STREAM_SEARCH  = 4;

  // ----------------------------------------------------------------------------
  // Clock, reset and cycle count
  // ----------------------------------------------------------------------------

  real    period_ns = 0.678;
  logic   clk       = 1'b0;
  logic   rst_n     = 1'b1;
  logic   test_mode = 1'b0;
  longint cycle     = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.678;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ----------------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------------

  logic          hint_tvalid   = 1'b0;
  logic          hint_tready;
  logic [255:0]  hint_tdata    = '0;
  logic          hint_tuser    = 1'b0;
  logic          hint_tlast    = 1'b0;
  logic          preq_valid;
  logic          preq_ready    = 1'b0;
  logic [63:0]   preq_data;
  logic          patch_tvalid  = 1'b0;
  logic          patch_tready;
  logic [511:0]  patch_tdata   = '0;
  logic [7:0]    patch_tuser   = '0;
  logic          patch_tlast   = 1'b0;
  logic          result_tvalid;
  logic          result_tready = 1'b0;
  logic [127:0]  result_tdata;
  logic          result_tlast;
  logic [15:0]   scan_out;

  bluebottle_mcf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hint_tvalid   (hint_tvalid),
    .hint_tready   (hint_tready),
    .hint_tdata    (hint_tdata),
    .hint_tuser    (hint_tuser),
    .hint_tlast    (hint_tlast),
    .preq_valid    (preq_valid),
    .preq_ready    (preq_ready),
    .preq_data     (preq_data),
    .patch_tvalid  (patch_tvalid),
    .patch_tready  (patch_tready),
    .patch_tdata   (patch_tdata),
    .patch_tuser   (patch_tuser),
    .patch_tlast   (patch_tlast),
    .result_tvalid (result_tvalid),
    .result_tready (result_tready),
    .result_tdata  (result_tdata),
    .result_tlast  (result_tlast),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Errors and random numbers
  // ----------------------------------------------------------------------------

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  class random_source;
    logic [31:0] state;

    function new(logic [31:0] seed);
      state = (seed == 0) ? 32'h1 : seed;
    endfunction

    function logic [31:0] word();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(word() % 32'(high - low + 1));
    endfunction

    function int percent();
      return range(0, 99);
    endfunction
  endclass

  random_source generator_random;
  random_source hint_random;
  random_source request_random;
  random_source patch_random;
  random_source result_random;

  function automatic int random_range(int low, int high);
    return generator_random.range(low, high);
  endfunction

  // ----------------------------------------------------------------------------
  // Knobs
  // ----------------------------------------------------------------------------

  int hint_idle_percent     = 0;
  int request_stall_percent = 0;
  int patch_idle_percent    = 0;
  int result_stall_percent  = 0;
  int tag_error_percent     = 0;
  int patch_last_percent    = 0;
  int cache_latency         = 120;
  int cache_latency_spread  = 0;
  bit request_hold          = 1'b0;
  bit result_hold           = 1'b0;
  int result_pulse_gap      = 0;
  bit planned_test_mode     = 1'b0;

  // ----------------------------------------------------------------------------
  // Scoreboard records
  // ----------------------------------------------------------------------------

  class block_record;
    header_t          header;
    block_pixels_t    pixels;
    clusters_t        clusters;
    search_t          search;
    logic [4:0][63:0] requests;
    bit               hint_framing_error;
    bit               patch_tag_error;
    bit               patch_framing_error;
  endclass

  class patch_job;
    logic [63:0]  request;
    longint       ready_cycle;
    block_record  block;
    int           tag_error_beat;
    logic [7:0]   tag_flip;
    int           last_error_beat;
  endclass

  typedef struct packed {
    logic [255:0] data;
    logic         user;
    logic         last;
    logic         first;
  } hint_beat_t;

  block_record  request_blocks [$];
  block_record  result_blocks  [$];
  patch_job     cache_jobs     [$];
  longint       result_cycles  [$];

  int           blocks_started  = 0;
  int           beats_taken     = 0;
  int           results_seen    = 0;
  int           resets_applied  = 0;
  int           status_seen [3] = '{0, 0, 0};
  int           empty_seen      = 0;
  int           tie_seen        = 0;

  // ----------------------------------------------------------------------------
  // Hint stream: source and model of the block's input
  // ----------------------------------------------------------------------------

  registers_t   hint_registers    = fuser_model::registers_reset();
  int           hint_beat_count   = 0;
  block_record  hint_block        = null;
  int           hint_edges_after  = 0;
  int           hint_first_edge   = 0;
  bit           hint_first_owed   = 1'b0;
  bit           hint_present      = 1'b0;

  function automatic void finish_block(block_record block);
    for (int k = 0; k < 5; k++)
      block.requests[k] = fuser_model::request_word(block.header,
                            fuser_model::integer_candidate(block.clusters, k), k);
    block.search = fuser_model::search_block(block.pixels, block.clusters, block.requests);
    request_blocks.push_back(block);
    result_blocks.push_back(block);
  endfunction

  function automatic void take_hint_beat(hint_beat_t beat);
    if (beat.user) begin
      hint_registers = fuser_model::registers_write(hint_registers, beat.data[7:0],
                                                    beat.data[63:32]);
      return;
    end

    if (hint_beat_count == 0) begin
      hint_block                     = new;
      hint_block.header              = fuser_model::block_header(hint_registers);
      hint_block.hint_framing_error  = 1'b0;
      hint_block.patch_tag_error     = 1'b0;
      hint_block.patch_framing_error = 1'b0;
      hint_registers                 = fuser_model::registers_advance(hint_registers);
      blocks_started++;
    end

    for (int j = 0; j < 4; j++)
      hint_block.pixels[4 * hint_beat_count + j] = beat.data[64 * j +: 64];
    if (beat.last != (hint_beat_count == 63))
      hint_block.hint_framing_error = 1'b1;

    hint_beat_count++;
    if (hint_beat_count == 64) begin
      hint_block.clusters = fuser_model::cluster_block(hint_block.pixels);
      finish_block(hint_block);
      hint_beat_count = 0;
      hint_block      = null;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      // A block cut by reset is dropped from the source as well. A beat taken
      // at the first edge of reset is discarded with the block's state, so the
      // source offers it again if it starts a block.
      hint_registers  = fuser_model::registers_reset();
      hint_beat_count = 0;
      hint_block      = null;
      while (source.beats.size() > 0 && !source.beats[0].first)
        void'(source.beats.pop_front());
      hint_present     = source.beats.size() > 0;
      hint_first_owed  = hint_present;
      hint_edges_after = 0;
    end else begin
      hint_edges_after++;
      if (hint_tvalid && hint_tready) begin
        take_hint_beat(source.beats.pop_front());
        beats_taken++;
        if (hint_first_owed)
          hint_first_edge = hint_edges_after;
        hint_present    = 1'b0;
        hint_first_owed = 1'b0;
      end
      if (!hint_present && source.beats.size() > 0
          && hint_random.percent() >= hint_idle_percent)
        hint_present = 1'b1;

      // First beat after release, two edges sooner in test mode
      if (hint_first_owed && hint_edges_after >= (test_mode ? 6 : 8)) begin
        fail($sformatf("no hint beat taken within %0d edges of reset release",
                       test_mode ? 6 : 8));
        hint_first_owed = 1'b0;
      end
    end

    hint_tvalid <= hint_present;
    if (hint_present) begin
      hint_tdata <= source.beats[0].data;
      hint_tuser <= source.beats[0].user;
      hint_tlast <= source.beats[0].last;
    end
  end

  // ----------------------------------------------------------------------------
  // Patch requests: check against the model, hand to the cache
  // ----------------------------------------------------------------------------

  int      request_index = 0;
  longint  last_ready_cycle = 0;

  always @(posedge clk) begin
    patch_job    job;
    block_record block;
    int          latency;

    if (preq_valid && preq_ready) begin
      if (request_blocks.size() == 0) begin
        fail($sformatf("request %h with no block waiting", preq_data));
      end else begin
        block = request_blocks[0];
        if (preq_data !== block.requests[request_index])
          fail($sformatf("block %0d request %0d: expected %h, seen %h",
                         block.header.sequence_number, request_index,
                         block.requests[request_index], preq_data));

        // A request sent at the first edge of reset is checked, then dropped
        // with the cache's jobs in flight
        if (rst_n) begin
          job                 = new;
          job.request         = preq_data;
          job.block           = block;
          job.tag_error_beat  = -1;
          job.tag_flip        = '0;
          job.last_error_beat = -1;
          if (request_random.percent() < tag_error_percent) begin
            job.tag_error_beat = request_random.range(0, 8);
            job.tag_flip       = 8'(1 << request_random.range(0, 7));
          end
          if (request_random.percent() < patch_last_percent)
            job.last_error_beat = request_random.range(0, 8);

          latency = cache_latency;
          if (cache_latency_spread > 0)
            latency += request_random.range(0, cache_latency_spread);
          job.ready_cycle = cycle + latency - 8;
          if (job.ready_cycle < last_ready_cycle)
            job.ready_cycle = last_ready_cycle;
          last_ready_cycle = job.ready_cycle;
          cache_jobs.push_back(job);
        end

        request_index++;
        if (request_index == 5) begin
          void'(request_blocks.pop_front());
          request_index = 0;
        end
      end
    end

    // Reset discards every block in flight
    if (!rst_n) begin
      request_blocks.delete();
      request_index    = 0;
      last_ready_cycle = 0;
    end

    preq_ready <= !request_hold && request_random.percent() >= request_stall_percent;
  end

  // ----------------------------------------------------------------------------
  // Reference cache: patches in request order after the latency
  // ----------------------------------------------------------------------------

  int     patch_beat_index = 0;
  longint patches_loaded   = 0;

  always @(posedge clk) begin
    patch_job job;
    bit       taken;

    // A beat taken at the first edge of reset is dropped with its job
    if (!rst_n) begin
      cache_jobs.delete();
      patch_beat_index = 0;
      patch_tvalid    <= 1'b0;
    end else begin
      taken = patch_tvalid && patch_tready;
      if (taken) begin
        job = cache_jobs[0];
        if (patch_tuser != job.request[39:32])
          job.block.patch_tag_error = 1'b1;
        if (patch_tlast != (patch_beat_index == 8))
          job.block.patch_framing_error = 1'b1;
        patch_beat_index++;
        if (patch_beat_index == 9 && job.request[34:32] == 3'd4)
          patches_loaded++;
        if (patch_beat_index == 9) begin
          void'(cache_jobs.pop_front());
          patch_beat_index = 0;
        end
      end

      if (!patch_tvalid || taken) begin
        if (cache_jobs.size() > 0 && cycle >= cache_jobs[0].ready_cycle
            && patch_random.percent() >= patch_idle_percent) begin
          job = cache_jobs[0];
          patch_tvalid <= 1'b1;
          patch_tdata  <= fuser_model::patch_beat(job.request, patch_beat_index,
                                                  patch_random.word());
          patch_tuser  <= job.request[39:32]
                          ^ ((patch_beat_index == job.tag_error_beat) ? job.tag_flip : 8'h00);
          patch_tlast  <= (patch_beat_index == 8) ^ (patch_beat_index == job.last_error_beat);
        end else begin
          patch_tvalid <= 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Result sink and comparison
  // ----------------------------------------------------------------------------

  int           result_beat_index = 0;
  logic [127:0] result_first      = '0;
  int           result_pulse_wait = 0;

  function automatic void compare_field(block_record block, string name, logic [127:0] seen,
                                        logic [127:0] expected);
    if (seen !== expected)
      fail($sformatf("block %0d at (%0d, %0d) %s: expected %0h, seen %0h",
                     block.header.sequence_number, block.header.block_x, block.header.block_y,
                     name, expected, seen));
  endfunction

  function automatic void compare_result(logic [127:0] first, logic [127:0] second);
    block_record   block;
    result_beats_t expected;
    bit            tied;

    if (result_blocks.size() == 0) begin
      fail($sformatf("result %h with no block in flight", first));
      return;
    end
    block    = result_blocks.pop_front();
    expected = fuser_model::result_of(block.header, block.clusters, block.search,
                         {block.patch_framing_error, block.patch_tag_error,
                          block.hint_framing_error});

    compare_field(block, "block_x",   first[15:0],    expected.first_beat[15:0]);
    compare_field(block, "block_y",   first[31:16],   expected.first_beat[31:16]);
    compare_field(block, "vector_x",  first[47:32],   expected.first_beat[47:32]);
    compare_field(block, "vector_y",  first[63:48],   expected.first_beat[63:48]);
    compare_field(block, "cost",      first[79:64],   expected.first_beat[79:64]);
    compare_field(block, "zero_cost", first[95:80],   expected.first_beat[95:80]);
    compare_field(block, "best",      first[98:96],   expected.first_beat[98:96]);
    compare_field(block, "refine",    first[102:99],  expected.first_beat[102:99]);
    compare_field(block, "status",    first[105:103], expected.first_beat[105:103]);
    compare_field(block, "reference", first[113:106], expected.first_beat[113:106]);
    compare_field(block, "sequence",  first[127:114], expected.first_beat[127:114]);
    for (int k = 0; k < 4; k++) begin
      compare_field(block, $sformatf("mean %0d x", k), second[32 * k +: 16],
                    expected.second_beat[32 * k +: 16]);
      compare_field(block, $sformatf("mean %0d y", k), second[32 * k + 16 +: 16],
                    expected.second_beat[32 * k + 16 +: 16]);
    end
    // Cases that the runs must reach
    for (int k = 0; k < 3; k++)
      status_seen[k] += int'(expected.first_beat[103 + k]);
    empty_seen += int'(block.clusters.empty != 0);
    tied        = 1'b0;
    for (int k = 0; k < 5; k++)
      if (k != int'(block.search.best)
          && block.search.costs[k] == block.search.costs[block.search.best])
        tied = 1'b1;
    tie_seen += int'(tied);
    results_seen++;
  endfunction

  always @(posedge clk) begin
    if (result_tvalid && result_tready) begin
      if (result_beat_index == 0) begin
        if (result_tlast !== 1'b0)
          fail("result_tlast on the first beat");
        result_first      = result_tdata;
        result_beat_index = 1;
      end else begin
        if (result_tlast !== 1'b1)
          fail("no result_tlast on the second beat");
        compare_result(result_first, result_tdata);
        result_cycles.push_back(cycle);
        result_beat_index = 0;
      end
    end

    // A beat sent at the first edge of reset is checked, then every block in
    // flight is discarded
    if (!rst_n) begin
      result_blocks.delete();
      result_beat_index = 0;
    end

    // Single-cycle pulses, one to result_pulse_gap cycles apart
    if (result_pulse_gap > 0) begin
      result_tready <= result_pulse_wait == 0;
      if (result_pulse_wait == 0)
        result_pulse_wait = result_random.range(1, result_pulse_gap);
      else
        result_pulse_wait--;
    end else begin
      result_tready <= !result_hold && result_random.percent() >= result_stall_percent;
    end
  end

  // ----------------------------------------------------------------------------
  // Protocol checks
  // ----------------------------------------------------------------------------

  int           reset_edges    = 0;
  bit           reset_known    = 1'b0;
  int           first_edge [4] = '{0, 0, 0, 0};
  logic         preq_stalled   = 1'b0;
  logic [63:0]  preq_held      = '0;
  logic         result_stalled = 1'b0;
  logic [128:0] result_held    = '0;

  // Handshakes close at the first edge of reset
  always @(posedge clk) begin
    logic [4:0] handshake;

    // Outputs as loaded at the previous edge, while reset_edges still counts
    // the edges with rst_n low up to that one
    handshake = {hint_tready, patch_tready, preq_valid, result_tvalid, result_tlast};
    if (reset_edges >= 1 && handshake !== 5'b00000)
      fail($sformatf("handshake %b (hint, patch, request, result, last) after %0d edges of reset",
                     handshake, reset_edges));

    // Transfers at the first edge, by stream, for the runs to reach
    if (!rst_n && reset_edges == 0) begin
      first_edge[STREAM_HINT]    += int'(hint_tvalid && hint_tready);
      first_edge[STREAM_REQUEST] += int'(preq_valid && preq_ready);
      first_edge[STREAM_PATCH]   += int'(patch_tvalid && patch_tready);
      first_edge[STREAM_RESULT]  += int'(result_tvalid && result_tready);
    end

    if (!rst_n && reset_edges >= 1) begin
      if (hint_tvalid && hint_tready)
        fail($sformatf("hint beat taken at edge %0d of reset", reset_edges + 1));
      if (preq_valid && preq_ready)
        fail($sformatf("patch request sent at edge %0d of reset", reset_edges + 1));
      if (patch_tvalid && patch_tready)
        fail($sformatf("patch beat taken at edge %0d of reset", reset_edges + 1));
      if (result_tvalid && result_tready)
        fail($sformatf("result beat sent at edge %0d of reset", reset_edges + 1));
    end

    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 8)
        reset_known = 1'b1;
    end else begin
      reset_edges = 0;
    end

    // Control outputs are never unknown once reset has acted
    if (reset_known && $isunknown({hint_tready, patch_tready, preq_valid, result_tvalid,
                                   result_tlast, scan_out}))
      fail("control output unknown after reset");
    if (reset_known && preq_valid === 1'b1 && $isunknown(preq_data))
      fail("preq_data unknown while valid");
    if (reset_known && result_tvalid === 1'b1 && $isunknown(result_tdata))
      fail("result_tdata unknown while valid");

    // Sources hold valid and data while stalled, up to the first edge of reset
    if (preq_stalled && (preq_valid !== 1'b1 || preq_data !== preq_held))
      fail("patch request withdrawn or changed while stalled");
    if (result_stalled
        && (result_tvalid !== 1'b1 || {result_tlast, result_tdata} !== result_held))
      fail("result beat withdrawn or changed while stalled");
    preq_stalled   = rst_n && preq_valid && !preq_ready;
    preq_held      = preq_data;
    result_stalled = rst_n && result_tvalid && !result_tready;
    result_held    = {result_tlast, result_tdata};
  end

  // Outputs change only at a rising edge of clk
  realtime edge_time = 0.0;
  bit      edge_seen = 1'b0;

  always @(posedge clk) begin
    edge_time = $realtime;
    edge_seen = 1'b1;
  end

  always @(hint_tready or patch_tready or preq_valid or preq_data or result_tvalid
           or result_tdata or result_tlast or scan_out)
    if (edge_seen && $realtime != edge_time)
      fail($sformatf("output changed %.3f ns after a clock edge", $realtime - edge_time));

  // ----------------------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------------------

  longint cycle_limit    = 200000;
  longint progress_cycle = 0;
  int     progress_count = 0;

  // Progress is a result or a hint beat, while either is awaited
  always @(posedge clk) begin
    if (results_seen + beats_taken != progress_count || !rst_n || result_hold || request_hold
        || (result_blocks.size() == 0 && source.beats.size() == 0))
      progress_cycle = cycle;
    progress_count = results_seen + beats_taken;
    if (cycle > cycle_limit || cycle - progress_cycle > 3000 + 2 * cache_latency) begin
      fail($sformatf("watchdog: %0d hint beats, %0d results, %0d requests, %0d patches waiting",
                     source.beats.size(), result_blocks.size(), request_blocks.size(),
                     cache_jobs.size()));
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "watchdog");
    end
  end

  // ----------------------------------------------------------------------------
  // Stimulus generation
  // ----------------------------------------------------------------------------

  // Writes placed between the beats of the next block
  typedef struct packed {
    int          beat;
    logic [7:0]  address;
    logic [31:0] value;
  } inner_write_t;

  class hint_source;
    hint_beat_t   beats        [$];
    inner_write_t inner_writes [$];
    registers_t   plan;
    random_source random;

    function new(random_source random);
      this.random = random;
      plan        = fuser_model::registers_reset();
    endfunction

    function void restart();
      plan = fuser_model::registers_reset();
    endfunction

    function int clamp(int value, int low, int high);
      if (value < low)
        return low;
      if (value > high)
        return high;
      return value;
    endfunction

    // Source luma follows the reference displaced by the motion, with noise
    function int source_luma(header_t header, int row, int column, int motion_x, int motion_y,
                             int noise);
      int luma;
      luma = int'(fuser_model::reference_luma(header.reference,
                    16'({header.block_x[11:0], 4'b0000} + column
                        + fuser_model::integer_pel(16'(motion_x))),
                    16'({header.block_y[11:0], 4'b0000} + row
                        + fuser_model::integer_pel(16'(motion_y)))));
      return clamp(luma + random.range(-noise, noise), 0, 255);
    endfunction

    function void make_block(int kind, header_t header, output block_pixels_t pixels);
      int motion_x [4];
      int motion_y [4];
      int depth    [4];
      int extremes [4];
      int split_row;
      int split_column;
      int objects;
      int object;
      int row;
      int column;
      int x;
      int y;
      int level;
      int luma;

      extremes     = '{-32768, 32767, -32767, 0};
      objects      = random.range(1, 4);
      split_row    = random.range(1, 15);
      split_column = random.range(1, 15);
      for (int o = 0; o < 4; o++) begin
        motion_x[o] = random.range(-96, 96);
        motion_y[o] = random.range(-96, 96);
        depth[o]    = random.range(0, 255);
      end

      // One draw a statement, so that every simulator makes the same block
      for (int i = 0; i < 256; i++) begin
        row    = i / 16;
        column = i % 16;
        case (kind)
          KIND_PAN: begin
            x     = motion_x[0];
            y     = motion_y[0];
            level = random.range(0, 255);
            luma  = source_luma(header, row, column, x, y, 1);
          end
          KIND_QUADRANTS: begin
            object = 2 * int'(row >= 8) + int'(column >= 8);
            x      = motion_x[object];
            y      = motion_y[object];
            level  = depth[object];
            luma   = source_luma(header, row, column, x, y, 2);
          end
          KIND_LATTICE: begin
            x     = 4 * random.range(-1, 1);
            y     = 4 * random.range(-1, 1);
            level = 0;
            luma  = source_luma(header, row, column, 0, 0, 0);
          end
          KIND_NOISE: begin
            x     = random.range(0, 65535);
            y     = random.range(0, 65535);
            level = random.range(0, 255);
            luma  = random.range(0, 255);
          end
          KIND_EXTREME: begin
            x     = extremes[random.range(0, 3)];
            y     = extremes[random.range(0, 3)];
            level = 255;
            luma  = random.range(0, 255);
          end
          default: begin
            object = (2 * int'(row >= split_row) + int'(column >= split_column)) % objects;
            x      = motion_x[object] + random.range(-3, 3);
            y      = motion_y[object] + random.range(-3, 3);
            level  = clamp(depth[object] + random.range(-8, 8), 0, 255);
            luma   = source_luma(header, row, column, motion_x[object], motion_y[object], 3);
          end
        endcase
        pixels[i] = fuser_model::make_pixel(x, y, level, luma);

        // Noise pixels also fill the depth bits that are not used
        if (kind == KIND_NOISE)
          pixels[i][47:32] = 16'(random.range(0, 65535));
      end
    endfunction

    // Configuration beat; unused bits and TLAST carry noise
    function void push_write(logic [7:0] address, logic [31:0] value, bit boundary = 1'b1);
      hint_beat_t beat;
      for (int j = 0; j < 8; j++)
        beat.data[32 * j +: 32] = random.word();
      beat.data[7:0]   = address;
      beat.data[63:32] = value;
      beat.user        = 1'b1;
      beat.last        = random.range(0, 1) == 1;
      beat.first       = boundary;
      beats.push_back(beat);
      plan = fuser_model::registers_write(plan, address, value);
    endfunction

    function void push_pixels(block_pixels_t pixels, int framing = FRAMING_NONE);
      hint_beat_t beat;
      int         early_beat;

      early_beat = random.range(0, 62);
      plan       = fuser_model::registers_advance(plan);
      for (int b = 0; b < 64; b++) begin
        while (inner_writes.size() > 0 && inner_writes[0].beat == b) begin
          push_write(inner_writes[0].address, inner_writes[0].value, 1'b0);
          void'(inner_writes.pop_front());
        end
        for (int j = 0; j < 4; j++)
          beat.data[64 * j +: 64] = pixels[4 * b + j];
        beat.user  = 1'b0;
        beat.first = b == 0;
        case (framing)
          FRAMING_MISSING: beat.last = 1'b0;
          FRAMING_EXTRA:   beat.last = b == 63 || b == early_beat;
          FRAMING_EARLY:   beat.last = b == early_beat;
          FRAMING_FIRST:   beat.last = b == 0 || b == 63;
          default:         beat.last = b == 63;
        endcase
        beats.push_back(beat);
      end
      inner_writes.delete();
    endfunction

    function void push_block(int kind, int framing = FRAMING_NONE);
      block_pixels_t pixels;
      make_block(kind, fuser_model::block_header(plan), pixels);
      push_pixels(pixels, framing);
    endfunction

    function void push_position(int x, int y);
      push_write(8'h00, {16'(y), 16'(x)});
    endfunction

    function void push_reference(int reference);
      push_write(8'h02, 32'(reference));
    endfunction
  endclass

  hint_source source;

  // ----------------------------------------------------------------------------
  // Test control
  // ----------------------------------------------------------------------------

  function automatic bit idle();
    return source.beats.size() == 0 && hint_beat_count == 0 && request_blocks.size() == 0
        && cache_jobs.size() == 0 && result_blocks.size() == 0 && result_beat_index == 0
        && !hint_tvalid;
  endfunction

  task automatic wait_idle();
    while (!idle())
      @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Reset asserted and released between edges, held for the given edge count
  task automatic apply_reset(int edges, real assert_phase = 0.3, real release_phase = 0.6);
    #(period_ns * assert_phase);
    rst_n = 1'b0;
    @(posedge clk);

    // Test mode changes only while rst_n is low
    test_mode = planned_test_mode;

    // A block is always on offer at release, to be taken in the first cycle
    source.restart();
    if (source.beats.size() == 0)
      source.push_block(KIND_MOTION);
    repeat (edges - 1) @(posedge clk);
    #(period_ns * release_phase);
    rst_n = 1'b1;
    resets_applied++;
  endtask

  // Edge after release at which the first hint beat is taken
  task automatic measure_release(bit mode, output int edges);
    wait_idle();
    planned_test_mode = mode;
    hint_first_edge   = 0;
    apply_reset(8, 0.3, 0.5);
    wait_cycles(12);
    edges = hint_first_edge;
  endtask

  // Wait for the chosen beat of a stream to be on offer, or for the chosen
  // cycle of a search after its block's last patch beat, then reset
  task automatic reset_in_transfer(int stream, int beat, int edges);
    int     waited;
    longint loaded;
    waited = 0;
    loaded = patches_loaded;
    forever begin
      @(posedge clk);
      #(period_ns * 0.1);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("stream %0d beat %0d never offered", stream, beat));
        break;
      end
      case (stream)
        STREAM_HINT:
          if (hint_tvalid && !hint_tuser && hint_beat_count == beat) break;
        STREAM_REQUEST:
          if (preq_valid && request_index == beat) break;
        STREAM_PATCH:
          if (patch_tvalid && 9 * int'(cache_jobs[0].request[34:32]) + patch_beat_index == beat)
            break;
        STREAM_SEARCH:
          if (patches_loaded != loaded) begin
            wait_cycles(beat);
            break;
          end
        default:
          if (result_tvalid && result_beat_index == beat) break;
      endcase
    end
    apply_reset(edges, 0.2 + 0.05 * (beat % 8), 0.5);
  endtask

  // ----------------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------------

  task automatic test_directed();
    int            failures;
    block_pixels_t pixels;

    failures = fuser_model::self_check();
    if (failures != 0)
      fail($sformatf("%0d model self-checks failed", failures));

    // Uniform pans and empty clusters back to back with differing blocks
    source.push_reference(8'h11);
    source.push_position(5, 4);
    fuser_model::empty_cluster_block(pixels);
    source.push_pixels(pixels);
    source.push_block(KIND_PAN);
    fuser_model::rounding_block(pixels);
    source.push_pixels(pixels);
    source.push_block(KIND_PAN);
    fuser_model::crossing_block(pixels);
    source.push_pixels(pixels);
    source.push_block(KIND_QUADRANTS);
    source.push_block(KIND_PAN);
    source.push_block(KIND_PAN);
    fuser_model::empty_cluster_block(pixels);
    source.push_pixels(pixels);
    source.push_block(KIND_QUADRANTS);
    source.push_block(KIND_LATTICE);
    source.push_block(KIND_PAN);
    source.push_block(KIND_MOTION);

    // Origins left of and above the frame, and beyond its far corner
    source.push_position(0, 0);
    source.push_block(KIND_MOTION);
    source.push_block(KIND_EXTREME);
    source.push_position(239, 134);
    source.push_block(KIND_MOTION);
    source.push_block(KIND_NOISE);

    // Row end of the reset frame
    source.push_position(238, 40);
    source.push_block(KIND_MOTION);
    source.push_block(KIND_PAN);
    source.push_block(KIND_MOTION);
    wait_idle();

    if (empty_seen < 6)
      fail($sformatf("only %0d blocks with an empty cluster", empty_seen));
  endtask

  task automatic test_workload();
    int    blocks;
    int    skip;
    real   cycles_per_block;

    blocks = 48;
    skip   = 12;
    source.push_reference(8'h21);
    source.push_position(30, 20);
    for (int n = 0; n < blocks; n++)
      source.push_block(n % 8 == 7 ? KIND_QUADRANTS : KIND_MOTION);
    wait_idle();

    if (result_cycles.size() != blocks) begin
      fail($sformatf("workload gave %0d results of %0d", result_cycles.size(), blocks));
    end else begin
      cycles_per_block = real'(result_cycles[blocks - 1] - result_cycles[skip])
                       / real'(blocks - 1 - skip);
      $display("FIGURE cycles_per_block %.2f", cycles_per_block);
      $display("FIGURE pixel_lanes %0d", LANES);
    end
  endtask

  task automatic test_stalls();
    hint_idle_percent     = 30;
    request_stall_percent = 40;
    patch_idle_percent    = 30;
    result_stall_percent  = 50;
    cache_latency         = 40;
    cache_latency_spread  = 200;
    source.push_reference(8'h32);
    for (int n = 0; n < 24; n++) begin
      if (n % 6 == 5)
        source.push_reference(random_range(0, 63));
      source.push_block(random_range(0, KINDS - 1));
    end
    wait_idle();
  endtask

  task automatic test_configuration();
    hint_idle_percent    = 10;
    result_stall_percent = 20;

    // Frame wrap in a small frame
    source.push_write(8'h01, {16'd2, 16'd3});
    source.push_position(1, 1);
    source.push_reference(8'h05);
    for (int n = 0; n < 8; n++)
      source.push_block(KIND_MOTION);

    // Writes in the middle of a block apply to the next one
    source.inner_writes.push_back('{beat: 10, address: 8'h00, value: {16'd40, 16'd7}});
    source.inner_writes.push_back('{beat: 10, address: 8'h02, value: 32'h0000_0033});
    source.push_block(KIND_MOTION);
    source.push_block(KIND_MOTION);
    source.inner_writes.push_back('{beat: 63, address: 8'h01, value: {16'd50, 16'd9}});
    source.push_block(KIND_QUADRANTS);
    for (int n = 0; n < 3; n++)
      source.push_block(KIND_MOTION);
    source.inner_writes.push_back('{beat: 1, address: 8'h00, value: {16'd49, 16'd8}});
    source.inner_writes.push_back('{beat: 1, address: 8'h00, value: {16'd2, 16'd3}});
    source.push_block(KIND_MOTION);
    source.push_block(KIND_MOTION);

    // Ignored addresses, repeated writes and a position outside the frame
    source.push_write(8'h03, 32'hFFFF_FFFF);
    source.push_write(8'h80, 32'h0001_0001);
    source.push_write(8'hFF, 32'h1234_5678);
    source.push_reference(8'h3E);
    source.push_reference(8'h0A);
    source.push_position(65535, 3);
    source.push_block(KIND_MOTION);
    source.push_block(KIND_MOTION);
    source.push_write(8'h01, {16'd68, 16'd120});
    source.push_position(200, 100);
    source.push_block(KIND_MOTION);
    source.push_position(119, 67);
    source.push_block(KIND_MOTION);
    source.push_block(KIND_MOTION);
    wait_idle();
  endtask

  task automatic test_errors();
    int kind;
    int framing;

    request_stall_percent = 20;
    patch_idle_percent    = 20;
    tag_error_percent     = 15;
    patch_last_percent    = 15;
    source.push_reference(8'h27);
    for (int n = 0; n < 30; n++) begin
      kind    = random_range(0, 1) == 0 ? KIND_MOTION : KIND_QUADRANTS;
      framing = n % 3 == 1 ? random_range(1, 4) : FRAMING_NONE;
      source.push_block(kind, framing);
    end
    wait_idle();

    for (int k = 0; k < 3; k++)
      if (status_seen[k] == 0)
        fail($sformatf("no block with status bit %0d", k));
  endtask

  task automatic test_ties();
    result_stall_percent = 20;
    for (int n = 0; n < 16; n++) begin
      source.push_reference(64 * (1 + n % 3) + random_range(0, 63));
      source.push_block(n % 2 == 0 ? KIND_LATTICE : KIND_PAN);
    end
    source.push_reference(8'h00);
    source.push_block(KIND_LATTICE);
    wait_idle();

    if (tie_seen < 8)
      fail($sformatf("only %0d blocks with tied candidate costs", tie_seen));
  endtask

  // Throughput against the cache latency
  task automatic latency_run(int latency, bit must_keep_rate);
    int  blocks;
    int  skip;
    real cycles_per_block;

    // A latency given on the command line replaces the run's own
    if ($value$plusargs("latency=%d", latency))
      $display("cache latency set to %0d", latency);

    blocks        = 40;
    skip          = 20;
    cache_latency = latency;
    source.push_reference(8'h15);
    for (int n = 0; n < blocks; n++)
      source.push_block(KIND_MOTION);
    wait_idle();

    if (result_cycles.size() != blocks) begin
      fail($sformatf("latency run gave %0d results of %0d", result_cycles.size(), blocks));
    end else begin
      cycles_per_block = real'(result_cycles[blocks - 1] - result_cycles[skip])
                       / real'(blocks - 1 - skip);
      $display("cache latency %0d: %.2f cycles per block", latency, cycles_per_block);
      if (must_keep_rate && cycles_per_block > 1.01 * BLOCK_PERIOD)
        fail($sformatf("cache latency %0d cost throughput: %.2f cycles per block",
                       latency, cycles_per_block));
    end
  endtask

  task automatic test_backpressure();
    int started;

    // Results held: the hint stream must stop, then drain
    source.push_reference(8'h2C);
    for (int n = 0; n < 40; n++)
      source.push_block(KIND_MOTION);
    result_hold = 1'b1;
    wait_cycles(40 * BLOCK_PERIOD);
    started = blocks_started;
    wait_cycles(8 * BLOCK_PERIOD);
    if (blocks_started != started)
      fail("hint stream still running with results held");
    result_hold = 1'b0;
    wait_idle();

    // Requests held: at most 16 blocks in flight
    for (int n = 0; n < 30; n++)
      source.push_block(KIND_MOTION);
    request_hold = 1'b1;
    wait_cycles(30 * BLOCK_PERIOD);
    if (blocks_started - results_seen > 16)
      fail($sformatf("%0d blocks in flight with requests held",
                     blocks_started - results_seen));
    started = blocks_started;
    wait_cycles(8 * BLOCK_PERIOD);
    if (blocks_started != started)
      fail("hint stream still running with requests held");
    request_hold = 1'b0;
    wait_idle();

    // Long bursts of result and request backpressure
    for (int n = 0; n < 16; n++)
      source.push_block(KIND_MOTION);
    repeat (30) begin
      result_hold  = random_range(0, 1) == 1;
      request_hold = random_range(0, 3) == 0;
      wait_cycles(random_range(20, 200));
    end
    result_hold  = 1'b0;
    request_hold = 1'b0;
    wait_idle();

    // Results released one cycle at a time, with searches waiting
    for (int n = 0; n < 24; n++)
      source.push_block(KIND_MOTION);
    result_pulse_gap = 150;
    wait_idle();
    result_pulse_gap = 0;
  endtask

  task automatic test_reset_sweep();
    cache_latency        = 20;
    result_stall_percent = 0;

    // Every beat of a hint block
    for (int beat = 0; beat < 64; beat++) begin
      hint_idle_percent = beat % 3 == 0 ? 30 : 0;
      source.push_block(KIND_MOTION);
      source.push_block(KIND_MOTION);
      reset_in_transfer(STREAM_HINT, beat, 8);
    end
    hint_idle_percent = 0;

    // Every request of a block, stalled and not
    for (int request = 0; request < 5; request++) begin
      request_stall_percent = request % 2 == 0 ? 60 : 0;
      source.push_block(KIND_MOTION);
      reset_in_transfer(STREAM_REQUEST, request, 8);
    end
    request_stall_percent = 0;

    // Every patch beat of a block
    for (int beat = 0; beat < 45; beat++) begin
      patch_idle_percent = beat % 2 == 0 ? 40 : 0;
      source.push_block(KIND_MOTION);
      reset_in_transfer(STREAM_PATCH, beat, 8);
    end
    patch_idle_percent = 0;

    // Every cycle of a search and its turn-around
    for (int offset = 0; offset < BLOCK_PERIOD + 16; offset++) begin
      source.push_block(KIND_MOTION);
      reset_in_transfer(STREAM_SEARCH, offset, 8);
    end

    // Hint beats and search cycles again in test mode
    planned_test_mode = 1'b1;
    for (int beat = 0; beat < 64; beat++) begin
      source.push_block(KIND_MOTION);
      source.push_block(KIND_MOTION);
      reset_in_transfer(STREAM_HINT, beat, 8);
    end
    for (int offset = 0; offset < BLOCK_PERIOD + 16; offset++) begin
      source.push_block(KIND_MOTION);
      reset_in_transfer(STREAM_SEARCH, offset, 8);
    end
    planned_test_mode = 1'b0;

    // Both result beats, held and flowing
    for (int beat = 0; beat < 2; beat++) begin
      for (int held = 0; held < 2; held++) begin
        result_stall_percent = held == 1 ? 80 : 0;
        source.push_block(KIND_MOTION);
        source.push_block(KIND_MOTION);
        reset_in_transfer(STREAM_RESULT, beat, 8);
      end
    end
    result_stall_percent = 0;

    // Recovery
    for (int n = 0; n < 4; n++)
      source.push_block(KIND_MOTION);
    wait_idle();

    for (int stream = STREAM_HINT; stream <= STREAM_RESULT; stream++)
      if (first_edge[stream] == 0)
        fail($sformatf("no transfer at the first edge of reset on stream %0d", stream));
  endtask

  task automatic test_reset_traffic();
    int  edges;
    real phase;
    int  functional_edges;
    int  test_edges;
    int  started;

    hint_idle_percent     = 10;
    request_stall_percent = 10;
    patch_idle_percent    = 10;
    result_stall_percent  = 20;
    cache_latency         = 60;

    // Alone, then again at every spacing up to ten edges after release
    wait_cycles(5);
    apply_reset(8);
    for (int gap = 0; gap <= 10; gap++) begin
      wait_cycles(gap);
      apply_reset(8, 0.8, 0.1);
    end
    source.push_block(KIND_PAN);
    wait_idle();

    // In mid-traffic at random cycles and lengths
    for (int n = 0; n < 10; n++) begin
      for (int k = 0; k < 6; k++)
        source.push_block(random_range(0, KINDS - 1));
      wait_cycles(random_range(10, 8 * BLOCK_PERIOD));
      edges = n % 2 == 0 ? 8 : random_range(9, 40);
      phase = 0.05 * random_range(1, 18);
      apply_reset(edges, phase, 0.5);
    end

    // Release in both modes
    measure_release(1'b0, functional_edges);
    measure_release(1'b1, test_edges);
    $display("first hint beat at edge %0d after release, at edge %0d in test mode",
             functional_edges, test_edges);
    if (functional_edges == 0 || test_edges != functional_edges - 2)
      fail($sformatf("release in test mode at edge %0d, functional at edge %0d",
                     test_edges, functional_edges));

    // Test mode: every spacing after release, then mid-traffic at the shortest reset
    for (int gap = 0; gap <= 10; gap++) begin
      wait_cycles(gap);
      apply_reset(8, 0.8, 0.1);
    end
    for (int n = 0; n < 6; n++) begin
      for (int k = 0; k < 6; k++)
        source.push_block(random_range(0, KINDS - 1));
      wait_cycles(random_range(10, 8 * BLOCK_PERIOD));
      phase = 0.05 * random_range(1, 18);
      apply_reset(8, phase, 0.5);
    end
    wait_idle();
    planned_test_mode = 1'b0;

    // Configuration from before a reset is gone after it
    source.push_write(8'h01, {16'd4, 16'd4});
    source.push_position(2, 2);
    source.push_reference(8'h3A);
    source.push_block(KIND_MOTION);
    wait_idle();
    apply_reset(8);
    source.push_block(KIND_MOTION);
    source.push_block(KIND_MOTION);
    wait_idle();

    // A FRAME write, then a reset in the fourth block after it. W - 1 and
    // H - 1 differ from their reset values in every bit, so a frame bit that
    // keeps its written value through the reset moves a wrap.
    source.push_write(8'h01, {16'hFF7A, 16'hFF11});
    for (int n = 0; n < 4; n++)
      source.push_block(KIND_MOTION);
    source.push_position(239, 134);
    source.push_block(KIND_MOTION);
    source.push_block(KIND_MOTION);
    started = blocks_started;
    while (blocks_started < started + 4)
      @(posedge clk);
    reset_in_transfer(STREAM_HINT, 20, 8);

    // The POSITION write is on offer in the first cycle after release
    if (hint_tvalid !== 1'b1 || hint_tuser !== 1'b1 || hint_tdata[7:0] !== 8'h00)
      fail("POSITION write not on offer at release");
    wait_idle();
  endtask

  task automatic test_mixed();
    inner_write_t write;
    int           width;
    int           height;
    int           kind;
    int           framing;
    int           edges;
    real          assert_phase;
    real          release_phase;

    for (int n = 0; n < 6; n++) begin
      hint_idle_percent     = random_range(0, 50);
      request_stall_percent = random_range(0, 50);
      patch_idle_percent    = random_range(0, 50);
      result_stall_percent  = random_range(0, 50);
      tag_error_percent     = random_range(0, 5);
      patch_last_percent    = random_range(0, 5);
      cache_latency         = random_range(9, 400);
      cache_latency_spread  = random_range(0, 100);
      if (random_range(0, 1) == 1) begin
        width  = random_range(1, 6);
        height = random_range(1, 6);
        source.push_write(8'h01, {16'(height), 16'(width)});
      end
      width  = random_range(0, 5);
      height = random_range(0, 5);
      source.push_position(width, height);

      for (int k = 0; k < 5; k++) begin
        if (random_range(0, 3) == 0)
          source.push_reference(random_range(0, 255));
        if (random_range(0, 3) == 0) begin
          write.beat          = random_range(0, 63);
          write.address       = 8'(random_range(0, 3));
          write.value[31:16]  = 16'(random_range(0, 65535));
          write.value[15:0]   = 16'(random_range(0, 7));
          source.inner_writes.push_back(write);
        end
        kind    = random_range(0, KINDS - 1);
        framing = FRAMING_NONE;
        if (random_range(0, 9) == 0)
          framing = random_range(1, 4);
        source.push_block(kind, framing);
      end

      if (n % 2 == 1) begin
        wait_cycles(random_range(50, 600));
        edges         = random_range(8, 12);
        assert_phase  = 0.05 * random_range(1, 18);
        release_phase = 0.05 * random_range(1, 18);
        apply_reset(edges, assert_phase, release_phase);
      end
    end
    wait_idle();
  endtask

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------

  string test_name      = "directed";
  int    seed           = 1;
  int    power_up_edges = 10;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("power_up_edges=%d", power_up_edges))
      power_up_edges = 10;

    generator_random = new(32'(seed) * 32'h9E37_79B9);
    hint_random      = new(generator_random.word());
    request_random   = new(generator_random.word());
    patch_random     = new(generator_random.word());
    result_random    = new(generator_random.word());
    source           = new(generator_random);
    $display("test %s, seed %0d, %0d pixel lanes, period %.3f ns", test_name, seed, LANES,
             period_ns);

    // Power-up reset, asserted before the first edge so that the
    // synchronizer's asynchronous clear acts as it does at any other reset
    #(period_ns * 0.25);
    rst_n = 1'b0;
    repeat (power_up_edges) @(posedge clk);
    #(period_ns * 0.5);
    rst_n = 1'b1;
    @(posedge clk);

    case (test_name)
      "directed":        test_directed();
      "workload":        test_workload();
      "stalls":          test_stalls();
      "configuration":   test_configuration();
      "errors":          test_errors();
      "ties":            test_ties();
      "latency_covered": latency_run(750 * 4 / LANES, 1'b1);
      "latency_beyond":  latency_run(900 * 4 / LANES, 1'b0);
      "backpressure":    test_backpressure();
      "reset_sweep":     test_reset_sweep();
      "reset_traffic":   test_reset_traffic();
      "mixed":           test_mixed();
      default:           fail({"unknown test ", test_name});
    endcase

    $display("%0d blocks started, %0d results checked, %0d resets", blocks_started,
             results_seen, resets_applied);
    $display("%0d with an empty cluster, %0d with tied costs, status bits %0d %0d %0d",
             empty_seen, tie_seen, status_seen[0], status_seen[1], status_seen[2]);
    $display("taken at the first edge of reset: %0d hint, %0d request, %0d patch, %0d result beats",
             first_edge[STREAM_HINT], first_edge[STREAM_REQUEST], first_edge[STREAM_PATCH],
             first_edge[STREAM_RESULT]);
    if (results_seen == 0)
      fail("no result checked");
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "bench failed");
    end
  end

endmodule
