=====================================================
Sign-off 07 and release 1.3: flow J12, both grades
=====================================================

1. Run
======

A fresh clone of commit 5b76a1d with an empty ``build/`` built the design
from synthesis to GDS and the hand-off views (flow J12) with ``make
signoff`` (8 threads). Its routed DEF and timing views equal those of the
working build byte for byte, and the views committed in 7ab13fd and kept in
5b76a1d equal the build's, which sign-off's rebuilt check confirms. ``make
signoff`` ran each grade's power check alone, the whole recorded run under
``signoff/bluebottle_mcf.toml`` and under ``signoff/bluebottle_mcf_1600.toml``,
and every own check under the 1.475 GHz grade and again those that read the
period or the constraints under the 1.6 GHz grade. Both whole runs gave
SIGNOFF PASS and every own check passed, so ``make signoff`` exited 0 (about
82 minutes with the build). The clone has no locked copy beside it, so its
lock check had nothing to compare; ``signoff lock`` passes on the working
checkout; the lock line is left out of the lists below. ``make release``
followed on the same checkout (section 5).

An earlier whole run of commit 7ab13fd failed its parasitics check on 155
nets that shared their names with their driving buffers (ports 02 record,
section 3); it was stopped, the finishing stage was mended in 5b76a1d, and
the build was made again from an empty ``build/``.

2. Sign-off 07, 1.475 GHz grade
===============================

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  grid         7 of 7 items passed, 55 s
   PASS  bench        15 of 15 items passed, 59 s
   PASS  macros       11 of 11 items passed, 86 s
   PASS  design       14 of 14 items passed, 93 s
   PASS  crossings    3 of 3 items passed, 131 s
   PASS  coverage     3 of 3 items passed, 149 s
   PASS  equiv        6 of 6 items passed, 179 s
   PASS  electrical   13 of 13 items passed, 249 s
   PASS  parasitics   3 of 3 items passed, 250 s
   PASS  slack        48 of 48 items passed, 260 s
   PASS  corners      11 of 11 items passed, 262 s
   PASS  gatesim      24 of 24 items passed, 301 s
   PASS  lvs          7 of 7 items passed, 328 s
   PASS  mutants      2 of 2 items passed, 409 s
   PASS  rtl          7 of 7 items passed, 441 s
   PASS  routing      6 of 6 items passed, 513 s
   PASS  power        3 of 3 items passed, 602 s
   PASS  drc          3 of 3 items passed, 685 s
   PASS  ir           2 of 2 items passed, 734 s
   PASS  exceptions   3 of 3 items passed, 1539 s
   PASS  constrained  19 of 19 items passed, 1539 s
   PASS  clocks       10 of 10 items passed, 1539 s
   PASS  sdc          20 of 20 items passed, 1540 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       16 of 16 items passed, 91 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bluebottle_mcf: 29 passed; not applicable: lock, frozen, antenna, levels, record

3. Sign-off 07, 1.6 GHz grade
=============================

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 31 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 53 s
   PASS  bench        15 of 15 items passed, 58 s
   PASS  macros       11 of 11 items passed, 94 s
   PASS  crossings    3 of 3 items passed, 122 s
   PASS  coverage     3 of 3 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  parasitics   3 of 3 items passed, 254 s
   PASS  electrical   13 of 13 items passed, 255 s
   PASS  slack        48 of 48 items passed, 267 s
   PASS  corners      11 of 11 items passed, 268 s
   PASS  gatesim      24 of 24 items passed, 299 s
   PASS  lvs          7 of 7 items passed, 318 s
   PASS  mutants      2 of 2 items passed, 364 s
   PASS  rtl          7 of 7 items passed, 423 s
   PASS  routing      6 of 6 items passed, 523 s
   PASS  power        3 of 3 items passed, 551 s
   PASS  drc          3 of 3 items passed, 636 s
   PASS  ir           2 of 2 items passed, 655 s
   PASS  exceptions   3 of 3 items passed, 1487 s
   PASS  constrained  19 of 19 items passed, 1488 s
   PASS  clocks       10 of 10 items passed, 1488 s
   PASS  sdc          20 of 20 items passed, 1488 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 51 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bluebottle_mcf_1600: 29 passed; not applicable: lock, frozen, antenna, levels, record

4. Figures and own checks
=========================

The main figures of both whole runs are given in the table below, from
their reports (``runs/signoff.csv``).

==========================================  ===================  ===================
Figure                                      1.475 GHz            1.6 GHz
==========================================  ===================  ===================
Setup slack, func, SS                       +34.5 ps             +3.3 ps
Hold slack, FF                              +9.7 ps              +9.7 ps
Port register skew, SS                      24.4 ps (33.9)       24.4 ps (31.3)
Clock latency, SS; clock slew, TT           418.7 ps; 54.8 ps    the same
Power at the workload                       149.2 mW (160)       161.4 mW (173)
Static drop VDD / VSS                       1.45% / 1.39%        1.57% / 1.50%
Placed cells, cell area                     81,784; 12,627 um2   the same
Router violations, DRC markers judged       0, 0                 0, 0
Mutants caught, all and control             90%, 90%             90%, 90%
Planted faults failing as stated            16 of 16             6 of 6
==========================================  ===================  ===================

The own checks printed these verdicts, among others:

.. code-block:: text

   check_floorplan: PASS utilization 70.8% (target 63%), spares 1611 cells of 213.6 um2 (0.50% of the outline), 1016 pins, 18 macros, 16 chains of 1037 to 1038 flops
   check_slices: PASS 3248 registers (align, partial_sum, patch_lane, read_data, source_lane) at their places, in span and in bit order
   slvt_share: PASS 20.0% SLVT of 81784 cells, 1611 spares included (limit 35%; L 21309, R 44142, SL 16333; spares L 1611)
   scan_shift: PASS 16 chains of 1037 to 1038 flops, 1041 bits compared, 226 spare flops left out
   check_views: PASS lef, abstract against its table, liberty fast and slow with every arc within 2.0 ps of the layout's, sdc, netlist and spef
   turn_around: PASS longest 8 cycles over 48 searches (limit 10)
   check_soc_place: PASS 2 instances apart, notches free, 1016 pins each on their tracks, halo 2.16 um, R90 refused
   sram_clocks: PASS 6_final fast: 26 pins
   sram_clocks: PASS 6_final slow: 26 pins
   check_spares: PASS count, types, places, spread, ties, open outputs, chains and clock nets of 1611 spares
   power_breakdown: report 149.18 mW, groups 149.18 mW (0.000% apart), 173358 instances
   power_breakdown: report 161.38 mW, groups 161.38 mW (0.000% apart), 173358 instances
   sram_clock_activity: PASS 26 clock pins of 18 macros pulse only in their enabled cycles

5. Release runs
===============

``make release`` then ran each configuration with ``--release`` on the same
checkout and build (about 48 minutes). Both gave SIGNOFF PASS with 30
checks passed, the record check comparing each run's figures with
``runs/signoff.csv`` as sign-off 07 wrote them. The lock line is left out
as above.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 42 s
   PASS  placement    4 of 4 items passed, 43 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  bench        15 of 15 items passed, 60 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  macros       11 of 11 items passed, 98 s
   PASS  crossings    3 of 3 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 145 s
   PASS  parasitics   3 of 3 items passed, 221 s
   PASS  electrical   13 of 13 items passed, 222 s
   PASS  corners      11 of 11 items passed, 228 s
   PASS  slack        48 of 48 items passed, 229 s
   PASS  lvs          7 of 7 items passed, 292 s
   PASS  mutants      2 of 2 items passed, 322 s
   PASS  rtl          7 of 7 items passed, 382 s
   PASS  gatesim      24 of 24 items passed, 396 s
   PASS  power        3 of 3 items passed, 474 s
   PASS  routing      6 of 6 items passed, 490 s
   PASS  ir           2 of 2 items passed, 603 s
   PASS  drc          3 of 3 items passed, 604 s
   PASS  exceptions   3 of 3 items passed, 1327 s
   PASS  constrained  19 of 19 items passed, 1327 s
   PASS  clocks       10 of 10 items passed, 1328 s
   PASS  sdc          20 of 20 items passed, 1328 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       16 of 16 items passed, 102 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bluebottle_mcf: 30 passed; not applicable: lock, frozen, antenna, levels

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  grid         7 of 7 items passed, 45 s
   PASS  bench        15 of 15 items passed, 46 s
   PASS  coverage     3 of 3 items passed, 62 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  macros       11 of 11 items passed, 70 s
   PASS  crossings    3 of 3 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 99 s
   PASS  parasitics   3 of 3 items passed, 200 s
   PASS  electrical   13 of 13 items passed, 201 s
   PASS  slack        48 of 48 items passed, 207 s
   PASS  corners      11 of 11 items passed, 210 s
   PASS  lvs          7 of 7 items passed, 253 s
   PASS  rtl          7 of 7 items passed, 344 s
   PASS  gatesim      24 of 24 items passed, 380 s
   PASS  routing      6 of 6 items passed, 420 s
   PASS  power        3 of 3 items passed, 437 s
   PASS  mutants      2 of 2 items passed, 530 s
   PASS  drc          3 of 3 items passed, 536 s
   PASS  ir           2 of 2 items passed, 538 s
   PASS  exceptions   3 of 3 items passed, 1269 s
   PASS  constrained  19 of 19 items passed, 1270 s
   PASS  clocks       10 of 10 items passed, 1270 s
   PASS  sdc          20 of 20 items passed, 1271 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 51 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bluebottle_mcf_1600: 30 passed; not applicable: lock, frozen, antenna, levels

