// ============================================================================
// mcf_cluster.sv : two-pass weighted clustering of the hint vectors
// ============================================================================

module mcf_cluster
  import mcf_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,

  input  logic                  pixel_valid,
  input  logic [5:0]            pixel_beat,
  input  logic [HINT_WIDTH-1:0] pixel_data,
  input  logic                  header_valid,
  // The slot repeats the sequence number and the means are zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  block_desc_t           header,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                  desc_valid,
  output block_desc_t           desc
);

  // ----------------------------------------------------------------------------
  // Sizes and fixed latencies
  // ----------------------------------------------------------------------------

  localparam int LANES          = PIXEL_LANES;
  localparam int GROUPS         = 256 / LANES;
  localparam int GROUP_BITS     = $clog2(GROUPS);
  localparam int WORD_GROUPS    = 4 / LANES;
  localparam int TILE_BITS      = 40;

  // The tile write is delayed by the seed latency S. A beat's pixel_valid
  // reaches the seed issue after the three pass-1 stages, the seeds land
  // after the division, and a tile read reaches the distance stage two
  // cycles after its command, so S = 3 + 9 - 2.
  localparam int PASS1_LATENCY  = 3;
  localparam int DIVIDE_LATENCY = 9;
  localparam int READ_LATENCY   = 2;
  localparam int SEED_LATENCY   = PASS1_LATENCY + DIVIDE_LATENCY - READ_LATENCY;

  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $fatal(1, "PIXEL_LANES must be 2 or 4, because the lanes must divide the 16 block rows");
  end

  // ----------------------------------------------------------------------------
  // Shared helpers
  // ----------------------------------------------------------------------------

  // Both differences are formed at once and the sign picks one, to keep
  // the subtraction and the following sum within a cycle.
  function automatic logic [16:0] absolute_difference(
    input logic signed [15:0] value,
    input logic signed [15:0] reference_value
  );
    logic signed [16:0] forward;
    logic signed [16:0] backward;

    forward  = 17'(value) - 17'(reference_value);
    backward = 17'(reference_value) - 17'(value);
    if (forward[16]) begin
      absolute_difference = 17'(backward);
    end else begin
      absolute_difference = 17'(forward);
    end
  endfunction

  // Three words to a sum and a carry word
  function automatic logic [63:0] carry_save(
    input logic [31:0] first,
    input logic [31:0] second,
    input logic [31:0] third
  );
    logic [30:0] majority;

    majority   = (first[30:0] & second[30:0]) | (first[30:0] & third[30:0]) | (second[30:0] & third[30:0]);
    carry_save = {majority, 1'b0, first ^ second ^ third};
  endfunction

  // Nine words to a sum and a carry word in four levels
  function automatic logic [63:0] reduce_nine(input logic [8:0][31:0] operand);
    logic [63:0] level_a;
    logic [63:0] level_b;
    logic [63:0] level_c;
    logic [63:0] level_d;
    logic [63:0] level_e;
    logic [63:0] level_f;

    level_a     = carry_save(operand[0], operand[1], operand[2]);
    level_b     = carry_save(operand[3], operand[4], operand[5]);
    level_c     = carry_save(operand[6], operand[7], operand[8]);
    level_d     = carry_save(level_a[31:0], level_a[63:32], level_b[31:0]);
    level_e     = carry_save(level_b[63:32], level_c[31:0], level_c[63:32]);
    level_f     = carry_save(level_d[31:0], level_d[63:32], level_e[31:0]);
    reduce_nine = carry_save(level_f[31:0], level_f[63:32], level_e[63:32]);
  endfunction

  // Components are offset by 2^15 so that every partial product is
  // unsigned, and the carry-save words need no sign extension. The offset
  // comes back as 2^15 times the weight sum, once per beat or block.
  // The product is below 2^24, and so is each word. The four lowest carry
  // bits are always zero and are not kept.
  function automatic logic [43:0] offset_product(
    input logic [7:0]  depth,
    input logic [15:0] value
  );
    logic [15:0]       offset_value;
    logic [8:0][31:0]  partial;
    // The words stay within their range, so their upper bits are zero
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]       words;
    /* verilator lint_on UNUSEDSIGNAL */

    offset_value = {~value[15], value[14:0]};
    partial[0]   = 32'(offset_value);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      partial[bit_index + 1] = depth[bit_index] ? 32'(offset_value) << bit_index : 32'd0;
    end
    words          = reduce_nine(partial);
    offset_product = {words[55:36], words[23:0]};
  endfunction

  // ----------------------------------------------------------------------------
  // Hint-tile write, delayed by the seed latency
  // ----------------------------------------------------------------------------

  logic [SEED_LATENCY-1:0]                         write_delay_valid;
  logic [SEED_LATENCY-1:0][4*TILE_BITS-1:0]        write_delay_data;
  logic [4*TILE_BITS-1:0]                          beat_tile_data;
  logic                                            write_valid;
  logic [5:0]                                      write_address;
  logic                                            write_tile;

  // Tile word: per pixel x, y and depth[23:16]
  always_comb begin
    for (int pixel = 0; pixel < 4; pixel++) begin
      beat_tile_data[TILE_BITS * pixel +: TILE_BITS] = {pixel_data[64 * pixel + 48 +: 8],
                                                        pixel_data[64 * pixel +: 32]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_delay_valid <= '0;
    end else begin
      write_delay_valid <= {write_delay_valid[SEED_LATENCY-2:0], pixel_valid};
    end
  end

  always_ff @(posedge clk) begin
    write_delay_data <= {write_delay_data[SEED_LATENCY-2:0], beat_tile_data};
  end

  assign write_valid = write_delay_valid[SEED_LATENCY-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_address <= '0;
      write_tile    <= 1'b0;
    end else if (write_valid) begin
      write_address <= write_address + 6'd1;
      if (write_address == 6'd63) begin
        write_tile <= ~write_tile;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Pass 1: products in carry-save form
  // ----------------------------------------------------------------------------

  logic                   pass1_last;
  logic                   pass1_first;
  logic [1:0]             pass1_quadrant;
  logic [3:0][43:0]       pass1_product_x;
  logic [3:0][43:0]       pass1_product_y;
  logic [9:0]             pass1_offset;
  logic [9:0]             beat_offset;

  // All four pixels of a beat lie in one quadrant. The beat offset is
  // 2048 - w of the beat less its bit 10, which is always set, and gives
  // the weight as 1024 - offset.
  always_comb begin
    beat_offset = '0;
    for (int pixel = 0; pixel < 4; pixel++) begin
      beat_offset = beat_offset + 10'(~pixel_data[64 * pixel + 48 +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    pass1_last     <= pixel_beat == 6'd63;
    pass1_first    <= pixel_beat[4:2] == 3'd0 && !pixel_beat[0];
    pass1_quadrant <= {pixel_beat[5], pixel_beat[1]};
    pass1_offset   <= beat_offset;
    for (int pixel = 0; pixel < 4; pixel++) begin
      pass1_product_x[pixel] <= offset_product(pixel_data[64 * pixel + 48 +: 8], pixel_data[64 * pixel +: 16]);
      pass1_product_y[pixel] <= offset_product(pixel_data[64 * pixel + 48 +: 8], pixel_data[64 * pixel + 16 +: 16]);
    end
  end

  // ----------------------------------------------------------------------------
  // Pass 1: beat sums
  // ----------------------------------------------------------------------------

  logic                   beat_valid;
  logic                   beat_last;
  logic                   beat_first;
  logic [1:0]             beat_quadrant;
  logic [10:0]            beat_sum_weight;
  logic [50:0]            beat_sum_x;
  logic [50:0]            beat_sum_y;

  // The offset of 2^15 per unit of weight is taken out as 2^26 - 2^15 w
  // per beat. A quadrant has 16 beats, so the 2^26 terms add up to 2^30,
  // which the 30-bit quadrant sums drop. The sum word then needs 26 bits
  // and the carry word 27.
  function automatic logic [50:0] beat_words(
    input logic [3:0][43:0] product,
    input logic [9:0]       offset
  );
    logic [8:0][31:0] operand;
    // The words stay within their range, so their upper bits are zero
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]      words;
    /* verilator lint_on UNUSEDSIGNAL */

    for (int pixel = 0; pixel < 4; pixel++) begin
      operand[2 * pixel]     = 32'(product[pixel][23:0]);
      operand[2 * pixel + 1] = 32'({product[pixel][43:24], 4'd0});
    end
    operand[8] = {6'd0, 1'b1, offset, 15'd0};
    words      = reduce_nine(operand);
    beat_words = {words[58:34], words[25:0]};
  endfunction

  // The tile-write delay carries the valid bits of both pass-1 stages
  assign beat_valid = write_delay_valid[1];

  always_ff @(posedge clk) begin
    beat_last       <= pass1_last;
    beat_first      <= pass1_first;
    beat_quadrant   <= pass1_quadrant;
    beat_sum_weight <= 11'd1024 - 11'(pass1_offset);
    beat_sum_x      <= beat_words(pass1_product_x, pass1_offset);
    beat_sum_y      <= beat_words(pass1_product_y, pass1_offset);
  end

  // ----------------------------------------------------------------------------
  // Pass 1: quadrant sums
  // ----------------------------------------------------------------------------

  // A quadrant holds 64 pixels, so its sums need 30 and 15 bits
  logic signed [29:0]     quadrant_sum_x [4];
  logic signed [29:0]     quadrant_sum_y [4];
  logic [14:0]            quadrant_weight [4];
  logic signed [29:0]     quadrant_next_x;
  logic signed [29:0]     quadrant_next_y;
  logic [14:0]            quadrant_next_weight;
  logic                   seed_issue;

  always_comb begin
    if (beat_first) begin
      quadrant_next_x      = '0;
      quadrant_next_y      = '0;
      quadrant_next_weight = '0;
    end else begin
      quadrant_next_x      = quadrant_sum_x[beat_quadrant];
      quadrant_next_y      = quadrant_sum_y[beat_quadrant];
      quadrant_next_weight = quadrant_weight[beat_quadrant];
    end
    quadrant_next_x      = quadrant_next_x + 30'(beat_sum_x[25:0]) + 30'({beat_sum_x[50:26], 2'b00});
    quadrant_next_y      = quadrant_next_y + 30'(beat_sum_y[25:0]) + 30'({beat_sum_y[50:26], 2'b00});
    quadrant_next_weight = quadrant_next_weight + 15'(beat_sum_weight);
  end

  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : g_quadrant
    logic               quadrant_clk;
    logic signed [29:0] sum_x;
    logic signed [29:0] sum_y;
    logic [14:0]        weight;

    mcf_clock_gate u_gate (
      .clk         (clk),
      .enable      ((beat_valid && beat_quadrant == quadrant) || reset),
      .test_enable (test_enable),
      .gated_clk   (quadrant_clk)
    );

    always_ff @(posedge quadrant_clk) begin
      sum_x  <= quadrant_next_x;
      sum_y  <= quadrant_next_y;
      weight <= quadrant_next_weight;
    end

    assign quadrant_sum_x[quadrant]  = sum_x;
    assign quadrant_sum_y[quadrant]  = sum_y;
    assign quadrant_weight[quadrant] = weight;
  end

  logic seed_issue_next;

  assign seed_issue_next = !reset && beat_valid && beat_last;

  always_ff @(posedge clk) begin
    seed_issue <= seed_issue_next;
  end

  // ----------------------------------------------------------------------------
  // Divider control
  // ----------------------------------------------------------------------------

  logic [DIVIDE_LATENCY-1:0] divide_seed;
  logic [7:0]                divide_busy;
  logic [7:0]                divide_busy_next;
  logic [7:0]                divide_done;
  logic                      divide_start;
  logic                      final_pending;
  logic                      final_running;
  logic                      final_issue;
  logic                      final_abort;
  logic                      snapshot_take;
  logic                      pass2_start;
  logic                      seeds_ready;

  // Seeds take the dividers whenever they are due, so that S is fixed. A
  // seed issue during a final division abandons it, and the final means
  // start again from their snapshot once the seeds are out. The next seed
  // issue is a block period away, so a final division is abandoned at most
  // once.
  assign final_issue  = final_pending && !seed_issue && !divide_busy[0];
  assign final_abort  = final_running && seed_issue && !divide_done[0];
  assign divide_start = seed_issue || final_issue;
  assign pass2_start  = divide_seed[DIVIDE_LATENCY-2];
  assign seeds_ready  = divide_seed[DIVIDE_LATENCY-1];
  assign desc_valid   = final_running && divide_done[0];

  logic       final_pending_next;
  logic       final_issue_next;
  logic       divide_start_next;
  logic [7:0] divider_start;
  logic [7:0] divider_seed;
  logic [3:0] divisor_seed;

  assign final_pending_next = !reset && (snapshot_take || final_abort || (final_pending && !final_issue));
  assign final_issue_next   = final_pending_next && !seed_issue_next && !divide_busy_next[0];
  assign divide_start_next  = seed_issue_next || final_issue_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      divide_seed   <= '0;
      final_running <= 1'b0;
    end else begin
      divide_seed   <= {divide_seed[DIVIDE_LATENCY-2:0], seed_issue};
      final_running <= final_issue || (final_running && !divide_done[0] && !seed_issue);
    end
  end

  // The start and the operand select are decoded a cycle early into a copy
  // per divider, because one register cannot drive all eight dividers'
  // operand muxes within the cycle.
  always_ff @(posedge clk) begin
    final_pending <= final_pending_next;
    divider_start <= {8{divide_start_next}};
    divider_seed  <= {8{seed_issue_next}};
    divisor_seed  <= {4{seed_issue_next}};
  end

  // ----------------------------------------------------------------------------
  // Pass 2: tile reads
  // ----------------------------------------------------------------------------

  logic                  pass2_active;
  logic [GROUP_BITS-1:0] group_count;
  logic                  group_valid;
  logic                  group_first;
  logic                  group_last;
  logic                  group_half;
  logic                  pass2_a_half;
  logic                  read_command;
  logic [5:0]            read_address;
  logic                  read_tile;
  logic [GROUP_BITS-1:0] group_count_next;
  logic                  group_half_next;

  assign group_valid  = pass2_start || pass2_active;
  assign group_first  = group_count == '0;
  assign group_last   = group_count == '1;
  assign read_address = group_count[GROUP_BITS-1 -: 6];
  assign read_command = group_valid && !group_half;

  if (WORD_GROUPS > 1) begin : g_half
    logic half;

    always_ff @(posedge clk) begin
      half <= group_count[0];
    end

    assign group_half      = group_count[0];
    assign group_half_next = group_count_next[0];
    assign pass2_a_half    = half;
  end else begin : g_whole
    assign group_half      = 1'b0;
    assign group_half_next = 1'b0;
    assign pass2_a_half    = 1'b0;
  end

  // The counter wraps to zero after the last group, ready for the next block
  always_ff @(posedge clk) begin
    if (reset) begin
      pass2_active <= 1'b0;
      group_count  <= '0;
      read_tile    <= 1'b0;
    end else if (group_valid) begin
      group_count  <= group_count + 1'b1;
      pass2_active <= !group_last;
      if (group_last) begin
        read_tile <= ~read_tile;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Next cycle's tile accesses, for the tiles' clock gates
  // ----------------------------------------------------------------------------

  // The reset terms sit only in the valids, because the tile and count
  // matter only where a valid is set.
  logic write_valid_next;
  logic write_tile_next;
  logic group_valid_next;
  logic read_command_next;
  logic read_tile_next;

  assign write_valid_next  = !reset && write_delay_valid[SEED_LATENCY-2];
  assign write_tile_next   = write_valid && write_address == 6'd63 ? ~write_tile : write_tile;
  assign group_valid_next  = !reset && (divide_seed[DIVIDE_LATENCY-3] || (group_valid ? !group_last : pass2_active));
  assign group_count_next  = group_valid ? group_count + 1'b1 : group_count;
  assign read_command_next = group_valid_next && !group_half_next;
  assign read_tile_next    = group_valid && group_last ? ~read_tile : read_tile;

  // ----------------------------------------------------------------------------
  // Hint tiles
  // ----------------------------------------------------------------------------

  logic [1:0][255:0] tile_read_data;

  for (genvar tile = 0; tile < 2; tile++) begin : g_tile
    logic tile_write;
    logic tile_read;
    logic tile_enable_next;

    assign tile_write       = write_valid && write_tile == tile;
    assign tile_read        = read_command && read_tile == tile;
    assign tile_enable_next = (write_valid_next && write_tile_next == tile)
                              || (read_command_next && read_tile_next == tile);

    mcf_sram_sp_64x256 u_tile (
      .clk         (clk),
      .test_enable (test_enable),
      .enable_next (tile_enable_next),
      .enable      (tile_write || tile_read),
      .write       (tile_write),
      .address     (tile_write ? write_address : read_address),
      .write_data  ({96'd0, write_delay_data[SEED_LATENCY-1]}),
      .read_data   (tile_read_data[tile])
    );
  end

  // ----------------------------------------------------------------------------
  // Pass 2: lane inputs
  // ----------------------------------------------------------------------------

  logic                        pass2_a_valid;
  logic                        pass2_a_first;
  logic                        pass2_a_last;
  logic                        pass2_a_tile;
  logic                        pass2_b_valid;
  logic                        pass2_b_first;
  logic                        pass2_b_last;
  logic [LANES-1:0][15:0]      lane_x;
  logic [LANES-1:0][15:0]      lane_y;
  logic [LANES-1:0][7:0]       lane_depth;
  logic [4*TILE_BITS-1:0]      read_word;

  // The upper 96 bits of a tile word are never written
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0]                read_word_full;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_word_full = tile_read_data[pass2_a_tile];
  assign read_word      = read_word_full[4*TILE_BITS-1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      pass2_a_valid <= 1'b0;
      pass2_b_valid <= 1'b0;
    end else begin
      pass2_a_valid <= group_valid;
      pass2_b_valid <= pass2_a_valid;
    end
  end

  // At two lanes the second half of a word is taken a cycle after the first,
  // while the idle tile holds its read data.
  always_ff @(posedge clk) begin
    pass2_a_first <= group_first;
    pass2_a_last  <= group_last;
    pass2_a_tile  <= read_tile;
    pass2_b_first <= pass2_a_first;
    pass2_b_last  <= pass2_a_last;
    for (int lane = 0; lane < LANES; lane++) begin
      {lane_depth[lane], lane_y[lane], lane_x[lane]} <= read_word[TILE_BITS * (LANES * 32'(pass2_a_half) + lane) +: TILE_BITS];
    end
  end

  // ----------------------------------------------------------------------------
  // Seeds, one copy per lane
  // ----------------------------------------------------------------------------

  logic signed [15:0]                quotient [8];
  logic signed [LANES-1:0][3:0][15:0] seed_x;
  logic signed [LANES-1:0][3:0][15:0] seed_y;
  logic signed [3:0][15:0]           held_x;
  logic signed [3:0][15:0]           held_y;
  logic                              seed_clk;
  logic                              held_clk;

  mcf_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (seeds_ready || reset),
    .test_enable (test_enable),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int cluster = 0; cluster < 4; cluster++) begin
        seed_x[lane][cluster] <= quotient[2 * cluster];
        seed_y[lane][cluster] <= quotient[2 * cluster + 1];
      end
    end
  end

  // The next block's seeds replace the lane copies while this block still
  // waits for its means, so a copy is held for clusters that stay empty.
  mcf_clock_gate u_held_gate (
    .clk         (clk),
    .enable      ((pass2_b_valid && pass2_b_last) || reset),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_x <= seed_x[0];
    held_y <= seed_y[0];
  end

  // ----------------------------------------------------------------------------
  // Pass 2: absolute differences
  // ----------------------------------------------------------------------------

  // The two differences of a seed are kept apart, and their sum is left to
  // the compares of the next stage. The sum's carry chain would otherwise
  // follow the subtraction within this cycle.
  logic                          pass2_c_valid;
  logic                          pass2_c_first;
  logic                          pass2_c_last;
  logic [LANES-1:0][3:0][15:0]   difference_x;
  logic [LANES-1:0][3:0][15:0]   difference_y;
  logic [LANES-1:0][15:0]        lane_c_x;
  logic [LANES-1:0][15:0]        lane_c_y;
  logic [LANES-1:0][7:0]         lane_c_depth;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass2_c_valid <= 1'b0;
    end else begin
      pass2_c_valid <= pass2_b_valid;
    end
  end

  // A difference of two 16-bit values is below 2^16 in magnitude
  always_ff @(posedge clk) begin
    pass2_c_first <= pass2_b_first;
    pass2_c_last  <= pass2_b_last;
    lane_c_x      <= lane_x;
    lane_c_y      <= lane_y;
    lane_c_depth  <= lane_depth;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int cluster = 0; cluster < 4; cluster++) begin
        difference_x[lane][cluster] <= 16'(absolute_difference(lane_x[lane], seed_x[lane][cluster]));
        difference_y[lane][cluster] <= 16'(absolute_difference(lane_y[lane], seed_y[lane][cluster]));
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Pass 2: nearest seed and products
  // ----------------------------------------------------------------------------

  logic                          pass2_d_valid;
  logic                          pass2_d_first;
  logic                          pass2_d_last;
  logic [LANES-1:0][3:0]         nearest;
  logic [LANES-1:0][3:0]         lane_member;
  logic [LANES-1:0][3:0]         lane_member_x;
  logic [LANES-1:0][3:0]         lane_member_y;
  logic [LANES-1:0][43:0]        lane_product_x;
  logic [LANES-1:0][43:0]        lane_product_y;
  logic [LANES-1:0][8:0]         lane_weight;

  // Whether seed i is at most as far as seed j, from the sign of
  // dj - di with both distances still as two differences
  function automatic logic not_farther(
    input logic [15:0] near_x,
    input logic [15:0] near_y,
    input logic [15:0] far_x,
    input logic [15:0] far_y
  );
    logic [17:0] margin;

    margin      = 18'(far_x) + 18'(far_y) - 18'(near_x) - 18'(near_y);
    not_farther = !margin[17];
  endfunction

  // All six pairs are compared at once. Equal distances go to the lower
  // cluster, so the nearest seed is one-hot.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0][3:0] wins;

      for (int first = 0; first < 4; first++) begin
        for (int second = 0; second < 4; second++) begin
          wins[first][second] = 1'b0;
        end
      end
      for (int first = 0; first < 4; first++) begin
        for (int second = first + 1; second < 4; second++) begin
          wins[first][second] = not_farther(difference_x[lane][first], difference_y[lane][first],
                                            difference_x[lane][second], difference_y[lane][second]);
          wins[second][first] = !wins[first][second];
        end
      end
      for (int cluster = 0; cluster < 4; cluster++) begin
        nearest[lane][cluster] = 1'b1;
        for (int other = 0; other < 4; other++) begin
          if (other != cluster) begin
            nearest[lane][cluster] = nearest[lane][cluster] && wins[cluster][other];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pass2_d_valid <= 1'b0;
    end else begin
      pass2_d_valid <= pass2_c_valid;
    end
  end

  // The member bits are copied for the x sums, the y sums and the weights,
  // to keep each copy's load to one group tree.
  always_ff @(posedge clk) begin
    pass2_d_first <= pass2_c_first;
    pass2_d_last  <= pass2_c_last;
    lane_member   <= nearest;
    lane_member_x <= nearest;
    lane_member_y <= nearest;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_product_x[lane] <= offset_product(lane_c_depth[lane], lane_c_x[lane]);
      lane_product_y[lane] <= offset_product(lane_c_depth[lane], lane_c_y[lane]);
      lane_weight[lane]    <= 9'(lane_c_depth[lane]) + 9'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Pass 2: group sums per cluster
  // ----------------------------------------------------------------------------

  // A group adds at most four products below 2^24 each, so 26 bits hold
  // each word, with the offset still in.
  logic                          pass2_e_valid;
  logic                          pass2_e_first;
  logic                          pass2_e_last;
  logic [3:0][49:0]              group_sum_x;
  logic [3:0][49:0]              group_sum_y;
  logic [3:0][10:0]              group_weight;
  logic [3:0]                    group_hit;
  logic                          group_clk;

  function automatic logic [49:0] group_words(
    input logic [LANES-1:0][43:0] product,
    input logic [LANES-1:0]       member
  );
    logic [8:0][31:0] operand;
    // The words stay within their range, so their upper bits are zero
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]      words;
    /* verilator lint_on UNUSEDSIGNAL */

    operand = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (member[lane]) begin
        operand[2 * lane]     = 32'(product[lane][23:0]);
        operand[2 * lane + 1] = 32'({product[lane][43:24], 4'd0});
      end
    end
    words       = reduce_nine(operand);
    group_words = {words[57:34], words[25:0]};
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      pass2_e_valid <= 1'b0;
    end else begin
      pass2_e_valid <= pass2_d_valid;
    end
  end

  always_ff @(posedge clk) begin
    pass2_e_first <= pass2_d_first;
    pass2_e_last  <= pass2_d_last;
  end

  mcf_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (pass2_d_valid || reset),
    .test_enable (test_enable),
    .gated_clk   (group_clk)
  );

  for (genvar cluster = 0; cluster < 4; cluster++) begin : g_group
    logic [LANES-1:0] member;
    logic [LANES-1:0] member_x;
    logic [LANES-1:0] member_y;
    logic [10:0]      weight;

    always_comb begin
      weight = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        member[lane]   = lane_member[lane][cluster];
        member_x[lane] = lane_member_x[lane][cluster];
        member_y[lane] = lane_member_y[lane][cluster];
        if (member[lane]) begin
          weight = weight + 11'(lane_weight[lane]);
        end
      end
    end

    always_ff @(posedge group_clk) begin
      group_sum_x[cluster]  <= group_words(lane_product_x, member_x);
      group_sum_y[cluster]  <= group_words(lane_product_y, member_y);
      group_weight[cluster] <= weight;
      group_hit[cluster]    <= |member;
    end
  end

  // ----------------------------------------------------------------------------
  // Pass 2: cluster sums
  // ----------------------------------------------------------------------------

  // The sums keep the offset of 2^15 per unit of weight. Over 256 pixels
  // they stay below 2^32 unsigned.
  logic                          pass2_f_valid;
  logic                          pass2_f_last;
  logic [31:0]                   cluster_sum_x [4];
  logic [31:0]                   cluster_sum_y [4];
  logic [16:0]                   cluster_weight [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      pass2_f_valid <= 1'b0;
    end else begin
      pass2_f_valid <= pass2_e_valid;
    end
  end

  always_ff @(posedge clk) begin
    pass2_f_last <= pass2_e_last;
  end

  for (genvar cluster = 0; cluster < 4; cluster++) begin : g_cluster
    logic        cluster_clk;
    logic [31:0] sum_x;
    logic [31:0] sum_y;
    logic [16:0] weight;
    logic [31:0] base_x;
    logic [31:0] base_y;
    logic [16:0] base_weight;
    logic        first_x;
    logic        first_y;
    logic        first_weight;

    // Copies of pass2_e_first, one for each sum, so that no single
    // register clears all twelve accumulators
    always_ff @(posedge clk) begin
      first_x      <= pass2_d_first;
      first_y      <= pass2_d_first;
      first_weight <= pass2_d_first;
    end

    assign base_x      = first_x ? 32'd0 : sum_x;
    assign base_y      = first_y ? 32'd0 : sum_y;
    assign base_weight = first_weight ? 17'd0 : weight;

    mcf_clock_gate u_gate (
      .clk         (clk),
      .enable      ((pass2_e_valid && (pass2_e_first || group_hit[cluster])) || reset),
      .test_enable (test_enable),
      .gated_clk   (cluster_clk)
    );

    always_ff @(posedge cluster_clk) begin
      sum_x  <= base_x + 32'(group_sum_x[cluster][25:0]) + 32'({group_sum_x[cluster][49:26], 2'b00});
      sum_y  <= base_y + 32'(group_sum_y[cluster][25:0]) + 32'({group_sum_y[cluster][49:26], 2'b00});
      weight <= base_weight + 17'(group_weight[cluster]);
    end

    assign cluster_sum_x[cluster]  = sum_x;
    assign cluster_sum_y[cluster]  = sum_y;
    assign cluster_weight[cluster] = weight;
  end

  // ----------------------------------------------------------------------------
  // Snapshot of the final sums
  // ----------------------------------------------------------------------------

  // The next block's first group replaces the cluster sums one cycle after
  // the last group of this one, so the sums are copied here, with the
  // offset taken out, and held until the final division has started.
  logic signed [31:0] snapshot_x [4];
  logic signed [31:0] snapshot_y [4];
  logic [16:0]        snapshot_weight [4];
  logic [3:0]         snapshot_empty;
  logic               snapshot_clk;

  assign snapshot_take = pass2_f_valid && pass2_f_last;

  mcf_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_take || reset),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    for (int cluster = 0; cluster < 4; cluster++) begin
      snapshot_x[cluster]      <= cluster_sum_x[cluster] - (32'(cluster_weight[cluster]) << 15);
      snapshot_y[cluster]      <= cluster_sum_y[cluster] - (32'(cluster_weight[cluster]) << 15);
      snapshot_weight[cluster] <= cluster_weight[cluster];
      snapshot_empty[cluster]  <= cluster_weight[cluster] == '0;
    end
  end

  // ----------------------------------------------------------------------------
  // Dividers
  // ----------------------------------------------------------------------------

  for (genvar cluster = 0; cluster < 4; cluster++) begin : g_divide
    logic signed [31:0] numerator_x;
    logic signed [31:0] numerator_y;
    logic        [16:0] divisor;

    // An empty cluster divides by zero; its result is replaced by the seed
    assign numerator_x = divider_seed[2 * cluster] ? 32'(quadrant_sum_x[cluster]) : snapshot_x[cluster];
    assign numerator_y = divider_seed[2 * cluster + 1] ? 32'(quadrant_sum_y[cluster]) : snapshot_y[cluster];
    assign divisor     = divisor_seed[cluster] ? 17'(quadrant_weight[cluster]) : snapshot_weight[cluster];

    mcf_divider u_divide_x (
      .clk         (clk),
      .reset       (reset),
      .test_enable (test_enable),
      .start       (divider_start[2 * cluster]),
      .numerator   (numerator_x),
      .divisor     (divisor),
      .busy        (divide_busy[2 * cluster]),
      .busy_next   (divide_busy_next[2 * cluster]),
      .done        (divide_done[2 * cluster]),
      .quotient    (quotient[2 * cluster])
    );

    mcf_divider u_divide_y (
      .clk         (clk),
      .reset       (reset),
      .test_enable (test_enable),
      .start       (divider_start[2 * cluster + 1]),
      .numerator   (numerator_y),
      .divisor     (divisor),
      .busy        (divide_busy[2 * cluster + 1]),
      .busy_next   (divide_busy_next[2 * cluster + 1]),
      .done        (divide_done[2 * cluster + 1]),
      .quotient    (quotient[2 * cluster + 1])
    );
  end

  // ----------------------------------------------------------------------------
  // Headers and descriptor
  // ----------------------------------------------------------------------------

  // A block's header waits from its last beat to its means, longer than one
  // block period, so two are held.
  logic [1:0][15:0] header_block_x;
  logic [1:0][15:0] header_block_y;
  logic [1:0][7:0]  header_reference;
  logic [1:0][15:0] header_sequence;
  logic [1:0]       header_framing_error;
  logic             header_write_index;
  logic             header_read_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_write_index <= 1'b0;
      header_read_index  <= 1'b0;
    end else begin
      header_write_index <= header_write_index ^ header_valid;
      header_read_index  <= header_read_index ^ desc_valid;
    end
  end

  logic header_clk;

  mcf_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_valid || reset),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (header_valid) begin
      header_block_x[header_write_index]       <= header.block_x;
      header_block_y[header_write_index]       <= header.block_y;
      header_reference[header_write_index]     <= header.reference;
      header_sequence[header_write_index]      <= header.sequence_number;
      header_framing_error[header_write_index] <= header.hint_framing_error;
    end
  end

  always_comb begin
    desc                    = '0;
    desc.block_x            = header_block_x[header_read_index];
    desc.block_y            = header_block_y[header_read_index];
    desc.reference          = header_reference[header_read_index];
    desc.sequence_number    = header_sequence[header_read_index];
    desc.slot               = header_sequence[header_read_index][3:0];
    desc.hint_framing_error = header_framing_error[header_read_index];
    for (int cluster = 0; cluster < 4; cluster++) begin
      if (snapshot_empty[cluster]) begin
        desc.means[cluster].x = held_x[cluster];
        desc.means[cluster].y = held_y[cluster];
      end else begin
        desc.means[cluster].x = quotient[2 * cluster];
        desc.means[cluster].y = quotient[2 * cluster + 1];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Schedule checks
  // ----------------------------------------------------------------------------

`ifndef SYNTHESIS
  // From a random start the reset branch registers differ only in their
  // first value, so a reset seen on two edges in a row has reached every
  // unit. The assertions start one edge later. A scan shift loads every
  // register behind an open gate and leaves the state as arbitrary as at
  // power-up, so test_enable clears both and a reset must act again.
  logic [1:0] reset_history = '0;
  logic       reset_defined = 1'b0;

  always_ff @(posedge clk) begin
    if (test_enable !== 1'b0) begin
      reset_history <= '0;
      reset_defined <= 1'b0;
    end else begin
      reset_history <= {reset_history[0], reset};
      reset_defined <= reset_defined || reset_history == 2'b11;
    end
  end

  for (genvar tile = 0; tile < 2; tile++) begin : g_tile_check
    tile_single_access : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
                                          !(g_tile[tile].tile_write && g_tile[tile].tile_read));

    // The gate's register repeats the chip enable, and the
    // macro sees no clock edge while the enable is low
    tile_gate_enable   : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
                                          g_tile[tile].u_tile.gate_enable == (g_tile[tile].tile_write || g_tile[tile].tile_read));
    tile_clock_idle    : assert property (@(posedge g_tile[tile].u_tile.ram_clk) disable iff (test_enable !== 1'b0 || reset !== 1'b0 || !reset_defined)
                                          g_tile[tile].tile_write || g_tile[tile].tile_read);
  end

  // Copies and precomputed selects against the signals that they replace
  divider_copies      : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
                                         divider_start == {8{divide_start}} && divider_seed == {8{seed_issue}}
                                         && divisor_seed == {4{seed_issue}});
  member_copies       : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
                                         lane_member_x === lane_member && lane_member_y === lane_member);

  for (genvar cluster = 0; cluster < 4; cluster++) begin : g_first_check
    first_copies : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
                                    g_cluster[cluster].first_x === pass2_e_first
                                    && g_cluster[cluster].first_y === pass2_e_first
                                    && g_cluster[cluster].first_weight === pass2_e_first);
  end

  // The one-hot member against the argmin of the summed distances, lower
  // cluster on ties
  logic [LANES-1:0][3:0] member_reference;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [16:0] best_distance;
      logic [16:0] distance;

      member_reference[lane] <= 4'd1;
      best_distance          = 17'(difference_x[lane][0]) + 17'(difference_y[lane][0]);
      for (int cluster = 1; cluster < 4; cluster++) begin
        distance = 17'(difference_x[lane][cluster]) + 17'(difference_y[lane][cluster]);
        if (distance < best_distance) begin
          best_distance          = distance;
          member_reference[lane] <= 4'd1 << cluster;
        end
      end
    end
  end

  member_is_nearest   : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
                                         pass2_d_valid |-> lane_member == member_reference);

  pass2_one_block     : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_defined) !(pass2_start && pass2_active));
  dividers_in_step    : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
                                         (divide_busy == '0 || divide_busy == '1) && (divide_done == '0 || divide_done == '1));
  seeds_on_time       : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_defined) seeds_ready |-> divide_done[0] && !final_running);
  final_before_next   : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_defined) snapshot_take |-> !final_pending && !final_running);

  // Reset discards every block in flight
  empty_after_reset : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
    $fell(reset) |-> write_delay_valid == '0 && !pass2_a_valid && !pass2_b_valid && !pass2_c_valid
                     && !pass2_d_valid && !pass2_e_valid && !pass2_f_valid
  );
`endif

endmodule
