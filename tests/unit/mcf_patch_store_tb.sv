// ============================================================================
// mcf_patch_store_tb.sv : unit bench of the patch store
// ============================================================================

module mcf_patch_store_tb;
  import mcf_pkg::*;

  localparam int CYCLES = 20000;

  logic          clk;
  logic          reset = 1'b1;
  logic          write = 1'b0;
  logic          write_set = 1'b0;
  logic [2:0]    write_candidate = '0;
  logic [3:0]    write_beat = '0;
  logic [511:0]  write_data = '0;
  logic          read = 1'b0;
  logic          read_set = 1'b0;
  logic [2:0]    read_candidate = '0;
  logic [1:0]    read_group = '0;
  logic [1:0]    read_dx = '0;
  logic [1:0]    read_dy = '0;
  logic [511:0]  patch_rows;

  mcf_patch_store dut (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (1'b0),
    .write           (write),
    .write_set       (write_set),
    .write_candidate (write_candidate),
    .write_beat      (write_beat),
    .write_data      (write_data),
    .read            (read),
    .read_set        (read_set),
    .read_candidate  (read_candidate),
    .read_group      (read_group),
    .read_dx         (read_dx),
    .read_dy         (read_dy),
    .patch_rows      (patch_rows)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // ----------------------------------------------------------------------------
  // Reference model
  // ----------------------------------------------------------------------------

  // Pixels of every patch row, by set and candidate
  logic [255:0]  patch [2][5][18];
  logic [511:0]  expected [$];
  int            expected_cycle [$];
  logic [511:0]  shown;
  bit            shown_valid;
  int            cycle;
  int            errors;
  int            reads_checked;

  function automatic logic [511:0] aligned_rows(int set, int candidate, int group, int dx, int dy);
    logic [511:0] rows;
    for (int row = 0; row < 4; row++) begin
      for (int pixel = 0; pixel < 16; pixel++) begin
        rows[128*row + 8*pixel +: 8] = patch[set][candidate][4*group + dy + row][8*(dx + pixel) +: 8];
      end
    end
    return rows;
  endfunction

  task automatic model_write();
    int beat;
    beat = int'(write_beat);
    patch[write_set][write_candidate][2*beat]     = write_data[255:0];
    patch[write_set][write_candidate][2*beat + 1] = write_data[511:256];
  endtask

  // ----------------------------------------------------------------------------
  // Checker
  // ----------------------------------------------------------------------------

  // A command's rows appear three cycles after it and stay until the next
  // command's rows replace them.
  task automatic check_rows();
    if (expected_cycle.size() != 0 && expected_cycle[0] + 3 == cycle) begin
      shown       = expected.pop_front();
      shown_valid = 1'b1;
      void'(expected_cycle.pop_front());
      reads_checked++;
    end
    if (shown_valid && patch_rows !== shown) begin
      $display("ERROR cycle %0d: rows %h, expected %h", cycle, patch_rows, shown);
      errors++;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------------

  // One set is read while the other fills, as in the block schedule. The
  // roles change every few hundred cycles.
  logic  active_set;
  int    fill_candidate;
  int    fill_beat;
  int    write_percent;
  int    read_percent;
  logic  read_prior;

  task automatic drive();
    write = 1'b0;
    read  = 1'b0;

    if ($urandom_range(0, 99) < write_percent) begin
      write           = 1'b1;
      write_set       = !active_set;
      write_candidate = 3'(fill_candidate);
      write_beat      = 4'(fill_beat);
      write_data      = {16{$urandom}};
      fill_beat       = (fill_beat + 1) % 9;
      if (fill_beat == 0) begin
        fill_candidate = (fill_candidate + 1) % 5;
      end
    end

    if ((PIXEL_LANES == 4 || !read_prior) && $urandom_range(0, 99) < read_percent) begin
      read           = 1'b1;
      read_set       = active_set;
      read_candidate = 3'($urandom_range(0, 4));
      read_group     = 2'($urandom_range(0, 3));
      read_dx        = 2'($urandom_range(0, 2));
      read_dy        = 2'($urandom_range(0, 2));
    end
  endtask

  initial begin
    read_prior     = 1'b0;
    shown_valid    = 1'b0;
    fill_candidate = 0;
    fill_beat      = 0;
    read_percent   = 0;
    write_percent  = 100;
    repeat (4) @(negedge clk);
    reset = 1'b0;

    // Both sets filled before any read
    for (cycle = 0; cycle < 90; cycle++) begin
      active_set = cycle < 45;
      drive();
      model_write();
      @(negedge clk);
    end

    for (cycle = 90; cycle < CYCLES; cycle++) begin
      active_set = (cycle / 300) % 2 == 1;
      case ((cycle / 1000) % 3)
        0:       begin write_percent = 100; read_percent = 100; end
        1:       begin write_percent = 30;  read_percent = 60;  end
        default: begin write_percent = 70;  read_percent = 10;  end
      endcase

      check_rows();
      drive();
      if (read) begin
        expected.push_back(aligned_rows(int'(read_set), int'(read_candidate), int'(read_group),
                                        int'(read_dx), int'(read_dy)));
        expected_cycle.push_back(cycle);
      end
      if (write) model_write();
      read_prior = read;

      // A reset after the last command has landed leaves its rows in place
      if (cycle == CYCLES / 2) begin
        for (int i = 0; i < 8; i++) begin
          @(negedge clk);
          cycle++;
          write = 1'b0;
          read  = 1'b0;
          reset = i >= 3 && i < 7;
          check_rows();
        end
      end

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
