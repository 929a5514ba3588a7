.. ===========================================================================
.. integration.rst : notes for the SoC integration of the macro
.. ===========================================================================

==================================
Bluebottle-MCF integration notes
==================================

1. Macro
========

``bluebottle_mcf`` is one hard macro in ASAP7 with one clock, ``clk``. The
same layout is signed off in two speed grades, at 678 ps (1.475 GHz) and at
625 ps (1.6 GHz), and the SoC uses the constraints of the grade it runs at.
The SoC carries two instances, one per encoder core, and each has its
own reference-cache port. The outline is a rectangle of 317.52 um by
158.76 um less a north-east notch, where the reference cache's data banks are
placed. The outline's corners are given in the table below, in the macro's
own coordinates.

===================  ==========  ==========
Corner               x (um)      y (um)
===================  ==========  ==========
South-west           0           0
South-east           317.52      0
Notch, south-east    317.52      87.210
Notch, inner         206.388     87.210
Notch, north-west    206.388     158.76
North-west           0           158.76
===================  ==========  ==========

The die in the DEF is the L-shaped polygon, and the LEF abstract carries it
as an OVERLAP polygon, so the notch holds no shape of the macro in any layer
and no obstruction. The top must read a technology LEF that defines the
OVERLAP layer, which the kit's own file leaves commented out.

The hand-off views come from one routed database and are listed below. The
small views are committed in ``views/`` and compared with the rebuilt ones
by sign-off. The others are products of ``make views``.

===============================  ==============================================
View                             File
===============================  ==============================================
Abstract                         ``views/bluebottle_mcf.lef``
Timing, slow corner              ``views/bluebottle_mcf_slow.lib``
Timing, fast corner              ``views/bluebottle_mcf_fast.lib``
Constraints, functional mode     ``views/bluebottle_mcf.sdc`` (1.475 GHz),
                                 ``views/bluebottle_mcf_1600.sdc`` (1.6 GHz)
Layout                           ``build/flow/final/final.gds``
Netlist                          ``build/flow/final/bluebottle_mcf.v``
Parasitics                       ``build/flow/final/bluebottle_mcf.spef``
Placement script for the SoC     ``flow/soc_place.tcl``
===============================  ==============================================

The timing views were written one corner a session, from constraints
without the driving cell of the boundary, so that the top does not count a
port's driver twice. Every arc already holds on-chip variation at both
derates of the functional constraints. A setup arc takes the late data and
the early clock delay, a hold arc the late clock and the early data delay,
and the maximum and minimum clock-to-output and clock tree arcs take the late
and the early derate. The top therefore leaves the block's arcs out of its
own derate, with early and late derates of 1.0 on each instance of the macro
for cell delays and cell checks (``set_timing_derate`` with ``-cell_delay``
and ``-cell_check`` on the instance). The SRAM macros inside have typical
timing views only, so every figure that rests on them is an estimate.

2. Pins
=======

Every signal pin ends on the macro's edge, on M4 on vertical edges and on M5
on horizontal ones, 24 nm wide and on the 48 nm track grid of its layer. The
pins by interface are given in the table below, from the abstract of
flow 22.

==============================================  =====  ==============================  =====  ========================
Ports                                           Layer  Edge                            Pins   Span (um)
==============================================  =====  ==============================  =====  ========================
``hint_*``                                      M4     west                            260    y 3.276 to 155.484
``patch_*``                                     M4     notch, west edge (x 206.388)    523    y 95.244 to 155.724
``preq_*``                                      M5     notch, south edge (y 87.210)    66     x 227.052 to 313.836
``result_*``                                    M4     east, below the notch           131    y 3.324 to 83.916
``clk``, ``rst_n``, ``scan_*``, ``test_mode``   M5     south                           36     x 99.996 to 129.036
==============================================  =====  ==============================  =====  ========================

The pins on the notch's edges touch the notch edge, so the top's router
reaches them from inside the notch. Within the macro, no other wire comes
nearer to a notch edge than 36 nm on any layer (flow 22), so the
top keeps its own layers' spacing from the notch edges as from any
obstruction.

The pins, the OVERLAP polygon and the SIZE of the abstract are those of
release 1.0 (commit 4b0b8c0), so a SoC floorplan made with that release
holds for later ones. ``views/abstract_release10.csv`` lists them, generated
by ``scripts/abstract_table.py`` from release 1.0's abstract, and
``make check-views`` compares the built abstract with it to the nanometre.
A pin moved, missing or added, or a changed direction, OVERLAP or SIZE,
fails the check. The other obstructions follow the routing and may change.

3. Power
========

The macro's supply pins are its M7 straps, 0.544 um wide, one VDD and one
VSS strap every 10.8 um, running north and south over the whole height of
each part of the L. M8 and M9 are left to the SoC grid, and the macro draws
no shape on them. The SoC's M8 straps must cross the M7 straps and connect
to them. Sign-off feeds each rail at those crossings, with the SoC's M8
straps taken every 21.6 um for each net, VDD first at 5.4 um above the
macro's bottom edge and VSS 10.8 um above each VDD strap, which gives 192
feed points on VDD and 177 on VSS.

With those feed points the macro's own static drop is given in the table
below for each grade (sign-off 07, flow J12), against the specification's 3%
for each rail, which is this level's share of the whole drop. The power is
drawn at TT on the workload run of the macro's testbench, one block every
64 cycles after fill, with the run's clock at the grade's period.

=========  =========  ========  ========
Grade      Power      VDD drop  VSS drop
=========  =========  ========  ========
1.475 GHz  149.2 mW   1.45%     1.39%
1.6 GHz    161.4 mW   1.57%     1.50%
=========  =========  ========  ========

Release 1.1 drew 145.2 mW with 2.80% and 2.49% of drop. Release 1.2 runs the
macro's M5 straps every 2.7 um, which halved the drop per mW, and drew
148.3 mW and 160.4 mW with 1.53% and 1.66% on VDD. The SoC grid's drop from
the bumps to the M8 straps comes on top of it. A coarser M8 pitch must be
checked again for drop. The figures rest on the SRAM views and on the
specification's charge of 2.5 mW for each 64x256 and 1.2 mW for each 64x64
macro, so they are estimates.

4. Clock
========

Port budgets count from the mean clock arrival at the macro's registers, so
the top must balance its clock to that arrival, which the timing views give
as the clock pin's latency.

Release 1.5 changes that latency. A trunk of SLVT cells now carries the
clock from its pin to one tap in each region of the core, and every
region's subtree has one fixed delay from its tap (Bluebottle-MCF design
specification, sections 6.2 to 6.4). Sign-off's mean register arrival
falls from release 1.4's 418.7 ps at SS and 228.3 ps at FF to 353.1 ps at
SS and 224.7 ps at FF (sign-off 09), a change of -65.6 ps and -3.6 ps. The timing
views give the figures of the table below.

A top built for an earlier release must balance its clock again to the new
latency, read from release 1.5's timing views at each corner, and time its
paths to and from the macro with those views. A top left at release 1.4's
latency would be about 70 ps off at SS. In the sign-off command's notes, a
top balanced to a block latency only 40 ps off missed hold by 27 ps on the
final views.

The timing views' figures of release 1.5 and of flow J12 (release 1.3,
whose layout release 1.4 kept) are given in the table below. The views
serve both grades, and the earliest and latest sinks carry the early and
the late derate.

==========================  ============  ============  ============  ============
Figure                      1.5, slow     1.5, fast     1.3, slow     1.3, fast
==========================  ============  ============  ============  ============
Mean arrival (latency)      337.1 ps      215.4 ps      401.8 ps      219.3 ps
Clock tree, earliest sink   218.6 ps      126.3 ps      259.0 ps      140.1 ps
Clock tree, latest sink     382.8 ps      253.0 ps      492.8 ps      263.8 ps
==========================  ============  ============  ============  ============

The port budgets of each grade count from the mean arrival and are listed
in the table below. Minimum input and output delays are 0 in both.

===============================================  =========  =========
Ports                                            1.475 GHz  1.6 GHz
===============================================  =========  =========
``hint_*``, ``result_*``, reset and test ports   270 ps     249 ps
``patch_*``, ``preq_*``                          340 ps     313 ps
Clock period                                     678 ps     625 ps
===============================================  =========  =========

The earliest sinks are the SRAM macros' clock pins and the gates in front of
them. Each SRAM clock pin is driven by a clock gate of its own inside the
macro, which passes an edge only in cycles that use the SRAM, and each pin
is clocked 45 to 90 ps ahead of the registers at the fast corner, so that
the SRAM's 50 ps hold is met with few delay cells. The top balances to the
mean arrival and never to an SRAM's pin, and it needs no clock of its own
into the macro. Release 1.0 had a mean arrival of 391.9 ps (slow) and 214.3
ps (fast), release 1.1 385.6 ps and 217.9 ps, and release 1.2 419.1 ps and
223.0 ps.

5. Reset
========

``rst_n`` may be asserted at any time and is released through a
synchronizer. It must stay low for at least 8 rising edges of ``clk``. The
reference cache's request and patch path for this macro must be reset by the
same reset, so that no patch of an earlier request arrives after release.
The mode decision's result input must be reset by the same reset, because a
reset can end a result packet after its first beat.
The behaviour of each port during and after reset is given in the table
below.

=====================================  ======================================  =====================================
Ports                                  During reset                            After release
=====================================  ======================================  =====================================
``hint_tready``, ``patch_tready``      low from the first edge at which        high once the block can take a beat,
                                       ``rst_n`` is low                        the first hint beat within 8 edges
``preq_valid``, ``result_tvalid``,     low from the first edge at which        low until the first request or result
``result_tlast``                       ``rst_n`` is low
``preq_data``, ``result_tdata``        no meaning while valid is low           valid only with their valid signal
Stream inputs                          ignored from the second edge            taken from the first edge with ready
=====================================  ======================================  =====================================

A transfer can still complete at the first edge at which ``rst_n`` is low.
The logic behind the ports enters reset on the fourth edge and discards
that transfer with every block in flight. No output changes between clock
edges.

6. Reference cache
==================

The cache must return each request's nine beats in request order, echo
the request's ``preq_data[39:32]`` on ``patch_tuser``, and answer origins
outside the frame with edge-extended pixels. The macro checks the echoed tag
against the expected order and reports a mismatch in the result's status
field. The macro has at most 80 requests (16 blocks) outstanding and issues
no more until patches return, so the cache must answer each request without
waiting for a later one.

The cache latency is counted in rising edges of ``clk``, from the edge that
takes a request to the edge that takes the last beat of its patch, while no
earlier patch is still being sent. A block's five requests leave on
consecutive edges and its 45 beats follow back to back, so they end the
latency plus 32 edges after its last request. The largest latency that
keeps the full rate is given in the table below for each lane count. It
holds at either grade, since the latency counts cycles.

=====  ==========================  ==========================================
L      Largest full-rate latency   Interval after every 16th block, from 23
                                   cycles beyond it
=====  ==========================  ==========================================
4      764 cycles                  64 cycles and the excess latency
2      1,610 cycles                128 cycles and the excess latency
=====  ==========================  ==========================================

Beyond that latency the 16 blocks in flight fill the luma ring, so the macro
takes 16 blocks at the full rate and then waits for the excess. Over many
blocks the interval grows by one cycle a block for every 16 cycles of
latency beyond the full-rate figure, so 900 cycles give 72.5 cycles a block
at L = 4. At L = 4 a latency of 769 to 786 cycles costs up to 3 cycles more
in each 16 blocks than that (64.5 cycles a block at 769, against 64.31).
Within 22 cycles of the full-rate figure the wait can be spread over up to
four intervals in each 16 blocks at L = 4, and up to five at L = 2, so the
table's single interval holds from 23 cycles beyond it.

The full-rate figures come from the latency runs of the bench 07 record,
and the intervals beyond them from the long stream runs of the bench 08
record.

7. Placement in the SoC
=======================

The macro's own placement scripts are handed over with it:
``flow/floorplan.tcl``, ``flow/macros.tcl``, ``flow/pins.tcl`` and
``flow/slices.tcl``. For the SoC, ``flow/soc_place.tcl`` places one instance
with OpenROAD commands. The top sources it after its floorplan, rows and
tracks exist, and calls ``place_bluebottle INSTANCE X Y ORIENTATION`` once
for each instance, with X and Y the lower-left corner of the macro's box in
microns.

Only R0, MX, MY and R180 are accepted, so that the M4 pins on the vertical
edges and the M5 pins on the horizontal edges keep their layers' preferred
directions. The origin is moved to the nearest point where the macro lies on
the top's row grid (0.054 um sites, 0.270 um rows) and every pin lies on an
M4 or M5 track (0.048 um pitch, 0.012 um offset). The width, 317.52 um, is
exactly 6,615 pitches, so a mirror in x would put the pins half a pitch off
their tracks, and MY and R180 therefore move x by 0.216 um. For a top whose
die and rows start at (0, 0), the allowed corners are given in the table
below.

===========  ============  ====================  ==============
Orientation  Notch         x (um)                y (um)
===========  ============  ====================  ==============
R0           north-east    k x 0.432             k x 2.160
MX           south-east    k x 0.432             k x 2.160
MY           north-west    0.216 + k x 0.432     k x 2.160
R180         south-west    0.216 + k x 0.432     k x 2.160
===========  ============  ====================  ==============

The instance is placed fixed, with a placement blockage 2.16 um wide along
the outer edges of the L. The first 1.08 um matches the macro's own core
margin, and the second keeps the top's cells clear of the M2 and M3 wires
that drop from the pins. The notch gets no blockage, because the top places
the reference cache's data banks there. Two instances side by side, R0 and
MY, have their notches facing each other, so the two caches' banks sit
together between them. ``make check-soc-place`` places both instances so in
a trial top, and also MX and R180, and checks that the outlines stay apart,
that both notches stay free and that every pin of both instances lies on its
track.

The router's own detailed placer takes the macro's bounding box, not its
OVERLAP polygon, so cells that the top puts in the notch need a placer that
honours OVERLAP or must be placed fixed.

8. Scan
=======

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``, with 1,037 or
1,038 flops each, at up to 100 MHz with ``scan_en`` and ``test_mode`` high.
ASAP7's scan flops have only an inverted output, so a chain inverts between
stages. The chain order of the delivered layout is written by the flow to
``build/flow/scan_chains.txt`` for the pattern generator.

9. Metal-only changes
=====================

From release 1.3 the standard-cell rows carry spare cells, so that a later
change of function or timing can be made in the metal and via layers alone,
with the base layers of the release unchanged. Clusters stand on a grid of
about 15 um over the rows, clear of the slice columns, the macro halos and
the SAD array's slice tiers. The mix of a cluster is given in the table
below. Every spare is LVT (``_ASAP7_75t_L``), so that a spare costs what
the cell it stands in for would.

=================  ===========================  =================
Kind               Cell                         Per cluster
=================  ===========================  =================
Inverter           ``INVx1_ASAP7_75t_L``        2
NAND2              ``NAND2x1_ASAP7_75t_L``      2
NOR2               ``NOR2x1_ASAP7_75t_L``       2
AOI22              ``AOI22x1_ASAP7_75t_L``      1
OAI22              ``OAI22x1_ASAP7_75t_L``      1
XOR2               ``XOR2x1_ASAP7_75t_L``       1
Buffer             ``BUFx4_ASAP7_75t_L``        1
Register           ``SDFHx1_ASAP7_75t_L``       2
Tie high, tie low  ``TIEHIx1``, ``TIELOx1``     1 each
Clock gate         ``ICGx1_ASAP7_75t_L``        1 in every fourth
=================  ===========================  =================

A spare is named ``spare_<column>_<row>_<kind><n>``. The cluster's TIELO
drives the net ``spare_<column>_<row>_low``, which ties every input of the
other spares, the flops' clock, data, scan input and scan enable among them.
Every spare output is open, so the spares draw no clock power and stand in
no scan chain and no clock tree.

The metal-only stage (``mk/eco.mk``) was last run for release 1.4, whose
change of the FRAME reset it made on release 1.3's base. Release 1.5 folds
that change into the sources and builds new base layers, so ``eco/`` holds
no patch, its configurations carry no frozen table, and neither ``make
signoff`` nor CI runs the stage. The next metal-only change holds its base
to release 1.5's checksums, ``eco/base_release15_def.sha256`` and
``eco/base_release15_gds.txt``, which ``make base-checksums`` wrote from
the release build of 46599e2's flow inputs. They are committed in 2e988bc,
a commit that changes no flow input. The close stage of the release flow
(``flow/close.tcl``) takes out the input hold cells of
``flow/hold_spare.txt``, a list written from sign-off's extraction of the
build before it; a metal-only change starts from the release's finished
database and runs no close stage.

A change is made as follows, as it was for release 1.4.

1. The frozen design's RTL, benches and flow scripts stay as the release
   left them. The change of function is a patch in ``eco/``, which make
   applies to a copy of the sources in ``build/eco/src``, and every check of
   the function reads that copy.
2. ``make final`` rebuilds the release's routed database from its own RTL,
   and ``make base-check`` holds its finished DEF to the release's SHA-256
   and its GDS to the release's checksums layer by layer (``eco/``, written
   by ``make base-checksums`` from the release build). The ECO stage does
   not start on a base that differs.
3. ``make eco`` runs the ECO stage on the rebuilt database. It synthesizes
   the changed RTL, finds the registers whose function changes, takes
   sign-off's extraction of the base (``signoff run ... --only parasitics``),
   times every cut point from every start point and every candidate reset
   tap's loads at both grades, picks each bit's gate form and the nearest
   free spares, and connects them. The spares' freed inputs are cut from
   their low nets by taking out only the branches to them. In a session
   from the DEF every other net is made special with its shapes as special
   wires, so that the router moves nothing else, and the changed nets alone
   are routed on M2 and M3 and spliced into the base DEF. The stage writes
   ``build/eco/6_final.{odb,def,v,spef,sdc}`` and the loads of every
   changed net timed before and after.
4. The stage checks its spares against ``flow/spares_used.txt``, which is
   committed with the change. The spare check keeps the tie rules for every
   other spare.
5. ``make check-masks`` compares the GDS of the release and the change layer
   by layer, lists the 10 um windows that hold a change and runs the flow's
   KLayout deck on each of them and its neighbours in both, failing on a
   marker that the release did not have there.
6. Both grades' configurations name the rebuilt ``build/flow/6_final.def``
   as the frozen start and keep ``base_layers``, ``pins``, ``pin_order``,
   ``outline``, ``ports``, ``clock_tree`` and every wire and via above M3,
   so that sign-off itself shows which masks may have changed. The change
   adds this frozen table, the judged layout ``build/eco`` and the stage's
   steps in ``make signoff`` and CI back, since release 1.5 carries none of
   them.

Release 1.4 used 14 spares of four clusters and changed the M1, V1, M2, V2
and M3 masks in six windows of 10 um. The hand-off views of the change are
the GDS, the netlist, the SPEF and the abstract, whose pins, size and
OVERLAP are unchanged and whose obstructions on M1 to M3 follow the new
wires. The timing views' values differ from release 1.3's by at most
0.12 ps at SS and 0.07 ps at FF (on the hint and scan ports beside the
change), and the SoC keeps its constraints.

A spare gate added to a cone costs about 25 to 35 ps at the slow corner,
gate and detour together. The design specification gives, for each unit and
speed grade, the share of setup endpoints with at least 35 ps of slack on
the release layout, which tells where a change of this kind fits.

