// ============================================================================
// mcf_model.sv : reference model of the candidate fuser
// ============================================================================

package mcf_model;

  // ----------------------------------------------------------------------------
  // Types
  // ----------------------------------------------------------------------------

  typedef struct packed {
    logic signed [15:0] y;
    logic signed [15:0] x;
  } motion_t;

  typedef logic [63:0] block_pixels_t [256];

  typedef struct packed {
    logic [15:0] sequence_number;
    logic [7:0]  reference;
    logic [15:0] frame_height;
    logic [15:0] frame_width;
    logic [15:0] position_y;
    logic [15:0] position_x;
  } registers_t;

  typedef struct packed {
    logic [15:0] sequence_number;
    logic [7:0]  reference;
    logic [15:0] block_y;
    logic [15:0] block_x;
  } header_t;

  typedef struct packed {
    logic [3:0]    empty;
    motion_t [3:0] means;
    motion_t [3:0] seeds;
  } clusters_t;

  typedef struct packed {
    logic [4:0][15:0] costs;
    logic [2:0]       best;
    logic [3:0]       refine;
    motion_t          vector;
    logic [15:0]      cost;
  } search_t;

  typedef struct packed {
    logic [127:0] second_beat;
    logic [127:0] first_beat;
  } result_beats_t;

  // ----------------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------------

  localparam logic [15:0] RESET_FRAME_WIDTH  = 16'd240;
  localparam logic [15:0] RESET_FRAME_HEIGHT = 16'd135;

  // Extent of the reference pictures that the cache model holds
  localparam int PICTURE_WIDTH  = 1920;
  localparam int PICTURE_HEIGHT = 1088;

  // Refinement offsets in neighbor order, as (dx, dy)
  localparam int NEIGHBOR_DX [8] = '{-1, 0, 1, -1, 1, -1, 0, 1};
  localparam int NEIGHBOR_DY [8] = '{-1, -1, -1, 0, 0, 1, 1, 1};

  // ----------------------------------------------------------------------------
  // Model
  // ----------------------------------------------------------------------------

  // Methods of a class are compiled once and called, where the simulator
  // would otherwise copy every package function into each caller.
  class fuser_model;

    // ----------------------------------------------------------------------------
    // Rounding
    // ----------------------------------------------------------------------------

    static function longint round_divide(longint numerator, longint divisor);
      longint magnitude;
      magnitude = (numerator < 0) ? -numerator : numerator;
      magnitude = (2 * magnitude + divisor) / (2 * divisor);
      return (numerator < 0) ? -magnitude : magnitude;
    endfunction

    static function logic signed [15:0] integer_pel(logic signed [15:0] quarter);
      return 16'(round_divide(longint'(quarter), 4));
    endfunction

    // ----------------------------------------------------------------------------
    // Pixel fields
    // ----------------------------------------------------------------------------

    static function logic [63:0] make_pixel(int x, int y, int depth_high, int luma);
      logic [63:0] pixel;
      pixel        = '0;
      pixel[15:0]  = 16'(x);
      pixel[31:16] = 16'(y);
      pixel[55:48] = 8'(depth_high);
      pixel[63:56] = 8'(luma);
      return pixel;
    endfunction

    static function int pixel_x(logic [63:0] pixel);
      return int'($signed(pixel[15:0]));
    endfunction

    static function int pixel_y(logic [63:0] pixel);
      return int'($signed(pixel[31:16]));
    endfunction

    static function int pixel_weight(logic [63:0] pixel);
      return 1 + int'(pixel[55:48]);
    endfunction

    static function int pixel_luma(logic [63:0] pixel);
      return int'(pixel[63:56]);
    endfunction

    // ----------------------------------------------------------------------------
    // Configuration registers
    // ----------------------------------------------------------------------------

    static function registers_t registers_reset();
      registers_t registers;
      registers              = '0;
      registers.frame_width  = RESET_FRAME_WIDTH;
      registers.frame_height = RESET_FRAME_HEIGHT;
      return registers;
    endfunction

    static function registers_t registers_write(registers_t registers, logic [7:0] address,
                                                logic [31:0] value);
      case (address)
        8'h00:   {registers.position_y, registers.position_x}     = value;
        8'h01:   {registers.frame_height, registers.frame_width}  = value;
        8'h02:   registers.reference                              = value[7:0];
        default: ;
      endcase
      return registers;
    endfunction

    static function header_t block_header(registers_t registers);
      header_t header;
      header.block_x         = registers.position_x;
      header.block_y         = registers.position_y;
      header.reference       = registers.reference;
      header.sequence_number = registers.sequence_number;
      return header;
    endfunction

    // Raster advance at the first pixel beat of a block
    static function registers_t registers_advance(registers_t registers);
      registers.position_x = registers.position_x + 16'd1;
      if (registers.position_x == registers.frame_width) begin
        registers.position_x = '0;
        registers.position_y = registers.position_y + 16'd1;
        if (registers.position_y == registers.frame_height)
          registers.position_y = '0;
      end
      registers.sequence_number = registers.sequence_number + 16'd1;
      return registers;
    endfunction

    // ----------------------------------------------------------------------------
    // Clustering
    // ----------------------------------------------------------------------------

    static function int nearest_seed(logic [63:0] pixel, motion_t [3:0] seeds);
      int best_distance;
      int best_index;
      int distance;
      best_distance = -1;
      best_index    = 0;
      for (int k = 0; k < 4; k++) begin
        distance = ((pixel_x(pixel) > int'(seeds[k].x)) ? pixel_x(pixel) - int'(seeds[k].x)
                                                        : int'(seeds[k].x) - pixel_x(pixel))
                 + ((pixel_y(pixel) > int'(seeds[k].y)) ? pixel_y(pixel) - int'(seeds[k].y)
                                                        : int'(seeds[k].y) - pixel_y(pixel));
        if (best_distance < 0 || distance < best_distance) begin
          best_distance = distance;
          best_index    = k;
        end
      end
      return best_index;
    endfunction

    static function clusters_t cluster_block(block_pixels_t pixels);
      clusters_t clusters;
      longint    weight_sum [4];
      longint    x_sum      [4];
      longint    y_sum      [4];
      int        quadrant;
      int        cluster;
      int        weight;

      // Quadrant seeds
      for (int k = 0; k < 4; k++) begin
        weight_sum[k] = 0;
        x_sum[k]      = 0;
        y_sum[k]      = 0;
      end
      for (int i = 0; i < 256; i++) begin
        quadrant              = 2 * int'((i / 16) >= 8) + int'((i % 16) >= 8);
        weight                = pixel_weight(pixels[i]);
        weight_sum[quadrant] += weight;
        x_sum[quadrant]      += longint'(weight) * pixel_x(pixels[i]);
        y_sum[quadrant]      += longint'(weight) * pixel_y(pixels[i]);
      end
      for (int k = 0; k < 4; k++) begin
        clusters.seeds[k].x = 16'(round_divide(x_sum[k], weight_sum[k]));
        clusters.seeds[k].y = 16'(round_divide(y_sum[k], weight_sum[k]));
      end

      // Reassignment by L1 distance
      for (int k = 0; k < 4; k++) begin
        weight_sum[k] = 0;
        x_sum[k]      = 0;
        y_sum[k]      = 0;
      end
      for (int i = 0; i < 256; i++) begin
        cluster              = nearest_seed(pixels[i], clusters.seeds);
        weight               = pixel_weight(pixels[i]);
        weight_sum[cluster] += weight;
        x_sum[cluster]      += longint'(weight) * pixel_x(pixels[i]);
        y_sum[cluster]      += longint'(weight) * pixel_y(pixels[i]);
      end

      // Means, empty clusters keep their seed
      for (int k = 0; k < 4; k++) begin
        clusters.empty[k] = weight_sum[k] == 0;
        if (weight_sum[k] == 0) begin
          clusters.means[k] = clusters.seeds[k];
        end else begin
          clusters.means[k].x = 16'(round_divide(x_sum[k], weight_sum[k]));
          clusters.means[k].y = 16'(round_divide(y_sum[k], weight_sum[k]));
        end
      end
      return clusters;
    endfunction

    // ----------------------------------------------------------------------------
    // Candidates and patch requests
    // ----------------------------------------------------------------------------

    // Candidate 4 is the zero vector
    static function motion_t integer_candidate(clusters_t clusters, int index);
      motion_t candidate;
      candidate = '0;
      if (index < 4) begin
        candidate.x = integer_pel(clusters.means[index].x);
        candidate.y = integer_pel(clusters.means[index].y);
      end
      return candidate;
    endfunction

    static function logic [63:0] request_word(header_t header, motion_t candidate, int index);
      logic [63:0] word;
      word[15:0]  = {header.block_x[11:0], 4'b0000} + candidate.x - 16'd1;
      word[31:16] = {header.block_y[11:0], 4'b0000} + candidate.y - 16'd1;
      word[34:32] = 3'(index);
      word[35]    = header.sequence_number[0];
      word[39:36] = header.sequence_number[3:0];
      word[47:40] = header.reference;
      word[63:48] = header.sequence_number;
      return word;
    endfunction

    // ----------------------------------------------------------------------------
    // Reference pictures
    // ----------------------------------------------------------------------------

    // Coordinates are clamped to the picture, which is the edge extension that
    // the cache applies. Reference ids pick a pattern by their top two bits:
    // texture, flat, horizontal stripes or 4x4 tiles.
    static function logic [7:0] reference_luma(logic [7:0] reference, logic [15:0] x,
                                               logic [15:0] y);
      int          column;
      int          row;
      logic [31:0] hash;

      column = int'($signed(x));
      row    = int'($signed(y));
      if (column < 0)
        column = 0;
      if (column > PICTURE_WIDTH - 1)
        column = PICTURE_WIDTH - 1;
      if (row < 0)
        row = 0;
      if (row > PICTURE_HEIGHT - 1)
        row = PICTURE_HEIGHT - 1;

      case (reference[7:6])
        2'd1: begin
          column = 0;
          row    = 0;
        end
        2'd2: column = 0;
        2'd3: begin
          column = column / 4;
          row    = row / 4;
        end
        default: ;
      endcase

      hash = 32'(column) * 32'h9E37_79B1 ^ 32'(row) * 32'h85EB_CA77
           ^ 32'(reference) * 32'hC2B2_AE3D;
      hash = hash ^ (hash >> 15);
      hash = hash * 32'h2C1B_3C6D;
      hash = hash ^ (hash >> 12);
      return hash[7:0];
    endfunction

    // Beat j of a patch: rows 2j and 2j + 1. Pixels 18 to 31 are never used,
    // so they carry filler that the caller chooses.
    static function logic [511:0] patch_beat(logic [63:0] request, int beat, logic [31:0] filler);
      logic [511:0] data;
      logic [15:0]  column;
      logic [15:0]  row;
      logic [31:0]  noise;
      noise = filler;
      for (int half = 0; half < 2; half++) begin
        row = request[31:16] + 16'(2 * beat + half);
        for (int p = 0; p < 32; p++) begin
          column = request[15:0] + 16'(p);
          if (p < 18) begin
            data[256 * half + 8 * p +: 8] = reference_luma(request[47:40], column, row);
          end else begin
            noise                         = noise ^ (noise << 13);
            noise                         = noise ^ (noise >> 17);
            noise                         = noise ^ (noise << 5);
            data[256 * half + 8 * p +: 8] = noise[7:0];
          end
        end
      end
      return data;
    endfunction

    // ----------------------------------------------------------------------------
    // Search
    // ----------------------------------------------------------------------------

    static function int block_sad(block_pixels_t pixels, logic [63:0] request, int dx, int dy);
      int sum;
      int difference;
      sum = 0;
      for (int r = 0; r < 16; r++) begin
        for (int c = 0; c < 16; c++) begin
          difference = pixel_luma(pixels[16 * r + c])
                     - int'(reference_luma(request[47:40],
                                           request[15:0] + 16'(c + 1 + dx),
                                           request[31:16] + 16'(r + 1 + dy)));
          sum += (difference < 0) ? -difference : difference;
        end
      end
      return sum;
    endfunction

    static function int best_candidate(logic [4:0][15:0] costs);
      int best;
      best = 0;
      for (int k = 1; k < 5; k++)
        if (costs[k] < costs[best])
          best = k;
      return best;
    endfunction

    static function search_t search_block(block_pixels_t pixels, clusters_t clusters,
                                          logic [4:0][63:0] requests);
      search_t search;
      motion_t candidate;
      int      sad;

      for (int k = 0; k < 5; k++)
        search.costs[k] = 16'(block_sad(pixels, requests[k], 0, 0));
      search.best   = 3'(best_candidate(search.costs));
      search.cost   = search.costs[search.best];
      search.refine = '0;

      // Neighbors of the best, center wins equal costs
      for (int n = 0; n < 8; n++) begin
        sad = block_sad(pixels, requests[search.best], NEIGHBOR_DX[n], NEIGHBOR_DY[n]);
        if (sad < int'(search.cost)) begin
          search.cost   = 16'(sad);
          search.refine = 4'(n + 1);
        end
      end

      candidate     = integer_candidate(clusters, int'(search.best));
      search.vector = candidate;
      if (search.refine != 0) begin
        search.vector.x = candidate.x + 16'(NEIGHBOR_DX[search.refine - 1]);
        search.vector.y = candidate.y + 16'(NEIGHBOR_DY[search.refine - 1]);
      end
      return search;
    endfunction

    // ----------------------------------------------------------------------------
    // Result beats
    // ----------------------------------------------------------------------------

    static function result_beats_t result_of(header_t header, clusters_t clusters,
                                             search_t search, logic [2:0] status);
      result_beats_t beats;
      beats.first_beat[15:0]    = header.block_x;
      beats.first_beat[31:16]   = header.block_y;
      beats.first_beat[47:32]   = search.vector.x;
      beats.first_beat[63:48]   = search.vector.y;
      beats.first_beat[79:64]   = search.cost;
      beats.first_beat[95:80]   = search.costs[4];
      beats.first_beat[98:96]   = search.best;
      beats.first_beat[102:99]  = search.refine;
      beats.first_beat[105:103] = status;
      beats.first_beat[113:106] = header.reference;
      beats.first_beat[127:114] = header.sequence_number[13:0];
      for (int k = 0; k < 4; k++) begin
        beats.second_beat[32 * k +: 16]      = clusters.means[k].x;
        beats.second_beat[32 * k + 16 +: 16] = clusters.means[k].y;
      end
      return beats;
    endfunction

    // ----------------------------------------------------------------------------
    // Directed self-checks
    // ----------------------------------------------------------------------------

    static function int check_value(string name, longint seen, longint expected);
      if (seen != expected) begin
        $display("model self-check %s: expected %0d, seen %0d", name, expected, seen);
        return 1;
      end
      return 0;
    endfunction

    static function int check_motion(string name, motion_t seen, int expected_x, int expected_y);
      return check_value({name, " x"}, longint'(seen.x), longint'(expected_x))
           + check_value({name, " y"}, longint'(seen.y), longint'(expected_y));
    endfunction

    // Quadrant of pixel i, and its index within that quadrant
    static function int quadrant_of(int i);
      return 2 * int'((i / 16) >= 8) + int'((i % 16) >= 8);
    endfunction

    // Block whose cluster 3 receives no pixel in pass 2
    static function void empty_cluster_block(output block_pixels_t pixels);
      for (int i = 0; i < 256; i++) begin
        case (quadrant_of(i))
          0: pixels[i] = make_pixel(4, 4, 0, 10);
          1: pixels[i] = make_pixel(-8, 0, 0, 20);
          2: pixels[i] = make_pixel(0, 12, 0, 30);
          default:
            pixels[i] = (i % 2 == 0) ? make_pixel(4, 4, 1, 40) : make_pixel(-6, 0, 0, 50);
        endcase
      end
    endfunction

    // Block whose seeds and means round halves and negative values
    static function void rounding_block(output block_pixels_t pixels);
      for (int i = 0; i < 256; i++) begin
        case (quadrant_of(i))
          0: pixels[i] = (i % 2 == 0) ? make_pixel(1, -1, 0, 60) : make_pixel(2, -2, 0, 61);
          1: pixels[i] = make_pixel(-6, 10, 3, 70);
          2: pixels[i] = make_pixel(10, -6, 0, 80);
          default:
            pixels[i] = (i % 2 == 0) ? make_pixel(-3, 5, 0, 90) : make_pixel(-4, 6, 2, 91);
        endcase
      end
    endfunction

    // Block with a seed at -0.5 and a pixel that changes cluster in pass 2
    static function void crossing_block(output block_pixels_t pixels);
      for (int i = 0; i < 256; i++) begin
        case (quadrant_of(i))
          0: pixels[i] = (i % 2 == 0) ? make_pixel(0, 0, 0, 100) : make_pixel(-1, 0, 0, 101);
          1: pixels[i] = (i % 2 == 0) ? make_pixel(0, 0, 0, 110) : make_pixel(1, 1, 0, 111);
          2: pixels[i] = make_pixel(100, 100, 255, 120);
          default: pixels[i] = make_pixel(-100, 100, 0, 130);
        endcase
      end
    endfunction

    static function int self_check();
      int               failures;
      block_pixels_t    pixels;
      clusters_t        clusters;
      motion_t [3:0]    seeds;
      logic [4:0][15:0] costs;
      registers_t       registers;
      header_t          header;
      motion_t          candidate;
      search_t          search;
      result_beats_t    beats;

      failures = 0;

      // Rounding to nearest, ties away from zero
      failures += check_value("R(5/2)",    round_divide(5, 2),     3);
      failures += check_value("R(-5/2)",   round_divide(-5, 2),   -3);
      failures += check_value("R(1/2)",    round_divide(1, 2),     1);
      failures += check_value("R(-1/2)",   round_divide(-1, 2),   -1);
      failures += check_value("R(7/3)",    round_divide(7, 3),     2);
      failures += check_value("R(-7/3)",   round_divide(-7, 3),   -2);
      failures += check_value("R(256/96)", round_divide(256, 96),  3);
      failures += check_value("R(-1/4)",   round_divide(-1, 4),    0);
      failures += check_value("R(0/9)",    round_divide(0, 9),     0);
      failures += check_value("I(2)",      integer_pel(16'sd2),    1);
      failures += check_value("I(-2)",     integer_pel(-16'sd2),  -1);
      failures += check_value("I(6)",      integer_pel(16'sd6),    2);
      failures += check_value("I(-6)",     integer_pel(-16'sd6),  -2);
      failures += check_value("I(5)",      integer_pel(16'sd5),    1);
      failures += check_value("I(-7)",     integer_pel(-16'sd7),  -2);
      failures += check_value("I(-32768)", integer_pel(-16'sd32768), -8192);

      // Distance ties go to the lowest seed
      seeds[0] = '{y: 16'sd0, x: 16'sd0};
      seeds[1] = '{y: 16'sd0, x: 16'sd4};
      seeds[2] = '{y: 16'sd4, x: 16'sd0};
      seeds[3] = '{y: 16'sd4, x: 16'sd4};
      failures += check_value("nearest (2,2)", nearest_seed(make_pixel(2, 2, 0, 0), seeds), 0);
      failures += check_value("nearest (4,2)", nearest_seed(make_pixel(4, 2, 0, 0), seeds), 1);
      failures += check_value("nearest (2,4)", nearest_seed(make_pixel(2, 4, 0, 0), seeds), 2);
      failures += check_value("nearest (9,9)", nearest_seed(make_pixel(9, 9, 0, 0), seeds), 3);

      // Empty cluster keeps its seed
      empty_cluster_block(pixels);
      clusters = cluster_block(pixels);
      failures += check_motion("empty seed 0", clusters.seeds[0],  4,  4);
      failures += check_motion("empty seed 1", clusters.seeds[1], -8,  0);
      failures += check_motion("empty seed 2", clusters.seeds[2],  0, 12);
      failures += check_motion("empty seed 3", clusters.seeds[3],  1,  3);
      failures += check_motion("empty mean 0", clusters.means[0],  4,  4);
      failures += check_motion("empty mean 1", clusters.means[1], -7,  0);
      failures += check_motion("empty mean 2", clusters.means[2],  0, 12);
      failures += check_motion("empty mean 3", clusters.means[3],  1,  3);
      failures += check_value("empty clusters", clusters.empty, 4'b1000);

      // Halves and negative means
      rounding_block(pixels);
      clusters = cluster_block(pixels);
      failures += check_motion("rounding mean 0", clusters.means[0],  2, -2);
      failures += check_motion("rounding mean 1", clusters.means[1], -6, 10);
      failures += check_motion("rounding mean 2", clusters.means[2], 10, -6);
      failures += check_motion("rounding mean 3", clusters.means[3], -4,  6);
      failures += check_motion("rounding candidate 0", integer_candidate(clusters, 0),  1, -1);
      failures += check_motion("rounding candidate 1", integer_candidate(clusters, 1), -2,  3);
      failures += check_motion("rounding candidate 2", integer_candidate(clusters, 2),  3, -2);
      failures += check_motion("rounding candidate 3", integer_candidate(clusters, 3), -1,  2);
      failures += check_motion("rounding candidate 4", integer_candidate(clusters, 4),  0,  0);

      // Seed at -0.5, and a pixel of quadrant 1 that joins cluster 0
      crossing_block(pixels);
      clusters = cluster_block(pixels);
      failures += check_motion("crossing seed 0", clusters.seeds[0],   -1,   0);
      failures += check_motion("crossing seed 1", clusters.seeds[1],    1,   1);
      failures += check_motion("crossing mean 0", clusters.means[0],    0,   0);
      failures += check_motion("crossing mean 1", clusters.means[1],    1,   1);
      failures += check_motion("crossing mean 2", clusters.means[2],  100, 100);
      failures += check_motion("crossing mean 3", clusters.means[3], -100, 100);

      // Candidate ties go to the lowest index
      costs = {16'd3, 16'd7, 16'd3, 16'd3, 16'd5};
      failures += check_value("best of 5,3,3,7,3", best_candidate(costs), 1);
      costs = {16'd9, 16'd9, 16'd9, 16'd9, 16'd9};
      failures += check_value("best of equal", best_candidate(costs), 0);

      // Raster advance and its wraps
      registers = registers_reset();
      registers = registers_write(registers, 8'h00, {16'd134, 16'd238});
      registers = registers_advance(registers);
      failures += check_value("advance x", registers.position_x, 239);
      failures += check_value("advance y", registers.position_y, 134);
      registers = registers_advance(registers);
      failures += check_value("frame wrap x", registers.position_x, 0);
      failures += check_value("frame wrap y", registers.position_y, 0);
      registers = registers_write(registers, 8'h01, {16'd2, 16'd3});
      registers = registers_write(registers, 8'h00, {16'd0, 16'hFFFF});
      registers = registers_advance(registers);
      failures += check_value("x wrap at 16 bits", registers.position_x, 0);
      failures += check_value("y kept at 16-bit x wrap", registers.position_y, 0);
      registers = registers_write(registers, 8'h07, 32'h1234_5678);
      failures += check_value("unknown address", registers.frame_width, 3);
      failures += check_value("sequence", registers.sequence_number, 3);

      // Request fields, including an origin left of and above the frame
      header    = '{sequence_number: 16'h0012, reference: 8'h5A, block_y: 16'd3, block_x: 16'd2};
      candidate = '{y: -16'sd2, x: 16'sd2};
      failures += check_value("request", request_word(header, candidate, 1),
                              64'h0012_5A_21_002D_0021);
      header    = '{sequence_number: 16'h0007, reference: 8'h00, block_y: 16'd0, block_x: 16'd0};
      candidate = '{y: -16'sd2, x: -16'sd2};
      failures += check_value("request outside", request_word(header, candidate, 4),
                              64'h0007_00_7C_FFFD_FFFD);

      // Flat reference ties every cost, so the center and candidate 0 win
      for (int i = 0; i < 256; i++)
        pixels[i] = make_pixel(0, 0, 0, 7);
      clusters = cluster_block(pixels);
      header   = '{sequence_number: 16'h4005, reference: 8'h40, block_y: 16'd1, block_x: 16'd1};
      search   = search_block(pixels, clusters,
                              {request_word(header, integer_candidate(clusters, 4), 4),
                               request_word(header, integer_candidate(clusters, 3), 3),
                               request_word(header, integer_candidate(clusters, 2), 2),
                               request_word(header, integer_candidate(clusters, 1), 1),
                               request_word(header, integer_candidate(clusters, 0), 0)});
      failures += check_value("flat best",   search.best,   0);
      failures += check_value("flat refine", search.refine, 0);
      failures += check_value("flat cost",   search.cost,   search.costs[4]);

      // Result packing
      search.vector = '{y: -16'sd3, x: 16'sd5};
      search.cost   = 16'h1234;
      search.costs  = {16'hBEEF, 64'h0};
      search.best   = 3'd2;
      search.refine = 4'd7;
      beats = result_of(header, clusters, search, 3'b101);
      failures += check_value("first beat low", beats.first_beat[63:0], 64'hFFFD_0005_0001_0001);
      failures += check_value("first beat high", beats.first_beat[127:64],
                              {14'h0005, 8'h40, 3'b101, 4'd7, 3'd2, 16'hBEEF, 16'h1234});
      failures += check_value("second beat", beats.second_beat[63:0], 64'h0);

      return failures;
    endfunction

  endclass

endpackage
