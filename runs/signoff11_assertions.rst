=====================================================
Sign-off 11: release 1.5's layout from commit 66d5769
=====================================================

1. Runs
=======

Commit 66d5769 changes release 1.5's RTL only under ``ifndef SYNTHESIS``
(bench 06 record) and its documents (bench 07 record). A fresh clone of
66d5769 with an empty ``build/`` ran ``make signoff`` on 8 threads: the flow
from synthesis to the views, each grade's power check, the whole recorded
run under ``signoff/bluebottle_mcf.toml`` and under
``signoff/bluebottle_mcf_1600.toml``, and the own checks of both grades.
Synthesis gave ``synth.v`` with SHA-256 8c49e3e5..., release 1.5's, and the
finished DEF has SHA-256 cf3d3d30..., the one in
``eco/base_release15_def.sha256``; ``make base-check`` on the same build
found the DEF and the GDS's 38 layers equal to release 1.5's. Both whole runs gave SIGNOFF PASS with 29
checks passed, every own check passed, and ``make signoff`` exited without
an error after 9,409 s, on a machine that also ran a CI dry run for its
last 35 minutes. The figures written to ``runs/signoff.csv`` equal sign-off
10's in every row. The clone has no locked copy beside it, so its lock
check had nothing to compare; ``signoff lock`` passes on the working
checkout. ``make release`` was not run on this commit. The CI dry run
(``.ci/run`` in another fresh clone of 66d5769 with an empty ``HOME``)
passed 24 of 24 steps in 2,883 s, with nothing listed in
``signoff/pending``.

2. Sign-off 11, 1.475 GHz grade
===============================

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 53 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  bench        15 of 15 items passed, 82 s
   PASS  grid         7 of 7 items passed, 90 s
   PASS  coverage     5 of 5 items passed, 110 s
   PASS  macros       11 of 11 items passed, 131 s
   PASS  crossings    3 of 3 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 224 s
   PASS  parasitics   3 of 3 items passed, 351 s
   PASS  electrical   13 of 13 items passed, 351 s
   PASS  slack        48 of 48 items passed, 364 s
   PASS  corners      11 of 11 items passed, 365 s
   PASS  lvs          7 of 7 items passed, 457 s
   PASS  gatesim      24 of 24 items passed, 477 s
   PASS  rtl          7 of 7 items passed, 566 s
   PASS  routing      6 of 6 items passed, 688 s
   PASS  power        3 of 3 items passed, 719 s
   PASS  mutants      2 of 2 items passed, 740 s
   PASS  drc          3 of 3 items passed, 862 s
   PASS  ir           2 of 2 items passed, 900 s
   PASS  exceptions   3 of 3 items passed, 1891 s
   PASS  clocks       10 of 10 items passed, 1892 s
   PASS  constrained  19 of 19 items passed, 1892 s
   PASS  sdc          20 of 20 items passed, 1894 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       20 of 20 items passed, 963 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bluebottle_mcf: 29 passed; not applicable: lock, frozen, antenna, levels, record

3. Sign-off 11, 1.6 GHz grade
=============================

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 50 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  grid         7 of 7 items passed, 82 s
   PASS  bench        15 of 15 items passed, 83 s
   PASS  macros       11 of 11 items passed, 118 s
   PASS  coverage     5 of 5 items passed, 172 s
   PASS  crossings    3 of 3 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 219 s
   PASS  parasitics   3 of 3 items passed, 347 s
   PASS  electrical   13 of 13 items passed, 350 s
   PASS  slack        48 of 48 items passed, 373 s
   PASS  corners      11 of 11 items passed, 384 s
   PASS  mutants      2 of 2 items passed, 399 s
   PASS  gatesim      24 of 24 items passed, 442 s
   PASS  lvs          7 of 7 items passed, 465 s
   PASS  rtl          7 of 7 items passed, 582 s
   PASS  routing      6 of 6 items passed, 701 s
   PASS  power        3 of 3 items passed, 740 s
   PASS  drc          3 of 3 items passed, 892 s
   PASS  ir           2 of 2 items passed, 897 s
   PASS  exceptions   3 of 3 items passed, 1871 s
   PASS  clocks       10 of 10 items passed, 1872 s
   PASS  constrained  19 of 19 items passed, 1872 s
   PASS  sdc          20 of 20 items passed, 1873 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 1020 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bluebottle_mcf_1600: 29 passed; not applicable: lock, frozen, antenna, levels, record

4. Figures
==========

Coverage, with the 22 points of the assertion flags' shift branches left
out (bench 06 record), read 100% of 894 lines and of 264 branches at both
grades. The other figures of sign-off's reports equal sign-off 10's: setup
+41.6 ps at 678 ps and +8.7 ps at 625 ps, hold +9.9 ps, port registers
within 9.8 ps of the mean at SS and 9.9 ps at FF, power 148.99 and 161.19
mW, and static drop 1.44% and 1.37% (1.56% and 1.48% at 625 ps). The own
checks read 78,255 placed cells with 11.4% SLVT, 16 chains of 1,037 to
1,038 flops, a turn-around of 8 cycles, and a mean clock arrival of 350.9
ps at SS and 222.0 ps at FF on the flow's extraction.
