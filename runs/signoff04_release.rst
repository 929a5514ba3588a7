=================================================
Sign-off 04 and release 1.0: flow 22, clean build
=================================================

1. Run
======

A fresh clone of commit e800fd9 with an empty ``build/`` built the design
from synthesis to GDS and the hand-off views (flow 22). The copies of the
views committed in e800fd9 came from a used build and differed from the
rebuilt ones, so commit 4b0b8c0 replaced them with the views of this build,
and changed nothing else. The clone was moved to 4b0b8c0, and
``make signoff THREADS=8`` found every stage up to date, ran the whole
``signoff run --record`` in 24 minutes and then every own check. The
release run followed on the same checkout:
``signoff run signoff/bluebottle_mcf.toml --release``.

2. Sign-off 04
==============

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 37 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  coverage     3 of 3 items passed, 54 s
   PASS  grid         7 of 7 items passed, 56 s
   PASS  bench        15 of 15 items passed, 60 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  macros       11 of 11 items passed, 76 s
   PASS  crossings    3 of 3 items passed, 127 s
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  parasitics   3 of 3 items passed, 264 s
   PASS  electrical   13 of 13 items passed, 265 s
   PASS  corners      11 of 11 items passed, 274 s
   PASS  slack        48 of 48 items passed, 274 s
   PASS  mutants      2 of 2 items passed, 297 s
   PASS  gatesim      24 of 24 items passed, 320 s
   PASS  lvs          7 of 7 items passed, 338 s
   PASS  rtl          7 of 7 items passed, 436 s
   PASS  power        3 of 3 items passed, 526 s
   PASS  routing      6 of 6 items passed, 541 s
   PASS  ir           2 of 2 items passed, 641 s
   PASS  drc          3 of 3 items passed, 661 s
   PASS  exceptions   3 of 3 items passed, 1447 s
   PASS  constrained  19 of 19 items passed, 1447 s
   PASS  clocks       10 of 10 items passed, 1447 s
   PASS  sdc          20 of 20 items passed, 1448 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       8 of 8 items passed, 29 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bluebottle_mcf: 30 passed; not applicable: frozen, antenna, levels, record

Every own check passed, and ``make signoff`` exited 0:

.. code-block:: text

   check_floorplan: PASS utilization 69.9% (target 63%), 1016 pins, 18 macros, 16 chains of 997 to 998 flops
   check_slices: PASS 3248 registers (align, partial_sum, patch_lane, read_data, source_lane) at their places, in span and in bit order
   slvt_share: PASS 29.7% SLVT of 80217 cells (limit 35%; L 10229, R 46151, SL 23837)
   scan_shift: PASS 16 chains of 997 to 998 flops, 1044 bits compared
   check_views: PASS lef, liberty fast and slow, sdc, netlist and spef
   turn_around: PASS longest 8 cycles over 48 searches (limit 10)
   check_soc_place: PASS 2 instances apart, notches free, 1016 pins each on their tracks, halo 2.16 um, R90 refused

The four-state runs (12) and the random-start reset runs (9, three starts)
all passed. The main figures of the run are given in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 03 (flow 20)
     - Sign-off 04 (flow 22)
   * - Setup slack, func SS
     - +9.2 ps
     - +5.5 ps
   * - Hold slack, func FF
     - +8.1 ps
     - +8.1 ps
   * - Port register skew, SS
     - 36.7 ps (fail)
     - 28.3 ps
   * - Static drop, VDD and VSS
     - passed
     - 2.72% and 2.62%
   * - Power at the workload
     - 200.6 mW
     - 200.6 mW
   * - Placed cells
     - 80,155
     - 80,217

The figures are in ``runs/signoff.csv``. Power and drop rest on the SRAMs'
typical views and are estimates.

3. Release run
==============

The release run on the same checkout, under the release bars and with its
figures compared with the record of sign-off 04, passed every check in 26
minutes. Release 1.0 is commit 4b0b8c0, which both runs built.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 37 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  coverage     3 of 3 items passed, 50 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  bench        15 of 15 items passed, 58 s
   PASS  macros       11 of 11 items passed, 82 s
   PASS  crossings    3 of 3 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  electrical   13 of 13 items passed, 251 s
   PASS  parasitics   3 of 3 items passed, 252 s
   PASS  slack        48 of 48 items passed, 264 s
   PASS  mutants      2 of 2 items passed, 265 s
   PASS  corners      11 of 11 items passed, 270 s
   PASS  gatesim      24 of 24 items passed, 307 s
   PASS  lvs          7 of 7 items passed, 323 s
   PASS  rtl          7 of 7 items passed, 424 s
   PASS  routing      6 of 6 items passed, 552 s
   PASS  power        3 of 3 items passed, 567 s
   PASS  drc          3 of 3 items passed, 681 s
   PASS  ir           2 of 2 items passed, 694 s
   PASS  exceptions   3 of 3 items passed, 1527 s
   PASS  clocks       10 of 10 items passed, 1528 s
   PASS  constrained  19 of 19 items passed, 1529 s
   PASS  sdc          20 of 20 items passed, 1530 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       8 of 8 items passed, 33 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bluebottle_mcf: 31 passed; not applicable: frozen, antenna, levels

