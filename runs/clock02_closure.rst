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
====  ==================================================  ==========  ==========  ==========  =========  ==========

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

Sign-off's power check on run 3 read 150.93 mW against release 1.4's
149.18 mW, with the clock group at 11.68 mW against 9.60 mW. The tree's
buffers took 5.29 mW of internal power against 3.56 mW: release 1.4's tree
was built from RVT cells (BUFx8 leaves at 3.3 uW each), and the new levels
are LVT (BUFx8 at 5.7 uW) with SLVT leaves. Run 7's RVT levels did not
lower it (11.96 mW), since the tree's repair swapped clock buffers for
larger SLVT cells. The trunk and the padding cells take about 0.6 mW.

5. Not run
==========

Runs 4, 6 and 8 were not timed by sign-off. The power check ran on runs 3
and 7 alone. The clocks check of sign-off, which takes 20 minutes on one
thread, ran on run 2 alone; the other runs' means are those of ``make
check-clock``.
