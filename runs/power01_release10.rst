===================================================
Power 01: baseline of release 1.0 by group and SRAM
===================================================

1. Run
======

The layout is flow 22, built from commit 2092bc1, whose sources, scripts and
constraints are those of release 1.0 (commit 4b0b8c0). Later commits changed
only documents and records. The sign-off power check ran alone on that
build::

   signoff run signoff/bluebottle_mcf.toml --only power --out DIR

It simulates the testbench's workload run (``test=workload,seed=2``) on the
final netlist for 2,319.8 ns, at the signed-off period of 678 ps, and times
the power at the typical corner in mode func with the extracted parasitics.
It gave the figure recorded for sign-off 04.

.. code-block:: text

   PASS  power        3 of 3 items passed, 352 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_64x256, fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=200.64

``make power-breakdown POWER_DIR=DIR`` then split the figure with
``scripts/power_breakdown.py``. The script reads the report and the
instance table, and reads the final netlist to trace every register's clock
pin back to its clock gate. Every one of the 175,937 instances falls in
exactly one group, and the groups add up to the report's 200.64 mW. The SRAM
figures rest on the macros' typical views and on the fixed power of the
limits, so they are estimates. ``make sram-duty`` measured the SRAM enables
in the same workload run (section 5).

2. Breakdown by group
=====================

The groups are given in the table below. Each group's figure is its
internal and switching power. Leakage is kept apart and given as one sum.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
     - Share
   * - SRAM macros, views (estimate)
     - 18
     - 104.59
     - 52.1%
   * - SRAM macros, fixed power of the limits (estimate)
     - 18
     - 34.60
     - 17.2%
   * - Registers
     - 15,966
     - 24.52
     - 12.2%
   * - Clock tree (buffers, inverters, SRAM clock buffers, clock gates)
     - 1,264
     - 9.20
     - 4.6%
   * - Setup-repair buffers and inverters
     - 10,053
     - 10.68
     - 5.3%
   * - Hold cells
     - 6,298
     - 0.75
     - 0.4%
   * - Other combinational
     - 46,636
     - 13.74
     - 6.8%
   * - Physical cells (decap, filler, taps)
     - 95,702
     - 0.00
     - 0.0%
   * - Leakage, all groups
     -
     - 2.57
     - 1.3%
   * - Total
     - 175,937
     - 200.64
     - 100%

The groups are found as follows. In the netlist and DEF, the setup repair
of the placement, clock tree and global route stages names
its buffers and inverters ``rebufferN``, and hold repair names its cells
``holdN``. The 7
``rebufferN`` cells on delay-cell masters (HB1) count as hold cells, as
``scripts/hold_breakdown.tcl`` counts them, which gives its 6,298. The
clock tree holds the cells that the clock pins trace back through
(``clkbuf_*``, ``sram_clock_buffer_*``) and the 55 clock gates. Other
combinational logic contains 40,309 synthesized cells (12.17 mW), 5,247
cells restructured by setup repair (``remapN``, 1.13 mW), 952 port buffers
(0.48 mW), 114 electrical repair buffers (``load_slewN``, 0.14 mW) and 14
scan-out buffers. The group totals match the report's own figures, which
are clock 9.20, sequential 24.53, combinational 25.40 (setup repair, hold
and other combinational together), macro 141.51 and leakage 2.57 mW. The
SRAM macros carry 2.32 mW of the 2.57 mW of leakage.

3. SRAM macros
==============

The views charge every clock edge whatever the enables, so every macro of a
kind draws nearly the same. The table below gives the two kinds, in mW, all
of which are estimates.

.. list-table::
   :header-rows: 1

   * - Kind
     - Macros
     - Views, dynamic
     - Views, leakage
     - Fixed
     - Total
   * - fakeregfile_64x64 (luma banks)
     - 8
     - 64.52
     - 1.03
     - 9.60
     - 75.15
   * - fakeram7_64x256 (hint tiles and patch banks)
     - 10
     - 40.07
     - 1.29
     - 25.00
     - 66.36
   * - Total
     - 18
     - 104.59
     - 2.32
     - 34.60
     - 141.51

The views part (106.91 mW) and the fixed part (34.60 mW) add up to the
report's macro figure of 141.51 mW. By bank, the figures are as given
below, in mW for each macro.

.. list-table::
   :header-rows: 1

   * - Banks
     - Views, dynamic
     - Views, leakage
     - Fixed
     - Total
   * - Hint tiles ``u_cluster.g_tile[0..1]``
     - 3.98 to 3.99
     - 0.13
     - 2.50
     - 6.61 to 6.62
   * - Luma banks ``u_luma_queue.g_bank[0..7]``
     - 7.96 to 8.14
     - 0.13
     - 1.20
     - 9.29 to 9.47
   * - Patch banks ``u_patch_store.g_set[0..1].g_bank[0..3]``
     - 4.01 to 4.02
     - 0.13
     - 2.50
     - 6.64

The spread within a kind is switching power on the data and address pins.
The per-macro figures are in the table that the script writes
(``build/power/power_breakdown.csv``).

4. Registers
============

A register is gated when its clock pin traces back to a clock gate, and
free-running when it traces to the ``clk`` port. The registers by unit are
given below, in mW.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gated cells
     - Gated
     - Free-running cells
     - Free-running
   * - ``u_cluster``
     - 2,456
     - 1.80
     - 3,275
     - 7.76
   * - ``u_sad_array``
     - 1,024
     - 2.40
     - 346
     - 0.92
   * - ``u_patch_store``
     - 2,176
     - 2.89
     - 17
     - 0.03
   * - ``u_luma_queue``
     - 0
     - 0.00
     - 1,024
     - 2.85
   * - ``u_patch_in``
     - 0
     - 0.00
     - 1,055
     - 2.75
   * - ``u_hint_in``
     - 192
     - 0.48
     - 356
     - 0.75
   * - ``u_result_out``
     - 0
     - 0.00
     - 516
     - 0.90
   * - ``u_search``
     - 0
     - 0.00
     - 288
     - 0.50
   * - ``u_sched``
     - 3,075
     - 0.16
     - 155
     - 0.30
   * - Top level and ``u_reset_sync``
     - 0
     - 0.00
     - 11
     - 0.02
   * - Total
     - 8,923
     - 7.73
     - 7,043
     - 16.80

The free-running registers draw 16.80 mW of the 24.53 mW. The 55 clock
gates group as shown below.

.. list-table::
   :header-rows: 1

   * - Clock gates
     - Gates
     - Registers
     - Power (mW)
   * - ``u_sad_array.u_lane_gate``
     - 1
     - 1,024
     - 2.40
   * - ``u_patch_store`` read gates
     - 8
     - 1,152
     - 1.47
   * - ``u_patch_store`` align gates
     - 8
     - 1,024
     - 1.42
   * - ``u_cluster.u_group_gate``
     - 1
     - 448
     - 0.86
   * - ``u_hint_in.u_pixel_gate``
     - 1
     - 192
     - 0.48
   * - ``u_cluster`` cluster, quadrant and divider gates
     - 16
     - 1,040
     - 0.84
   * - ``u_cluster`` seed, snapshot and held gates
     - 3
     - 968
     - 0.10
   * - ``u_sched`` entry and job gates
     - 17
     - 3,075
     - 0.16

5. SRAM enable duty
===================

``make sram-duty`` builds the testbench with a trace of the SRAM enables
and the block framing (``tests/trace/trace_sram.sv``), runs the workload run, and
samples every signal at each rising clock edge with
``scripts/sram_duty.py``. The run passed and has 3,422 edges. The steady
state starts at the first result beat (edge 406), when every unit holds a
block, and is cut to whole block intervals of 64 cycles that end before the
last hint block (edge 3,089), after which the front end drains. That gives
41 intervals, edges 406 to 3,030. Whole intervals count every phase of the
block schedule once.

The shares of cycles with each enable asserted are given below, in percent.
The eight luma banks share one read enable.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Enable
     - Whole run
     - Steady state
   * - Hint tiles ``g_tile[0..1]``
     - chip enable
     - 89.8
     - 100.0
   * - Luma banks ``g_bank[0..7]``
     - write
     - 11.2
     - 12.5
   * - Luma banks ``g_bank[0..7]``
     - read
     - 72.9
     - 81.2
   * - Patch banks ``g_set[0].g_bank[0..1]``
     - chip enable
     - 54.0
     - 59.8
   * - Patch banks ``g_set[0].g_bank[2..3]``
     - chip enable
     - 50.5
     - 55.8
   * - Patch banks ``g_set[1].g_bank[0..1]``
     - chip enable
     - 54.0
     - 60.5
   * - Patch banks ``g_set[1].g_bank[2..3]``
     - chip enable
     - 50.5
     - 56.7

The whole run's shares are 0.89 to 0.90 of the steady state's for every kind,
because the run includes the fill and drain of its 48 blocks. A gate that
stops an SRAM's clock whenever its enable is low would leave the views'
clock-edge power in proportion to these shares. The per-SRAM figures,
with write and read of the patch banks, are in ``build/power/sram_duty.csv``.

6. Checks of the scripts
========================

Both scripts were seen to fail on bad inputs. They were run on copies of
the power folder with the instance table cut at a line boundary, cut inside
a line, removed, with a field that is no number, and with a report total
0.2% higher.

.. code-block:: text

   power_breakdown: FAIL truncated table build/faults/cut_lines/power/instances.tsv: 75938 of the netlist's 175937 instances missing (_071726_, ...)
   power_breakdown: FAIL truncated table build/faults/cut_bytes/power/instances.tsv: line 94463 ends without a newline
   power_breakdown: FAIL missing table build/faults/no_table/power/instances.tsv (No such file or directory)
   power_breakdown: FAIL table build/faults/bad_line/power/instances.tsv line 5000 has a field that is no number: FILLER_143_1821	FILLERxp5_ASAP7_75t_R	zero	0.0	0.0	0.0
   power_breakdown: FAIL groups add up to 200.640 mW, the report gives 201.041 mW (0.200% apart, at most 0.1%)
   sram_duty: FAIL cannot read /tmp/none.vcd ([Errno 2] No such file or directory: '/tmp/none.vcd')
   sram_duty: FAIL truncated trace /tmp/cut.vcd: it ends inside a line
   sram_duty: FAIL 22 results in the trace, 48 expected

7. Not covered
==============

The SRAM power is an estimate throughout. The views charge energy to every
clock edge whatever the enables, and the fixed part is the value assumed
for static IR drop. A compiled SRAM that draws little with
its enable low would show less power here and gain less from clock gating.
Glitch power is left out, since the activity comes from a run without cell
delays. The steady-state window applies to the enable shares only, because
the power check timed the whole run and no windowed power run was made. A
trace cut at a line boundary after the last result would pass the duty
script with a shorter drain.
