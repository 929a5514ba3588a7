// ============================================================================
// mcf_hint_in_tb.sv : unit bench of the hint stream input
// ============================================================================

module mcf_hint_in_tb;
  import mcf_pkg::*;

  localparam int BLOCKS      = 200;
  localparam int FAST_BLOCKS = 20;
  localparam int RESET_BLOCK = 90;

  logic                  clk;
  logic                  reset = 1'b1;
  logic                  test_enable = 1'b0;
  logic                  hint_tvalid = 1'b0;
  logic                  hint_tready;
  logic [HINT_WIDTH-1:0] hint_tdata = '0;
  logic                  hint_tuser = 1'b0;
  logic                  hint_tlast = 1'b0;
  logic                  pixel_valid;
  logic [5:0]            pixel_beat;
  logic [HINT_WIDTH-1:0] pixel_data;
  logic                  header_valid;
  block_desc_t           header;
  logic                  luma_write;
  logic [3:0]            luma_write_slot;
  logic [5:0]            luma_write_beat;
  logic [31:0]           luma_write_data;
  logic                  slot_release = 1'b0;

  mcf_hint_in dut (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .hint_tvalid     (hint_tvalid),
    .hint_tready     (hint_tready),
    .hint_tdata      (hint_tdata),
    .hint_tuser      (hint_tuser),
    .hint_tlast      (hint_tlast),
    .pixel_valid     (pixel_valid),
    .pixel_beat      (pixel_beat),
    .pixel_data      (pixel_data),
    .header_valid    (header_valid),
    .header          (header),
    .luma_write_next      (),
    .luma_write_beat_next (),
    .luma_write      (luma_write),
    .luma_write_slot (luma_write_slot),
    .luma_write_beat (luma_write_beat),
    .luma_write_data (luma_write_data),
    .slot_release    (slot_release)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // ----------------------------------------------------------------------------
  // Stream source
  // ----------------------------------------------------------------------------

  typedef struct packed {
    logic                  user;
    logic                  last;
    logic [HINT_WIDTH-1:0] data;
  } beat_t;

  beat_t beats [$];
  int    blocks_queued;

  function automatic beat_t config_beat(logic [7:0] address, logic [31:0] value);
    beat_t beat;

    beat.user = 1'b1;
    beat.last = 1'($urandom());
    beat.data = {HINT_WIDTH{1'b0}};
    for (int word = 0; word < HINT_WIDTH / 32; word++) begin
      beat.data[32 * word +: 32] = $urandom();
    end
    beat.data[7:0]   = address;
    beat.data[63:32] = value;
    return beat;
  endfunction

  // Configuration beats between blocks and now and then inside one
  task automatic queue_block(bit fast);
    int    config_beats;
    int    config_at;
    bit    bad_last;

    config_beats = fast ? 0 : $urandom_range(0, 3);
    case ($urandom_range(0, 5))
      0, 1:    config_at = 1;
      2:       config_at = $urandom_range(2, 63);
      default: config_at = 0;
    endcase
    bad_last     = !fast && $urandom_range(0, 5) == 0;
    for (int beat_number = 0; beat_number < 64; beat_number++) begin
      beat_t beat;

      // A POSITION write right behind a first beat meets the raster advance
      if (beat_number == config_at && config_at == 1 && !fast) begin
        beats.push_back(config_beat(CFG_POSITION, {16'($urandom_range(0, 6)), 16'($urandom_range(0, 6))}));
      end else if (beat_number == config_at) begin
        for (int index = 0; index < config_beats; index++) begin
          case ($urandom_range(0, 6))
            0:       beats.push_back(config_beat(CFG_FRAME, {16'($urandom_range(1, 4)), 16'($urandom_range(1, 5))}));
            1:       beats.push_back(config_beat(CFG_FRAME, $urandom()));
            2:       beats.push_back(config_beat(CFG_REFERENCE, $urandom()));
            3:       beats.push_back(config_beat(8'($urandom_range(3, 255)), $urandom()));
            default: beats.push_back(config_beat(CFG_POSITION, {16'($urandom_range(0, 6)), 16'($urandom_range(0, 6))}));
          endcase
        end
      end
      beat.user = 1'b0;
      beat.last = beat_number == 63;
      if (bad_last && beat_number == 31) begin
        beat.last = 1'b1;
      end
      if (bad_last && beat_number == 63) begin
        beat.last = 1'($urandom());
      end
      for (int word = 0; word < HINT_WIDTH / 32; word++) begin
        beat.data[32 * word +: 32] = $urandom();
      end
      beats.push_back(beat);
    end
    blocks_queued++;
  endtask

  // ----------------------------------------------------------------------------
  // Reference
  // ----------------------------------------------------------------------------

  typedef struct packed {
    logic                  header_valid;
    block_desc_t           header;
    logic [5:0]            beat;
    logic [HINT_WIDTH-1:0] data;
  } pixel_t;

  pixel_t      expected [$];
  logic [15:0] position_x;
  logic [15:0] position_y;
  logic [15:0] frame_width;
  logic [15:0] frame_height;
  logic [7:0]  reference;
  logic [15:0] sequence_number;
  int          beat_count;
  block_desc_t block;

  task automatic model_reset();
    position_x      = '0;
    position_y      = '0;
    frame_width     = 16'd240;
    frame_height    = 16'd135;
    reference       = '0;
    sequence_number = '0;
    beat_count      = 0;
    expected.delete();
  endtask

  task automatic model_beat(beat_t beat);
    pixel_t pixel;

    if (beat.user) begin
      case (beat.data[7:0])
        CFG_POSITION: begin
          position_x = beat.data[47:32];
          position_y = beat.data[63:48];
        end
        CFG_FRAME: begin
          frame_width  = beat.data[47:32];
          frame_height = beat.data[63:48];
        end
        CFG_REFERENCE: reference = beat.data[39:32];
        default: ;
      endcase
      return;
    end

    if (beat_count == 0) begin
      block                    = '0;
      block.block_x            = position_x;
      block.block_y            = position_y;
      block.reference          = reference;
      block.sequence_number    = sequence_number;
      block.slot               = sequence_number[3:0];
      sequence_number++;
      position_x++;
      if (position_x == frame_width) begin
        position_x = '0;
        position_y++;
        if (position_y == frame_height) begin
          position_y = '0;
        end
      end
    end
    if (beat.last != (beat_count == 63)) begin
      block.hint_framing_error = 1'b1;
    end

    pixel.header_valid = beat_count == 63;
    pixel.header       = block;
    pixel.beat         = 6'(beat_count);
    pixel.data         = beat.data;
    expected.push_back(pixel);
    beat_count = (beat_count + 1) % 64;
  endtask

  // ----------------------------------------------------------------------------
  // Releases
  // ----------------------------------------------------------------------------

  // A block is released in start order, after a delay that is short in the
  // fast phase and long enough elsewhere to fill all 16 slots.
  int release_due [$];
  int started;
  int released;
  int release_last;

  // ----------------------------------------------------------------------------
  // Clocking
  // ----------------------------------------------------------------------------

  // The transfer is sampled at the rising edge; inputs change and outputs
  // are read at the falling edge.
  bit    transferred;
  beat_t offered;

  always @(posedge clk) begin
    transferred = hint_tvalid && hint_tready && !reset;
  end

  int cycle;
  int errors;
  int checked;
  int last_transfer;
  int fast_first;
  int fast_last;
  int reset_end;
  int reset_release = -2;
  int max_in_flight;
  bit fast_phase = 1'b1;

  // Output checks are off while a scan shift leaves the state arbitrary
  bit checking = 1'b1;

  // ----------------------------------------------------------------------------
  // Scan shift
  // ----------------------------------------------------------------------------

  // Each shift starts inside a block, with pixels arriving, half the slots
  // taken or a configuration beat offered in turn, while the stream and the
  // releases go on. It ends with a cycle of test_enable low and a reset, and
  // the next shift waits until a whole block has been checked after it.
  localparam int SHIFT_LONGEST = 300;
  localparam int SHIFT_WAIT    = 2000;

  int shift_total;
  int shift_block [$];
  int shifts_done;
  int shift_left;
  int shift_shortest = SHIFT_LONGEST;
  int shift_longest;
  int shift_waited;
  int shift_reset_end;
  bit shifting;
  bit shift_reset_due;
  bit armed_check_due;
  int blocks_after_shift;
  int blocks_after_shifts;
  int defined_checks;

  initial begin
    int window;
    shift_total = $urandom_range(8, 12);
    window      = (BLOCKS - FAST_BLOCKS - 20) / shift_total;
    for (int shift = 0; shift < shift_total; shift++) begin
      shift_block.push_back(FAST_BLOCKS + 5 + shift * window + $urandom_range(0, window / 2));
    end
  end

  function automatic bit block_under_way(int kind);
    case (kind)
      0:       return hint_tvalid && beat_count inside {[1:62]};
      1:       return started - released >= LUMA_SLOTS / 2;
      default: return hint_tvalid && offered.user;
    endcase
  endfunction

  // The reset inside block RESET_BLOCK must not fall inside a shift
  function automatic bit shift_due();
    if (shift_block.size() == 0 || blocks_queued < shift_block[0]) return 1'b0;
    if (fast_phase || reset || cycle < reset_end || blocks_queued > BLOCKS - 5) return 1'b0;
    if (shifts_done != 0 && blocks_after_shift == 0) return 1'b0;
    return reset_end != 0 || blocks_queued < RESET_BLOCK - 8;
  endfunction

  task automatic start_shift();
    int length;
    case (shifts_done)
      0:       length = 1;
      1:       length = SHIFT_LONGEST;
      default: length = $urandom_range(0, 2) == 0 ? $urandom_range(1, 8) : $urandom_range(1, SHIFT_LONGEST);
    endcase
    shift_shortest = length < shift_shortest ? length : shift_shortest;
    shift_longest  = length > shift_longest ? length : shift_longest;
    void'(shift_block.pop_front());
    test_enable  = 1'b1;
    checking     = 1'b0;
    shifting     = 1'b1;
    shift_left   = length - 1;
    shift_waited = 0;
    shifts_done++;
  endtask

  task automatic step_shift();
    if (shift_reset_due) begin
      shift_reset_end = cycle + (shifts_done == 1 ? 2 : $urandom_range(2, 6));
      beats.delete();
      release_due.delete();
      released = started;
      queue_block(1'b0);
      shift_reset_due    = 1'b0;
      armed_check_due    = 1'b1;
      checking           = 1'b1;
      blocks_after_shift = 0;
    end else if (shifting) begin
      if (dut.reset_defined !== 1'b0) begin
        $display("hint_in: cycle %0d assertions armed during a scan shift", cycle);
        errors++;
      end
      defined_checks++;
      if (shift_left == 0) begin
        // The chains leave every register at a value of their own, so the
        // control registers take random values at the end of the shift.
        dut.in_flight      = 5'($urandom);
        dut.block_sequence = 16'($urandom);
        dut.luma_slot      = 4'($urandom);
        test_enable     = 1'b0;
        shifting        = 1'b0;
        shift_reset_due = 1'b1;
      end else begin
        shift_left--;
      end
    end else if (shift_due()) begin
      shift_waited++;
      if (block_under_way(shifts_done % 3) || (shift_waited > SHIFT_WAIT && started > released)) begin
        start_shift();
      end
    end
  endtask

  always @(negedge clk) begin
    cycle++;

    // Transfer of the previous edge
    if (transferred) begin
      if (checking && PIXEL_LANES == 2 && last_transfer == cycle - 1) begin
        $display("hint_in: cycle %0d beats in two consecutive cycles", cycle);
        errors++;
      end
      last_transfer = cycle;
      if (!offered.user && beat_count == 0) begin
        if (checking && started - released >= LUMA_SLOTS) begin
          $display("hint_in: cycle %0d first beat with %0d blocks in flight", cycle, started - released);
          errors++;
        end
        started++;
        if (started - released > max_in_flight) begin
          max_in_flight = started - released;
        end
        release_last = (release_last > cycle ? release_last : cycle)
                     + (fast_phase ? 1 : $urandom_range(0, 200 * 4 / PIXEL_LANES));
        release_due.push_back(release_last);
        if (fast_phase && started == 1) begin
          fast_first = cycle;
        end
      end
      if (!offered.user && beat_count == 63 && started == FAST_BLOCKS && fast_phase) begin
        fast_last  = cycle;
        fast_phase = 1'b0;
      end
      model_beat(offered);
      void'(beats.pop_front());
    end

    // Outputs
    if (checking && (luma_write != pixel_valid || luma_write_beat != pixel_beat)) begin
      $display("hint_in: cycle %0d luma write apart from the pixel beat", cycle);
      errors++;
    end
    if (checking && header_valid && !pixel_valid) begin
      $display("hint_in: cycle %0d header without a pixel beat", cycle);
      errors++;
    end
    if (checking && pixel_valid) begin
      if (expected.size() == 0) begin
        $display("hint_in: cycle %0d pixel beat without a transfer", cycle);
        errors++;
      end else begin
        pixel_t      want;
        logic [31:0] luma;

        want = expected.pop_front();
        for (int pixel = 0; pixel < 4; pixel++) begin
          luma[8 * pixel +: 8] = want.data[64 * pixel + 56 +: 8];
        end
        if (pixel_beat != want.beat || pixel_data != want.data || header_valid != want.header_valid
            || luma_write_slot != want.header.slot || luma_write_data != luma
            || (header_valid && header != want.header)) begin
          if (errors < 10) begin
            $display("hint_in: cycle %0d beat %0d header %0d %h, expected beat %0d header %0d %h", cycle,
                     pixel_beat, header_valid, header, want.beat, want.header_valid, want.header);
          end
          errors++;
        end
        checked++;
        if (header_valid && shifts_done != 0) begin
          blocks_after_shift++;
          blocks_after_shifts++;
        end
      end
    end

    // Reset at the start and once inside a block
    if (blocks_queued == RESET_BLOCK && beat_count == 20 && reset_end == 0) begin
      reset_end = cycle + 4;
      beats.delete();
      release_due.delete();
      released = started;
      queue_block(1'b0);
    end
    step_shift();
    if (cycle == reset_release + 1 && !hint_tready) begin
      $display("hint_in: cycle %0d not ready in the first cycle after reset", cycle);
      errors++;
    end

    // Assertions back once a shift's reset has acted
    if (cycle == reset_release + 1 && armed_check_due) begin
      if (dut.reset_defined !== 1'b1) begin
        $display("hint_in: cycle %0d assertions not armed after the reset that followed a scan shift", cycle);
        errors++;
      end
      defined_checks++;
      armed_check_due = 1'b0;
    end

    if (reset && !(cycle < 5 || cycle < reset_end || cycle < shift_reset_end)) begin
      reset_release = cycle;
    end
    reset = cycle < 5 || cycle < reset_end || cycle < shift_reset_end;
    if (reset) begin
      model_reset();
    end

    // Releases
    slot_release = 1'b0;
    if (!reset && release_due.size() != 0 && release_due[0] <= cycle) begin
      slot_release = 1'b1;
      released++;
      void'(release_due.pop_front());
    end

    // Source
    if (beats.size() < 80 && blocks_queued < BLOCKS) begin
      queue_block(blocks_queued < FAST_BLOCKS);
    end
    if (reset || beats.size() == 0) begin
      hint_tvalid = 1'b0;
    end else if (!hint_tvalid || transferred) begin
      offered     = beats[0];
      hint_tvalid = fast_phase || $urandom_range(0, 4) != 0;
    end
    {hint_tuser, hint_tlast, hint_tdata} = offered;

    if ((blocks_queued == BLOCKS && beats.size() == 0 && expected.size() == 0) || cycle > 200000) begin
      finish_run();
    end
  end

  task automatic finish_run();
    int fast_cycles;

    fast_cycles = fast_last - fast_first + 1;
    if (beats.size() != 0 || expected.size() != 0) begin
      $display("hint_in: stream stopped with %0d beats left", beats.size() + expected.size());
      errors++;
    end
    if (fast_cycles != 64 * FAST_BLOCKS * 4 / PIXEL_LANES - (4 / PIXEL_LANES - 1)) begin
      $display("hint_in: %0d fast blocks took %0d cycles", FAST_BLOCKS, fast_cycles);
      errors++;
    end
    if (max_in_flight != LUMA_SLOTS) begin
      $display("hint_in: at most %0d blocks in flight", max_in_flight);
      errors++;
    end
    if (shifts_done < 5 || blocks_after_shift == 0 || armed_check_due) begin
      $display("hint_in: %0d scan shifts, %0d blocks checked after the last", shifts_done, blocks_after_shift);
      errors++;
    end
    $display("hint_in: %0d scan shifts of %0d to %0d cycles, %0d assertion arming checks, %0d blocks checked after them",
             shifts_done, shift_shortest, shift_longest, defined_checks, blocks_after_shifts);
    $display("hint_in: %0d pixel beats, %0d cycles for %0d fast blocks, %0d errors",
             checked, fast_cycles, FAST_BLOCKS, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  endtask

endmodule
