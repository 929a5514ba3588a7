// ============================================================================
// mcf_cluster_tb.sv : unit bench of the clustering engine
// ============================================================================

module mcf_cluster_tb;
  import mcf_pkg::*;

  // Blocks 0 to 19 come at the full rate, block 20 + g after a gap of g
  // cycles for g = 0 to 70, and the rest at random. Scan shifts start in the
  // random part.
  localparam int STEADY_BLOCKS = 20;
  localparam int LARGEST_GAP   = 70;
  localparam int GAP_END       = STEADY_BLOCKS + LARGEST_GAP + 1;
  localparam int BLOCKS        = GAP_END + 140;
  localparam int RESET_BLOCK   = GAP_END + 50;
  localparam int SHIFT_LONGEST = 300;

  // A block that arrives this many cycles later than the full rate has its
  // seeds due in the cycle in which the previous block's means are.
  localparam int CLASH_DELAY = 12;

  logic                  clk;
  logic                  reset = 1'b1;
  logic                  test_enable = 1'b0;
  logic                  pixel_valid = 1'b0;
  logic [5:0]            pixel_beat = '0;
  logic [HINT_WIDTH-1:0] pixel_data = '0;
  logic                  header_valid = 1'b0;
  block_desc_t           header = '0;
  logic                  desc_valid;
  block_desc_t           desc;

  mcf_cluster dut (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .pixel_valid  (pixel_valid),
    .pixel_beat   (pixel_beat),
    .pixel_data   (pixel_data),
    .header_valid (header_valid),
    .header       (header),
    .desc_valid   (desc_valid),
    .desc         (desc)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // ----------------------------------------------------------------------------
  // Reference
  // ----------------------------------------------------------------------------

  typedef struct {
    int x [256];
    int y [256];
    int depth [256];
  } block_t;

  function automatic int rounded(longint value, longint weight);
    longint magnitude;
    longint result;

    magnitude = value < 0 ? -value : value;
    result    = (2 * magnitude + weight) / (2 * weight);
    return int'(value < 0 ? -result : result);
  endfunction

  function automatic vector_t [3:0] cluster_means(block_t block);
    longint  sum_x [4];
    longint  sum_y [4];
    longint  sum_weight [4];
    int      seed_x [4];
    int      seed_y [4];
    vector_t [3:0] means;

    // Seeds from the quadrants
    for (int k = 0; k < 4; k++) begin
      sum_x[k]      = 0;
      sum_y[k]      = 0;
      sum_weight[k] = 0;
    end
    for (int pixel = 0; pixel < 256; pixel++) begin
      int quadrant;
      int weight;

      quadrant = 2 * ((pixel / 16) >= 8 ? 1 : 0) + ((pixel % 16) >= 8 ? 1 : 0);
      weight   = 1 + block.depth[pixel];
      sum_x[quadrant]      += longint'(weight) * block.x[pixel];
      sum_y[quadrant]      += longint'(weight) * block.y[pixel];
      sum_weight[quadrant] += longint'(weight);
    end
    for (int k = 0; k < 4; k++) begin
      seed_x[k] = rounded(sum_x[k], sum_weight[k]);
      seed_y[k] = rounded(sum_y[k], sum_weight[k]);
      sum_x[k]      = 0;
      sum_y[k]      = 0;
      sum_weight[k] = 0;
    end

    // Assignment by L1 distance, lower cluster on ties
    for (int pixel = 0; pixel < 256; pixel++) begin
      int best;
      int best_distance;
      int weight;

      best          = 0;
      best_distance = 1 << 30;
      for (int k = 0; k < 4; k++) begin
        int distance;

        distance = (block.x[pixel] > seed_x[k] ? block.x[pixel] - seed_x[k] : seed_x[k] - block.x[pixel])
                 + (block.y[pixel] > seed_y[k] ? block.y[pixel] - seed_y[k] : seed_y[k] - block.y[pixel]);
        if (distance < best_distance) begin
          best          = k;
          best_distance = distance;
        end
      end
      weight = 1 + block.depth[pixel];
      sum_x[best]      += longint'(weight) * block.x[pixel];
      sum_y[best]      += longint'(weight) * block.y[pixel];
      sum_weight[best] += longint'(weight);
    end

    for (int k = 0; k < 4; k++) begin
      if (sum_weight[k] == 0) begin
        means[k].x = 16'(seed_x[k]);
        means[k].y = 16'(seed_y[k]);
      end else begin
        means[k].x = 16'(rounded(sum_x[k], sum_weight[k]));
        means[k].y = 16'(rounded(sum_y[k], sum_weight[k]));
      end
    end
    return means;
  endfunction

  // ----------------------------------------------------------------------------
  // Block patterns
  // ----------------------------------------------------------------------------

  function automatic int random_component(int kind);
    case (kind)
      0:       return $urandom_range(0, 1) == 1 ? 32767 : -32768;
      1:       return int'($urandom_range(0, 64)) - 32;
      default: return int'($urandom_range(0, 65535)) - 32768;
    endcase
  endfunction

  function automatic block_t make_block(int pattern);
    block_t block;
    int     center_x [4];
    int     center_y [4];

    for (int k = 0; k < 4; k++) begin
      center_x[k] = random_component(2);
      center_y[k] = random_component(2);
    end
    for (int pixel = 0; pixel < 256; pixel++) begin
      case (pattern)
        // Uniform pan: three clusters stay empty
        0: begin
          block.x[pixel]     = center_x[0];
          block.y[pixel]     = center_y[0];
          block.depth[pixel] = $urandom_range(0, 255);
        end
        // Extreme vectors at full weight
        1: begin
          block.x[pixel]     = random_component(0);
          block.y[pixel]     = random_component(0);
          block.depth[pixel] = 255;
        end
        // Four objects with small noise
        2: begin
          int object;

          object             = $urandom_range(0, 3);
          block.x[pixel]     = center_x[object] / 4 + random_component(1);
          block.y[pixel]     = center_y[object] / 4 + random_component(1);
          block.depth[pixel] = $urandom_range(0, 255);
        end
        // Two halves, many ties
        3: begin
          block.x[pixel]     = (pixel % 16) < 8 ? -8 : 8;
          block.y[pixel]     = 0;
          block.depth[pixel] = 0;
        end
        default: begin
          block.x[pixel]     = random_component(2);
          block.y[pixel]     = random_component(2);
          block.depth[pixel] = $urandom_range(0, 255);
        end
      endcase
    end
    return block;
  endfunction

  // ----------------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------------

  // Inputs change and outputs are read at the falling edge. Beats come at
  // the full rate for the lane count, with gaps in some blocks.
  block_t      current;
  block_desc_t expected [$];
  int          sent_cycle [$];
  int          cycle;
  int          block_count;
  int          beat;
  int          wait_cycles;
  int          gap_percent;
  int          clash_beat;
  int          checked;
  int          errors;
  int          latency_low = 1 << 30;
  int          latency_high;
  int          reset_end;
  int          dropped;
  int          lead_gap;
  int          delayed;
  int          latencies [$];
  int          steady_low = 1 << 30;
  int          steady_high;

  task automatic new_block();
    current = make_block($urandom_range(0, 5));
    if (block_count < GAP_END) begin
      gap_percent = 0;
      clash_beat  = -1;
      lead_gap    = block_count < STEADY_BLOCKS ? 0 : block_count - STEADY_BLOCKS;
    end else begin
      gap_percent = $urandom_range(0, 3) == 0 ? 30 : 0;
      clash_beat  = gap_percent == 0 && $urandom_range(0, 2) == 0 ? 10 : -1;
      lead_gap    = 0;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Scan shifts
  // ----------------------------------------------------------------------------

  // Every gate is open in a shift, so the registers behind them load on
  // every edge and the descriptors go unchecked until the reset after it.
  // The beats go on. The assertions must stand down in the shift and be
  // armed again by that reset.
  int shift_block [$];
  int shift_beat [$];
  int shift_length [$];
  int shift_reset [$];
  int shifts;
  int shift_left;
  int shift_reset_start;
  int shift_reset_end;
  int shift_descriptors;
  int descriptors_since_shift;
  int unchecked;
  int cleared_checks;
  int armed_checks;
  bit checking = 1'b1;
  bit shift_armed;
  bit armed_in_shift;

  function automatic logic [8:0] units_armed();
    return {dut.reset_defined,
            dut.g_divide[0].u_divide_x.reset_defined, dut.g_divide[0].u_divide_y.reset_defined,
            dut.g_divide[1].u_divide_x.reset_defined, dut.g_divide[1].u_divide_y.reset_defined,
            dut.g_divide[2].u_divide_x.reset_defined, dut.g_divide[2].u_divide_y.reset_defined,
            dut.g_divide[3].u_divide_x.reset_defined, dut.g_divide[3].u_divide_y.reset_defined};
  endfunction

  // Shifts start in the middle of blocks spread over the random part, the
  // first for a single cycle and the second for the longest
  initial begin
    int count;
    int spacing;

    count   = $urandom_range(8, 12);
    spacing = (BLOCKS - GAP_END - 24) / count;
    for (int k = 0; k < count; k++) begin
      shift_block.push_back(GAP_END + 4 + spacing * k + $urandom_range(0, spacing / 2));
      shift_beat.push_back($urandom_range(1, 62));
      shift_length.push_back((k == 0) ? 1 : (k == 1) ? SHIFT_LONGEST : $urandom_range(1, SHIFT_LONGEST));
      shift_reset.push_back((k == 0) ? 2 : $urandom_range(2, 6));
    end
  end

  function automatic bit shift_busy();
    return shift_left > 0 || cycle <= shift_reset_end + 1;
  endfunction

  task automatic check_followed();
    if (shifts > 0 && descriptors_since_shift == 0) begin
      $display("cluster: cycle %0d no descriptor checked after shift %0d", cycle, shifts);
      errors++;
    end
  endtask

  task automatic shift_start();
    $display("cluster: cycle %0d scan shift %0d at beat %0d of block %0d, %0d cycles, reset %0d cycles", cycle,
             shifts + 1, beat, block_count, shift_length[shifts], shift_reset[shifts]);
    check_followed();
    test_enable             = 1'b1;
    shift_left              = shift_length[shifts];
    checking                = 1'b0;
    shift_armed             = 1'b0;
    armed_in_shift          = 1'b0;
    descriptors_since_shift = 0;
    shifts++;
  endtask

  // test_enable falls one cycle ahead of the reset
  task automatic shift_cycle();
    if (units_armed() !== '0 && !armed_in_shift) begin
      $display("cluster: cycle %0d assertions armed in a scan shift, reset_defined %b", cycle, units_armed());
      armed_in_shift = 1'b1;
      errors++;
    end
    cleared_checks++;

    shift_left--;
    if (shift_left == 0) begin
      test_enable       = 1'b0;
      shift_reset_start = cycle + 1;
      shift_reset_end   = cycle + 1 + shift_reset[shifts - 1];
    end
  endtask

  task automatic check_armed();
    if (units_armed() !== '1) begin
      $display("cluster: cycle %0d assertions not armed after the reset, reset_defined %b", cycle, units_armed());
      errors++;
    end
    armed_checks++;
    shift_armed = 1'b1;
  endtask

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------

  always @(negedge clk) begin
    cycle++;
    pixel_valid  = 1'b0;
    header_valid = 1'b0;
    pixel_data   = {HINT_WIDTH{1'bx}};

    if (cycle == shift_reset_end) begin
      checking = 1'b1;
    end

    // Descriptor check
    if (desc_valid && !checking) begin
      unchecked++;
    end else if (desc_valid) begin
      if (expected.size() == 0) begin
        $display("cluster: cycle %0d descriptor without a block", cycle);
        errors++;
      end else begin
        if (desc != expected[0]) begin
          if (errors < 10) begin
            $display("cluster: cycle %0d descriptor %h, expected %h", cycle, desc, expected[0]);
          end
          errors++;
        end
        if (cycle - sent_cycle[0] < latency_low) begin
          latency_low = cycle - sent_cycle[0];
        end
        if (cycle - sent_cycle[0] > latency_high) begin
          latency_high = cycle - sent_cycle[0];
        end
        latencies.push_back(cycle - sent_cycle[0]);
        if (checked < STEADY_BLOCKS) begin
          steady_low  = cycle - sent_cycle[0] < steady_low ? cycle - sent_cycle[0] : steady_low;
          steady_high = cycle - sent_cycle[0] > steady_high ? cycle - sent_cycle[0] : steady_high;
        end
        checked++;
        if (shift_armed) begin
          shift_descriptors++;
          descriptors_since_shift++;
        end
        void'(expected.pop_front());
        void'(sent_cycle.pop_front());
      end
    end

    // Reset at the start and once in the middle of a block, for four
    // cycles each. Blocks still inside are lost. A shift may hold the
    // block count at RESET_BLOCK past beat 20, so the first chance after it
    // is taken.
    if (block_count >= RESET_BLOCK && beat == 20 && reset_end == 0 && !shift_busy()) begin
      reset_end = cycle + 4;
      dropped  += expected.size();
      expected.delete();
      sent_cycle.delete();
      beat      = 0;
      new_block();
    end

    // Scan shift in the middle of a block, then its reset
    if (shift_left > 0) begin
      shift_cycle();
    end else if (cycle == shift_reset_start) begin
      dropped    += expected.size();
      expected.delete();
      sent_cycle.delete();
      beat        = 0;
      wait_cycles = 0;
      new_block();
    end else if (cycle == shift_reset_end + 1 && shifts > 0) begin
      check_armed();
    end else if (shifts < shift_block.size() && !shift_busy() && !reset && block_count >= shift_block[shifts]
                 && beat == shift_beat[shifts] && (shifts == 0 || descriptors_since_shift > 0)) begin
      shift_start();
    end

    reset = cycle < 6 || cycle < reset_end || (cycle >= shift_reset_start && cycle < shift_reset_end);

    // Beats
    if (!reset && block_count < BLOCKS) begin
      if (block_count == 0 && beat == 0 && cycle == 6) begin
        new_block();
      end
      if (wait_cycles > 0) begin
        wait_cycles--;
      end else if ($urandom_range(1, 100) > gap_percent) begin
        pixel_valid = 1'b1;
        pixel_beat  = 6'(beat);
        for (int pixel = 0; pixel < 4; pixel++) begin
          pixel_data[64 * pixel +: 64] = {8'($urandom()), 8'(current.depth[4 * beat + pixel]), 16'($urandom()),
                                           16'(current.y[4 * beat + pixel]), 16'(current.x[4 * beat + pixel])};
        end
        wait_cycles = 4 / PIXEL_LANES - 1 + (beat == clash_beat ? CLASH_DELAY : 0);
        if (beat == 63) begin
          block_desc_t block_header;

          block_header                    = '0;
          block_header.block_x            = 16'($urandom());
          block_header.block_y            = 16'($urandom());
          block_header.reference          = 8'($urandom());
          block_header.sequence_number    = 16'(block_count);
          block_header.slot               = 4'(block_count);
          block_header.hint_framing_error = 1'($urandom());
          header_valid = 1'b1;
          header       = block_header;
          block_header.means = cluster_means(current);
          expected.push_back(block_header);
          sent_cycle.push_back(cycle);
          block_count++;
          beat = 0;
          new_block();
          wait_cycles += lead_gap;
        end else begin
          beat++;
        end
      end
    end

    if ((block_count == BLOCKS && expected.size() == 0 && !shift_busy()) || cycle > BLOCKS * 400) begin
      finish_run();
    end
  end

  task automatic finish_run();
    if (expected.size() != 0) begin
      $display("cluster: %0d blocks never left", expected.size());
      errors++;
    end
    $display("cluster: %0d descriptors, %0d dropped by reset, latency %0d to %0d cycles, %0d errors",
             checked, dropped, latency_low, latency_high, errors);
    foreach (latencies[index]) begin
      if (latencies[index] > latency_low) begin
        delayed++;
      end
    end
    $display("cluster: full rate latency %0d to %0d cycles, %0d final divisions delayed by a seed division",
             steady_low, steady_high, delayed);
    check_followed();
    if (shifts != shift_block.size() || shift_busy()) begin
      $display("cluster: %0d of %0d scan shifts completed", shifts - shift_busy(), shift_block.size());
      errors++;
    end
    if (cleared_checks == 0 || armed_checks != shifts) begin
      $display("cluster: reset_defined checked low in %0d cycles and high after %0d of %0d resets", cleared_checks,
               armed_checks, shifts);
      errors++;
    end
    if (reset_end == 0) begin
      $display("cluster: no reset in the middle of a block");
      errors++;
    end
    if (steady_low != steady_high) begin
      $display("cluster: latency varies at the full rate");
      errors++;
    end
    if (delayed == 0) begin
      $display("cluster: no final division met a seed division");
      errors++;
    end
    if (checked != BLOCKS - dropped) begin
      $display("cluster: %0d descriptors for %0d blocks", checked, BLOCKS - dropped);
      errors++;
    end
    $display("cluster: %0d scan shifts of %0d to %0d cycles, %0d descriptors checked after them, %0d unchecked in them",
             shifts, shift_length.min()[0], shift_length.max()[0], shift_descriptors, unchecked);
    $display("cluster: reset_defined checked in %0d shift cycles and after %0d resets, %0d errors", cleared_checks,
             armed_checks, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  endtask

endmodule
