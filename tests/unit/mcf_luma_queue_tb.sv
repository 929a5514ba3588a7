// ============================================================================
// mcf_luma_queue_tb.sv : unit bench of the luma queue
// ============================================================================

module mcf_luma_queue_tb;
  import mcf_pkg::*;

  localparam int CYCLES = 20000;

  logic          clk;
  logic          reset = 1'b1;
  logic          write = 1'b0;
  logic [3:0]    write_slot = '0;
  logic [5:0]    write_beat = '0;
  logic [31:0]   write_data = '0;
  logic          read = 1'b0;
  logic [3:0]    read_slot = '0;
  logic [1:0]    read_group = '0;
  logic [511:0]  source_rows;

  mcf_luma_queue dut (
    .clk         (clk),
    .reset       (reset),
    .write       (write),
    .write_slot  (write_slot),
    .write_beat  (write_beat),
    .write_data  (write_data),
    .read        (read),
    .read_slot   (read_slot),
    .read_group  (read_group),
    .source_rows (source_rows)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // ----------------------------------------------------------------------------
  // Reference model
  // ----------------------------------------------------------------------------

  // Luma of every slot as rows of 16 pixels
  logic [7:0]    luma [16][16][16];
  logic [511:0]  expected [$];
  int            expected_cycle [$];
  logic [511:0]  shown;
  bit            shown_valid;
  int            cycle;
  int            errors;
  int            reads_checked;

  function automatic logic [511:0] group_rows(int slot, int group);
    logic [511:0] rows;
    for (int row = 0; row < 4; row++) begin
      for (int pixel = 0; pixel < 16; pixel++) begin
        rows[128*row + 8*pixel +: 8] = luma[slot][4*group + row][pixel];
      end
    end
    return rows;
  endfunction

  task automatic model_write();
    int beat;
    beat = int'(write_beat);
    for (int pixel = 0; pixel < 4; pixel++) begin
      luma[write_slot][beat / 4][4 * (beat % 4) + pixel] = write_data[8*pixel +: 8];
    end
  endtask

  // ----------------------------------------------------------------------------
  // Checker
  // ----------------------------------------------------------------------------

  // A read's rows appear three cycles after its command and stay until the
  // next read's rows replace them.
  task automatic check_rows();
    if (expected_cycle.size() != 0 && expected_cycle[0] + 3 == cycle) begin
      shown       = expected.pop_front();
      shown_valid = 1'b1;
      void'(expected_cycle.pop_front());
      reads_checked++;
    end
    if (shown_valid && source_rows !== shown) begin
      $display("ERROR cycle %0d: rows %h, expected %h", cycle, source_rows, shown);
      errors++;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------------

  // Writes go to one slot at a time, as blocks arrive, and never to the word
  // being read in the same cycle.
  int  fill_slot;
  int  fill_beat;
  int  write_percent;
  int  read_percent;

  task automatic drive();
    write = 1'b0;
    read  = 1'b0;

    if ($urandom_range(0, 99) < write_percent) begin
      write      = 1'b1;
      write_slot = 4'(fill_slot);
      write_beat = 6'(fill_beat);
      write_data = $urandom;
      fill_beat  = (fill_beat + 1) % 64;
      if (fill_beat == 0) begin
        fill_slot = (fill_slot + 1) % 16;
      end
    end

    if ((PIXEL_LANES == 4 || !read_prior) && $urandom_range(0, 99) < read_percent) begin
      read       = 1'b1;
      read_slot  = 4'($urandom_range(0, 15));
      read_group = 2'($urandom_range(0, 3));
      if (write && read_slot == write_slot && read_group == write_beat[5:4]) begin
        read_slot = read_slot + 4'd1;
      end
    end
  endtask

  logic read_prior;

  initial begin
    read_prior  = 1'b0;
    shown_valid = 1'b0;
    fill_slot   = 0;
    fill_beat   = 0;
    repeat (4) @(negedge clk);
    reset = 1'b0;

    // Every slot written once before any read
    write_percent = 100;
    read_percent  = 0;
    for (cycle = 0; cycle < 16 * 64; cycle++) begin
      drive();
      if (write) model_write();
      @(negedge clk);
    end

    for (cycle = 16 * 64; cycle < CYCLES; cycle++) begin
      case ((cycle / 1000) % 3)
        0:       begin write_percent = 100; read_percent = 100; end
        1:       begin write_percent = 50;  read_percent = 30;  end
        default: begin write_percent = 10;  read_percent = 80;  end
      endcase

      check_rows();
      drive();

      // The macro reads the word as it stands before this cycle's write
      if (read) begin
        expected.push_back(group_rows(int'(read_slot), int'(read_group)));
        expected_cycle.push_back(cycle);
      end
      if (write) model_write();
      read_prior = read;

      @(negedge clk);
    end

    write = 1'b0;
    read  = 1'b0;
    for (int i = 0; i < 4; i++) begin
      check_rows();
      cycle++;
      @(negedge clk);
    end

    if (expected.size() != 0) begin
      $display("ERROR %0d reads never shown", expected.size());
      errors++;
    end

    $display("%0d reads checked, %0d errors", reads_checked, errors);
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
