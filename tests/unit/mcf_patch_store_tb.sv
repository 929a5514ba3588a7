// ============================================================================
// mcf_patch_store_tb.sv : unit bench of the patch store
// ============================================================================

module mcf_patch_store_tb;
  import mcf_pkg::*;

  localparam int CYCLES      = 20000;
  localparam int SETS        = 2;
  localparam int BANKS       = 4;
  localparam int PORTS       = SETS * BANKS;
  localparam int RESET_START = CYCLES / 2;
  localparam int RESET_END   = RESET_START + 4;
  localparam int TEST_START  = 4000;
  localparam int TEST_END    = 4200;
  localparam int LONG_GAP    = 16;

  logic          clk;
  logic          reset = 1'b1;

  // ----------------------------------------------------------------------------
  // Stimulus stage
  // ----------------------------------------------------------------------------

  // The stimulus gives each command one cycle ahead, as the design's own
  // producers do, and this stage turns it into the current cycle's inputs.
  logic          test_enable_next = 1'b0;
  logic          write_next = 1'b0;
  logic          write_set_next = 1'b0;
  logic [2:0]    write_candidate_next = '0;
  logic [3:0]    write_beat_next = '0;
  logic [511:0]  write_data_next = '0;
  logic          read_next = 1'b0;
  logic          read_set_next = 1'b0;
  logic [2:0]    read_candidate_next = '0;
  logic [1:0]    read_group_next = '0;
  logic [1:0]    read_dx_next = '0;
  logic [1:0]    read_dy_next = '0;

  logic          test_enable = 1'b0;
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

  always @(posedge clk) begin
    test_enable     <= test_enable_next;
    write           <= write_next;
    write_set       <= write_set_next;
    write_candidate <= write_candidate_next;
    write_beat      <= write_beat_next;
    write_data      <= write_data_next;
    read            <= read_next;
    read_set        <= read_set_next;
    read_candidate  <= read_candidate_next;
    read_group      <= read_group_next;
    read_dx         <= read_dx_next;
    read_dy         <= read_dy_next;
  end

  // ----------------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------------

  mcf_patch_store dut (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .write_next      (write_next),
    .write_set_next  (write_set_next),
    .write_half_next (write_beat_next[0]),
    .write           (write),
    .write_set       (write_set),
    .write_candidate (write_candidate),
    .write_beat      (write_beat),
    .write_data      (write_data),
    .read_next       (read_next),
    .read_set_next   (read_set_next),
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
  // Macro clocks
  // ----------------------------------------------------------------------------

  // Port 4s + b is the clock of bank b in set s
  int  clock_edges [PORTS];
  int  clock_edges_seen [PORTS];
  bit  port_enable [PORTS];
  bit  port_test;
  bit  port_started;
  int  clock_edges_checked;

  for (genvar set = 0; set < SETS; set++) begin : g_clock_set
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_clock_bank
      always @(posedge dut.g_set[set].g_bank[bank].u_bank.u_ram.clk) clock_edges[BANKS*set + bank]++;
    end
  end

  function automatic string port_name(int port);
    return $sformatf("set %0d bank %0d clock", port / BANKS, port % BANKS);
  endfunction

  // Gate runs seen in the directed case
  bit  directed;
  int  open_cycles [PORTS];
  int  closed_cycles [PORTS];
  int  single_openings [PORTS];
  int  long_openings [PORTS];
  int  openings_after_gap [PORTS];

  task automatic clear_runs();
    for (int port = 0; port < PORTS; port++) begin
      open_cycles[port]        = 0;
      closed_cycles[port]      = 0;
      single_openings[port]    = 0;
      long_openings[port]      = 0;
      openings_after_gap[port] = 0;
    end
  endtask

  // Every macro clock pin gets one edge in each cycle with its chip enable
  // high and none in any other, except that test_enable opens every gate.
  task automatic check_clocks();
    int  edges;
    for (int port = 0; port < PORTS; port++) begin
      edges                   = clock_edges[port] - clock_edges_seen[port];
      clock_edges_seen[port]  = clock_edges[port];
      if (!port_started) begin
        continue;
      end
      clock_edges_checked += edges;

      if (port_test && edges != 1) begin
        $display("ERROR cycle %0d: %s gave %0d edges with test_enable high", cycle - 1, port_name(port), edges);
        errors++;
      end
      if (!port_test && edges != int'(port_enable[port])) begin
        $display("ERROR cycle %0d: %s gave %0d edges with its enable %0d", cycle - 1, port_name(port), edges,
                 port_enable[port]);
        errors++;
      end

      if (directed) begin
        if (edges != 0) begin
          if (closed_cycles[port] >= LONG_GAP) openings_after_gap[port]++;
          open_cycles[port]++;
          closed_cycles[port] = 0;
        end else begin
          if (open_cycles[port] == 1) single_openings[port]++;
          if (open_cycles[port] > 1) long_openings[port]++;
          open_cycles[port] = 0;
          closed_cycles[port]++;
        end
      end
    end
  endtask

  // Each gate must have opened for one cycle alone and after a long idle
  // gap. Write beats alternate between the bank pairs and reads never come
  // back to back at two lanes, so a longer opening is required only at four.
  task automatic check_runs();
    int  singles;
    int  longs;
    int  after_gaps;
    singles    = 0;
    longs      = 0;
    after_gaps = 0;
    for (int port = 0; port < PORTS; port++) begin
      singles    += single_openings[port];
      longs      += long_openings[port];
      after_gaps += openings_after_gap[port];
      if (single_openings[port] == 0 || openings_after_gap[port] == 0
          || (long_openings[port] == 0 && PIXEL_LANES == 4)) begin
        $display("ERROR directed case: %s opened %0d times alone, %0d times for longer, %0d times after a gap",
                 port_name(port), single_openings[port], long_openings[port], openings_after_gap[port]);
        errors++;
      end
    end
    $display("Directed case: %0d macro clocks opened %0d times alone, %0d times for longer, %0d times after a gap",
             PORTS, singles, longs, after_gaps);
  endtask

  // ----------------------------------------------------------------------------
  // Assertion arming
  // ----------------------------------------------------------------------------

  // The assertions stand down from the first edge with test_enable high
  // until a reset has been seen on two edges in a row.
  int  defined_checks;

  task automatic check_test_state();
    if (port_test) begin
      if (dut.reset_defined !== 1'b0) begin
        $display("ERROR cycle %0d: assertions armed with test_enable high", cycle - 1);
        errors++;
      end
      defined_checks++;
    end
  endtask

  task automatic check_armed();
    if (dut.reset_defined !== 1'b1) begin
      $display("ERROR cycle %0d: assertions not armed after the reset that followed test_enable", cycle);
      errors++;
    end
    defined_checks++;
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
    write_next = 1'b0;
    read_next  = 1'b0;

    if ($urandom_range(0, 99) < write_percent) begin
      write_next           = 1'b1;
      write_set_next       = !active_set;
      write_candidate_next = 3'(fill_candidate);
      write_beat_next      = 4'(fill_beat);
      write_data_next      = {16{$urandom}};
      fill_beat            = (fill_beat + 1) % 9;
      if (fill_beat == 0) begin
        fill_candidate = (fill_candidate + 1) % 5;
      end
    end

    if ((PIXEL_LANES == 4 || !read_prior) && $urandom_range(0, 99) < read_percent) begin
      read_next           = 1'b1;
      read_set_next       = active_set;
      read_candidate_next = 3'($urandom_range(0, 4));
      read_group_next     = 2'($urandom_range(0, 3));
      read_dx_next        = 2'($urandom_range(0, 2));
      read_dy_next        = 2'($urandom_range(0, 2));
    end

    read_prior = read_next;
  endtask

  // Even beats fill banks 0 and 1, odd beats banks 2 and 3
  task automatic take_command();
    if (read) begin
      expected.push_back(aligned_rows(int'(read_set), int'(read_candidate), int'(read_group),
                                      int'(read_dx), int'(read_dy)));
      expected_cycle.push_back(cycle);
    end
    if (write) model_write();

    for (int port = 0; port < PORTS; port++) begin
      port_enable[port] = (read && int'(read_set) == port / BANKS)
                       || (write && int'(write_set) == port / BANKS && int'(write_beat) % 2 == (port % BANKS) / 2);
    end
    port_test    = test_enable;
    port_started = 1'b1;
  endtask

  // One cycle: check the edge before, take the current command, give the next
  task automatic step();
    check_test_state();
    check_clocks();
    check_rows();
    take_command();
    drive();
    @(negedge clk);
    cycle++;
  endtask

  task automatic run_for(int cycles, int write_share, int read_share);
    write_percent = write_share;
    read_percent  = read_share;
    repeat (cycles) step();
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    read_prior     = 1'b0;
    shown_valid    = 1'b0;
    directed       = 1'b0;
    fill_candidate = 0;
    fill_beat      = 0;
    read_percent   = 0;
    write_percent  = 100;

    // The first write comes in the first cycle after reset
    active_set = 1'b1;
    repeat (3) @(negedge clk);
    drive();
    @(negedge clk);
    reset = 1'b0;

    // Both sets filled before any read
    cycle = 0;
    run_for(44, 100, 0);
    active_set = 1'b0;
    run_for(45, 100, 0);

    // Directed case, once with each set active: back-to-back accesses, then
    // single ones, each after a gap long enough for every gate to close.
    // The edge of the last fill write is checked before the runs are
    // counted.
    run_for(2, 0, 0);
    clear_runs();
    directed = 1'b1;
    for (int set = 0; set < SETS; set++) begin
      active_set = 1'(set);
      run_for(2 * LONG_GAP, 0, 0);
      run_for(9, 100, 0);
      run_for(LONG_GAP + 4, 0, 0);
      run_for(8, 0, 100);
      run_for(LONG_GAP + 4, 0, 0);
      run_for(8, 100, 100);
      run_for(LONG_GAP + 4, 0, 0);
      repeat (4) begin
        run_for(1, 100, 0);
        run_for(LONG_GAP + 4, 0, 0);
      end
      repeat (2) begin
        run_for(1, 0, 100);
        run_for(LONG_GAP + 4, 0, 0);
      end
    end
    directed = 1'b0;
    check_runs();

    // Random traffic, with one phase of test_enable high and a reset after
    // the last command has landed, which the assertions also need before
    // they take up again after test_enable. The first command after the
    // reset comes in its first cycle.
    while (cycle < CYCLES) begin
      active_set = (cycle / 300) % 2 == 1;
      case ((cycle / 1000) % 3)
        0:       begin write_percent = 100; read_percent = 100; end
        1:       begin write_percent = 30;  read_percent = 60;  end
        default: begin write_percent = 70;  read_percent = 10;  end
      endcase
      if (cycle >= RESET_START - 4 && cycle < RESET_END - 1) begin
        write_percent = 0;
        read_percent  = 0;
      end
      if (cycle == RESET_END - 1) begin
        write_percent = 100;
        read_percent  = 100;
      end
      if (cycle == RESET_END) begin
        check_armed();
      end
      reset            = cycle >= RESET_START && cycle < RESET_END;
      test_enable_next = cycle >= TEST_START - 1 && cycle < TEST_END - 1;
      step();
    end

    run_for(5, 0, 0);

    if (expected.size() != 0) begin
      $display("ERROR %0d reads never shown", expected.size());
      errors++;
    end

    $display("%0d reads checked, %0d macro clock edges checked, %0d assertion arming checks, %0d errors",
             reads_checked, clock_edges_checked, defined_checks, errors);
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
