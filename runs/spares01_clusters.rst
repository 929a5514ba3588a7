=================================================
Spares 01: spare cell clusters in the placement
=================================================

1. Run
======

Flow spares01 is flow H (release 1.2) with the spare cells added by
``flow/spares.tcl`` in the placement stage, after the scan chains' global
placement and before the port buffers and the first repair. It started from
flow H's complete build, so make redid the placement and every later stage,
the GDS and the views, on 4 threads. The scripts are those of commits
0d10511 to 2e4aa31. A later rerun of the placement stage from the committed
script wrote the same ``2_place.def`` byte for byte.

Sign-off ran on the routed result with one ``--out`` folder a call:
structure, equiv, rtl, placement and constrained together, then gatesim,
slack under ``signoff/bluebottle_mcf.toml`` and under
``signoff/bluebottle_mcf_1600.toml``, and lvs and drc last. No whole
sign-off run was made.

2. Clusters
===========

The grid has 21 columns and 10 rows over the core, 15.02 by 15.66 um, with
each point at the middle of its grid box. A point gets a cluster on the
nearest pair of rows, within half a pitch in x and in y, where both rows of
the cluster fit on free sites. Free sites exclude taps, slice registers,
macros with their 2 um halos and a 1 um margin around each slice region: a
pair of facing bank columns with its channel, and the SAD array from its
first tier to its last. A point inside a slice region that finds no room
stands at the region's nearer end, one cluster a grid row at each end of the
SAD array and one a grid column at each end of a bank channel. Of the 210
points, 103 found room in reach, 10 stand at a region's end and 97 lie on
macros or in the notch without room in reach. The clusters are fixed from
insertion and keep their places to the routed database. Read from the
routed DEF, no cluster's box overlaps a macro halo, a slice region or the
notch, and the nearest stand 1.03 um from the SAD array and 1.08 um from a
bank column.

A cluster holds two rows of cells, with its TIELO driving one net
``spare_<column>_<row>_low`` to every input of the other spares (the flops'
D, SI, SE and CLK and the gate's ENA, SE and CLK among them). TIEHI and all
other outputs stay open. The clock gate is added where column + 2 row is a
multiple of 4. The table below gives the count by kind.

=====  ====================  ===========  =====
Kind   Cell                  Per cluster  Count
=====  ====================  ===========  =====
inv    INVx1_ASAP7_75t_L     2            226
nand   NAND2x1_ASAP7_75t_L   2            226
nor    NOR2x1_ASAP7_75t_L    2            226
aoi    AOI22x1_ASAP7_75t_L   1            113
oai    OAI22x1_ASAP7_75t_L   1            113
xor    XOR2x1_ASAP7_75t_L    1            113
buf    BUFx4_ASAP7_75t_L     1            113
flop   SDFHx1_ASAP7_75t_L    2            226
tiehi  TIEHIx1_ASAP7_75t_L   1            113
tielo  TIELOx1_ASAP7_75t_L   1            113
gate   ICGx1_ASAP7_75t_L     1 (in 29)    29
=====  ====================  ===========  =====

The 1,611 cells take 213.6 um2, 1.82 um2 a cluster and 2.08 um2 with the
gate, which is 1.69% of the 12,669 um2 of cells that sign-off's placement
check reads on the routed layout. The architecture plan (section 15)
estimated about 80 clusters and 1.0% of the cell area. The kit's views give
1.82 um2 a cluster, not 1.55, and a grid of 15 um over the real rows keeps
a cluster in every grid box beside a macro halo as well as at the slice
regions' ends.

Every standard cell's distance to a cluster is the larger of x and y from
the cell's centre to the nearest cluster's box. The placement stage prints
it after the legal placement:

.. code-block:: text

   Spare reach on the legal placement: 113 clusters, 70368 cells, worst 19.3 um (_083434_), 6218 cells beyond 10 um

Measured the same way on the routed DEF, 7,388 of 80,856 cells lie beyond
10 um, worst 19.3 um. Of these, 4,395 stand in the four bank channels,
whose middle 11 um is full of slice registers and their muxes, and 2,938 in
the SAD array, whose tiers and adder rows span 65.6 by 30.2 um. The other 55
stand at the SAD array's top edge under the notch and at the top of a bank
channel, with the worst of them 16.7 um away.

3. Placement and routing
========================

The table below compares the layout with flow H.

==========================================================  =====================  =====================
Figure                                                      Flow H                 Spares01
==========================================================  =====================  =====================
Standard cells placed, without taps                         70,350                 71,979 (1,611 spare)
Standard cells routed, without taps and fill                82,425                 82,467 (1,611 spare)
Utilization in the L shape, placed and routed               68.2%, 70.6%           68.7%, 70.9%
First legalization, total and largest move                  14,575 um, 33.8 um     14,961 um, 33.8 um
Gcell edges over capacity, first global route               99 (111 tracks)        98 (109 tracks)
The same after repair                                       102 (107 tracks)       84 (88 tracks)
Peak routing demand                                         134% at (133.4, 66.1)  131% at (133.4, 52.4)
Router DRC after every routed round                         0                      0
SLVT share                                                  19.0%                  16.1%
==========================================================  =====================  =====================

Utilization is the floorplan check's figure, and the congestion figures are
those of ``4_congestion.rpt``, ``4_congestion_repaired.rpt`` and the global
route's log. The spares and their low nets came through every stage
unchanged: in each stage's database every spare had its master, place,
orientation, fixed status and connections, the gates and ties were
dont_touch and the flops were not, and each low net reached its own cluster
alone. The clock tree had 16,609 sinks, as in flow H, and neither chain file
names a spare.

4. Flow timing by stage
=======================

The flow times 625 ps with the 1.6 GHz grade's port budgets. The table
gives setup at SS and the worst hold over both corners, in ps, from each
stage's log.

====================================  ===============  ===============
Stage                                 Flow H           Spares01
====================================  ===============  ===============
Placement, setup                      +20.5            +19.7
Clock tree, setup and hold            +0.1, +4.5       -16.1, +5.0
Global route after repair             -78.2, -9.9      -78.1, +5.0
Detailed route, first extraction      -43.3, -6.3      -37.2, -10.4
Final extraction                      +0.6, +8.0       -0.9, +8.7
====================================  ===============  ===============

The final miss of 0.9 ps is one endpoint, a clustering divider register
(``u_cluster.g_divide[1].u_divide_x.remainder[13]``).

5. Sign-off
===========

The checks below ran on the routed result.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 37 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  rtl          7 of 7 items passed, 261 s
   PASS  constrained  19 of 19 items passed, 1544 s
   PASS  gatesim      24 of 24 items passed, 183 s
   PASS  slack        48 of 48 items passed, 236 s     (bluebottle_mcf)
   FAIL  slack        47 of 48 items passed, 238 s     (bluebottle_mcf_1600)
           fail setup/func/SS: -0.009187 ns (at least 0), patch_tdata[407] to u_patch_in.beat_data_q[407]$_DFF_P_/D; 35 of 36886 endpoints miss, by 0.1342 ns in all
   PASS  lvs          7 of 7 items passed, 191 s
   PASS  drc          3 of 3 items passed, 639 s
           note: the deck ran on 103 of the die's 512 windows; --seed draws others

Equivalence proved 16,635 registers against the synthesized netlist, as
without spares, so the spare flops are not compare points. The rtl check
left 44 of 53,852 points to random cycles (45 in sign-off 06). The
constrained check found no register clock pin without a clock: it passes
the spare flops, whose clock pins are tied low.

The table gives sign-off's worst setup slack by kind of path, func mode at
SS, in ps. Flow H's figures come from the same slack check on flow H's
layout, whose worst figures equal sign-off 06's.

==============================  ============  ============  ============  ============
Paths                           Flow H 678    Spares01 678  Flow H 625    Spares01 625
==============================  ============  ============  ============  ============
Register to register            +57.8         +59.3         +4.8          +6.3
Patch inputs                    +30.2         +16.8         +4.2          -9.2
Hint inputs                     +62.1         +34.3         +30.1         +2.3
``preq_ready``                  +33.9         +21.9         +7.9          -4.1
``scan_in``                     +42.7         +27.3         +10.7         -4.7
``result_tready``               +78.4         +89.5         +46.4         +57.5
Hold, worst over modes          +8.1          +8.5          +8.1          +8.5
==============================  ============  ============  ============  ============

The register paths gained 1.5 ps at both grades. Every failing endpoint at
625 ps is an input path: 12 from ``patch_tdata``, 21 from ``preq_ready``
into ``preq_data_q`` and 2 from ``scan_in``. The worst one carries five
hold cells, against two in flow H:

.. code-block:: text

   0.0275    0.8115 v input13121/Y (BUFx3_ASAP7_75t_SL)
   0.0452    0.8567 v hold27557/Y (BUFx2_ASAP7_75t_R)
   0.0392    0.8959 v hold27558/Y (BUFx4_ASAP7_75t_R)
   0.0407    0.9366 v hold27559/Y (BUFx4_ASAP7_75t_R)
   0.0408    0.9774 v hold27560/Y (BUFx4_ASAP7_75t_R)
   0.0410    1.0184 v hold27561/Y (BUFx4_ASAP7_75t_R)

The input paths carry up to seven hold cells on patch inputs and six on hint
inputs, against five and four in flow H. This is the input swing of release
1.2 (grade 02 record, section 7; design review, release 1.3, finding E3):
the spares moved the placement, the port registers' clock arrivals came out
differently, and the hold cells on the inputs followed them in whole steps.
No spare stands on these paths. The cure lies with the input path work of
release 1.3 (port registers on leaves of their own, one delay structure per
input sized from sign-off's extraction at FF), which this run does not
include, so the layout misses the 1.6 GHz grade and gives back 13.4 ps of
the 1.475 GHz grade's setup. The port clock round on the routed extraction
shows the changed arrivals, flow H first:

.. code-block:: text

   Port clocks: 1 delay buffers, 0 late registers moved, 12 left late; port registers -31.0 to +18.4 ps from the mean 472.4 ps before the edits
   Port clocks: 0 delay buffers, 11 late registers moved, 2 left late; port registers -21.3 to +30.3 ps from the mean 440.6 ps before the edits

6. Scripts that walk the instances
==================================

Each flow script that walks instances, flops or clock pins was read for
what it does with a spare:

- ``flow/port_clocks.tcl`` averaged every CLK pin's arrival. A spare's tied
  clock pin reads -INF there, which passed its filter, so the mean now
  leaves ``spare_*`` out by name.
- ``scripts/flow_gate.tcl`` failed ``constrained:endpoints`` on the 226
  spare flops, which check_setup counts as unclocked. A warning that names
  spare cells alone now passes. With one spare flop renamed in the routed
  DEF the gate fails that item on the 226 pins, and on this run it passes
  all 12 items.
- ``flow/scan_stitch.tcl`` runs before the spares exist, and the clock
  tree stage's chain re-stitch reads its flops from the chain file, so
  neither meets a spare.
- ``flow/hold_trim.tcl`` works from D pins with a setup slack, and a
  spare's D pin has none (INF). ``flow/sram_clocks.tcl`` walks clock nets
  and macro clock pins, and a low net is a plain signal net.
- ``flow/finish.tcl``, ``scripts/hold_breakdown.tcl``,
  ``scripts/repair_breakdown.tcl`` and ``flow/sram_clock_report.tcl`` read
  the spares without changing them.

Every repair round left the 113 low nets whole, since they are
dont_touch, and said so in a warning that names them.

7. Open and not checked
=======================

- The 1.6 GHz grade fails setup by 9.2 ps on input paths (section 5).
- The floorplan check fails its chain count (16,607 flops in chains, 16,833
  scan flops in the layout) because it counts the 226 spare flops. The
  slice, scan and SLVT checks pass.
- The project's own spare check, and its planted fault, are not part of
  this run.
- Cells beyond 10 um of a cluster remain in the bank channels and the SAD
  array (section 2).
- The testbench was not rerun on the RTL, which is unchanged. Gate-level
  simulation passed on the synthesized and the routed netlist.
- Power, IR drop, the clocks check (port register skew), the views check
  and the other sign-off checks were not run on this layout.
