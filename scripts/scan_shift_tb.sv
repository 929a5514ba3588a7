// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS       = 16;
  localparam int    EXTRA_CYCLES = 64;
  localparam real   SHIFT_PERIOD = 10.0;

  // ----------------------------------------------------------------------------
  // Block in shift mode
  // ----------------------------------------------------------------------------

  logic                clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;

  bluebottle_mcf dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hint_tvalid   (1'b0),
    .hint_tready   (),
    .hint_tdata    ('0),
    .hint_tuser    (1'b0),
    .hint_tlast    (1'b0),
    .preq_valid    (),
    .preq_ready    (1'b0),
    .preq_data     (),
    .patch_tvalid  (1'b0),
    .patch_tready  (),
    .patch_tdata   ('0),
    .patch_tuser   ('0),
    .patch_tlast   (1'b0),
    .result_tvalid (),
    .result_tready (1'b0),
    .result_tdata  (),
    .result_tlast  (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Chain lengths from the stitch's order
  // ----------------------------------------------------------------------------

  int    lengths [CHAINS];
  int    longest;
  int    chain_of [string];
  int    spare_flops;
  int    spares_chained;
  int    flops_unchained;
  string first_misplaced;

  initial begin
    string path;
    string line;
    string name;
    int    file;
    int    chain;
    int    position;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot read %s", path);
    end
    foreach (lengths[k]) lengths[k] = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() > 0 && line[0] != "#") begin
        if ($sscanf(line, "%d %d %s", chain, position, name) != 3 || chain < 0 || chain >= CHAINS) begin
          $fatal(1, "scan_shift: unreadable line in %s: %s", path, line);
        end
        lengths[chain]++;
        chain_of[name] = chain;
      end
    end
    $fclose(file);

    // Spare flops are tied off and stand in no chain, so every scan flop
    // of the netlist is either a chain flop or a spare.
    if (!$value$plusargs("flops=%s", path)) begin
      $fatal(1, "scan_shift: no +flops=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot read %s", path);
    end
    spare_flops = 0;
    spares_chained = 0;
    flops_unchained = 0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s", name) != 1) continue;
      if (name.substr(0, 5) == "spare_") begin
        spare_flops++;
        if (chain_of.exists(name)) begin
          spares_chained++;
          if (first_misplaced == "") first_misplaced = name;
        end
      end else if (!chain_of.exists(name)) begin
        flops_unchained++;
        if (first_misplaced == "") first_misplaced = name;
      end
    end
    $fclose(file);
    longest = 0;
    foreach (lengths[k]) begin
      if (lengths[k] == 0) begin
        $fatal(1, "scan_shift: chain %0d is empty in %s", k, path);
      end
      if (lengths[k] > longest) longest = lengths[k];
    end
  end

  // ----------------------------------------------------------------------------
  // Shift and compare
  // ----------------------------------------------------------------------------

  // The flops are SDFH cells, whose QN drives the next scan input, so a bit
  // leaves a chain of length n inverted n times, n - 1 edges after it entered.
  initial begin
    logic [CHAINS-1:0] pattern [$];
    int                wrong   [CHAINS];
    int                first   [CHAINS];
    int                compared;
    int                failed;
    int                shortest;

    #1;
    foreach (wrong[k]) begin
      wrong[k] = 0;
      first[k] = -1;
    end
    compared = 0;

    for (int cycle = 0; cycle < longest + EXTRA_CYCLES; cycle++) begin
      logic [CHAINS-1:0] bits;
      bits = $urandom();
      pattern.push_back(bits);
      scan_in = bits;
      #(SHIFT_PERIOD / 2) clk = 1'b1;
      #(SHIFT_PERIOD / 2) clk = 1'b0;
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= lengths[k] - 1) begin
          logic expected;
          expected = pattern[cycle - lengths[k] + 1][k] ^ lengths[k][0];
          compared++;
          if (scan_out[k] !== expected) begin
            wrong[k]++;
            if (first[k] < 0) first[k] = cycle;
          end
        end
      end
    end

    failed = 0;
    shortest = longest;
    foreach (wrong[k]) begin
      if (lengths[k] < shortest) shortest = lengths[k];
      if (wrong[k] > 0) begin
        failed++;
        $display("scan_shift: chain %0d of %0d flops: %0d bits wrong, first at cycle %0d",
                 k, lengths[k], wrong[k], first[k]);
      end
    end
    if (spares_chained > 0 || flops_unchained > 0) begin
      $display("scan_shift: FAIL %0d spare flops in chains, %0d other scan flops in none (%s)",
               spares_chained, flops_unchained, first_misplaced);
    end
    if (failed > 0) begin
      $display("scan_shift: FAIL %0d of %0d chains", failed, CHAINS);
    end
    if (failed > 0 || spares_chained > 0 || flops_unchained > 0) begin
      $fatal(1);
    end
    $display("scan_shift: PASS %0d chains of %0d to %0d flops, %0d bits compared, %0d spare flops left out",
             CHAINS, shortest, longest, compared, spare_flops);
    $finish;
  end

endmodule
