=====================================================
Sign-off 08 and release 1.4: the FRAME reset change
=====================================================

1. Run
======

A fresh clone of commit 8a0792a with an empty ``build/`` ran ``make
signoff`` on 8 threads. It synthesized release 1.3's RTL and built release
1.3's layout with the unchanged flow (flow J12), held it to release 1.3's
DEF checksum and GDS layer checksums, synthesized the changed RTL as the
equivalence reference, ran the ECO stage on the rebuilt base (ECO 01
record) and wrote the hand-off views of the changed layout. It then ran
each grade's power check alone, the whole recorded run under
``signoff/bluebottle_mcf.toml`` and under
``signoff/bluebottle_mcf_1600.toml``, and every own check under the
1.475 GHz grade and again those that read the period or the constraints
under the 1.6 GHz grade. Both whole runs gave SIGNOFF PASS, every own
check passed, and ``make signoff`` exited 0 after 4,893 s. The clone has no
locked copy beside it, so its lock check had nothing to compare; ``signoff
lock`` passes on the working checkout; the lock line is left out of the
lists below. The patched DEF of the clean build
equals the working build's byte for byte. ``make release`` followed on the
same checkout (section 5).

A first clean build, of commit 426b9f4, was stopped in its clock tree stage
when a working build showed the planted fault ``refine_three_cycles_late``
failing without its fault (ECO 01 record, section 8).

2. Sign-off 08, 1.475 GHz grade
===============================

.. code-block:: text

   PASS  power        3 of 3 items passed, 280 s
   PASS  power        3 of 3 items passed, 277 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  bench        15 of 15 items passed, 84 s
   PASS  crossings    3 of 3 items passed, 104 s
   PASS  macros       11 of 11 items passed, 105 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  parasitics   3 of 3 items passed, 200 s
   PASS  electrical   13 of 13 items passed, 201 s
   PASS  design       14 of 14 items passed, 203 s
   PASS  slack        48 of 48 items passed, 206 s
   PASS  corners      11 of 11 items passed, 208 s
   PASS  coverage     3 of 3 items passed, 208 s
   PASS  frozen       20 of 20 items passed, 230 s
   PASS  mutants      2 of 2 items passed, 263 s
   PASS  lvs          7 of 7 items passed, 308 s
   PASS  rtl          7 of 7 items passed, 396 s
   PASS  gatesim      24 of 24 items passed, 407 s
   PASS  routing      6 of 6 items passed, 438 s
   PASS  power        3 of 3 items passed, 514 s
   PASS  drc          3 of 3 items passed, 574 s
   PASS  ir           2 of 2 items passed, 605 s
   PASS  exceptions   3 of 3 items passed, 1225 s
   PASS  clocks       10 of 10 items passed, 1225 s
   PASS  constrained  19 of 19 items passed, 1226 s
   PASS  sdc          20 of 20 items passed, 1226 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       19 of 19 items passed, 127 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bluebottle_mcf: 30 passed; not applicable: lock, antenna, levels, record

3. Sign-off 08, 1.6 GHz grade
=============================

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 35 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  grid         7 of 7 items passed, 54 s
   PASS  bench        15 of 15 items passed, 88 s
   PASS  macros       11 of 11 items passed, 97 s
   PASS  crossings    3 of 3 items passed, 119 s
   PASS  coverage     3 of 3 items passed, 196 s
   PASS  equiv        6 of 6 items passed, 209 s
   PASS  design       14 of 14 items passed, 210 s
   PASS  parasitics   3 of 3 items passed, 220 s
   PASS  electrical   13 of 13 items passed, 221 s
   PASS  slack        48 of 48 items passed, 227 s
   PASS  corners      11 of 11 items passed, 232 s
   PASS  frozen       20 of 20 items passed, 255 s
   PASS  mutants      2 of 2 items passed, 293 s
   PASS  gatesim      24 of 24 items passed, 306 s
   PASS  lvs          7 of 7 items passed, 360 s
   PASS  rtl          7 of 7 items passed, 435 s
   PASS  routing      6 of 6 items passed, 481 s
   PASS  power        3 of 3 items passed, 512 s
   PASS  ir           2 of 2 items passed, 610 s
   PASS  drc          3 of 3 items passed, 618 s
   PASS  exceptions   3 of 3 items passed, 1289 s
   PASS  constrained  19 of 19 items passed, 1289 s
   PASS  clocks       10 of 10 items passed, 1290 s
   PASS  sdc          20 of 20 items passed, 1290 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 30 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bluebottle_mcf_1600: 30 passed; not applicable: lock, antenna, levels, record

4. Figures and own checks
=========================

The main figures of both whole runs are given in the table below, from
their reports (``runs/signoff.csv``), with release 1.3's (sign-off 07).

==========================================  ======================  ======================
Figure                                      1.475 GHz               1.6 GHz
==========================================  ======================  ======================
Setup slack, func, SS                       +37.6 ps (+34.5 ps)     +3.3 ps (+3.3 ps)
Hold slack, FF                              +9.7 ps (+9.7 ps)       +9.7 ps (+9.7 ps)
Port register skew, SS                      24.4 ps (24.4 ps)       24.4 ps (24.4 ps)
Power at the workload                       149.18 mW (149.18 mW)   161.39 mW (161.38 mW)
Static drop VDD / VSS                       1.45% / 1.39%           1.57% / 1.50%
Cells added, removed, resized, moved        0, 0, 0, 0              0, 0, 0, 0
Nets rerouted (frozen check)                28                      28
Wire length                                 986,529 um (986,365)    the same
Synthesized cells (changed RTL)             61,699 (61,507)         the same
Router violations, DRC markers judged       0, 0                    0, 0
Mutants caught, all and control             90%, 90%                90%, 90%
Planted faults failing as stated            19 of 19                6 of 6
==========================================  ======================  ======================

The synthesized cell count is that of the changed RTL's synthesis, which
serves only as the equivalence reference; the layout keeps release 1.3's
cells. The own checks printed these verdicts, among others:

.. code-block:: text

   gds_layers: PASS build/flow/final/final.gds equals eco/base_release13_gds.txt in 38 layers and the hierarchy
   base_check: PASS the base's DEF and GDS layers equal release 1.3's
   check_floorplan: PASS utilization 70.8% (target 63%), spares 1611 cells of 213.6 um2 (0.50% of the outline), 1016 pins, 18 macros, 16 chains of 1037 to 1038 flops
   check_slices: PASS 3248 registers (align, partial_sum, patch_lane, read_data, source_lane) at their places, in span and in bit order
   slvt_share: PASS 20.0% SLVT of 81784 cells, 1611 spares included (limit 35%; L 21309, R 44142, SL 16333; spares L 1611)
   scan_shift: PASS 16 chains of 1037 to 1038 flops, 1041 bits compared, 226 spare flops left out
   check_views: PASS lef, abstract against its table, liberty fast and slow with every arc within 2.0 ps of the layout's, sdc, netlist and spef
   turn_around: 48 windows over 3422 edges (48 x 8 cycles), 0 left out at a reset
   turn_around: PASS longest 8 cycles over 48 searches (limit 10)
   check_soc_place: PASS 2 instances apart, notches free, 1016 pins each on their tracks, halo 2.16 um, R90 refused
   sram_clocks: PASS 6_final fast: 26 pins
   sram_clocks: PASS 6_final slow: 26 pins
   check_spares: 1611 spares in 113 clusters (84 of 14, 29 of 15), 29 with a clock gate, 14 listed as used
   check_spares: 18225 cells inside 5 slice regions, reached from their ends: 6085 over 11 um, worst 19.3 um
   check_spares: PASS count, types, places, spread, ties, open outputs, chains and clock nets of 1611 spares
   gds_layers: PASS 5 layers changed (19/0 M1 drawing, 20/0 M2 drawing, 21/0 V1 drawing, 25/0 V2 drawing, 30/0 M3 drawing), 6 windows, none below M1, in bluebottle_mcf alone, hierarchy unchanged
   window_drc: PASS no new marker in 22 windows around 6 changed (25507 base, 25507 changed markers), 546 s
   power_breakdown: build/power/run/report.json, 149.2 mW on the run test=workload,seed=2, mode func, corner TT
   power_breakdown: report 149.18 mW, groups 149.18 mW (0.000% apart), 173358 instances
   power_breakdown: figures in mW, dynamic is internal and switching power
   power_breakdown: report's own groups: clock 9.60, sequential 24.61, combinational 26.15, macro 88.82, leakage 2.51 mW
   power_breakdown: tables in build/power/power_breakdown.csv
   power_breakdown: PASS
   sram_clock_activity: PASS 26 clock pins of 18 macros pulse only in their enabled cycles
   power_breakdown: build/power/run_1600/report.json, 161.4 mW on the run +test=workload +seed=2 +period_ns=0.625, mode func, corner TT
   power_breakdown: report 161.39 mW, groups 161.39 mW (0.000% apart), 173358 instances
   power_breakdown: report's own groups: clock 10.39, sequential 26.65, combinational 28.31, macro 96.04, leakage 2.51 mW
   power_breakdown: tables in build/power/power_breakdown_1600.csv

5. Release runs
===============

``make release`` then ran each configuration with ``--release`` on the same
checkout and build (2,837 s). Both gave SIGNOFF PASS with 31 checks passed,
the record check comparing each run's figures with ``runs/signoff.csv`` as
sign-off 08 wrote them. The verdict lines:

.. code-block:: text

   SIGNOFF PASS bluebottle_mcf: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS bluebottle_mcf_1600: 31 passed; not applicable: lock, antenna, levels
