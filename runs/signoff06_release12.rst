=====================================================
Sign-off 06 and release 1.2: flow H, both grades
=====================================================

1. Run
======

A fresh clone of commit 40b66b0 with an empty ``build/`` built the design
from synthesis to GDS and the hand-off views (flow H) with
``make signoff THREADS=8 SIGNOFF_FLAGS="-j 6"``. Its synthesized netlist,
routed DEF and views equal those of the working build byte for byte. Before
the whole runs began, the checkout moved to commit 317e69c, which adds only
those views and the layout picture, so that sign-off's rebuilt check
compares the committed views with the build's. ``make signoff`` then ran
each grade's power check alone, the whole recorded run under
``signoff/bluebottle_mcf.toml`` and under ``signoff/bluebottle_mcf_1600.toml``,
and every own check under the 1.475 GHz grade and again those that read the
period or the constraints under the 1.6 GHz grade. Both whole runs gave
SIGNOFF PASS and every own check passed, so ``make signoff`` exited 0.
``make release`` followed on the same checkout (section 4).

2. Sign-off 06, 1.475 GHz grade
===============================

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  crossings    3 of 3 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 220 s
   PASS  lvs          7 of 7 items passed, 256 s
   PASS  electrical   13 of 13 items passed, 319 s
   PASS  parasitics   3 of 3 items passed, 324 s
   PASS  slack        48 of 48 items passed, 330 s
   PASS  corners      11 of 11 items passed, 330 s
   PASS  coverage     3 of 3 items passed, 412 s
   PASS  rtl          7 of 7 items passed, 458 s
   PASS  macros       11 of 11 items passed, 532 s
   PASS  bench        15 of 15 items passed, 608 s
   PASS  power        3 of 3 items passed, 779 s
   PASS  routing      6 of 6 items passed, 873 s
   PASS  ir           2 of 2 items passed, 941 s
   PASS  gatesim      24 of 24 items passed, 1039 s
   PASS  drc          3 of 3 items passed, 1586 s
   PASS  mutants      2 of 2 items passed, 1691 s
   PASS  exceptions   3 of 3 items passed, 1788 s
   PASS  clocks       10 of 10 items passed, 1788 s
   PASS  constrained  19 of 19 items passed, 1788 s
   PASS  sdc          20 of 20 items passed, 1789 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       12 of 12 items passed, 56 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_block=64 bench_pixel_lanes=4 synth_cells=61507 die_area_um2=50409 core_area_um2=49385 cell_area_um2=12556 wire_length_um=9.9 ...
   SIGNOFF PASS bluebottle_mcf: 30 passed; not applicable: frozen, antenna, levels, record

3. Sign-off 06, 1.6 GHz grade
=============================

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 36 s
   PASS  placement    4 of 4 items passed, 36 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  grid         7 of 7 items passed, 51 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  crossings    3 of 3 items passed, 99 s
   PASS  lvs          7 of 7 items passed, 244 s
   PASS  electrical   13 of 13 items passed, 251 s
   PASS  parasitics   3 of 3 items passed, 253 s
   PASS  slack        48 of 48 items passed, 256 s
   PASS  corners      11 of 11 items passed, 256 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  bench        15 of 15 items passed, 330 s
   PASS  rtl          7 of 7 items passed, 473 s
   PASS  macros       11 of 11 items passed, 591 s
   PASS  coverage     3 of 3 items passed, 628 s
   PASS  routing      6 of 6 items passed, 738 s
   PASS  power        3 of 3 items passed, 993 s
   PASS  gatesim      24 of 24 items passed, 1143 s
   PASS  ir           2 of 2 items passed, 1192 s
   PASS  drc          3 of 3 items passed, 1375 s
   PASS  mutants      2 of 2 items passed, 1475 s
   PASS  exceptions   3 of 3 items passed, 1622 s
   PASS  constrained  19 of 19 items passed, 1623 s
   PASS  clocks       10 of 10 items passed, 1623 s
   PASS  sdc          20 of 20 items passed, 1623 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 13 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_block=64 bench_pixel_lanes=4 synth_cells=61507 die_area_um2=50409 core_area_um2=49385 cell_area_um2=12556 wire_length_um=9.9 ...
   SIGNOFF PASS bluebottle_mcf_1600: 30 passed; not applicable: frozen, antenna, levels, record

The port register skew at 625 ps is 30.2 ps against the grade's 31.3 ps
(``u_patch_store.g_set[1].g_bank[2].u_bank.gate_enable``, a scan chain's
last flop ahead of ``scan_out``), so that margin is 1.1 ps. The own checks
printed, among others:

.. code-block:: text

   check_floorplan: PASS utilization 70.6% (target 63%), 1016 pins, 18 macros, 16 chains of 1037 to 1038 flops
   slvt_share: PASS 19.0% SLVT of 82425 cells (limit 35%; L 19257, R 47495, SL 15673)
   scan_shift: PASS 16 chains of 1037 to 1038 flops, 1041 bits compared
   turn_around: PASS longest 8 cycles over 48 searches (limit 10)
   check_views: PASS lef, abstract against its table, liberty fast and slow, sdc, netlist and spef   (both grades)
   sram_clocks: PASS 6_final fast: 26 pins   (both grades)
   power_breakdown: PASS   (148.3 mW and 160.4 mW)
   sram_clock_activity: PASS 26 clock pins of 18 macros pulse only in their enabled cycles   (both grades)

4. Release runs
===============

``make release`` ran each configuration with ``--release`` on the same
checkout, after ``make signoff``. Their verdict lines:

.. code-block:: text

   SIGNOFF PASS bluebottle_mcf: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bluebottle_mcf_1600: 31 passed; not applicable: frozen, antenna, levels

Every check of both runs passed, with the same N/A items as in sections 2
and 3; the record check is left out of a release run.
