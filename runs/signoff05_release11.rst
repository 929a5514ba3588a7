=====================================================
Sign-off 05 and release 1.1: flow 26, clean build
=====================================================

1. Run
======

A fresh clone of commit 926817e with an empty ``build/`` built the design
from synthesis to GDS and the hand-off views (flow 26) with
``make signoff THREADS=8``. Its routed DEF and netlist equal those of the
working build byte for byte. The whole runs of that build are given in the
table below. The first two failed their planted faults for reasons outside
the design, and every other check passed in both.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
     - Cause
   * - 05a
     - 926817e
     - FAIL (faults, 12 errors)
     - the disk filled while sign-off copied the project for its faults
       (``[Errno 28] No space left on device``); intermediate builds were
       removed
   * - 05b
     - fa14827
     - FAIL (faults, 10 of 12)
     - the two faults planted in ``build/signoff/power`` found no table in
       the clean copy, since sign-off leaves its own folders out of the
       copies; commit 3c01f06 copies the power check's files to
       ``build/power/run``
   * - 05
     - 3c01f06
     - SIGNOFF PASS (30 checks)
     - 

Commits fa14827 and 3c01f06 change documents, the power targets and the
fault entries only, so all three runs judged the same layout. For sign-off
05 the checkout of the same build moved to 3c01f06, and ``make signoff``
found every stage up to date, ran the power check alone, the whole
``signoff run --record -j 6`` and every own check. The release run followed
on the same checkout: ``signoff run signoff/bluebottle_mcf.toml --release``.

2. Sign-off 05
==============

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 41 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  grid         7 of 7 items passed, 57 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  crossings    3 of 3 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  coverage     3 of 3 items passed, 225 s
   PASS  lvs          7 of 7 items passed, 232 s
   PASS  macros       11 of 11 items passed, 245 s
   PASS  bench        15 of 15 items passed, 284 s
   PASS  parasitics   3 of 3 items passed, 464 s
   PASS  electrical   13 of 13 items passed, 464 s
   PASS  slack        48 of 48 items passed, 466 s
   PASS  corners      11 of 11 items passed, 466 s
   PASS  rtl          7 of 7 items passed, 470 s
   PASS  power        3 of 3 items passed, 831 s
   PASS  routing      6 of 6 items passed, 873 s
   PASS  ir           2 of 2 items passed, 1019 s
   PASS  gatesim      24 of 24 items passed, 1124 s
   PASS  drc          3 of 3 items passed, 1551 s
   PASS  mutants      2 of 2 items passed, 1651 s
   PASS  exceptions   3 of 3 items passed, 1779 s
   PASS  clocks       10 of 10 items passed, 1779 s
   PASS  constrained  19 of 19 items passed, 1779 s
   PASS  sdc          20 of 20 items passed, 1780 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       12 of 12 items passed, 68 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bluebottle_mcf: 30 passed; not applicable: frozen, antenna, levels, record

The own checks that ``make signoff`` ran afterwards printed:

.. code-block:: text

   check_floorplan: PASS utilization 69.4% (target 63%), 1016 pins, 18 macros, 16 chains of 999 to 1000 flops
   check_slices: PASS 3248 registers (align, partial_sum, patch_lane, read_data, source_lane) at their places, in span and in bit order
   slvt_share: PASS 19.7% SLVT of 77847 cells (limit 35%; L 14865, R 47671, SL 15311)
   scan_shift: PASS 16 chains of 999 to 1000 flops, 1050 bits compared
   check_views: PASS lef, abstract against its table, liberty fast and slow, sdc, netlist and spef
   turn_around: 48 windows over 3422 edges (48 x 8 cycles), 0 left out at a reset
   turn_around: PASS longest 8 cycles over 48 searches (limit 10)
   check_soc_place: PASS 2 instances apart, notches free, 1016 pins each on their tracks, halo 2.16 um, R90 refused
   sram_clocks: PASS 6_final fast: 26 pins
   sram_clocks: PASS 6_final slow: 26 pins
   power_breakdown: PASS
   sram_clock_activity: PASS 26 clock pins of 18 macros pulse only in their enabled cycles
   sram_duty: build/tb/sram_trace/workload.vcd, 3422 cycles, 49 hint blocks, 96 result beats
   sram_duty: steady state cycles 406 to 3030 (41 blocks of 64 cycles), first result 406, last hint block 3089
   sram_duty: table in build/power/sram_duty.csv
   bench-poppy and bench-poppy-random: 21 of 21 runs PASS (12 in four states, 9 from random starts)
   sram_duty: mean of 2 hint 89.8 44.9 44.9 100.0 50.0 50.0
   sram_duty: mean of 8 luma 76.0 11.2 72.9 83.6 12.5 81.2
   sram_duty: mean of 8 patch 52.3 15.8 36.5 58.2 17.6 40.6

``make signoff`` exited 0.

3. Release run
==============

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  grid         7 of 7 items passed, 53 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  crossings    3 of 3 items passed, 101 s
   PASS  lvs          7 of 7 items passed, 242 s
   PASS  equiv        6 of 6 items passed, 248 s
   PASS  coverage     3 of 3 items passed, 282 s
   PASS  parasitics   3 of 3 items passed, 396 s
   PASS  electrical   13 of 13 items passed, 397 s
   PASS  slack        48 of 48 items passed, 399 s
   PASS  corners      11 of 11 items passed, 399 s
   PASS  rtl          7 of 7 items passed, 522 s
   PASS  bench        15 of 15 items passed, 578 s
   PASS  power        3 of 3 items passed, 608 s
   PASS  routing      6 of 6 items passed, 668 s
   PASS  macros       11 of 11 items passed, 716 s
   PASS  ir           2 of 2 items passed, 862 s
   PASS  gatesim      24 of 24 items passed, 1142 s
   PASS  drc          3 of 3 items passed, 1431 s
   PASS  mutants      2 of 2 items passed, 1580 s
   PASS  exceptions   3 of 3 items passed, 1775 s
   PASS  clocks       10 of 10 items passed, 1776 s
   PASS  constrained  19 of 19 items passed, 1776 s
   PASS  sdc          20 of 20 items passed, 1777 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       12 of 12 items passed, 67 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bluebottle_mcf: 31 passed; not applicable: frozen, antenna, levels

The release bars compared the run's 15 figures and 2 more with
``runs/signoff.csv`` as sign-off 05 had recorded it, and the worst port
register skew read 21.7 ps at SS (25.1 ps at FF) against 33.9 ps.

4. Figures
==========

The figures recorded in ``runs/signoff.csv`` are given in the table below
beside those of release 1.0 (sign-off 04).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (sign-off 04)
     - Release 1.1 (sign-off 05)
   * - ``bench_cycles_per_block``
     - 64
     - 64
   * - ``bench_pixel_lanes``
     - 4
     - 4
   * - ``block_interval_x_lanes``
     - 256
     - 256
   * - ``cell_area_um2``
     - 12259.9
     - 12035.7
   * - ``core_area_um2``
     - 49385.4
     - 49385.4
   * - ``die_area_um2``
     - 50409.5
     - 50409.5
   * - ``excepted_endpoints``
     - 0
     - 0
   * - ``exceptions``
     - 4
     - 4
   * - ``hold_slack_ns``
     - 0.008106
     - 0.007752
   * - ``period_ns``
     - 0.678
     - 0.678
   * - ``power_mw``
     - 200.64
     - 145.154
   * - ``setup_slack_ns``
     - 0.005533
     - 0.003018
   * - ``synth_cells``
     - 59633
     - 59922
   * - ``timed_endpoints``
     - 71566
     - 71734
   * - ``wire_length_um``
     - 975119
     - 973175

The power figure and the static drop rest on the SRAM macros' typical
views and are estimates. Section 9.2 of the Bluebottle-MCF design
specification splits the power by group.

5. Not run
==========

The release run and sign-off 05 ran in the same checkout one after the
other, without a second clean build. The 40-start random reset sweep and
the second mutant draw were not run again on release 1.1.
