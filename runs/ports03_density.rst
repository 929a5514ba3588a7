=====================================================
Ports 03: release 1.5's layout at densities 0.60 and 0.62
=====================================================

1. Runs
=======

Each pair below is two builds of one commit's flow that differ only in the
placement density (``PLACE_DENSITY`` 0.60 and 0.62), from the same
synthesized netlist. Both layouts of a pair were timed by ``signoff run
... --only parasitics,slack`` under each grade's configuration, the clock
figures come from ``make check-clock`` on sign-off's extraction of the
1.475 GHz grade (``CLOCK_SPEF=`` with ``CLOCK_SPEF_DIR``), and the port
figures from ``make port-paths`` and ``make port-paths-compare`` on the
same extraction. Pair A is the flow of commit c1f3a7b: its 0.60 layout is
the first release build, and its 0.62 layout a build of the same commit.
Pair B is the release: its 0.60 layout is release 1.5 (commit 6b418fc,
sign-off 09), and its 0.62 layout a build of the same flow inputs.

2. Pair A (commit c1f3a7b)
==========================

The table below gives the figures of both layouts.

=============================================  ==============  ==============  ==============
Figure                                         0.60            0.62            Change
=============================================  ==============  ==============  ==============
Sign-off's mean register arrival, SS           353.4 ps        355.3 ps        +1.9 ps
Sign-off's mean register arrival, FF           224.9 ps        225.2 ps        +0.3 ps
Trunk taps' spread, SS and FF                  2.8, 3.8 ps     4.2, 5.3 ps
Port registers from the mean, SS               -6.0 to +18.2   -6.6 to +8.2
Port registers from the mean, FF               -7.8 to +14.3   -6.1 to +7.2
Setup, 678 ps and 625 ps                       +41.7 ps,       +54.3 ps,
                                               not run         +14.7 ps
Hold at FF                                     +6.7 ps         +2.2 ps
=============================================  ==============  ==============  ==============

The mean moved by 1.9 ps at SS, inside the 3 ps target. The move splits as
+3.3 ps of upper tree, -0.8 ps of gates and -0.6 ps of leaf levels, port
cells and wire; the result column moved -2.8 ps and the other regions +1.3
to +2.4 ps. The region subtrees are padded to a fixed delay from equal
taps, so no region moved by more than its own subtree's change.

Each port register's own arrival moved as the table below shows, at 940
port registers found in both layouts.

======  ========  ========  ========  ========  ========  ================
Corner  Least     10%       Median    90%       Most      Within 3 ps
======  ========  ========  ========  ========  ========  ================
SS      -21.5 ps  -6.5 ps   +0.2 ps   +5.6 ps   +11.8 ps  446 (47%)
FF      -13.1 ps  -4.3 ps   +0.1 ps   +4.6 ps   +8.8 ps   560 (60%)
======  ========  ========  ========  ========  ========  ================

The target of 3 ps for each port register is missed: the port leaves are
sized on each layout's own extraction, and a leaf that the tree's last
round left late (the hint leaf at +18.2 ps in the 0.60 layout) moves with
its tap rather than with the mean. Each interface's worst input setup
moved as the table below shows.

=========  ========  ========  =======  ========  =======  ========  =======  =======
Interface  0.60      0.62      Change   Least     10%      Median    90%      Most
=========  ========  ========  =======  ========  =======  ========  =======  =======
hint       +97.2 ps  +96.9 ps  -0.3 ps  -56.3 ps  -9.8 ps  +9.8 ps   +33.1    +49.4
patch      +95.9 ps  +98.0 ps  +2.1 ps  -34.3 ps  -12.1    +6.9 ps   +24.8    +41.6
preq       +41.7 ps  +54.3 ps  +12.6    +12.6     +12.6    +12.6     +12.6    +12.6
result     +164.7    +178.3    +13.6    +13.6     +13.6    +13.6     +13.6    +13.6
=========  ========  ========  =======  ========  =======  ========  =======  =======

The worst input setup of the hint and patch interfaces moved by 0.3 and
2.1 ps, inside the 10 ps target; the single inputs ``preq_ready`` and
``result_tready`` moved by 12.6 and 13.6 ps, over it. Each feeds 65 and 130
registers, and their worst paths are set by the setup repair's buffers on
that fan-out, which each layout builds anew.

3. Pair B (release 1.5)
=======================

The table below gives the figures of both layouts.

=============================================  ==============  ==============  ==============
Figure                                         0.60            0.62            Change
=============================================  ==============  ==============  ==============
Sign-off's mean register arrival, SS           353.1 ps        354.9 ps        +1.9 ps
Sign-off's mean register arrival, FF           224.7 ps        225.0 ps        +0.3 ps
Trunk taps' spread, SS and FF                  2.9, 3.8 ps     4.9, 5.3 ps
Port registers beyond 5 ps of the mean         407 of 968      140 of 967
Setup, 678 ps and 625 ps                       +41.6 ps,       +52.2 ps,
                                               see sign-off 09 +15.6 ps
Hold at FF                                     +6.0 ps         +1.1 ps
=============================================  ==============  ==============  ==============

The mean moved by 1.9 ps at SS and 0.3 ps at FF, inside the 3 ps target,
as in pair A: +3.3 ps of upper tree against -0.8 ps of gates and -0.6 ps
of leaf levels, port cells and wire. Each port register's own arrival
moved as the table below shows, at 940 port registers found in both.

======  ========  ========  ========  ========  ========  ================
Corner  Least     10%       Median    90%       Most      Within 3 ps
======  ========  ========  ========  ========  ========  ================
SS      -7.4 ps   -3.8 ps   +1.1 ps   +6.3 ps   +10.3 ps  506 (54%)
FF      -8.6 ps   -3.8 ps   +1.4 ps   +5.3 ps   +8.7 ps   485 (52%)
======  ========  ========  ========  ========  ========  ================

The 3 ps target for each port register is missed, though the widest move
fell from 21.5 to 10.3 ps since pair A. Each interface's worst input
setup moved as the table below shows.

=========  ========  ========  =======  ========  =======  ========  =======  =======
Interface  0.60      0.62      Change   Least     10%      Median    90%      Most
=========  ========  ========  =======  ========  =======  ========  =======  =======
hint       +95.9 ps  +100.8    +4.9 ps  -52.4 ps  -6.2 ps  +13.2 ps  +37.8    +49.0
patch      +93.1 ps  +101.5    +8.4 ps  -27.4 ps  -8.1 ps  +9.4 ps   +30.2    +45.3
preq       +41.6 ps  +52.2 ps  +10.6    +10.6     +10.6    +10.6     +10.6    +10.6
result     +164.1    +180.2    +16.2    +16.2     +16.2    +16.2     +16.2    +16.2
=========  ========  ========  =======  ========  =======  ========  =======  =======

The hint and patch interfaces stay inside the 10 ps target, and the single
inputs ``preq_ready`` and ``result_tready`` miss it by 0.6 and 6.2 ps, for
the cause given in section 2. The 0.62 layout's taps spread 5.3 ps at FF,
over the clock check's 5 ps window, and its hold at FF is +1.1 ps against
the release's +6.0 ps.

4. Not run
==========

The clocks check of sign-off and the power check were not run on the 0.62
layouts, the 625 ps grade's timing of pair A's 0.60 layout stopped with its
whole run, and pair B's layouts were timed by ``--only slack`` at both grades. Pair A's 0.62 layout fails the clock check's 5 ps window for the
taps at FF (5.3 ps).
