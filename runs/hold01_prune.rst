==============================================================
Hold 01: input hold cells and scan link cells pruned by hold
==============================================================

1. Runs
=======

Every run below is the release 1.5 flow of commit 9d20530 (clock trunk,
region balance and the two-call tree), built by ``make final gds`` on 4
threads from synthesis. Sign-off's figures come from ``signoff run ...
--only parasitics,slack`` under each grade's configuration. The port path
tables (``make port-paths``) and the scan link tables (``make scan-links``)
read the same layout with sign-off's extraction. No whole sign-off run was
made. Runs H1 to H3 stand as hold01a to hold01c in ``runs/table.csv``.

======  ====================================================  =========  =========  =========
Run     Change                                                Setup,     Setup,     Hold
                                                              678 ps     625 ps
======  ====================================================  =========  =========  =========
H1      Commit 9d20530 as it stands                           +27.17 ps  +1.17 ps   +9.99 ps
H2      A last routed round takes out input hold cells and    +28.00 ps  +2.00 ps   +9.99 ps
        scan link delay cells where hold allows
        (``flow/hold_prune.tcl``)
H3      H2 with the input hold target moved by the port       +39.33 ps  +5.10 ps   +9.10 ps
        reference's offset from the mean (rejected)
======  ====================================================  =========  =========  =========

The hold figure of H1 and H2 is a scan link without a delay cell
(``u_result_out.head_q[38]`` to ``head_q[40]``, SI), in both modes at FF.
H3's is the ``hint_tlast`` input into ``u_hint_in.boundary_last``, 0.6 ps
under the +9.7 ps that release 1.5 keeps, so H2 is the layout of record.

2. Cause
========

The repair rounds judge hold in the flow's own reading, which sits apart
from sign-off's, and each keeps a margin for that gap. The hold trim keeps
every input path at HOLD_SLACK_MARGIN plus 0.5 ps over an input delay of
-5.5 ps, about +11 ps in sign-off's terms, and takes a cell out only once
it has been stepped down to the smallest delay cell, and only where it
feeds one endpoint. Cells that buffer an input's fan-out and cells whose
removal would leave hold between the block's target and that margin stay.
The hold margin round adds its scan link cells against 10.5 ps in the
flow's reading, and no later round looks at them again. On H1 it placed
60 cells (``hold_margin<n>``, HB1xp67 RVT), all on scan inputs.

On H1, sign-off's tables gave the following figures at FF, read at both
limits of the port path tables: the +8.1 ps of release 1.3 (review finding
E2) and the +9.7 ps of hold that release 1.5 keeps. The scan link figures
of H1 come from a session with the scan link script's method on sign-off's
FF extraction, before that extraction was replaced, at the 1.475 GHz grade.

======================================  =========  =========
H1, sign-off's extraction, FF           +8.1 ps    +9.7 ps
======================================  =========  =========
Input hold cells                        1,267      1,267
Not needed, one at a time               49         19
Removable together                      35         8
Scan link delay cells                   60         60
Not needed                              57         5
======================================  =========  =========

A limit of +8.1 ps cannot be kept together with release 1.5's hold target.
Without any of 52 scan link cells and 30 input cells that the +8.1 ps rule
calls unneeded, sign-off's hold at FF falls to between +8.11 and +9.7 ps. ``PORT_HOLD_LIMIT`` in ``mk/ports.mk``
is therefore +9.7 ps, and ``make port-paths PORT_HOLD_LIMIT=8.1`` gives
the release 1.3 count.

3. Gap between the flow and sign-off
====================================

The flow's reading on H1's finished layout (``6_final.spef``, the
constraints of the flow with a fresh port reference) was set against
sign-off's for the same paths at FF. The table below gives the flow's
hold less sign-off's, with the input delay of -5.5 ps added back, for the
paths within 20 ps of the target.

==========================  =====  =======  =======  =======  =======
Paths                       Count  Least    Median   99%      Most
==========================  =====  =======  =======  =======  =======
Inputs, per port            695    -1.00    +0.76    +1.78    +2.33
Scan inputs                 1,672  -6.46    +0.41    +1.35    +2.33
Scan inputs with a cell     60     +0.17    +0.59    +1.11    +1.11
==========================  =====  =======  =======  =======  =======

The round keeps hold at the target plus 2.4 ps in its reading, the largest
optimistic gap rounded up. Much of the gap is in the vias. Sign-off's
extraction puts 17.2 ohm on each V1 to V3 cut and 11.8 to 6.3 ohm above,
where the flow's database carries the platform's wire setting of 0.0172
on each cut layer. The flow's extractor refused sign-off's cut figures on
this layout, since the resistor chains grew too long for the timer, so the
gap stays as a margin.

In shift mode sign-off holds scan_en and test_mode at 1. With the kit's
clock gate views both timers stop the clock at every gate under that case
analysis, since the gated clock arc is conditional on the enables, and
sign-off times the gates as plain clock arcs. The scan link script lifts
the case analysis after the constraints are read, and the prune round
times scan inputs with both free, as every routed round does. On H1 the
script's hold at the 60 scan inputs with a cell matched sign-off's
shift-mode report to 0.01 ps.

4. Fix
======

``flow/hold_prune.tcl`` runs as the last routed round of
``flow/droute.tcl``, through ``flow/repair_round.tcl``, on a fresh
extraction after the sixth round. Every input hold cell of the port path
tables (named ``hold*`` or of a delay cell master, in the fan-out of a data
input) is taken out in turn, largest FF delay first, and put back unless
the port's hold at both corners into the endpoints it served stays at
+9.7 + 2.4 - 5.5 = +6.6 ps in the flow's reading, and the port's worst
setup at SS does not fall where it is under 30 ps. The setup guard is
needed because some hold cells also buffer the fan-out of ``preq_ready``,
whose input path is the worst setup path at 678 ps: without it the first
trial took the flow to -41 ps. Each scan link delay cell is then taken out
in the same way where its scan input keeps +12.1 ps. The round's reroute
follows, and H2's router reported no violation. A rebuild from commit
1b8af5b gave H2's finished DEF again, line for line.

The round ran as follows on H2:

.. code-block:: text

   Hold prune: 1295 input hold cells, 21 taken out, hold kept at 6.6 ps in the flow's reading
   Hold prune: 60 scan link delay cells, 1 taken out, shift hold kept at 12.1 ps
   Hold prune: setup at SS -4.65 ps before, -4.65 ps after; hold 4.24 ps before, 3.75 ps after

The flow's own ports are still timed from the reference register of the
first routed extraction, which stood 2.52 ps before the mean at FF by this
round, so its input hold reads low and fewer cells go than a fresh
reference would allow (62 on the same layout in a session with a fresh
reference). H3 moved the input target by that offset and took out 97
cells, but sign-off then read ``hint_tlast`` at +9.10 ps, so the offset is
not applied.

5. Results
==========

The table below gives the counts on H1 and H2 at both limits, from
``make port-paths`` and ``make scan-links`` on sign-off's extraction of
each run. Both grades read the same hold figures.

======================================  ==========  ==========  ==========  ==========
Sign-off's extraction, FF               H1, 8.1 ps  H2, 8.1 ps  H1, 9.7 ps  H2, 9.7 ps
======================================  ==========  ==========  ==========  ==========
Input hold cells                        1,267       1,256       1,267       1,256
Not needed, one at a time               49          36          19          8
Removable together                      35          29          8           1
Scan link delay cells                   60          59          60          59
Not needed                              57          56          5           4
Worst input hold                        +10.79 ps   +10.79 ps   +10.79 ps   +10.79 ps
Setup, 678 and 625 ps                   +27.17,     +28.00,     the same    the same
                                        +1.17 ps    +2.00 ps
======================================  ==========  ==========  ==========  ==========

Neither target is met on H2 at +9.7 ps. The eight input cells that the
port path tables still call unneeded are all single-drive buffers in the
fan-out of ``preq_ready`` (seven BUFx2 and one HB1xp67 named ``hold*``).
The tables take a cell's need as the worst hold through it less its own
delay, on the worst path of each endpoint. The prune round took each of
them out and timed it again, and read the port's hold into their endpoints
falling to +1.4 to +3.6 ps in its reading (+6.9 to +9.1 ps with the input
delay of -5.5 ps added back), so it put them back. Which of the two readings is right was not
checked: one cell taken out and timed by sign-off would settle it. The four
scan link cells left have +9.78 to +10.37 ps without them in sign-off's
reading, and +10.6 ps in the flow's, under its +12.1 ps. A gap of 2.4 ps
covers every path, where these four read only 0.6 to 0.9 ps apart.

6. Not run
==========

No whole sign-off run, no own check other than the two tables, and no
density pair were made. Power was not measured, although the round only
takes cells out. The clock tree scripts were not changed. H1's sign-off
extraction was replaced by H2's before the scan link script had its
final form, so H1's scan link counts come from the same method in an
earlier session at the 1.475 GHz grade alone.
