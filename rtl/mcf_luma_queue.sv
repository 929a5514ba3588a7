// ============================================================================
// mcf_luma_queue.sv : source luma ring of sixteen block slots
// ============================================================================

module mcf_luma_queue (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,

  input  logic          write_next,
  input  logic [5:0]    write_beat_next,
  input  logic          write,
  input  logic [3:0]    write_slot,
  input  logic [5:0]    write_beat,
  input  logic [31:0]   write_data,

  input  logic          read_next,
  input  logic          read,
  input  logic [3:0]    read_slot,
  input  logic [1:0]    read_group,
  output logic [511:0]  source_rows
);

  localparam int BANKS = 8;

  // ----------------------------------------------------------------------------
  // Write decode
  // ----------------------------------------------------------------------------

  // A beat is four pixels of one row. Bank 2 * (row mod 4) + column / 8
  // holds it, in the half of the word that column bit 2 selects.
  logic [2:0]   write_bank;
  logic [2:0]   write_bank_next;
  logic [5:0]   write_address;
  logic [63:0]  write_mask;
  logic [63:0]  write_word;

  assign write_bank      = {write_beat[3:2], write_beat[1]};
  assign write_bank_next = {write_beat_next[3:2], write_beat_next[1]};
  assign write_address   = {write_slot, write_beat[5:4]};
  assign write_mask      = write_beat[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  assign write_word      = {write_data, write_data};

  // ----------------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------------

  logic [5:0]                read_address;
  logic [BANKS-1:0][63:0]    read_data;

  assign read_address = {read_slot, read_group};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    mcf_sram_tp_64x64 u_bank (
      .clk           (clk),
      .test_enable   (test_enable),
      .write_next    (write_next && write_bank_next == 3'(bank)),
      .write         (write && write_bank == 3'(bank)),
      .write_address (write_address),
      .write_data    (write_word),
      .write_mask    (write_mask),
      .read_next     (read_next),
      .read          (read),
      .read_address  (read_address),
      .read_data     (read_data[bank])
    );
  end

  // ----------------------------------------------------------------------------
  // Read pipeline
  // ----------------------------------------------------------------------------

  // Both stages load every cycle. The banks hold their output while idle, so
  // the rows stay put until the next read reaches them, and no enable is
  // needed.
  logic [511:0] read_data_q;
  logic [511:0] source_rows_q;

  always_ff @(posedge clk) begin
    read_data_q   <= read_data;
    source_rows_q <= read_data_q;
  end

  assign source_rows = source_rows_q;

  // ----------------------------------------------------------------------------
  // Assertions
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

  // A slot is read only after its last write, and rewritten only after its
  // block's search, so a word is never read and written in one cycle.
  read_write_apart : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
    !(read && write && read_address == write_address)
  );

  // Each gate's register repeats its port enable, and the
  // bank sees no clock edge on a port while its enable is low
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_check
    write_gate_enable : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
                                         g_bank[bank].u_bank.write_gate_enable == g_bank[bank].u_bank.write);
    read_gate_enable  : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
                                         g_bank[bank].u_bank.read_gate_enable == read);
    write_clock_idle  : assert property (@(posedge g_bank[bank].u_bank.write_clk) disable iff (test_enable !== 1'b0 || reset !== 1'b0 || !reset_defined)
                                         g_bank[bank].u_bank.write);
    read_clock_idle   : assert property (@(posedge g_bank[bank].u_bank.read_clk) disable iff (test_enable !== 1'b0 || reset !== 1'b0 || !reset_defined)
                                         read);
  end
`endif

endmodule
