============================================
Grade 02: closing 625 ps on one layout
============================================

1. Runs
=======

Flows A to I ran on 8 threads, from synthesis or from the stage that
changed, with the flow's repair constraints at 625 ps and the 1.6 GHz
grade's port budgets. Sign-off's slack check timed each candidate under
both configurations, with its own extraction, and its power and ir checks
under the grade's configuration (workload at 625 ps, SRAM allowance 2.71
and 1.30 mW). Worst slack, failing endpoints and TNS are func mode at SS;
hold is the worst over both modes and corners.

The table below gives each flow's change and result.

====  ===================================================  ==========  =======  ======  ======  =====  ========  ===========
Flow  Change                                               625 ps      Failing  TNS     678 ps  Hold   Power     Drop VDD /
                                                           setup (ps)           (ns)    (ps)    (ps)   (mW)      VSS (%)
====  ===================================================  ==========  =======  ======  ======  =====  ========  ===========
26    release 1.1 (grade 01)                               -35.1       820      -8.43   +3.0    +7.8   145.2 *   2.80 / 2.49 *
A     flow constraints at 625 ps                           broken      \-       \-      \-      \-     \-        \-
B     port registers to the mean, first form               broken      \-       \-      \-      \-     \-        \-
C     synthesis margin, port registers second form         -14.3       157      -0.95   +12.5   +8.1   159.4     3.08 / 2.39
D     clustering RTL, luma slot copy, hold cells out       stopped     \-       \-      \-      \-     \-        \-
E     M5 straps at 2.7 um, orientation of cells put back   -10.1       41       -0.09   \-      +6.1   \-        \-
F     fourth routed round for setup                        -5.6        13       -0.03   +20.4   +8.0   160.7     1.60 / 1.70
G     scheduler and search RTL, hold trim within 30 ps     +2.6        0        0       \-      +8.1   \-        \-
H     last round's hold through the trim (released)        +4.2        0        0       +30.2   +8.1   see       see
                                                                                                       sign-off  sign-off
                                                                                                       06        06
I     every input endpoint trimmed (not kept)              +4.2        0        0       +32.5   +8.1   \-        \-
====  ===================================================  ==========  =======  ======  ======  =====  ========  ===========

The figures marked * are release 1.1's at 678 ps (sign-off 05). A dash is
a figure that was not run on that flow.

2. Port registers and their clock (flows A and B)
=================================================

Retargeted to 625 ps, flow A reached detailed routing at -41.4 ps. Its
routed extraction put 184 port registers (``preq_data_q`` and the request
stage among them) 40 ps ahead of the mean clock arrival, against -11 to
+10 ps in the clock tree stage's estimates of the same tree. The port skew
round moved all of them to one leaf 100 um away and repaired hold on the
old parasitics, which strung up to 50 hold cells on single paths:

.. code-block:: text

   Port skew: 184 port registers moved, mean arrival 488.3 ps at the slow corner
   Corner slow setup WNS -5347.00 TNS -1500020.97  hold WNS 17.90 TNS 0.00

This is the cause of the 10 to 40 ps swing of port-path setup between runs
that release 1.1 showed: the port registers' clock arrival on the routed
wires differs from the estimates that the tree and the repairs work on, by
an amount that changes with every placement, and the repairs that follow
differ with it. ``flow/port_clocks.tcl`` replaces the round. After the tree
and again on the routed extraction it gives each group of early port
registers on one leaf delay buffers of its own and moves a late register
only to a leaf within 40 um that stands just ahead of the mean; on the
routed stage it only edits, and hold is repaired in the next round on a
fresh extraction. Flow B, its first form, also moved registers later than
5 ps after the mean and repaired hold inside the same round, and failed
the same way (-865 ps). From flow C on, the routed port registers stood at
-16 to +15 ps (flow C) and -23 to +20 ps (flow G) from the mean, and no
register had to move.

3. Synthesis margin (flow C)
============================

Synthesis maps a path as fast as its own estimate of the layout needs, and
that estimate was 40 to 60 ps optimistic on the adder and compare paths
that sign-off's re-timing of release 1.1 failed. The SAD array's stages,
rewritten three ways, all came out near 550 ps, while the unchanged RTL
with a 470 ps limit to those registers came out at 422 to 457 ps.
``constraints/synth_margin.sdc``, which synthesis alone reads, takes 50 ps
of setup margin on the whole clock and the 470 ps limit on the SAD array's
adder stages. Flow C closed 663 of release 1.1's 820 failing endpoints.

4. RTL (flows D and G)
======================

No stage was added, so the refine turn-around stays at 8 cycles, the seed
latency S at 10 and the covered cache latency within its budget (section
6). The clustering engine registers the two absolute differences and
compares all six pairs of seeds at once, decodes the nearest seed one-hot
with a copy for each of its loads, and decodes the dividers' start and
operand selects a cycle early into one register for each divider, which
now takes two quotient bits a step. The hint input gives the luma banks'
write address a slot register of its own. The scheduler keeps
``preq_ready`` out of the request stage registers with a skid register at
the port, and decodes the descriptor queue's slot and the candidate pick a
cycle early; search keeps the refine step in registers beside the neighbor
number. Each new register has an assertion that it equals what it stands
for, seen to fail on a planted fault.

5. Hold cells on input paths (flows D to G)
===========================================

At FF a zero minimum input delay needs only the hold margin, but in flow C
the 512 patch data registers carried chains of eight buffers (about
200 ps at SS) with 25 ps of hold slack left at FF on average, and 142 of
them missed setup. The hold trim now takes a smallest hold cell out of its
chain while the endpoint keeps its hold margin, works on every endpoint
within 30 ps of setup, and runs after the last routed setup repair too,
whose own hold pass had put a 42 ps buffer back on ``patch_tdata[271]``
in flow G.

6. Static drop (flows C and F)
==============================

Flow C was the grade's first routed layout. At the grade's workload power
of 159.4 mW it read 3.08% of drop on VDD and 2.39% on VSS, 1.93% and 1.50%
per 100 mW, with the VDD peak at (148, 103) um beside a group of large
repair buffers between two M5 straps. Each cell's current runs along the
18 nm M2 rail to the nearest M5 strap, so the M5 straps moved from 5.4 to
2.7 um apart, inside the unchanged M6 and M7 pattern. Flow F read 1.60% on
VDD and 1.70% on VSS at 160.7 mW (1.00% and 1.06% per 100 mW), with the
peaks at (148, 99) um by the cluster's group sums and at (148, 72) um by
the SRAM clock buffers.

.. code-block:: text

   flow C: ir_map: worst 21.53 mV, 3.08% of 0.7 V at (147.8, 103.4) um (rebuffer12559); 1.930% per 100 mW at 159.4 mW
   flow F: ir_map: worst 11.21 mV, 1.60% of 0.7 V at (148.4, 99.1) um (rebuffer9270); 0.997% per 100 mW at 160.7 mW

7. Port paths across two runs (flows H and I)
=============================================

Each of flows H and I was run a second time with one setting changed, the
placement density at 0.62 in place of 0.60 (runs V and VI), and the four
layouts were timed by sign-off at both grades. The worst setup slack of the
input port paths, by interface, is given in the table below in ps.

=========  ==========  ==========  ==========  ==========  ===========  ===========
Interface  H, 625 ps   V, 625 ps   I, 625 ps   VI, 625 ps  H, 678 ps    V, 678 ps
=========  ==========  ==========  ==========  ==========  ===========  ===========
hint       +30.1       +68.5       +35.3       +78.3       +62.1        +100.5
patch      +4.2        +32.1       +6.5        +34.2       +30.2        +58.1
preq       +7.9        +16.0       +10.1       +16.0       +33.9        +42.0
result     +46.4       +89.4       +19.5       +116.9      +78.4        +121.4
=========  ==========  ==========  ==========  ==========  ===========  ===========

The port registers no longer move far on the routed layout, and every
input path meets both grades in all four runs, but the swing between two
runs is still 8 to 43 ps at 625 ps. Two causes remain. The port registers
may stand anywhere within 25 ps of the mean arrival, and the hold cells on
an input path follow the flow's hold view, which read the patch input
``patch_tdata[281]`` at the 10 ps hold margin where sign-off read 27.4 ps
at FF (flow I), so the path kept four hold cells (160 ps at SS) that
sign-off does not need. Flow I trimmed every endpoint behind a data input
to the flow's hold margin, whatever its setup slack, and took 343 cells
out in its last round, but its swing stayed (hint inputs +35.3 and
+78.3 ps), so it was not kept and release 1.2 is flow H. Closing the swing
needs the flow's hold view of the input paths to match sign-off's (its
reference register and its fast-corner extraction) and a narrower window
for the port registers; neither was tried.
