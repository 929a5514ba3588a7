// ============================================================================
// mcf_patch_store.sv : patch banks, row alignment and set select
// ============================================================================

module mcf_patch_store (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,

  input  logic          write_next,
  input  logic          write_set_next,
  input  logic          write_half_next,
  input  logic          write,
  input  logic          write_set,
  input  logic [2:0]    write_candidate,
  input  logic [3:0]    write_beat,
  input  logic [511:0]  write_data,

  input  logic          read_next,
  input  logic          read_set_next,
  input  logic          read,
  input  logic          read_set,
  input  logic [2:0]    read_candidate,
  input  logic [1:0]    read_group,
  input  logic [1:0]    read_dx,
  input  logic [1:0]    read_dy,
  output logic [511:0]  patch_rows
);

  localparam int SETS          = 2;
  localparam int BANKS         = 4;
  localparam int READ_PIXELS   = 18;
  localparam int ALIGN_PIXELS  = 16;

  // ----------------------------------------------------------------------------
  // Addresses
  // ----------------------------------------------------------------------------

  // Patch k takes words 8k to 8k + 4 of each bank rather than five packed
  // words, because the first refine read takes its candidate straight from
  // the best select and an adder there would lengthen the turn-around.
  // A write beat carries rows 2j and 2j + 1, which share word 8k + j / 2.
  logic [5:0] write_address;

  assign write_address = {write_candidate, write_beat[3:1]};

  // ----------------------------------------------------------------------------
  // Read command pipeline
  // ----------------------------------------------------------------------------

  logic [SETS-1:0] read_pending_q;
  logic [SETS-1:0] align_pending_q;
  logic [1:0]      dx_q;
  logic [1:0]      dx_align_q;
  logic [1:0]      dy_q;
  logic [1:0]      dy_align_q;
  logic [1:0]      dy_rows_q;
  logic            set_q;
  logic            set_align_q;
  logic            set_rows_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending_q  <= '0;
      align_pending_q <= '0;
    end else begin
      read_pending_q  <= {read && read_set, read && !read_set};
      align_pending_q <= read_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    dx_q        <= read_dx;
    dx_align_q  <= dx_q;
    dy_q        <= read_dy;
    dy_align_q  <= dy_q;
    set_q       <= read_set;
    set_align_q <= set_q;
  end

  // The rotation and set select follow the alignment registers, so they
  // change only together with them.
  always_ff @(posedge clk) begin
    if (align_pending_q != '0) begin
      dy_rows_q  <= dy_align_q;
      set_rows_q <= set_align_q;
    end
  end

  // ----------------------------------------------------------------------------
  // Banks with their read-data and alignment registers
  // ----------------------------------------------------------------------------

  logic [SETS-1:0][BANKS-1:0][8*ALIGN_PIXELS-1:0] aligned;

  for (genvar set = 0; set < SETS; set++) begin : g_set

    logic set_read;
    logic set_write;
    logic set_read_next;
    logic set_write_next;

    assign set_read       = read && read_set == 1'(set);
    assign set_write      = write && write_set == 1'(set);
    assign set_read_next  = read_next && read_set_next == 1'(set);
    assign set_write_next = write_next && write_set_next == 1'(set);

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

      logic                        bank_read;
      logic                        bank_write;
      logic                        bank_enable_next;
      logic [2:0]                  row_word;
      logic [5:0]                  read_address;
      // Pixels 18 to 31 never reach the lanes
      /* verilator lint_off UNUSEDSIGNAL */
      logic [255:0]                read_data;
      /* verilator lint_on UNUSEDSIGNAL */
      logic                        read_clk;
      logic                        align_clk;
      logic [8*READ_PIXELS-1:0]    read_data_q;
      logic [8*ALIGN_PIXELS-1:0]   align_q;

      // Even beats fill banks 0 and 1, odd beats banks 2 and 3. Row
      // 4g + dy + i lies in bank (dy + i) mod 4, one word further on for the
      // banks below dy.
      assign bank_read    = set_read;
      assign bank_write   = set_write && write_beat[0] == 1'(bank / 2);
      assign row_word     = 3'(read_group) + 3'(bank < read_dy);
      assign read_address = {read_candidate, row_word};

      assign bank_enable_next = set_read_next || (set_write_next && write_half_next == 1'(bank / 2));

      mcf_sram_sp_64x256 u_bank (
        .clk         (clk),
        .test_enable (test_enable),
        .enable_next (bank_enable_next),
        .enable      (bank_read || bank_write),
        .write       (bank_write),
        .address     (bank_write ? write_address : read_address),
        .write_data  (write_data[256*(bank%2) +: 256]),
        .read_data   (read_data)
      );

      // Read data, pixels 0 to 17
      mcf_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_pending_q[set] || reset),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
      );

      always_ff @(posedge read_clk) begin
        read_data_q <= read_data[8*READ_PIXELS-1:0];
      end

      // Pixels dx to dx + 15
      mcf_clock_gate u_align_gate (
        .clk         (clk),
        .enable      (align_pending_q[set] || reset),
        .test_enable (test_enable),
        .gated_clk   (align_clk)
      );

      always_ff @(posedge align_clk) begin
        case (dx_align_q)
          2'd1:    align_q <= read_data_q[8 +: 8*ALIGN_PIXELS];
          2'd2:    align_q <= read_data_q[16 +: 8*ALIGN_PIXELS];
          default: align_q <= read_data_q[0 +: 8*ALIGN_PIXELS];
        endcase
      end

      assign aligned[set][bank] = align_q;

    end

  end

  // ----------------------------------------------------------------------------
  // Rotation into lane order and set select
  // ----------------------------------------------------------------------------

  for (genvar row = 0; row < 4; row++) begin : g_row
    assign patch_rows[128*row +: 128] = aligned[set_rows_q][2'(dy_rows_q + 2'(row))];
  end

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

  // Reset discards every read in flight
  idle_after_reset : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
    $fell(reset) |-> read_pending_q == '0 && align_pending_q == '0
  );

  for (genvar set = 0; set < SETS; set++) begin : g_set_check
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_check
      no_access_clash : assert property (
        @(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
        !(g_set[set].g_bank[bank].bank_read && g_set[set].g_bank[bank].bank_write)
      );

      // The gate's register repeats the chip enable, and the
      // bank sees no clock edge while the enable is low
      bank_gate_enable : assert property (
        @(posedge clk) disable iff (reset !== 1'b0 || !reset_defined)
        g_set[set].g_bank[bank].u_bank.gate_enable
          == (g_set[set].g_bank[bank].bank_read || g_set[set].g_bank[bank].bank_write)
      );

      bank_clock_idle : assert property (
        @(posedge g_set[set].g_bank[bank].u_bank.ram_clk) disable iff (test_enable !== 1'b0 || reset !== 1'b0 || !reset_defined)
        g_set[set].g_bank[bank].bank_read || g_set[set].g_bank[bank].bank_write
      );
    end
  end
`endif

endmodule
