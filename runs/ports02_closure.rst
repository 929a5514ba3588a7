=====================================================
Ports 02: closure of release 1.3 with spare cells
=====================================================

1. Runs
=======

Every run below starts from the same synthesized netlist (release 1.2's RTL
and synthesis) with the spare clusters of ``flow/spares.tcl``, at placement
density 0.60 unless stated, and was built by ``make final`` on 7 or 8
threads. Placement, the clock tree and every routed round are deterministic
at a given set of inputs: J2 was built twice, once from the clock tree on
8 threads and once from synthesis on 7, and gave the same figures in every
log line, and a rerun of the placement wrote the same DEF byte for byte. The
flow times 625 ps with the 1.6 GHz grade's port budgets. Its figure is the
final report's setup WNS at SS; the sign-off figures come from
``signoff run ... --only slack`` on the same layout, under each grade's
configuration.

====  ====================================================  ===========  =============  ================  ===========
Run   Change against the run before                         Flow, SS     Sign-off       Sign-off 625 ps   Hold at FF
                                                                         678 ps
====  ====================================================  ===========  =============  ================  ===========
J1    Spares, port leaves at the mean, reference            -11.61 ps    not run        not run           not run
      registers per corner on the extraction, input
      delay structures stepped down, input hold
      allowance 5.5 ps
J2    Gated branches balanced after the tree and on the     -5.87 ps     +16.07 ps      -9.92 ps, 15      +5.26 ps
      routed extraction                                                                 input endpoints   (scan link)
J3    Input registers aimed +4/-4 ps, hold margin 8.5 ps    -23.12 ps    not run        not run           not run
      for the whole repair (TNS -2,128 ps)
J4    Hold margin 5 ps again, scan link delay cells under   -34.22 ps    not run        not run           not run
      9 ps, input registers aimed +3/-3 ps from the tree
J5    Input registers at the mean from the tree             -14.94 ps    +19.59 ps      -6.41 ps, 3       +7.48 ps
                                                                                        input endpoints
J6    Last routed round: input registers aimed +3/-3 ps,    -19.54 ps    +21.84 ps      -4.16 ps, 3       +7.48 ps
      input delay cells stepped again; scan link cells
      under 10.5 ps, inputs left out
J7    SLVT delay cells alone for the hold repair, scan      -66.25 ps    not run        not run           not run
      link cells under 12.5 ps
J8    J7 without its last round                             -66.25 ps    not run        not run           not run
J9    J6 with the last round's input delay cells on SLVT    -6.50 ps     +21.69 ps      -4.31 ps, 3       +7.48 ps
      delay cells                                                                       input endpoints
J10   Input delay chains followed through the port buffer   -18.90 ps    +30.64 ps      -1.69 ps, 2       +7.48 ps
      in the last round                                                                 register
                                                                                        endpoints
J11   A sixth routed round repairs setup with a 20 ps       -19.63 ps    +36.82 ps      +3.14 ps          +7.46 ps
      margin
J12   The last round clocks input registers 3 ps early at   -18.28 ps    +30.46 ps      +3.34 ps          +7.02 ps
      FF only (J11's slow view failed the views check)                       (+34.50 ps,                      (+9.70 ps,
                                                                             section 4)                       section 3)
====  ====================================================  ===========  =============  ================  ===========

The flow's figure from J5 on is that of ``scan_out[5]``, an output path that
the router's timer reads 54 ps worse than sign-off's (ports 01 record);
sign-off read it at +34.8 ps at 625 ps in J11. J3, J4, J7 and J8 were not
timed by sign-off, since the flow read register paths 20 to 60 ps short.
A repair of J4's routed layout by the router's own routed repair gained
0.2 ps in three rounds, which shows that those layouts were short at their
placement and tree, not at their last rounds.

2. Causes and fixes
===================

The spares take 1.7% of the cell area at fixed places, in the clustering
engine's rows among others, and the first routed layouts with them missed
625 ps by 5 to 34 ps in the flow. Sign-off's misses on J2, J5, J6 and J9
were input paths: ``patch_tdata`` inputs carried 180 ps of delay cells at
SS, because their hold at FF takes about 45 ps of delay. The reference
register and a port register share only the top of the tree, so the 5%
derates on the rest of both clock paths take about 17 ps of hold at FF,
and the RVT delay cells that the repair chose take twice their FF delay at
SS. Three fixes were made to that cause:

- The hold trim steps every input delay cell down while hold allows, and
  in the last round follows the chain through the port buffer, where the
  repair had put most input delay cells (J2 to J9 never trimmed them).
- In the last round each input delay cell becomes the fastest SLVT delay
  cell that keeps the path's hold. An SLVT delay cell takes 1.7 times its
  FF delay at SS, against 2.0 times for RVT (at 20 ps slew and 0.72 fF:
  HB2xp67 SLVT 25.6 and 15.1 ps, RVT 40.5 and 20.2 ps).
- In the last round the input registers' leaves are sized to arrive 3 ps
  early at FF, inside the 5 ps window.

SLVT delay cells for the whole hold repair (J7) and scan link cells under
12.5 ps put 198 cells into the routed rows and left register paths of the
clustering engine 66 ps short after the reroute, so they were not kept. A
hold margin of 8.5 ps for the whole repair (J3) put hold cells on thousands
of register paths and cost 17 ps of setup. J10's last miss, two register
paths between gated branches of the clustering engine, was mended by a
setup round with a 20 ps margin on the extraction (J11). J11 clocked the
input registers 3 ps late at SS as well, which made the slow timing view's
hold arc of ``hint_tdata[58]`` 1.2 ps too long for its budget; J12 keeps
the fast corner's aim only.

3. Nets named like their drivers
================================

The whole sign-off run of J12 failed its parasitics check: 155 of 87,229
loaded nets had no or partial parasitics, every one of them a port leaf, a
delay stage or a gate balance net. The tree scripts had given each new net
the name of the buffer that drives it, and a Verilog netlist may not give a
net and an instance one name, so the netlist that sign-off reads lost those
nets' parasitics. The finishing stage now renames the 176 nets that share a
name with an instance (``<name>_clock``), and the layout is otherwise the
same. Every sign-off figure of J2 to J12 in the table of section 1 was read
with those nets' wires missing, so the port registers behind them arrived a
few ps early there; the figures compare the runs with each other, and the
hold of +5.3 to +7.5 ps at FF that they show on scan links into port
registers was an effect of the missing wires. The scan link delay cells of
``flow/hold_margin.tcl`` (53 in J12) were added against that reading, and
with every wire read they may not all be needed; this was not checked.

4. Release layout
=================

J12 with the renamed nets (commit 5b76a1d) is the release layout. The
table below gives each figure with the run and extraction that it comes
from. The J12 column of section 1 came from ``signoff run ... --only
parasitics,slack`` on the layout of commit 7ab13fd, before the renaming of
section 3, so that 155 nets were read without their wires. That run took
its port delays from ``u_cluster.seed_x[6]``, the register nearest a mean
clock arrival of 418.40 ps at SS. With every net's wires (sign-off 07, a
whole run of 5b76a1d from an empty build) the mean is 418.69 ps and the
reference register is ``u_cluster.snapshot_y[1][5]``, and the worst setup
path at 678 ps, the ``preq_ready`` input into ``u_sched.preq_data_q[17]``,
reads +34.50 ps. The 4.0 ps between the two readings is the input budget
following the reference register. At 625 ps both runs read +3.34 ps on a
register path, which no port delay touches.

=====================  ==============  =====================  =====================  ====================
Figure                 Release 1.2     J12 before renaming,   Release layout,        Release layout,
                                       678 ps (--only run)    678 ps (sign-off 07)   625 ps (sign-off 07)
=====================  ==============  =====================  =====================  ====================
Setup, func, SS        +30.2, +4.2 ps  +30.46 ps              +34.50 ps              +3.34 ps
Hold, FF               +8.1 ps         +7.02 ps               +9.70 ps               +9.70 ps
Worst setup endpoint                   ``preq_ready`` input   ``preq_ready`` input   ``sum_x[15]`` to
                                                                                     ``snapshot_x``
Port reference, SS                     ``seed_x[6]``          ``snapshot_y[1][5]``   ``snapshot_y[1][5]``
=====================  ==============  =====================  =====================  ====================

One of release 1.2's margins is not kept. At 625 ps the worst path, from a
cluster's sum register to the snapshot registers behind another clock gate,
keeps 3.3 ps, against 4.2 ps in release 1.2. It is released at its best
figure. The setup margin was attempted by the gate balance (J2), the input
structure and aims (J6, J9, J10) and the last setup round (J11).

5. Port paths on two densities
==============================

Flow J12 and the same flow with the placement density at 0.62 (run V12,
``PLACE_DENSITY=0.62``, every other input the same) were timed by sign-off
at both grades (``signoff run ... --only slack``), and ``make port-paths``
read each port on sign-off's own extraction. J12's extraction is that of
the 1.6 GHz configuration with every net's wires; the extraction does not
depend on the period. V12 misses 625 ps by 23.8 ps (register paths of the
clustering engine and the scheduler's request inputs) and meets 678 ps by
+12.4 ps. The lines below are from ``make port-paths-compare`` at 678 ps,
with the columns named after the runs (the tool printed the folder names
``pp_j12`` and ``pp_v13``; the second is V12's).

.. code-block:: text

   interface        J12        V12  change       p0    p10    p50    p90   p100
   hint           +48.4      +26.1   -22.3    -71.1  -17.3   +0.8  +19.7  +84.3
   patch          +69.9      +55.0   -14.9    -50.9  -27.4  -10.6   +3.4  +16.5
   preq           +34.5      +12.4   -22.1    -22.1  -22.1  -22.1  -22.1  -22.1
   result         +55.5      +96.6   +41.2    +41.2  +41.2  +41.2  +41.2  +41.2

The changes at 625 ps are the same, since the port budgets scale with the
period (hint +16.4 to -5.9 ps, patch +43.9 to +29.1 ps, request +8.5 to
-13.6 ps, result +23.4 to +64.6 ps). The table below gives the port
registers' arrival from the mean and the hold cells on the inputs of both
runs.

=====================================  =====================  =====================
Figure                                 J12 (0.60)             V12 (0.62)
=====================================  =====================  =====================
Mean clock arrival, SS and FF          418.7 and 228.2 ps     401.6 and 231.0 ps
Port registers from the mean, SS       -4.8 to +24.4 ps       -9.8 to +17.1 ps
Port registers from the mean, FF       -7.8 to +7.1 ps        -14.8 to +17.8 ps
Hold cells on inputs                   1,993                  2,054
Not needed one at a time (E2's rule)   89 (69 together)       47 (35 together)
Input hold at FF, worst                +10.6 ps               +7.5 ps
=====================================  =====================  =====================

Each interface's worst input setup moves by 15 to 41 ps between the two
runs, so the target of 10 ps is missed. The port registers do not hold
within 5 ps of the mean: the leaves are tuned on the placement's estimates
and on each routed extraction, but the gated branches and the tree above
them move by 10 to 20 ps between the two runs, and the widest registers at
SS are chain ends on the scan interface (+24.4 ps in J12, within the
33.9 and 31.3 ps limits). Of the 1,993 input hold cells of J12, 89 are not
needed by E2's rule. The flow keeps 5.5 ps of allowance over its repair
margin on input hold, set when it read input hold above sign-off, and
sign-off reads J12's worst input hold at +10.6 ps, 2.5 ps over the 8.1 ps
that it needs; the trim also follows only chains whose cells each drive one
load. How the 89 cells split between these two causes was not measured.
Both targets are released at these figures.
