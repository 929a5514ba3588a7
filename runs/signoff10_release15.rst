=====================================================
Sign-off 10: release 1.5 with the close stage
=====================================================

1. Runs
=======

A fresh clone of commit 46599e2 with an empty ``build/`` ran ``make final
gds views`` on 8 threads (16 minutes, from synthesis), and the hand-off
views and layout picture it wrote were committed as 4af7e36, and release
1.5's base checksums, from ``make base-checksums`` on the same build, as
2e988bc; neither changes a flow input. The finished DEF equals that of the
close 01 record's trial C5 byte for byte. ``make signoff`` then ran on 8
threads in the same clone: its stamps found every stage up to date, so it
ran each grade's power check alone, the whole recorded run under
``signoff/bluebottle_mcf.toml`` and under
``signoff/bluebottle_mcf_1600.toml``, and the own checks of both grades.
Both whole runs gave SIGNOFF PASS with 29 checks passed, every own check
passed, and ``make signoff`` exited without an error after 5,197 s, with
the figures recorded in ``runs/signoff.csv``. The clone has no locked copy
beside it, so its lock check had nothing to compare; ``signoff lock``
passes on the working checkout. A CI dry run of 2e988bc in another fresh
clone with an empty ``HOME``, beside ``make signoff``, passed 24 of 24
steps in 2,037 s. ``make release`` followed on the same clone and build
(section 5).

2. Sign-off 10, 1.475 GHz grade
===============================

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  grid         7 of 7 items passed, 48 s
   PASS  bench        15 of 15 items passed, 56 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  macros       11 of 11 items passed, 91 s
   PASS  crossings    3 of 3 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  coverage     3 of 3 items passed, 122 s
   PASS  parasitics   3 of 3 items passed, 229 s
   PASS  electrical   13 of 13 items passed, 230 s
   PASS  slack        48 of 48 items passed, 236 s
   PASS  corners      11 of 11 items passed, 238 s
   PASS  lvs          7 of 7 items passed, 293 s
   PASS  mutants      2 of 2 items passed, 357 s
   PASS  rtl          7 of 7 items passed, 377 s
   PASS  power        3 of 3 items passed, 465 s
   PASS  routing      6 of 6 items passed, 508 s
   PASS  gatesim      24 of 24 items passed, 508 s
   PASS  drc          3 of 3 items passed, 591 s
   PASS  ir           2 of 2 items passed, 610 s
   PASS  exceptions   3 of 3 items passed, 1282 s
   PASS  clocks       10 of 10 items passed, 1282 s
   PASS  constrained  19 of 19 items passed, 1283 s
   PASS  sdc          20 of 20 items passed, 1283 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       20 of 20 items passed, 692 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bluebottle_mcf: 29 passed; not applicable: lock, frozen, antenna, levels, record

3. Sign-off 10, 1.6 GHz grade
=============================

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 33 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  bench        15 of 15 items passed, 60 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  macros       11 of 11 items passed, 87 s
   PASS  crossings    3 of 3 items passed, 119 s
   PASS  coverage     3 of 3 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  parasitics   3 of 3 items passed, 237 s
   PASS  electrical   13 of 13 items passed, 238 s
   PASS  corners      11 of 11 items passed, 243 s
   PASS  slack        48 of 48 items passed, 244 s
   PASS  lvs          7 of 7 items passed, 291 s
   PASS  gatesim      24 of 24 items passed, 320 s
   PASS  rtl          7 of 7 items passed, 404 s
   PASS  mutants      2 of 2 items passed, 464 s
   PASS  power        3 of 3 items passed, 470 s
   PASS  routing      6 of 6 items passed, 501 s
   PASS  ir           2 of 2 items passed, 624 s
   PASS  drc          3 of 3 items passed, 630 s
   PASS  exceptions   3 of 3 items passed, 1267 s
   PASS  clocks       10 of 10 items passed, 1267 s
   PASS  constrained  19 of 19 items passed, 1268 s
   PASS  sdc          20 of 20 items passed, 1268 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 607 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bluebottle_mcf_1600: 29 passed; not applicable: lock, frozen, antenna, levels, record

Sign-off's clocks and IR checks of the 1.6 GHz grade read as below.

.. code-block:: text

   port_skew/func/SS/clk 0.0097717 ns (at most 0.03125), u_patch_in.beat_data_q[122]$_DFF_P_/CLK at 0.3628, mean 0.3531; 0 of 968 port registers over
   port_skew/func/FF/clk 0.0099287 ns (at most 0.03125), u_hint_in.boundary_data[32]$_DFF_P_/CLK at 0.2346, mean 0.2247; 0 of 968 port registers over
   slew/func/TT 48.369 ps (at most 60), u_cluster.group_sum_x[166]$_DFF_P_/CLK; 0 of 16609 pins over
   drop/VDD 1.5639 % (at most 3), 10.9 mV at rebuffer7403 (147.906, 74.79)
   drop/VSS 1.4844 % (at most 3), 10.4 mV at rebuffer7403 (147.906, 74.52)

4. Figures
==========

The figures of both grades are given in the table below with sign-off
09's (release 1.5's first build, 6b418fc), and the own checks' figures on
the same layout.

=============================================  =============  =============  =============  ==================
Figure                                         Sign-off 09    Sign-off 10    Sign-off 10    Target
                                               (both)         1.475 GHz      1.6 GHz
=============================================  =============  =============  =============  ==================
Setup, func, SS                                +41.6,         +41.6 ps       +8.7 ps        +34.5 and +4.2 ps
                                               +8.9 ps
Hold, FF                                       +6.0 ps        +9.9 ps        +9.9 ps        +9.7 ps
Mean register clock arrival, SS and FF         353.1,         353.1,         the same       at most 360 ps
                                               224.7 ps       224.7 ps                      at SS
Port register skew, SS                         9.8 ps         9.8 ps         the same       5 ps
Power at the workload                          149.38,        148.99 mW      161.19 mW      149.2 and 161.4 mW
                                               161.61 mW
Clock group                                    11.33,         11.33 mW       12.26 mW       9.6 and 10.4 mW
                                               12.26 mW
Static drop, VDD and VSS                       1.46, 1.38%;   1.44, 1.37%    1.56, 1.48%    3%
                                               1.58, 1.50%
Placed cells, SLVT share                       78,264, 17.5%  78,255, 11.4%  the same       35% SLVT
Input hold cells not needed                    5              0              the same       none
=============================================  =============  =============  =============  ==================

The power at 1.475 GHz fell by 0.39 mW, all in the combinational group
(24.59 to 24.21 mW) and in leakage (2.53 to 2.49 mW); the clock group,
the registers and the macros kept their figures. At 1.6 GHz it fell by
0.42 mW (combinational 26.22 mW, leakage 2.49 mW). The own checks of the
1.475 GHz grade printed the lines below; the clock check times the flow's
own extraction.

.. code-block:: text

   check_floorplan: PASS utilization 70.2% (target 63%), spares 1611 cells of 213.6 um2 (0.50% of the outline), 1016 pins, 18 macros, 16 chains of 1037 to 1038 flops
   check_slices: PASS 3248 registers (align, partial_sum, patch_lane, read_data, source_lane) at their places, in span and in bit order
   slvt_share: PASS 11.4% SLVT of 78255 cells, 1611 spares included (limit 35%; L 23852, R 45443, SL 8960; spares L 1611)
   scan_shift: PASS 16 chains of 1037 to 1038 flops, 1041 bits compared, 226 spare flops left out
   check_views: PASS lef, abstract against its table, liberty fast and slow with every arc within 2.0 ps of the layout's, sdc, netlist and spef
   turn_around: PASS longest 8 cycles over 48 searches (limit 10)
   check_spares: PASS count, types, places, spread, ties, open outputs, chains and clock nets of 1611 spares
   power_breakdown: report's own groups: clock 11.33, sequential 24.62, combinational 24.21, macro 88.83, leakage 2.49 mW
   sram_clock_activity: PASS 26 clock pins of 18 macros pulse only in their enabled cycles
   clock_check: 5 trunk taps, spread 3.2 ps at SS and 2.3 ps at FF
   clock_check: 391 of 968 port registers more than 5 ps from the mean at SS or FF, the target
   clock_check: PASS 5 trunk taps within 5 ps; 968 port registers within 25 ps of the mean at SS and FF; furthest u_patch_in.beat_data_q[122]$_DFF_P_/CLK +10.7 ps at SS and +1.8 ps at FF

The port path tables and the scan link tables on sign-off's extraction of
the 1.6 GHz grade (``make port-paths GRADE=1600`` and ``make scan-links
GRADE=1600``, with that extraction copied out before the release runs
emptied its folder) read:

.. code-block:: text

   port paths: setup +15.64 ps at SS, hold +9.91 ps at FF; on inputs 1198 hold cells, 0 not needed one at a time, 0 removable together, and 32 other single-load buffers, 14 not needed
   port_paths: PASS hold cells
   0 delay cells on scan links, 0 not needed for +9.7 ps of shift-mode hold at FF
   scan_links: PASS scan link delay cells

The scan link tables first stopped on the empty tables' worst hold
(``'inf' is no slack``), since the layout has no scan link delay cell; the
reader now takes that value only from a table with no row, and a planted
table of one row with it still fails.

5. Release runs
===============

``make release`` then ran each configuration with ``--release`` on the same
clone and build (3,504 s). Both gave SIGNOFF PASS with 30 checks passed,
the record check comparing each run's figures with ``runs/signoff.csv`` as
sign-off 10 wrote them. The verdict lines:

.. code-block:: text

   SIGNOFF PASS bluebottle_mcf: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS bluebottle_mcf_1600: 30 passed; not applicable: lock, frozen, antenna, levels

6. Open and not run
===================

The clock targets stay as released with sign-off 09: port registers up to
9.9 ps from the mean against 5 ps, the density pair's moves of single port
registers, and the clock group at 11.33 and 12.26 mW against 9.6 and
10.4 mW (clock 02 and ports 03 records). The single inputs ``preq_ready``
and ``result_tready`` moved by 10.6 and 16.2 ps of setup between the
densities (ports 03), and the density pair was not built again with the
close stage. The clock check of the 1.6 GHz grade is not quoted here: it
is the same script on the same extraction as the 1.475 GHz grade's, and
printed the same lines. The 1.475 GHz grade's VSS drop (1.37%) was read
from the release run's report of the same build, since the release runs
empty the recorded run's folder.
