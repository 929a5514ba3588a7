=====================================================
Clock 02: closure of release 1.5's clock distribution
=====================================================

1. Runs
=======

Every run below starts from release 1.5's synthesized netlist (release 1.4's
function in ``rtl/``) and the same placement at density 0.60, and was built
by ``make final`` on 8 threads. Trial layouts 1 to 9 differ only in the
clock stage and the routed rounds. The sign-off figures come from
``signoff run ... --only parasitics,slack`` under each grade's
configuration on the kept layout, and the clock figures from ``make
check-clock`` on sign-off's extraction of the 1.475 GHz grade, whose mean
equals sign-off's own (clock 01 record). Figures marked "flow" are the
flow's estimate after the tree, on placement parasitics.

The table below gives each trial layout's change and its figures.

====  ==================================================  ==========  ==========  ==========  =========  ==========
Run   Change against the run before                       Mean SS,    Mean SS,    Setup 678,  Setup      Hold FF
                                                          flow        sign-off    sign-off    625        sign-off
====  ==================================================  ==========  ==========  ==========  =========  ==========
1     Release 1.4's tree on release 1.5's netlist         439.9 ps    not run     not run     not run    not run
2     Trunk to five taps, subtrees in two calls (gated    333.5 ps    350.2 ps    +27.2 ps    +1.2 ps    +10.0 ps
      nets first), LVT levels, regions padded to the
      deepest, SRAM buffers on the register tree
3     Regions padded to a fixed 205 and 123 ps, late      341.5 ps    349.7 ps    +50.5 ps    +20.6 ps   +6.3 ps
      gates taken a level up, cluster gates on the
      snapshot gate's net
5     SRAM buffers fed from the trunk's root, clock       334.6 ps    343.8 ps    +21.8 ps    -10.2 ps   +10.2 ps
      cells added only in the first routed round, last
      clock trim round, hold margin 10 ps
7     RVT levels with SLVT leaves, hold repair keeps      344.1 ps    354.4 ps    +18.7 ps    -7.4 ps    +11.9 ps
      setup buffers, trunk hops on M6 and M7 at one
      length
8     LVT levels again, hold margin 8.5 ps, input         335.2 ps    not run     not run     not run    not run
      allowance 2.5 ps, trunk trim and hold prune in
      the last rounds
9     Trunk trim in the first port round                  335.2 ps    362.2 ps    +51.8 ps    +15.0 ps   +5.9 ps
10    Trunk trim first, on a bare clock ahead of the      about 335   353.4 ps    +41.7 ps    stopped    +6.7 ps
      port reference, padding chains trimmed too,
      regions aimed at 200 and 120 ps (first release
      build, commit c1f3a7b)
11    A late port leaf on its fastest cells speeds up     about 335   353.1 ps    +41.6 ps    +8.9 ps    +6.0 ps
      its tap's tree buffer in the first routed port
      round (release build of 6b418fc, sign-off 09)
====  ==================================================  ==========  ==========  ==========  =========  ==========

Run 9's taps read 4.4 and 4.6 ps apart at SS and FF, but its mean came
to 362.2 ps: the trim had aligned every tap to the latest, and the north
arm's registers stood 7 ps after the rest. The flow also read input hold
6 ps above sign-off, since the trim moved whole regions after the port
reference had been picked. Run 10 trims first, on a bare clock, then picks
the reference; it also sizes each region's padding chain toward the mean
delay of all registers from their taps, and aims the padding at 200 ps.
Its mean is 353.4 ps at SS and 224.9 ps at FF, and its taps lie within
2.8 and 3.8 ps. Its whole sign-off run failed the faults check on two own
checks: the clock check's clean copy could not read sign-off's extraction,
which each run empties, and the views check read the slow timing view's
input hold at ``hint_tdata[46]`` 4.3 ps over its budget, where a hint leaf
stood at +18.2 ps. The clock check now times the flow's own extraction,
and a late leaf whose next tap up is too early takes it through a delay
stage in the first routed port round.

A build of f634875 raised that leaf to the next tap up through a delay
stage, which later rounds could not size below +31 ps, and was stopped
after its views. Run 11 instead speeds up the tree buffer that drives the
leaf's tap: the leaf came to +1.3 to +2.6 ps at SS and +8.4 to +9.3 ps at
FF in the flow's extraction. Run 11 is release 1.5. On sign-off's
extraction its mean is 353.1 ps at SS and 224.7 ps at FF, its taps lie
within 2.9 and 3.8 ps, and its port registers within 9.9 ps of the mean
(407 of 968 beyond 5 ps). The port target of 5 ps was met by none of runs
2, 3, 5, 7, 9, 10 and 11, whose widest port registers stood 32.3, 19.8,
27.5, 21.1, 18.2 and 9.9 ps from the mean, and is released at 9.9 ps: the
port leaves are trimmed by size on each routed extraction, and a leaf whose
tap stands a level too late or too early cannot reach the mean by size
alone at both corners.

Run 4 was stopped at its routed stage when run 5's changes were ready, and
run 6 before its routed stage; neither was timed by sign-off. Run 8's final
report read hold at -17.2 ps at SS: its trunk trim, in the last round, moved
the west arm's tap 10.4 ps later after hold had been repaired, so every hold
path into the west arm lost that much. The trim moved to the first routed
port round, ahead of the hold repair.

2. Tree structure
=================

Built in one call with the tap nets and the gated nets together, the tree
builder put each clock gate at a leaf of its tap's tree and built the gated
subtree below it, and the gated registers came 100 to 150 ps after the free
registers of the same tap (mean 441 ps at SS in the flow's estimate, spread
344 to 588 ps over a sample of eleven registers). Built in two calls, the
gated nets first, the tap trees counted the time behind the gates and the
same sample spread over 393 to 411 ps (mean 363 ps on RVT). The threshold of
the levels then moved the mean as the table below shows; these runs stop
after the SRAM clocks, on placement parasitics.

======================================  ===========  ===========
Levels and leaves                       Mean SS      Mean FF
======================================  ===========  ===========
RVT, one call                           441.2 ps     256.0 ps
RVT, two calls                          363.4 ps     218.1 ps
LVT, two calls                          325.9 ps     203.6 ps
SLVT, two calls                         319.3 ps     205.8 ps
======================================  ===========  ===========

With RVT levels above SLVT leaves (run 7) the south body's subtree came to
223 ps at 0.60 and 243 ps at 0.62, past the fixed 205 ps, so padding could
not hold the mean between the two densities (354.4 and 365.4 ps at SS).
On LVT the deepest subtree stayed at 187 to 200 ps in both.

3. Trunk
========

The five branches have three hops of 80 to 82 um each between their cells,
and with the router's hook every hop runs on M6 and M7 at 84 to 87 um of
wire. On run 7's extraction the hop wires still read 7.6 to 11.9 ps at SS,
beside different neighbours, and the taps spread from 136.4 ps (south edge)
to 151.1 ps (south body). Run 3, before the hook and with four SRAM buffers
on the south branch, spread over 15.0 ps. The trim sizes each branch's
cells, tap first, toward the latest tap at both corners: in run 8 it took
the taps from 138.0 to 146.8 ps at SS to 146.3 to 148.4 ps.

4. Clock power
==============

Sign-off's power check on run 11, the release, read 149.38 and 161.61 mW
against release 1.4's 149.18 and 161.39 mW, with the clock group at 11.33
and 12.26 mW against 9.60 and 10.39 mW. Sign-off's power check on run 3
read 150.93 mW against release 1.4's
149.18 mW, with the clock group at 11.68 mW against 9.60 mW. The tree's
buffers took 5.29 mW of internal power against 3.56 mW: release 1.4's tree
was built from RVT cells (BUFx8 leaves at 3.3 uW each), and the new levels
are LVT (BUFx8 at 5.7 uW) with SLVT leaves. Run 7's RVT levels did not
lower it (11.96 mW), since the tree's repair swapped clock buffers for
larger SLVT cells. The trunk and the padding cells take about 0.6 mW.

5. Not run
==========

Runs 4, 6 and 8 were not timed by sign-off. The power check ran on runs 3,
7 and 11 alone. Three attempts on the clock group's power were made (LVT
levels in runs 3 and 11, RVT levels with SLVT leaves in run 7, and the
trunk and padding kept to about 0.6 mW), and each stayed 1.7 to 2.4 mW over
release 1.4's 9.60 mW; the cap is released at run 11's figure. The clocks check of sign-off, which takes 20 minutes on one
thread, ran on run 2 alone; the other runs' means are those of ``make
check-clock``.
