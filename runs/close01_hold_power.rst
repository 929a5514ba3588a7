==================================================================
Close 01: input hold and power closed on the routed design
==================================================================

1. Starting point
=================

Release 1.5's layout (views commit 6b418fc, sign-off 09) missed three
targets that are not clock targets: hold at +6.0 ps against +9.7 ps, with
ten patch inputs under the target, all at FF; 5 input hold cells that the
port path tables call unneeded for +9.7 ps; and workload power of 149.38
and 161.61 mW against 149.2 and 161.4 mW.

The flow knew of the hold miss. Its own final report on that layout read
hold at +4.18 ps at FF in its constraints (input hold allowance -2.5 ps,
so about +6.7 ps in sign-off's terms), and the hold prune round, the last
routed round, started at +2.97 ps. The last hold repair runs in the hold
trim round; the clock trim round after it resizes the port leaves and gate
buffers and repairs no hold, and every routed round times the ports from
the reference register of the first routed extraction. The rounds that
follow it therefore read input hold above what it is.

2. The close stage
==================

A stage of its own, ``close`` (``flow/close.tcl``), runs on the routed
database between the detailed route and the finish stage. It extracts the
wires, takes a fresh port reference at each corner as sign-off does (the
register nearest the mean arrival), and then:

- mends every input path under the aim by taking its delay cells, largest
  delay first, and then its port buffer to a slower threshold voltage of
  the same footprint (``flow/input_hold.tcl``); an input that no swap
  mends gets a delay cell on its endpoint where setup has 50 ps of room;
- takes input hold cells out where hold allows (``flow/hold_prune.tcl``,
  the prune of the routed rounds with the stage's own gap), and reroutes
  the nets that changed;
- on a fresh extraction, a last pass of swaps alone mends what the reroute
  left under the aim, with no cell added;
- moves logic cells whose worst path keeps 40 ps (SLVT) or 80 ps (LVT) of
  setup slack at the slow corner under the 625 ps constraints to the next
  slower threshold voltage, and takes back every swap on a path that then
  falls under 30 ps or under its own slack before the swaps, and every
  swap that breaks a slew or load limit (``flow/vt_recover.tcl``). Clock
  cells, registers, clock gates, delay cells, port buffers and spare cells
  keep their threshold.

A threshold swap keeps the cell's footprint and pins. The swaps of the last
two steps are made with no global route session open, so every wire
stands; only the first step's cells and the prune's nets are rerouted.

3. The flow's reading against sign-off's
========================================

The port path tables (``make port-paths``) were timed twice on each layout:
once with sign-off's extraction of the 1.6 GHz grade and once with the
flow's own (``6_final.spef``), both from the register nearest the mean.
The table gives the flow's input hold at FF less sign-off's, on the input
endpoints under +20 ps in sign-off.

=====================  =========  =======  =======  =======  =======  ==========================
Layout                 Endpoints  Least    Median   99%      Most     Within -2.1 to +1.0 ps
=====================  =========  =======  =======  =======  =======  ==========================
Release 1.5 (6b418fc)  709        -2.93    -0.46    +1.17    +6.51    699
Trial C1               676        -2.95    -0.47    +1.00    +6.98    668
=====================  =========  =======  =======  =======  =======  ==========================

On trial C1, the six endpoints above +1.0 ps are hint inputs and one patch
input that sign-off reads at +14.3 ps or more, and the two below -2.1 ps
are patch inputs at +16.7 and +17.0 ps. The stage aims input hold at the
target plus 1.2 ps in the flow's reading.

A cell taken out is timed on estimated wires until the reroute. On trial
C3 sign-off read three inputs whose cells the prune had taken out up to
1.3 ps under that estimate, so the prune keeps 2.0 ps, and the last swap
pass mends the rest on the extraction.

4. Trials
=========

Each trial is the flow of commit 1f3f406 with the close stage between the
detailed route and the finish stage, built on 8 threads from the same
routed database. Sign-off's figures come from ``signoff run ... --only
parasitics,slack`` (and ``power`` where given) under each grade's
configuration; the hold cell counts from ``make port-paths GRADE=1600`` on
sign-off's extraction. No whole sign-off run was made of any trial.

=====  ==========================================  ========  ========  =======  ==========  ==========  ============
Trial  Close stage                                 Setup,    Setup,    Hold     Power,      Power,      Unneeded
                                                   678 ps    625 ps             1.475 GHz   1.6 GHz     hold cells
=====  ==========================================  ========  ========  =======  ==========  ==========  ============
09     none (release 1.5, sign-off 09)             +41.6     +8.9      +6.0     149.38      161.61      5
C1     aim and prune 2.4 to 2.5 ps over the        +42.41    +8.66     +10.45   149.00      not run     19
       target; swaps at 60 and 120 ps of slack
C2     C1 with the port buffers swapped            stopped   stopped   stopped  stopped     stopped     stopped
C3     aim and prune 1.2 ps; swaps at 40 and       not run   +8.66     +9.10    not run     161.18      not run
       80 ps of slack
C4     C3 with the prune at 2.0 ps and a last      +42.24    +8.66     +10.43   148.99      not run     5
       swap pass
C5     C4 with the five buffers of section 5       not run   +8.66     +9.91    sign-off    sign-off    0
       taken out (``flow/hold_spare.txt``)                                      10          10
=====  ==========================================  ========  ========  =======  ==========  ==========  ============

C2 stopped at its first port buffer, which is dont_touch and whose swap
the router refused; the stage now releases a port buffer for its swap and
holds it again. C1 added 29 delay cells and took out 8; its aim of 2.5 ps over the target
left 19 cells that sign-off does not need, each of them alone (11 together).
C3 took out 35 cells and left ``preq_ready`` into ``u_sched.preq_data_q[31]``
at +9.10 ps, ``preq_data_q[15]`` at +9.66 ps and ``patch_tdata[322]`` at
+9.69 ps. C4 is the stage as committed: 18 swaps and one delay cell on the
inputs, 5 cells taken out, no swap left to make in the last pass (six
``preq_ready`` endpoints stay at +7.4 to +8.2 ps in the flow's reading,
+10.0 ps or more in sign-off's), and 4,725 SLVT cells moved to LVT and
2,807 LVT cells to RVT. The stage's log of C4:

.. code-block:: text

   Before the close stage, fast setup WNS   132.53  hold WNS     3.40
   Input hold: 20 input paths under 8.4 ps at the fast corner
   Input hold: 18 delay cells swapped to a slower threshold, 1 delay cells added, 3 paths still under 8.4 ps
   Hold prune: 1232 input hold cells, 5 taken out, hold kept at 9.2 ps in the flow's reading
   Repair round: 36 nets rerouted
   After the hold round, fast setup WNS   132.63  hold WNS     7.43
   Input hold: 0 delay cells swapped to a slower threshold, 0 delay cells added, 6 paths still under 8.4 ps
   Threshold recovery: 4887 SLVT cells to LVT, 2812 LVT cells to RVT
   Threshold recovery: pass 1, 162 cells taken back
   Threshold recovery: 4725 SLVT cells to LVT and 2807 LVT cells to RVT kept; slew and load violations 0 before, 0 after

C5 is the stage as committed; its layout is the one that sign-off 10
judges. The power change of C4 at 1.475 GHz is in the combinational group (24.59
to 24.21 mW) and in leakage (2.53 to 2.49 mW); the clock group stays at
11.33 mW. The whole sign-off of the stage's layout, built from an empty
build/, is sign-off 10.

5. The hold cells that sign-off spares
======================================

On C4 the port path tables still called five single-drive buffers in the
fan-out of ``preq_ready`` unneeded (``hold17089``, ``hold21869``,
``hold21870``, ``hold21874``, ``hold24716``, BUFx2 SLVT, one load each):
+9.93 to +11.30 ps without them, reckoned as the worst hold through the
cell less its own delay. The flow read those paths 1.5 ps under sign-off
with the cells in, and +8.6 to +10.1 ps in sign-off's terms with each
taken out, under the prune's 2.0 ps margin, so the prune kept them.

A trial on C4's layout took all five out in a repair round and let
sign-off time it (``--only parasitics,slack`` at 1.6 GHz): the worst of
those paths, ``preq_ready`` into ``u_sched.preq_data_q[19]``, read +9.91 ps,
against +9.93 ps in the tables' reckoning, and hold was +9.91 ps overall.
The tables' reckoning was right, and the flow's reading of those paths is
1.5 ps low.

So ``make hold-spare`` (``scripts/hold_spare.py``) writes
``flow/hold_spare.txt`` from the tables on sign-off's extraction of a
build: every input hold cell whose input keeps +9.85 ps (the target plus
0.15 ps) without it. The close stage takes the listed cells out after the
prune (``flow/hold_spare.tcl``) and leaves their endpoints out of the last
swap pass, and it stops where a listed cell is missing or of another
master, since the list is then stale: with ``hold21870`` renamed in the
list, the stage stopped with "flow/hold_spare.txt names hold99999, which
the layout lacks; write the list again". The list of commit a43ce11 was
written from C4's tables. On C5, sign-off read hold at +9.91 ps and the
tables call no input hold cell unneeded:

.. code-block:: text

   port paths: setup +15.64 ps at SS, hold +9.91 ps at FF; on inputs 1198 hold cells, 0 not needed one at a time, 0 removable together, and 32 other single-load buffers, 14 not needed
   port_paths: PASS hold cells

A list is good for the build it was written from: any change of the flow
ahead of the close stage may rename the cells, and the list is then
written again from a build of the changed flow.

6. Not run
==========

The density pair (ports 03 record) was built before the close stage and
was not run again; the stage changes no clock cell, and on the inputs
only the threshold of delay cells and port buffers.
