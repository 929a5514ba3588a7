// ============================================================================
// mcf_patch_in_tb.sv : unit bench of the patch input
// ============================================================================

module mcf_patch_in_tb;
  import mcf_pkg::*;

  localparam int CYCLES = 30000;

  logic          clk;
  logic          reset = 1'b1;
  logic          patch_tvalid = 1'b0;
  logic          patch_tready;
  logic [511:0]  patch_tdata = '0;
  logic [7:0]    patch_tuser = '0;
  logic          patch_tlast = 1'b0;
  logic          fill_ready = 1'b0;
  logic [15:0]   fill_sequence = '0;
  logic          fill_done;
  logic          fill_tag_error;
  logic          fill_framing_error;
  logic          write;
  logic          write_set;
  logic [2:0]    write_candidate;
  logic [3:0]    write_beat;
  logic [511:0]  write_data;

  mcf_patch_in dut (
    .clk                (clk),
    .reset              (reset),
    .patch_tvalid       (patch_tvalid),
    .patch_tready       (patch_tready),
    .patch_tdata        (patch_tdata),
    .patch_tuser        (patch_tuser),
    .patch_tlast        (patch_tlast),
    .fill_ready         (fill_ready),
    .fill_sequence      (fill_sequence),
    .fill_done          (fill_done),
    .fill_tag_error     (fill_tag_error),
    .fill_framing_error (fill_framing_error),
    .write_next         (),
    .write_set_next     (),
    .write_half_next    (),
    .write              (write),
    .write_set          (write_set),
    .write_candidate    (write_candidate),
    .write_beat         (write_beat),
    .write_data         (write_data)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  int  cycle;
  int  errors;
  int  blocks_checked;
  int  writes_checked;

  // ----------------------------------------------------------------------------
  // Reference cache
  // ----------------------------------------------------------------------------

  // Beats of consecutive blocks, each block with a tag error, a framing error,
  // both or neither on one random beat
  typedef struct packed {
    logic [511:0] data;
    logic [7:0]   user;
    logic         last;
  } beat_t;

  beat_t  source [$];
  int     source_sequence;
  bit     source_tag_error [$];
  bit     source_framing_error [$];
  int     valid_percent;

  task automatic make_block();
    int   wrong_tag;
    int   wrong_last;
    bit   tag_error;
    bit   framing_error;
    beat_t beat;

    tag_error     = $urandom_range(0, 3) == 0;
    framing_error = $urandom_range(0, 3) == 0;
    wrong_tag     = tag_error ? $urandom_range(0, 44) : -1;
    wrong_last    = framing_error ? $urandom_range(0, 44) : -1;

    for (int index = 0; index < 45; index++) begin
      beat.data = {16{$urandom}};
      beat.user = {4'(source_sequence), 1'(source_sequence), 3'(index / 9)};
      beat.last = index % 9 == 8;
      if (index == wrong_tag) beat.user = beat.user ^ (8'd1 << $urandom_range(0, 7));
      if (index == wrong_last) beat.last = !beat.last;
      source.push_back(beat);
    end

    source_tag_error.push_back(tag_error);
    source_framing_error.push_back(framing_error);
    source_sequence++;
  endtask

  // A beat stays on the port until it is taken
  bit taken_prior;

  task automatic drive_source();
    if (!patch_tvalid || taken_prior) begin
      patch_tvalid = 1'b0;
      if (source.size() < 45) make_block();
      if ($urandom_range(0, 99) < valid_percent) begin
        patch_tvalid = 1'b1;
        {patch_tdata, patch_tuser, patch_tlast} = source[0];
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Scheduler model
  // ----------------------------------------------------------------------------

  // The next block is shown from the cycle after fill_done, so fill_ready
  // in the cycle of fill_done still speaks of the old block. The new block's
  // set is sometimes still busy for a while.
  int     busy_percent;
  int     busy_until;
  logic   fill_ready_prior;

  logic fill_done_prior;

  task automatic drive_fill();
    if (fill_done_prior) begin
      fill_sequence = fill_sequence + 16'd1;
      busy_until    = $urandom_range(0, 99) < busy_percent ? cycle + 1 + $urandom_range(1, 80) : cycle + 1;
    end
    fill_ready = cycle >= busy_until;
  endtask

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  // Every beat taken is written two cycles later with its place in the
  // block, and the block's last write comes with fill_done.
  beat_t  taken [$];
  int     taken_cycle [$];
  int     taken_sequence [$];
  int     taken_count;
  int     block_start;
  int     longest_block;

  task automatic check_port();
    beat_t beat;

    taken_prior = patch_tvalid && patch_tready;
    if (taken_prior) begin
      if (!fill_ready_prior || fill_done_prior) begin
        $display("ERROR cycle %0d: beat taken with no block ready", cycle);
        errors++;
      end
      if (taken_count == 45) begin
        $display("ERROR cycle %0d: beat 46 of block %0d taken", cycle, fill_sequence);
        errors++;
      end
      if (taken_count == 0) block_start = cycle;
      {beat.data, beat.user, beat.last} = {patch_tdata, patch_tuser, patch_tlast};
      taken.push_back(beat);
      taken_cycle.push_back(cycle);
      taken_sequence.push_back(int'(fill_sequence));
      taken_count++;
      void'(source.pop_front());
    end
  endtask

  int write_index;

  task automatic check_write();
    if (write) begin
      if (taken.size() == 0) begin
        $display("ERROR cycle %0d: write with no beat taken", cycle);
        errors++;
      end else begin
        if (taken_cycle[0] + 2 != cycle) begin
          $display("ERROR cycle %0d: write of a beat taken in cycle %0d", cycle, taken_cycle[0]);
          errors++;
        end
        if (write_data !== taken[0].data || write_set !== 1'(taken_sequence[0])
            || int'(write_candidate) != write_index / 9 || int'(write_beat) != write_index % 9) begin
          $display("ERROR cycle %0d: write set %0d candidate %0d beat %0d, expected beat %0d of block %0d",
                   cycle, write_set, write_candidate, write_beat, write_index, taken_sequence[0]);
          errors++;
        end
        void'(taken.pop_front());
        void'(taken_cycle.pop_front());
        void'(taken_sequence.pop_front());
        writes_checked++;
      end
      write_index = (write_index + 1) % 45;
    end

    if (fill_done) begin
      if (write_index != 0 || taken_count != 45) begin
        $display("ERROR cycle %0d: fill_done after %0d beats", cycle, taken_count);
        errors++;
      end
      if (fill_tag_error !== source_tag_error[0] || fill_framing_error !== source_framing_error[0]) begin
        $display("ERROR cycle %0d: block %0d errors %b%b, expected %b%b", cycle, fill_sequence,
                 fill_tag_error, fill_framing_error, source_tag_error[0], source_framing_error[0]);
        errors++;
      end
      void'(source_tag_error.pop_front());
      void'(source_framing_error.pop_front());
      if (cycle - block_start > longest_block) longest_block = cycle - block_start;
      taken_count = 0;
      blocks_checked++;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Phases
  // ----------------------------------------------------------------------------

  task automatic restart();
    source.delete();
    source_tag_error.delete();
    source_framing_error.delete();
    taken.delete();
    taken_cycle.delete();
    taken_sequence.delete();
    source_sequence  = 0;
    taken_count      = 0;
    write_index      = 0;
    patch_tvalid     = 1'b0;
    fill_sequence    = '0;
    fill_ready       = 1'b0;
    fill_ready_prior = 1'b0;
    fill_done_prior  = 1'b0;
    taken_prior      = 1'b0;
    busy_until       = 0;
  endtask

  initial begin
    restart();
    repeat (4) @(negedge clk);
    reset = 1'b0;

    // Full rate first: the stream and the sets never wait
    valid_percent = 100;
    busy_percent  = 0;
    longest_block = 0;

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle == 2000) begin
        $display("longest block at full rate: %0d cycles", longest_block + 1);
        if (longest_block + 1 > 48) begin
          $display("ERROR: a block took more than 48 cycles at full rate");
          errors++;
        end
      end
      if (cycle >= 2000) begin
        valid_percent = ((cycle / 3000) % 2 == 0) ? 40 : 90;
        busy_percent  = ((cycle / 5000) % 2 == 0) ? 50 : 10;
      end

      check_write();
      fill_ready_prior = fill_ready;
      drive_fill();
      drive_source();
      check_port();
      fill_done_prior = fill_done;

      // Reset in mid-block drops the block and the beats on their way
      if (cycle == CYCLES / 2 + 17) begin
        reset = 1'b1;
        restart();
        for (int i = 0; i < 4; i++) begin
          @(negedge clk);
          cycle++;
          if (patch_tready || write || fill_done) begin
            $display("ERROR cycle %0d: activity during reset", cycle);
            errors++;
          end
        end
        reset = 1'b0;
      end

      @(negedge clk);
    end

    $display("%0d blocks and %0d writes checked, %0d errors", blocks_checked, writes_checked, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
