.. ===========================================================================
.. releases.rst : releases of the macro, their changes and figures
.. ===========================================================================

==========================
Bluebottle-MCF releases
==========================

1. Releases
===========

``bluebottle_mcf`` is released as one layout that is signed off in two speed
grades, 678 ps (1.475 GHz) under the locked limits and, from release 1.2,
625 ps (1.6 GHz) under a configuration of its own. Every release keeps the
function at the ports given in the Interface specification, apart from the
FRAME register's reset value, which release 1.4 changes. The releases, their
commits and the sign-off runs that released them are listed in the table
below.

=======  ========  ==========  ====================================================
Release  Commit    Sign-off    Change
=======  ========  ==========  ====================================================
1.0      4b0b8c0   04          first release at 678 ps
1.1      3c01f06   05          SRAM and register clock gates, lower power
1.2      317e69c   06          the 1.6 GHz grade on the same outline and pins
1.3      5b76a1d   07          spare cells, port paths closed at their causes
1.4      8a0792a   08          FRAME reset to 3840x2160 in the metal layers alone
1.5      2e988bc   10          release 1.4's function on new base layers with a
                               clock distribution planned from the floorplan, and
                               a close stage on the routed design (first build
                               6b418fc, sign-off 09)
=======  ========  ==========  ====================================================

Each release is rebuilt in a clone of its own commit, as the README
describes. The abstract's pins, OVERLAP and SIZE equal release 1.0's in
every release, so the SoC floorplan is unchanged. Release 1.4's abstract
adds the obstructions of its new wires on M1 to M3, and its timing views
differ from release 1.3's by at most 0.12 ps (Bluebottle-MCF integration
notes, section 9). The views serve both grades, and only the constraints
differ (``views/bluebottle_mcf.sdc`` and ``views/bluebottle_mcf_1600.sdc``).
Every figure that rests on the SRAM macros is an estimate, because their
views are typical only.

2. Release 1.0
==============

Release 1.0 is the design of the Bluebottle-MCF design specification,
sections 1 to 11, built at four pixel lanes (one block every 64 cycles) and
signed off at 678 ps. A fresh clone with an empty ``build/`` built flow 22,
and ``make signoff`` and the release run ``signoff run
signoff/bluebottle_mcf.toml --release`` passed on commit 4b0b8c0, which
differs from the built commit only by the hand-off views of that build
(sign-off 04 record). Its main figures are given in the table below.

==========================  ==========================
Figure                      Sign-off 04 (flow 22)
==========================  ==========================
Setup slack, func, SS       +5.5 ps
Hold slack, func, FF        +8.1 ps
Port register skew, SS      28.3 ps
Static drop VDD / VSS       2.72% / 2.62%
Power at the workload       200.6 mW
Placed cells                80,217
SLVT share                  29.7%
==========================  ==========================

The views of releases 1.0 to 1.3 stand in ``build/flow/final/`` after the
rebuild.

3. Release 1.1: power
=====================

Release 1.1 drives each SRAM clock pin from a clock gate of its own,
enabled from a register loaded one cycle ahead, and puts six more register
groups behind clock gates. Function, ports, pins, outline, macro places,
scan chain count and every target are those of release 1.0, and the locked
testbench passes unchanged. The workload power fell from 200.6 mW to
145.2 mW. The power at the workload run (``test=workload``, ``seed=2``, TT,
mode func) is given by group in the table below, from ``make
power-breakdown`` on sign-off's power folder.

======================================  ==================  ==================
Group                                   Release 1.0         Release 1.1
                                        (sign-off 04,       (sign-off 05,
                                        flow 22)            flow 26)
======================================  ==================  ==================
SRAM macros, views                      106.9 mW            54.2 mW
SRAM macros, fixed power of the limits  34.6 mW             34.6 mW
Registers                               24.5 mW             23.0 mW
Clock tree and gates                    9.2 mW              8.4 mW
Setup-repair buffers and inverters      10.7 mW             11.0 mW
Hold cells                              0.8 mW              0.9 mW
Other combinational                     13.7 mW             13.1 mW
Total                                   200.6 mW            145.2 mW
======================================  ==================  ==================

The SRAM figures rest on the macros' typical views, which charge the same
energy to every clock edge whatever the enables. The gates remove the edges
of the idle cycles (luma read 73%, luma write 11%, patch banks 51 to 54%
and hint tiles 90% enabled in the run), so a compiled SRAM that draws
little with its enable low would gain less from them. The run includes the
fill and drain of its 48 blocks, so its enable shares are about 0.9 of the
steady state's. The records are power 01 (the baseline), power 02
(register gating), repair 01 (repair buffers, two trials not kept) and
flow 23 to 26 (SRAM gates).

4. Release 1.2: the 1.6 GHz grade
=================================

Release 1.2 adds the 1.6 GHz grade on the same outline, pins and macro
places. It signs off the same layout at 625 ps with the grade's own
constraints (``constraints/func_1600.sdc``, ``shift_1600.sdc``) and limits
(``signoff/bluebottle_mcf_1600.limits.toml``, written from the Bluebottle-MCF
design specification, section 12), while the 1.475 GHz grade keeps the
locked limits and every target. The flow closes the 625 ps constraints.
Timed at 625 ps, release 1.1's layout failed 820 endpoints by up to
35.1 ps (grade 01 record). The fixes went to each family's cause, and no
pipeline stage was added (grade 02 record):

- synthesis takes 50 ps of setup margin of its own, since its estimate of the
  layout was 40 to 60 ps optimistic and it mapped the adder trees slowly;
- the clustering engine compares all pairs of seeds at once and decodes the
  dividers' selects a cycle early, the scheduler keeps ``preq_ready`` out of
  its stage registers with a skid register, and search keeps the refine step
  in registers, with an assertion on every new register;
- port registers are held near the mean clock arrival after the tree and on
  the routed extraction, and hold cells are trimmed on paths short of setup;
- the M5 straps stand 2.7 um apart, which halved the static drop per mW
  (3.08% on VDD at 159.4 mW on the grade's first routed layout, 1.53% at
  148.3 mW on the release).

The refine turn-around stays at 8 cycles, the seed latency at 10 cycles, and
a cache latency of up to 764 cycles (the bench's setting of 763) keeps the
full rate. The power by group
at both grades is given in the Bluebottle-MCF design specification, section
9.2. The main figures of releases 1.1 and 1.2 are compared in the table
below.

=========================  ==================  ==================  ==================
Figure                     Release 1.1         Release 1.2,        Release 1.2,
                           (sign-off 05)       678 ps              625 ps
                                               (sign-off 06)       (sign-off 06)
=========================  ==================  ==================  ==================
Setup slack, func, SS      +3.0 ps             +30.2 ps            +4.2 ps
Hold slack                 +7.8 ps             +8.1 ps             +8.1 ps
Power at the workload      145.2 mW            148.3 mW            160.4 mW
Static drop VDD / VSS      2.80% / 2.49%       1.53% / 1.38%       1.66% / 1.50%
Registers, placed cells    15,992, 77,847      16,609, 82,425      the same layout
=========================  ==================  ==================  ==================

Each flow stage is redone only when the content of its inputs changes. The
clock tree stage reads the scan chains from the placement stage's own file,
so a second run of it on a used build writes the same DEF as the first
(flow 23 to 26 record, section 5), and flow H, release 1.2's layout, built
from an empty ``build/`` gave the same DEF and views as on a used one.

5. Release 1.3: spare cells and port paths
==========================================

Release 1.3 places 113 clusters of spare cells through the rows, so that a
later change can be made in the metal layers alone, and closes release
1.2's open port path findings at their causes. It keeps release 1.2's RTL,
function, ports, pins, abstract, outline, macro places, scan chain count,
both grades' limits and every target, and re-closes the layout with the
spare cells (Bluebottle-MCF design specification, section 13):

- 113 clusters of LVT spare cells (two inverters, NAND2 and NOR2, one AOI22,
  OAI22, XOR2, x4 buffer, two flops of the design's register cell, TIEHI
  and TIELO, and a clock gate in every fourth cluster) stand on a 15 um grid
  over the rows, tied low through their own TIELO, fixed from the placement
  on, in no chain and on no clock net (``flow/spares.tcl``, ``make
  check-spares``); the Bluebottle-MCF integration notes, section 9, give the
  metal-only procedure, and the specification gives each unit's share of
  endpoints with 35 ps of setup slack at both grades;
- port registers stand on clock leaves of their own, gated branches are
  balanced after the tree and on each routed extraction, the routed rounds
  time the ports from sign-off's reference registers, and each input's
  delay cells are stepped down to what hold needs and put on SLVT delay
  cells (``flow/port_clocks.tcl``, ``gate_balance.tcl``,
  ``port_reference.tcl``, ``hold_trim.tcl``);
- each chain ends on a flop within 10 ps of the mean at both corners, never
  on an SRAM gate's enable register or a synchronizer;
- every arc of the timing views holds both derates, so the top leaves the
  block's arcs out of its own derate (views 02 record).

Two analysis targets came with the release. ``make setup-reach`` gives each
unit's share of setup endpoints with 25, 35 and 50 ps of slack at SS on
sign-off's extraction (``REACH_SPEF``, ``GRADE=1600``). ``make port-paths``
times every data port's setup at SS and hold at FF on sign-off's extraction
(``PORT_LAYOUT``, ``PORT_SPEF_DIR``), with the hold cells on each input,
whether each is needed, and the port registers' clock arrival, and ``make
port-paths-compare RUN_A=... RUN_B=...`` compares two such runs by
interface (ports 01 record).

The closure is recorded in the spares 01 record (the spares on release
1.2's flow) and the ports 02 record (flows J1 to J12 and the two density
runs). The main figures of sign-off 07 (flow J12) are given in the table
below.

==================================  ======================  ======================
Figure                              1.475 GHz               1.6 GHz
==================================  ======================  ======================
Setup slack, func, SS               +34.5 ps                +3.3 ps
Hold slack, FF                      +9.7 ps                 +9.7 ps
Port register skew, SS (limit)      24.4 ps (33.9 ps)       24.4 ps (31.3 ps)
Clock latency, SS                   418.7 ps                the same
Power at the workload               149.2 mW                161.4 mW
Static drop VDD / VSS               1.45% / 1.39%           1.57% / 1.50%
Placed cells                        81,784                  the same
==================================  ======================  ======================

6. Release 1.4: FRAME reset by a metal-only change
==================================================

6.1 Change
----------

Release 1.4 changes the FRAME register's reset to the SoC's default
stream, 3840x2160 (240 by 135 blocks, Bluebottle-MCF design specification,
section 14), in the metal and via layers of release 1.3 alone, through 14
of its spares. Every cell of release 1.3, its place and the fill, the
ports, pins and abstract, outline, macro places, scan chains, clock tree and
both grades' limits stay as released:

- ``rtl/``, ``tb/`` and ``model/`` stay as release 1.3 left them, so that
  make rebuilds the base layers from them; the change is the patches in
  ``eco/``, which make applies to a copy of the sources that every check of
  the function reads (``make eco-sources``, in ``build/eco/src``);
- ``make base-check`` holds the rebuilt base to release 1.3's DEF checksum
  and GDS layer checksums (``eco/``), and stops the change on a base that
  differs; ``make base-checksums`` writes the checksums anew from a base;
- ``make eco`` finds the seven registers whose reset changes by their names
  in the changed RTL's synthesis, chooses each bit's gate form from
  sign-off's SS extraction of the base at both grades, connects 14 spares of
  four clusters, holds every other net as special wiring while the 24
  changed nets are routed on M2 and M3, and writes the changed layout with
  its own extraction and timing in ``build/eco/`` (``flow/eco_*.tcl``,
  ``scripts/eco_def.py``);
- both grades' configurations keep the base layers, pins, ports, outline,
  clock tree and every wire and via above M3 in a ``[frozen]`` table whose
  start is the rebuilt base;
- ``make check-masks`` lists the changed layers and 10 um windows between
  the GDS of the base and of the change and runs the flow's KLayout deck on
  every changed window and its neighbours in both; ``make eco-endpoints``
  (``GRADE=1600``) compares every endpoint of sign-off's last whole run with
  sign-off's timing of the base and names the cause and wire of each move of
  over 0.1 ps.

In that release ``make test`` also ran the ECO stage, the base check, the
masks check and the equivalence of the changed netlist with the changed RTL
in two proofs, through the changed RTL's synthesis, and ``make signoff``
ran the base check and the masks check among the own checks of the
1.475 GHz grade. The change is recorded in the ECO 01 record and its
sign-off in the sign-off 08 record.

6.2 Sign-off
------------

One ``make signoff`` of commit 8a0792a, on a build made from an empty
``build/``, rebuilt release 1.3's layout, held it to release 1.3's
checksums, made the change and gave SIGNOFF PASS under
``signoff/bluebottle_mcf.toml`` (30 checks passed, none failed, 4 not
applicable) and under ``signoff/bluebottle_mcf_1600.toml`` (30 checks
passed, none failed, 4 not applicable), with the frozen check of the base
layers and every own check passing at both grades (sign-off 08). The lock
check had no locked copy to compare in that clone, and ``signoff lock``
passes on the working checkout. ``make release`` then ran each
configuration with ``--release`` on the same checkout and gave SIGNOFF PASS
under the release bars for both (31 checks passed and 3 not applicable,
each). The build's patched DEF equals the working build's byte for byte,
and its rebuilt base equals release 1.3's DEF byte for byte and its GDS
layer by layer. Later commits up to 6958cc1 add documents, recorded
figures, the endpoint comparison (``make eco-endpoints``), the picture's
drawing of the spares in use and the two proofs of CI's equivalence step
(31c02e1), none of which the layout or sign-off reads.
The CI script passed in a fresh clone of 31c02e1 with an empty HOME (28
passed, 0 failed, 2,544 s); the commits after it up to 6958cc1 change
documents only.

The hand-off views of release 1.4 are in ``views/`` and, with the GDS,
netlist and SPEF, in ``build/eco/final/`` after ``make views``; the GDS of
the base is ``build/flow/final/final.gds``.

6.3 Figures
-----------

The targets of both grades are given against sign-off 08 and the ECO stage
of the same build (ECO 01 record) in the table below. The sign-off figures
stand in ``runs/signoff.csv`` under the names ``bluebottle_mcf`` and
``bluebottle_mcf_1600``.

=================================  ===========================  ==============================  ==============================  ===================================
Target                             Limit                        1.475 GHz                       1.6 GHz                         Run
=================================  ===========================  ==============================  ==============================  ===================================
Setup, func, SS with 5% OCV        release 1.3's kept (+34.5    +37.6 ps                        +3.3 ps                         sign-off 08, slack
                                   and +3.3 ps)
Hold, func and shift, FF and SS    release 1.3's +9.7 ps kept   +9.7 ps                         +9.7 ps                         sign-off 08, slack
Other endpoints                    within 0.1 ps of release     2,608 setup and hold checks     2,608 moved, each named by      ECO 01, ``make eco-endpoints``
                                   1.3, or named with the wire  moved, each named by cause      cause
                                   that moved them
Base layers                        no cell added, removed,      0, 0, 0, 0 (28 nets rerouted)   the same                        sign-off 08, frozen
                                   moved or resized, fill kept
Masks                              no layer above M3 changed,   M1, V1, M2, V2, M3 in 6         one layout                      sign-off 08, frozen;
                                   no new DRC marker in a       windows; no new marker in 22                                    ECO 01, ``make check-masks``
                                   changed window               windows
Port register skew, SS             5 ps inside 33.9 ps and      24.4 ps (9.5 ps inside)         24.4 ps (6.9 ps inside)         sign-off 08, clocks
                                   31.3 ps
Power at the workload              release 1.3's 149.2 and      149.18 mW                       161.39 mW                       sign-off 08, power
                                   161.4 mW within 0.1 mW
Static IR drop per rail            at most 3% at the grade's    1.45% VDD, 1.39% VSS            1.57% VDD, 1.50% VSS            sign-off 08, ir
                                   power
SLVT share                         at most 35% of cells         20.0% of 81,784 (1,611          the same                        sign-off 08, ``make check-slvt``
                                                                spares, LVT)
Spare cells                        checks with the used list    14 of 1,611 used, all others    one layout                      sign-off 08, ``make check-spares``
                                                                tied
Hand-off views                     abstract as release 1.0;     pass                            pass                            sign-off 08, rebuilt and
                                   the grade's constraints                                                                      ``make check-views``
Refine turn-around                 at most 10 cycles            8 cycles                        8 cycles                        sign-off 08, ``make
                                                                                                                                check-turn-around``
Throughput, X L                    at most 256                  64 x 4 = 256                    64 x 4 = 256                    sign-off 08, workload run
Cells                              about 80,000 placed          61,699 synthesized from the     one layout                      sign-off 08, size and
                                                                changed RTL, 81,784 placed,                                     ``make check-slvt``
                                                                18 macros
Router and DRC                     no violation                 0 and 0                         0 and 0                         sign-off 08, routing and drc
Scan                               16 chains, balanced          16 chains of 1,037 to 1,038     one layout                      sign-off 08, ``make check-scan``
                                                                flops, shift simulation passes
=================================  ===========================  ==============================  ==============================  ===================================

Sign-off's DRC on this kit runs the flow's KLayout deck on a sample of 103
of the die's 512 windows of 10 um, which may hold none of the change. The
mask check (``make check-masks``) therefore runs the same deck on each of
the six changed windows and their neighbours, 22 windows, in the GDS of
both releases, and finds no marker in release 1.4 that release 1.3 did not
hold there. The deck flags M2 and M3 spacing only corner to corner, so the
parallel spacing of the new wires rests on the router's check and
sign-off's routing and DRC checks.

6.4 Open and weak
-----------------

The items that need new base layers cannot change in a metal-only release
and stay open at release 1.3's figures. The input port paths' setup moves
by 15 to 41 ps between two runs that differ only in the placement density,
and the port registers stand up to 24.4 ps from the mean at SS, where the
plan asked for 5 ps. The 89 input hold cells and perhaps some of the 53
scan link delay cells are not needed. The setup margin at 625 ps is
+3.3 ps against release 1.2's +4.2 ps, and the clock insertion is about
419 ps at SS.

The change gave back no margin at either grade, but 2,608 of the 74,202
setup and hold checks moved by more than 0.1 ps at 678 ps. The 14 of the
seven changed cones and six through the reset taps' loads moved by design.
The 2,063 port paths moved by about 3 ps because the register nearest the
mean clock arrival, from which sign-off times the ports, changed when the
mean moved by 0.4 fs, and 525 moved by the coupling of the new wires, up to
4.8 ps. Each is named with its wire in the ECO 01 record. The spares'
cluster of ``frame_last_y[0]`` and ``frame_last_y[2]`` stands 15 um away,
and bit 7 of ``frame_last_x`` keeps an inverter with an open output.
Nothing was listed in ``signoff/pending``.

6.5 Layout picture
------------------

The layout picture (``doc/layout.png``) is drawn by ``make picture`` from
the routed DEF of release 1.4 (flow J12 with the change of ECO 01).
Registers are coloured by unit along the data flow: from the hint pins on
the west edge, through clustering and the luma queue, to the SAD array at
the notch's inner corner, then through search to the result pins on the
east edge. The patch store's read-data and alignment slice registers
(brown) stand beside their banks' data pins. The SAD lane-input and
partial-sum slice registers (magenta) form four tiers below the notch's
corner, among the adder tree's registers (pink). The spare clusters (black)
stand on a 15 um grid over the rows, clear of the slice columns, the SAD
tiers and the macro halos, and are drawn a micron larger than they are.
The spares that release 1.4 connects are white, beside the hint unit's
configuration registers west of the SAD array. Logic, buffers and hold
cells are grey, and filler, decap and tap cells are not drawn. The notch is
left empty for the reference cache.

7. Release 1.5: new base layers
===============================

7.1 Change
----------

Release 1.5 is the next all-layer release. It takes release 1.4's function
as the design of record on new base layers whose clock distribution is
planned from the floorplan, and closes there the items of section 6.4 at
their causes (Bluebottle-MCF architecture plan, section 17). The ports,
pins and abstract, outline, macro places, slices, spare grid, scan chain
count, both grades' limits and every target stay. It changes the following:

- release 1.4's function is folded into ``rtl/``, ``model/``, ``tb/`` and
  the hint unit's bench from release 1.4's two patches, and nothing else in
  the function changes; the bench and model are locked as release 1.4's, so
  every result of this release is judged by the bench that judged release
  1.4, and the planted faults that put back W = 120 and H = 68 act on the
  folded RTL;
- new base layers carry a clock distribution planned from the floorplan: a
  trunk from the ``clk`` pin to one tap point in each region of the L-shaped
  core, with equal delay to every tap, and below each tap subtrees of one
  fixed level count trimmed to one fixed delay; the regions are found by
  query from the die outline and the macro places (``flow/clock_regions.tcl``);
- both sign-off configurations judge ``build/flow`` and the plain sources,
  without a ``[frozen]`` table, patches, a used-spare list or the base and
  mask steps, and every spare is tied again (``flow/spares_used.txt`` lists
  none);
- the routed netlist is proved equal to the RTL directly, as before release
  1.4, and the two-proof form of a metal-only change stays as ``make
  equiv-eco``;
- the metal-only stage stays in ``mk/eco.mk`` for the next change, but
  ``make signoff`` and CI no longer run it, nor the base check or the masks
  check;
- release 1.4's patches are folded, so ``eco/`` holds no patch. Release
  1.5's base checksums (``eco/base_release15_def.sha256`` and
  ``eco/base_release15_gds.txt``) are written by ``make base-checksums``
  from the release build of 46599e2 and committed in 2e988bc, which changes
  no flow input, and the next metal-only change holds its base to them
  (Bluebottle-MCF integration notes, section 9);
- a close stage on the routed design (``flow/close.tcl``), between the
  detailed route and the finish stage, times the ports from a fresh
  reference register, mends input hold by threshold swaps of delay cells
  and port buffers and by delay cells, takes out the input hold cells that
  hold allows and those that sign-off's hold spares (``flow/hold_spare.txt``,
  written by ``make hold-spare`` from the port path tables on sign-off's
  extraction), and moves 4,725 SLVT cells to LVT and 2,808 LVT cells to RVT
  where setup has room, with every wire kept (close 01 record). The first
  build of release 1.5, 6b418fc, has no close stage.

Release 1.4 stays buildable from its own commit.

7.2 Results
-----------

Release 1.5 is commit 2e988bc, built from an empty ``build/`` in a fresh
clone and judged by sign-off 10; its first build, 6b418fc, without the
close stage, was judged by sign-off 09. Both passed ``make signoff`` and
``make release``. Their results are given in the table below with release
1.4's figures (sign-off 08 and the ports 02 record).

=================================================  ==============================  =================  ==================  ==================
Target                                             Limit                           Release 1.4        1.5, first build    Release 1.5
                                                                                                      (sign-off 09)       (sign-off 10)
=================================================  ==============================  =================  ==================  ==================
SIGNOFF PASS under both configurations             every own check passing         passed             passed              passed
Setup slack, func, SS, 678 ps and 625 ps           at least +34.5 and +4.2 ps      +37.6, +3.3 ps     +41.6, +8.9 ps      +41.6, +8.7 ps
Hold slack                                         at least +9.7 ps                +9.7 ps            +6.0 ps (missed)    +9.9 ps
Sign-off's mean clock arrival, SS                  at most 360 ps                  418.7 ps           353.1 ps            353.1 ps
Port registers from the mean, SS and FF            within 5 ps                     up to 24.4 ps      up to 9.9 ps        up to 9.9 ps
                                                                                   (SS)               (missed)            (missed)
Density runs 0.60 and 0.62: mean at SS, each port  at most 3, 3 and 10 ps          17.1 ps for the    1.9 ps for the      not run again
register, each interface's worst input setup                                       mean, 15 to 41 ps  mean, up to 10.3
                                                                                   for input setup    ps for port
                                                                                                      registers, 4.9 to
                                                                                                      16.2 ps for input
                                                                                                      setup (missed)
Input hold cells and scan link delay cells         none that is not needed         89 input hold      5 input hold cells  none
                                                                                   cells not needed   not needed
                                                                                                      (missed)
Power at the workload, 678 ps and 625 ps           at most 149.2 and 161.4 mW      149.18, 161.39 mW  149.38, 161.61 mW   148.99, 161.19 mW
                                                                                                      (missed)
Clock tree and gates group, 678 ps and 625 ps      at most 9.6 and 10.4 mW         9.60, 10.39 mW     11.33, 12.26 mW     11.33, 12.26 mW
                                                                                                      (missed)            (missed)
=================================================  ==============================  =================  ==================  ==================

The mean clock arrival fell by 65.6 ps at SS, and the 625 ps grade's
margin rose from +3.3 ps to +8.7 ps. The close stage took hold from +6.0
to +9.9 ps, left no input hold cell that sign-off's hold does not need,
and took the power under both grades' targets by moving 4,725 SLVT cells
to LVT and 2,808 LVT cells to RVT (close 01 record). The port registers'
5 ps window, the density pair's moves of single port registers and the
clock group are clock targets that three or more attempts missed, and are
released at the figures above (clock 02, ports 03, close 01 and sign-off
10 records). The moves of the single inputs ``preq_ready`` and
``result_tready`` between the densities, 10.6 and 16.2 ps against 10 ps,
stay missed, and the pair was not built again with the close stage.

7.3 Assertions in shift and port figures
----------------------------------------

Commit 66d5769 keeps release 1.5's layout. The RTL's assertions stand down
in scan shift until the next reset, and the unit benches shift every unit
with assertions in mid-job (bench 06 record). The assertions stand under
``ifndef SYNTHESIS``, so synthesis gives release 1.5's netlist byte for
byte, and a fresh clone rebuilt release 1.5's DEF and GDS. The documents
give the search time (61 cycles at L = 4), the request timing, the cache
latency with one definition (764 cycles at full rate) and the requests
outstanding as measured at the ports (bench 07 record). ``make signoff`` of
66d5769 in a fresh clone passed under both configurations with every own
check (sign-off 11) and read sign-off 10's figures.

7.4 Interval beyond the full-rate latency
-----------------------------------------

The integration notes, section 6, now give the interval between blocks
beyond the full-rate cache latency as measured over long streams: the rule
of one cycle a block for every 16 cycles of excess holds at every latency
run except at L = 4 from 769 to 786 cycles, where the mean is up to 3
cycles in 16 blocks above it, and within 22 cycles of the full-rate figure
the wait can be spread over several intervals (bench 08 record). The RTL
and the layout are release 1.5's.
