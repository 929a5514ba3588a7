=====================================================
ECO 01: FRAME reset to 3840x2160 in the metal layers
=====================================================

1. Base
=======

The release build (a fresh clone with an empty ``build/``, ``make signoff``
on 8 threads) rebuilt release 1.3's layout from rtl/ with the unchanged
flow. Before the ECO stage ran, the base check held the result to the
committed checksums of release 1.3:

.. code-block:: text

   6_final.def   ed27de7ac7de728285768e08db571596cead557fdab3ed32e9a7cd0c5854a042
   final.gds     38 layers and the hierarchy equal to eco/base_release13_gds.txt
   base_check: PASS the base's DEF and GDS layers equal release 1.3's

The DEF's SHA-256 is the one of the clean release 1.3 rebuild. The streamed
GDS differs from any other stream of the same DEF as a whole file, since it
holds the time of writing, so it is compared layer by layer
(``scripts/gds_layers.py``), where two streams of release 1.3's DEF and the
GDS of sign-off 07 agree. With one spare moved by a site in the base DEF,
the base check stops the ECO stage (planted fault ``base_cell_moved``).

2. Cut points and slack
=======================

Synthesis of the changed RTL names exactly seven registers with a new reset
value, all in ``u_hint_in``. Each D pin is fed by the hold and load selects
that synthesis folded the reset into (AO32, AOI21, AOI22, OAI22, AO332 and
an inverter after an OA332). The D net of ``frame_last_x[4]`` climbs to M4,
so its force moves to the B input of its AOI21, whose net stays on M2. The
table below gives the worst setup slack into each cut point before the
change, from every start point, on sign-off's SS extraction of the base
(``build/eco/slack_*.txt``). Every worst path starts at
``boundary_data[3]``, the configuration address decode; the reset register
``reset_front`` reaches the cut points with 168 to 239 ps at 678 ps.

==============  ======  ==========  ==========  =====================
Register bit    Reset   678 ps      625 ps      Form
==============  ======  ==========  ==========  =====================
x[7]            0 to 1  +108.42 ps  +55.42 ps   NAND2, reset inverter
y[6]            1 to 0  +126.53 ps  +73.53 ps   inverter, NOR2
x[4] (AOI21 B)  1 to 0  +135.63 ps  +82.63 ps   NOR2, inverter
y[7]            0 to 1  +140.35 ps  +87.35 ps   NOR2, inverter
y[2]            0 to 1  +142.90 ps  +89.90 ps   NOR2, inverter
x[3]            0 to 1  +152.68 ps  +99.68 ps   NOR2, inverter
y[0]            1 to 0  +167.76 ps  +114.76 ps  inverter, NOR2
==============  ======  ==========  ==========  =====================

A two-gate form needs 70 ps at both grades (50 ps of gate and detour and a
20 ps margin). Only ``frame_last_x[7]`` falls short, and its cone ends in an
inverter whose input is the bit's complement, so it takes a NAND2 of that
complement and an inverted reset: one gate in its data path.

The reset is tapped from the two nets of ``reset_front``'s tree that lie
nearest the spares and are wired on M3 or below. Both had one load before:
``net1688`` (``_099979_/C``, +144.95 ps at 678 ps and +91.95 ps at 625 ps)
and ``net11584`` (``_085723_/B``, +164.14 and +111.14 ps).

3. Spares and nets
==================

Fourteen spares of four clusters were used; the table below gives each
one's distance from its register and the reset tap it reads.

=================  ============================  ==========  ========
Spare              Bit                           Distance    Tap
=================  ============================  ==========  ========
spare_10_3_nand0   x[7], data                    6.62 um     net1688
spare_10_3_inv0    x[7], reset inverter          5.89 um     net1688
spare_9_3_inv0     y[6]                          3.35 um     net11584
spare_9_3_nor0     y[6]                          3.75 um     net11584
spare_10_3_nor0    x[4]                          6.59 um     net1688
spare_10_3_inv1    x[4]                          6.45 um     net1688
spare_9_3_nor1     y[7]                          3.81 um     net11584
spare_9_3_inv1     y[7]                          3.40 um     net11584
spare_9_4_nor0     y[2]                          14.61 um    net11584
spare_9_4_inv0     y[2]                          14.20 um    net11584
spare_11_3_nor0    x[3]                          11.91 um    net1688
spare_11_3_inv0    x[3]                          12.31 um    net1688
spare_9_4_inv1     y[0]                          14.53 um    net11584
spare_9_4_nor1     y[0]                          14.93 um    net11584
=================  ============================  ==========  ========

The 21 freed spare inputs were cut from their clusters' low nets by taking
out the branches that led only to them: 10 wire pieces and 21 vias, all on
M1 to M3 (``spare_10_3_low``, ``spare_11_3_low``, ``spare_9_3_low``,
``spare_9_4_low``). Every other net was made special with its shapes, and
the 24 changed nets were routed on M2 and M3 in one detailed routing of
about 5 s that ended with no violation of its own; the 1,178 markers that
the router's closing check counts lie between the notch's pins and the
die's notch on M4 and M5 and stand in the base as well. The changed nets
are the six cut nets, bit 7's old D net (now the open output of its
inverter) and the complement that its NAND2 reads, 14 new nets and the two
taps. The release build's patched DEF equals the working build's byte for
byte (``e1acfd0d...``).

4. Masks
========

The GDS of releases 1.3 and 1.4 differ in the top cell alone, with the
hierarchy unchanged (``make check-masks``):

.. code-block:: text

   layer    name               added   removed
   19/0     M1 drawing            39        26
   20/0     M2 drawing           297        60
   21/0     V1 drawing            39        26
   25/0     V2 drawing           153        12
   30/0     M3 drawing           235        19
   Masks cut again: M1 M2 V1 V2 M3

M1 and V1 change only by the vias that land on the spares' pins (39 added
to the used inputs and outputs, 26 taken from the freed inputs). The six
changed windows of 10 um are columns 14 to 17 of rows 5 and 6 (x 140 to
180 um, y 50 to 70 um). In the release build the deck ran on them and
their 16 neighbours in one clip of both GDS, on M1 and above with LIG, LISD
and V0, after the front-end layers of the two clips were found equal
(about 9 minutes each on two threads), and found the same markers in each
window:

.. code-block:: text

   window_drc: PASS no new marker in 22 windows around 6 changed (25507 base, 25507 changed markers), 546 s

A run of the working build on every layer of the clips found 26,332
markers in each GDS, again window by window the same.

The deck flags M2 and M3 spacing only corner to corner, since its spacing
rules drop any marker that touches a wire's end edge, so this check does
not prove the parallel spacing of the new wires; the router's check of the
routed nets and sign-off's routing and DRC checks cover that.

5. Timing
=========

Sign-off's whole runs of the changed layout (sign-off 08) read the cut
points as given in the table below, against sign-off's timing of the base
at the same grade (``make eco-endpoints``).

==============  ==========  ==========  ==========  ==========  ==============
Register bit    678 ps,     678 ps,     625 ps,     625 ps,     Hold at SS,
                before      after       before      after       before, after
==============  ==========  ==========  ==========  ==========  ==============
x[7]            +108.42 ps  +78.35 ps   +55.42 ps   +25.35 ps   +100.6, +122.1
y[6]            +126.53 ps  +89.93 ps   +73.53 ps   +36.93 ps   +109.2, +138.8
x[4]            +135.63 ps  +93.90 ps   +82.63 ps   +40.90 ps   +91.6, +92.4
y[7]            +140.35 ps  +93.56 ps   +87.35 ps   +40.56 ps   +116.7, +145.5
y[2]            +142.90 ps  +79.75 ps   +89.90 ps   +26.75 ps   +91.3, +142.1
x[3]            +152.68 ps  +79.01 ps   +99.68 ps   +26.01 ps   +118.4, +169.0
y[0]            +167.76 ps  +90.08 ps   +114.76 ps  +37.08 ps   +94.2, +151.5
==============  ==========  ==========  ==========  ==========  ==============

The two-gate forms cost 37 to 78 ps with their detours, the most on the two
bits served from ``spare_9_4``, 15 um away, and on ``frame_last_x[3]``,
whose spares stand 12 um east; bit 7's one-gate form cost 30 ps. Every cut
point keeps at least +25.3 ps at 625 ps, so none sets either grade's worst
path. The worst setup path at 625 ps is still the clustering engine's
``sum_x[15]`` to ``snapshot_x`` path at +3.34 ps, and at 678 ps a port
path at +37.56 ps (release 1.3: +34.50 ps, section 6). Hold is +9.70 ps at
both grades, as in release 1.3.

The reset taps' own loads keep their paths from the other starts; the
taps' added wire and pins slow the reset into them. ``net1688``, driven by
an RVT INVx1, now carries 6.5 fF and takes 84 ps at SS, so the reset path
through ``_099979_`` into six position registers (``position_x[11]``
among them) sets their worst path at +108.50 ps at 678 ps and +55.50 ps at
625 ps, 4.1 ps below their release 1.3 worst (from ``boundary_data[2]``).
The worst paths through the taps' loads otherwise end at the changed cut
points.

6. Endpoints outside the change
===============================

``make eco-endpoints`` compares every endpoint's setup and hold with
sign-off's timing of the base and names a cause for each move of more than
0.1 ps. Both grades give the same counts; at 678 ps:

.. code-block:: text

   eco_endpoints: 74202 endpoints, 2608 moved by more than 0.1 ps
     port reference register: u_cluster.snapshot_y[1][5]$_DFF_P_/CLK in release 1.3, u_cluster.write_delay_valid[8]$_SDFF_PP0_/CLK now
     mean clock arrival 418.6876 ps in release 1.3, 418.6880 ps now; 2336 of 16609 sinks moved, by -0.001 to +0.093 ps
     check  cause           endpoints    least     most
     max    changed cone            7   -77.68   -30.07
     max    coupling              249    -4.82    +0.16
     max    port budget          1032    -3.08    +3.15
     max    reset tap load          6    -4.10    -0.34
     min    changed cone            7    +0.88   +57.34
     min    coupling              276    -0.14    +4.59
     min    port budget          1031    -3.06    +3.09

- Port budgets (2,063 setup and hold checks). Sign-off times every port
  from the register nearest the mean clock arrival. New wires beside 11
  clock nets (``clknet_leaf_254_clk`` +0.081 fF beside ``_053478_`` on M3,
  ``clknet_leaf_18__019722_`` +0.051 fF beside ``_053475_``, and nine of
  under 0.02 fF) delay 2,336 sinks by up to 0.093 ps, which moves the mean
  by 0.4 fs, and the nearest register changes from
  ``u_cluster.snapshot_y[1][5]`` to ``u_cluster.write_delay_valid[8]``,
  2 fs apart in their arrival at SS but on other branches of the tree.
  Every input and output budget moves with it, by -3.1 to +3.2 ps, and the worst setup
  at 678 ps, the ``preq_ready`` input, gains 3.05 ps. The port register
  skew stays 24.4 ps.
- Coupling (525 checks). Each is tied to the net of its worst path whose
  capacitance moved most, and that net to the changed wire beside it on
  the same layer. The largest: ``_014436_``, the output of
  ``u_luma_queue.read_data_q[173]``, gains 0.37 fF from
  ``eco_u_hint_in_frame_last_y0`` on the next M3 track, and its four
  endpoints lose up to 4.82 ps of setup and gain up to 4.59 ps of hold;
  ``_014428_`` (0.22 fF, beside ``eco_u_hint_in_frame_last_y2``) moves four
  by up to 2.91 ps. The hint port registers' own leaf,
  ``port_leaf_46_clock``, gains 0.044 fF beside ``_053484_`` on M3, which
  moves 32 endpoints by up to 0.52 ps. The full list, by net, is printed by
  ``make eco-endpoints`` into ``build/eco/endpoints/``.
- Reset tap loads (six setup checks), section 5.

No moved endpoint was left without a cause.

7. Sign-off's frozen check
==========================

Both grades' frozen checks passed all 20 items with no change: base layers
(every cell and its place, fill included), pins, pin order, outline, ports,
clock tree and the wires and vias of V3 to V9, M4 to M9 and Pad. Their
figures: 0 cells added, removed, resized or moved, 28 nets rerouted (the 24
routed nets and the four pruned low nets).

8. What was not checked
=======================

The deck's blindness to parallel M2 and M3 spacing is noted in section 4.
The ECO stage times its own extraction of the loads of every changed net
before and after (``build/eco/loads_*.txt``); the router's timer reads the
taps' loads 56 to 89 ps worse at 625 ps than before, against sign-off's 4.1
ps on the same endpoints, because its worst path through a tap's load now
ends at a changed cut point; the figures above are sign-off's. A first
release build of commit 426b9f4 was stopped in its clock tree stage when a planted
fault of the 1.475 GHz configuration (``refine_three_cycles_late``) was seen
to fail without its fault in a working build: the turn-around trace asked
for the patched sources' marker before the ECO's make include was read. The
include was moved and the build made again from an empty ``build/``.

The first CI dry run of the change (a fresh clone of 0d6af79 with an empty
HOME) passed 27 steps and failed one: eqcheck gave no answer in 900 s on
the changed layout's netlist against the changed RTL, guided by release
1.3's synthesis stages, and again with the changed synthesis's stages, with
none, and with the reset named. The netlist is made of release 1.3's cells,
which no synthesis stage of the changed RTL leads to. The step now proves
the changed synthesis against the changed RTL and the netlist against that
synthesis, which pass in 19 s and 40 s (tools notes, section 3).
