// ============================================================================
// mcf_luma_queue_tb.sv : unit bench of the luma queue
// ============================================================================

module mcf_luma_queue_tb;
  import mcf_pkg::*;

  localparam int CYCLES      = 20000;
  localparam int BANKS       = 8;
  localparam int PORTS       = 2 * BANKS;
  localparam int TEST_START  = 4000;
  localparam int TEST_END    = 4200;
  localparam int RESET_START = 5000;
  localparam int RESET_END   = RESET_START + 4;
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
  logic [3:0]    write_slot_next = '0;
  logic [5:0]    write_beat_next = '0;
  logic [31:0]   write_data_next = '0;
  logic          read_next = 1'b0;
  logic [3:0]    read_slot_next = '0;
  logic [1:0]    read_group_next = '0;

  logic          test_enable = 1'b0;
  logic          write = 1'b0;
  logic [3:0]    write_slot = '0;
  logic [5:0]    write_beat = '0;
  logic [31:0]   write_data = '0;
  logic          read = 1'b0;
  logic [3:0]    read_slot = '0;
  logic [1:0]    read_group = '0;
  logic [511:0]  source_rows;

  always @(posedge clk) begin
    test_enable <= test_enable_next;
    write       <= write_next;
    write_slot  <= write_slot_next;
    write_beat  <= write_beat_next;
    write_data  <= write_data_next;
    read        <= read_next;
    read_slot   <= read_slot_next;
    read_group  <= read_group_next;
  end

  // ----------------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------------

  mcf_luma_queue dut (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .write_next      (write_next),
    .write_beat_next (write_beat_next),
    .write           (write),
    .write_slot      (write_slot),
    .write_beat      (write_beat),
    .write_data      (write_data),
    .read_next       (read_next),
    .read            (read),
    .read_slot       (read_slot),
    .read_group      (read_group),
    .source_rows     (source_rows)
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

  // Row r, columns 8h to 8h + 7, lie in bank 2 * (r mod 4) + h
  function automatic int beat_bank(int beat);
    return 2 * ((beat / 4) % 4) + (beat % 4) / 2;
  endfunction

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
  // Macro clocks
  // ----------------------------------------------------------------------------

  // Ports 0 to 7 are the banks' write clocks, ports 8 to 15 their read clocks
  int  clock_edges [PORTS];
  int  clock_edges_seen [PORTS];
  bit  port_enable [PORTS];
  bit  port_test;
  bit  port_started;
  int  clock_edges_checked;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_clock
    always @(posedge dut.g_bank[bank].u_bank.u_ram.wclk) clock_edges[bank]++;
    always @(posedge dut.g_bank[bank].u_bank.u_ram.rclk) clock_edges[BANKS + bank]++;
  end

  function automatic string port_name(int port);
    if (port < BANKS) begin
      return $sformatf("bank %0d write clock", port);
    end
    return $sformatf("bank %0d read clock", port - BANKS);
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

  // Every macro clock pin gets one edge in each cycle with its port enabled
  // and none in any other, except that test_enable opens every gate.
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

  // Each gate must have opened for one cycle alone, for two or more cycles in
  // a row, and after a long idle gap. Reads never come back to back at two
  // lanes.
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
          || (long_openings[port] == 0 && (port < BANKS || PIXEL_LANES == 4))) begin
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

  // Writes go to one slot at a time, as blocks arrive, and never to the word
  // being read in the same cycle.
  int  fill_slot;
  int  fill_beat;
  int  write_percent;
  int  read_percent;
  logic read_prior;

  task automatic drive();
    write_next = 1'b0;
    read_next  = 1'b0;

    if ($urandom_range(0, 99) < write_percent) begin
      write_next      = 1'b1;
      write_slot_next = 4'(fill_slot);
      write_beat_next = 6'(fill_beat);
      write_data_next = $urandom;
      fill_beat       = (fill_beat + 1) % 64;
      if (fill_beat == 0) begin
        fill_slot = (fill_slot + 1) % 16;
      end
    end

    if ((PIXEL_LANES == 4 || !read_prior) && $urandom_range(0, 99) < read_percent) begin
      read_next       = 1'b1;
      read_slot_next  = 4'($urandom_range(0, 15));
      read_group_next = 2'($urandom_range(0, 3));
      if (write_next && read_slot_next == write_slot_next && read_group_next == write_beat_next[5:4]) begin
        read_slot_next = read_slot_next + 4'd1;
      end
    end

    read_prior = read_next;
  endtask

  // The macro reads the word as it stands before this cycle's write
  task automatic take_command();
    if (read) begin
      expected.push_back(group_rows(int'(read_slot), int'(read_group)));
      expected_cycle.push_back(cycle);
    end
    if (write) model_write();

    for (int bank = 0; bank < BANKS; bank++) begin
      port_enable[bank]         = write && beat_bank(int'(write_beat)) == bank;
      port_enable[BANKS + bank] = read;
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
    read_prior    = 1'b0;
    shown_valid   = 1'b0;
    directed      = 1'b0;
    fill_slot     = 0;
    fill_beat     = 0;
    write_percent = 100;
    read_percent  = 0;

    // The first write comes in the first cycle after reset
    repeat (3) @(negedge clk);
    drive();
    @(negedge clk);
    reset = 1'b0;

    // Every slot written once before any read
    cycle = 0;
    run_for(16 * 64 - 1, 100, 0);

    // Directed case: back-to-back accesses, then single ones, each after a
    // gap long enough for every gate to close. The sixteen single writes
    // reach every bank. The edge of the last fill write is checked before
    // the runs are counted.
    run_for(2, 0, 0);
    clear_runs();
    directed = 1'b1;
    run_for(2 * LONG_GAP, 0, 0);
    run_for(16, 100, 0);
    run_for(LONG_GAP + 4, 0, 0);
    run_for(8, 0, 100);
    run_for(LONG_GAP + 4, 0, 0);
    run_for(16, 100, 100);
    run_for(LONG_GAP + 4, 0, 0);
    repeat (16) begin
      run_for(1, 100, 0);
      run_for(LONG_GAP + 4, 0, 0);
    end
    repeat (2) begin
      run_for(1, 0, 100);
      run_for(LONG_GAP + 4, 0, 0);
    end
    run_for(1, 100, 100);
    run_for(LONG_GAP + 4, 0, 0);
    directed = 1'b0;
    check_runs();

    // Random traffic, with one phase of test_enable high and a reset after
    // it, which the assertions need before they take up again. The reset
    // comes after the last command has landed, and the first command after
    // it in its first cycle.
    while (cycle < CYCLES) begin
      case ((cycle / 1000) % 3)
        0:       begin write_percent = 100; read_percent = 100; end
        1:       begin write_percent = 50;  read_percent = 30;  end
        default: begin write_percent = 10;  read_percent = 80;  end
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
