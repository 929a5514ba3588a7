=====================================================
Sign-off 09: release 1.5
=====================================================

1. Runs
=======

A fresh clone of commit 6ea81f3 with an empty ``build/`` ran ``make final
gds views`` on 10 threads, and the hand-off views it wrote were committed
as 6b418fc, which changes no flow input. ``make signoff`` then ran on 8
threads in the same clone: its stamps found every stage up to date, so it
ran each grade's power check alone, the whole recorded run under
``signoff/bluebottle_mcf.toml`` and under
``signoff/bluebottle_mcf_1600.toml``, and the own checks of both grades.
Both whole runs gave SIGNOFF PASS with 29 checks passed, every own check
passed, and ``make signoff`` exited without an error after 5,091 s, with
the figures recorded in ``runs/signoff.csv``. The clone has no locked copy
beside it, so its lock check had nothing to compare; ``signoff lock``
passes on the working checkout. ``make release`` followed in a later
session on the same clone and build (section 6).
A CI dry run of 6b418fc in a fresh clone with an empty ``HOME`` passed 24
of 24 steps in 2,255 s.

The first release build, of commit c1f3a7b in another fresh clone, failed
its whole run at 1.475 GHz on the faults check alone (28 passed): the clock
check's clean copy could not read sign-off's extraction, which each run
empties, and the views check read the slow timing view's input hold at
``hint_tdata[46]`` 4.3 ps over its budget, where a hint leaf stood at
+18.2 ps (clock 02 record, run 10). A build of f634875 was stopped after
its views, since its fix took that leaf to +31 ps.

2. Sign-off 09, 1.475 GHz grade
===============================

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  grid         7 of 7 items passed, 53 s
   PASS  bench        15 of 15 items passed, 61 s
   PASS  macros       11 of 11 items passed, 88 s
   PASS  crossings    3 of 3 items passed, 113 s
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 145 s
   PASS  parasitics   3 of 3 items passed, 228 s
   PASS  electrical   13 of 13 items passed, 229 s
   PASS  corners      11 of 11 items passed, 236 s
   PASS  slack        48 of 48 items passed, 237 s
   PASS  gatesim      24 of 24 items passed, 283 s
   PASS  lvs          7 of 7 items passed, 304 s
   PASS  mutants      2 of 2 items passed, 389 s
   PASS  rtl          7 of 7 items passed, 402 s
   PASS  routing      6 of 6 items passed, 529 s
   PASS  power        3 of 3 items passed, 566 s
   PASS  drc          3 of 3 items passed, 646 s
   PASS  ir           2 of 2 items passed, 665 s
   PASS  exceptions   3 of 3 items passed, 1295 s
   PASS  clocks       10 of 10 items passed, 1295 s
   PASS  constrained  19 of 19 items passed, 1296 s
   PASS  sdc          20 of 20 items passed, 1296 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       20 of 20 items passed, 610 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bluebottle_mcf: 29 passed; not applicable: lock, frozen, antenna, levels, record

Sign-off's clocks check read the mean register arrival and the port
registers as below.

.. code-block:: text

   port_skew/func/SS/clk 0.0097658 ns (at most 0.0339), u_patch_in.beat_data_q[122]$_DFF_P_/CLK at 0.3628, mean 0.3531; 0 of 968 port registers over
   slew/func/TT 48.369 ps (at most 60), u_cluster.group_sum_x[166]$_DFF_P_/CLK; 0 of 16609 pins over
   drop/VDD 1.4577 % (at most 3), 10.2 mV at rebuffer7403 (147.906, 74.79)
   drop/VSS 1.3831 % (at most 3), 9.68 mV at rebuffer7403 (147.906, 74.52)

3. Sign-off 09, 1.6 GHz grade
=============================

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 34 s
   PASS  placement    4 of 4 items passed, 35 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  grid         7 of 7 items passed, 53 s
   PASS  bench        15 of 15 items passed, 58 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  macros       11 of 11 items passed, 88 s
   PASS  coverage     3 of 3 items passed, 105 s
   PASS  crossings    3 of 3 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  parasitics   3 of 3 items passed, 216 s
   PASS  electrical   13 of 13 items passed, 216 s
   PASS  slack        48 of 48 items passed, 225 s
   PASS  corners      11 of 11 items passed, 228 s
   PASS  gatesim      24 of 24 items passed, 272 s
   PASS  lvs          7 of 7 items passed, 289 s
   PASS  mutants      2 of 2 items passed, 316 s
   PASS  rtl          7 of 7 items passed, 368 s
   PASS  power        3 of 3 items passed, 446 s
   PASS  routing      6 of 6 items passed, 488 s
   PASS  drc          3 of 3 items passed, 554 s
   PASS  ir           2 of 2 items passed, 561 s
   PASS  exceptions   3 of 3 items passed, 1199 s
   PASS  constrained  19 of 19 items passed, 1200 s
   PASS  sdc          20 of 20 items passed, 1200 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 606 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared

4. Figures
==========

The figures of both grades are given in the table below, with the own
checks' figures on the same layout.

=============================================  =============  =============  ==================
Figure                                         1.475 GHz      1.6 GHz        Target
=============================================  =============  =============  ==================
Setup, func, SS                                +41.6 ps       +8.9 ps        +34.5 and +4.2 ps
Hold, FF                                       +6.0 ps        +6.0 ps        +9.7 ps
Mean register clock arrival, SS and FF         353.1,         the same       at most 360 ps
                                               224.7 ps                      at SS
Port register skew, SS                         9.8 ps         the same       5 ps
Trunk taps' spread, SS and FF                  2.9, 3.8 ps    the same       equal
Power at the workload                          149.38 mW      161.61 mW      149.2 and 161.4 mW
Clock group                                    11.33 mW       12.26 mW       9.6 and 10.4 mW
Static drop, VDD and VSS                       1.46, 1.38%    1.58, 1.50%       3%
Placed cells, SLVT share                       78,264, 17.5%  the same       35% SLVT
=============================================  =============  =============  ==================

The own checks of the 1.475 GHz grade printed the lines below. The clock
check times the flow's own extraction of the layout; on sign-off's
extraction it reads a mean of 353.1 and 224.7 ps, taps within 2.9 and
3.8 ps, and port registers within 9.9 ps, 407 of 968 beyond 5 ps.

.. code-block:: text

   check_floorplan: PASS utilization 70.2% (target 63%), spares 1611 cells of 213.6 um2 (0.50% of the outline), 1016 pins, 18 macros, 16 chains of 1037 to 1038 flops
   check_slices: PASS 3248 registers (align, partial_sum, patch_lane, read_data, source_lane) at their places, in span and in bit order
   slvt_share: PASS 17.5% SLVT of 78264 cells, 1611 spares included (limit 35%; L 21949, R 42619, SL 13696; spares L 1611)
   scan_shift: PASS 16 chains of 1037 to 1038 flops, 1041 bits compared, 226 spare flops left out
   check_views: PASS lef, abstract against its table, liberty fast and slow with every arc within 2.0 ps of the layout's, sdc, netlist and spef
   turn_around: PASS longest 8 cycles over 48 searches (limit 10)
   check_spares: PASS count, types, places, spread, ties, open outputs, chains and clock nets of 1611 spares
   power_breakdown: report's own groups: clock 11.33, sequential 24.63, combinational 24.59, macro 88.83, leakage 2.53 mW
   clock_check: 5 trunk taps, spread 3.2 ps at SS and 2.3 ps at FF
   clock_check: 391 of 968 port registers more than 5 ps from the mean at SS or FF, the target
   clock_check: PASS 5 trunk taps within 5 ps; 968 port registers within 25 ps of the mean at SS and FF; furthest u_patch_in.beat_data_q[122]$_DFF_P_/CLK +10.7 ps at SS and +1.8 ps at FF

5. Open and not run
===================

The hold target of +9.7 ps is missed at +6.0 ps, on the patch and hint
inputs: the flow aims its input hold 2.5 ps over its repair margin of
8.5 ps, and the port paths read 5 input hold cells that sign-off does not
need for +9.7 ps (``make port-paths``). The power targets are missed by
0.18 and 0.21 mW, and the clock group's cap by 1.73 and 1.86 mW, since
the tree's LVT and SLVT cells take more internal power than release 1.4's
RVT tree (clock 02 record). Port registers stand up to 9.9 ps from the mean
against 5 ps, and between densities 0.60 and 0.62 the port registers and
two single inputs move by more than their targets (ports 03 record).
``make release`` was not run in the session of this record; it followed in
the next session (section 6). The close 01 record and sign-off 10 take
hold, the input hold cells and the power further on the next layout.

6. Release runs
===============

``make release`` ran each configuration with ``--release`` on the same
clone and build of 6b418fc in the next session (3,948 s, beside other work
on 8 threads). Both gave SIGNOFF PASS with 30 checks passed, the record
check comparing each run's figures with ``runs/signoff.csv`` as sign-off
09 wrote them. The verdict lines:

.. code-block:: text

   SIGNOFF PASS bluebottle_mcf: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS bluebottle_mcf_1600: 30 passed; not applicable: lock, frozen, antenna, levels
