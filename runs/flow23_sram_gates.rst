===================================================
Flows 23 to 26: SRAM clock gates on the clock tree
===================================================

1. Change
=========

Release 1.1 drives each of the 26 SRAM clock pins from a clock gate of its
own in the SRAM wrapper, enabled from a register loaded one cycle ahead,
and adds six register clock gates. Synthesis gives 59,940 cells and 15,992
registers (59,633 and 15,966 in flow 22). The clock tree stage has to feed
the gates so that every SRAM pin still leads the registers by 45 to 90 ps
at FF, with the gate's own delay counted, and without disturbing the
register tree that port skew and the input budgets rest on. Five runs
decided the stage. All ran on 8 threads from an empty build, or from the
stage that changed.

2. Gates hung straight on the tree (flows 23a and 23b)
======================================================

Flow 23a hung each gate, moved beside its pin after the tree, on the free
branch above its nearest leaf, one level at a time until the lead reached
45 ps. Two pins overshot to 138 ps, one stayed at 28 ps, and the enable
registers, moved away from the leaves that the tree had built for them,
were clocked up to 90 ps late. After routing, the port skew round found
hundreds of port registers out of its window and put 830 of them on one
leaf, which then took 2.6 ns to switch:

.. code-block:: text

   Port skew: 830 port registers moved, mean arrival 552.0 ps at the slow corner
   Corner slow setup WNS -14893.81 TNS -5264961.80  hold WNS -3684.68 TNS -5426973.42

Flow 23b placed the gates and their enable registers beside the pins before
the tree was built and chose each gate's tap among the branches of nearby
leaves. The leads at the stage came out at 41 to 78 ps, but the routed
layout still moved 136 port registers and missed setup by 5.0 ns. The
registers' clock arrivals in its clock tree database, at the slow corner
with estimated wires, showed the cause:

.. list-table::
   :header-rows: 1

   * - Flow 23b, clock tree stage
     - Mean arrival (ps)
     - Spread from the mean (ps)
     - Port registers beyond 28 ps
   * - SRAM gates on their taps
     - 481.2
     - -30 to +49
     - 28
   * - Same database, gates taken off
     - 432.0
     - -10 to +10
     - 0
   * - Flow 22, SRAM buffers on their taps
     - 452.3
     - -20 to +49
     - 3

A gate hung on an upper branch loads it with its clock pin (2.4 fF for
ICGx4, 0.9 fF for the BUFx8 of release 1.0) and with the whole wire from
the tap to the macro, up to about 150 um, which slows every register below
that branch.

3. Buffers at the taps (flows 23 and 24)
========================================

From flow 23 on, each macro's gates are fed by one clock buffer that stands
beside its tap and drives the wire to the gates. The tap sees a short stub
and one buffer pin. The gates and their enable registers are placed beside
the pins before the tree, so each enable register is clocked by a leaf near
it. Flow 23 also had the six register clock gates.

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Mean arrival, slow (ps)
     - Spread from the mean (ps)
     - Port registers beyond 28 ps
   * - Flow 23, buffers at the taps
     - 440.5
     - -10 to +20
     - 0

Flow 23 routed with 3 port registers moved, setup at -0.5 ps and hold at
+7.9 ps in the flow's report, and drew 145.0 mW at sign-off's power check
(run alone, ``--only power``). Its SRAM leads at FF, however, spread to
40.3 to 93.7 ps after routing, five pins over 90 ps, because the stage had
aimed at 45 to 90 ps and routing moves a lead by up to 5 ps.

Flow 24 kept the stage's window at 50 to 85 ps around a 65 ps target, tried
the branches of the three nearest leaves, and trimmed each buffer in size
(BUFx4 to BUFx12f), which moves a lead by up to 10 ps where a tree level is
worth about 40. Every pin then met 45 to 90 ps on the routed layout. Setup
missed by 2.3 ps in the flow's report and by 12.0 ps at sign-off:

.. code-block:: text

   FAIL  slack        47 of 48 items passed, 377 s
           fail setup/func/SS: -0.012031 ns (at least 0), patch_tdata[331] to u_patch_in.beat_data_q[331]$_DFF_P_/D; 193 of 35652 endpoints miss, by 1.048 ns in all

4. Hold cells on the patch inputs (flow 25)
===========================================

The failing paths were patch input paths with four delay cells in front of
the boundary register (HB3xp67, HB3xp67, BUFx4, HB1xp67, 243 ps at SS).
The flow's extraction gave them 38 to 40 ps of hold slack at FF, far over
the 5 ps margin that hold repair aims at, because the cells went in at the
clock tree stage on estimated wires. A delay cell costs about three times
as much at SS as at FF. A third round on the routed extraction now steps
each hold cell down in size (HB4, HB3, HB2, HB1, then BUFx2) in chains that
feed one endpoint short of 20 ps of setup, while that endpoint keeps 10 ps
of hold. Both aims stand 10 ps and 5 ps over the flow's margins, since
sign-off read these paths 10 ps worse than the flow.

.. code-block:: text

   Hold trim: 504 endpoints below 20.0 ps of setup slack
   Hold trim: 386 steps, worst setup 6.60 ps, worst hold 7.95 ps

The first trial of the round left cells overlapping: the repair round
locked every cell that had stood, resized ones included. Only cells whose
place and size both stood are now locked.

5. Results
==========

The table gives the finished layouts. Flow's figures come from its finish
report, sign-off's from ``signoff run --only slack,electrical,clocks``.

.. list-table::
   :header-rows: 1

   * - Flow
     - Setup, slow, flow (ps)
     - Hold, fast, flow (ps)
     - Port registers moved
     - Sign-off setup
     - SRAM leads at FF (ps)
   * - 22 (release 1.0)
     - +3.9
     - +8.5
     - 1
     - +5.5 ps
     - 41.9 to 75.3 (clock tree stage)
   * - 23a
     - -14,893.8
     - -3,201.8
     - 830
     - not run
     - 27.7 to 138.0 (clock tree stage)
   * - 23b
     - -5,020.4
     - -39.5
     - 136
     - not run
     - 40.6 to 77.9 (clock tree stage)
   * - 23
     - -0.5
     - +7.9
     - 3
     - not run
     - 40.3 to 93.7
   * - 24
     - -2.3
     - +8.0
     - 3
     - -12.0 ps
     - 45 to 90 (every pin)
   * - 25
     - +6.4
     - +8.0
     - 3
     - +1.0 ps
     - 50.0 to 83.2

Flow 25's SRAM clock pins, from ``make check-sram-clocks`` at the clock
tree stage (estimated wires) and on the routed layout (extracted), are
summarized below. The lead is measured from the registers' mean arrival,
the enable slack at the gate's enable pin, and the hold slack over the
macro's inputs.

.. list-table::
   :header-rows: 1

   * - Stage, corner
     - Lead (ps)
     - Pin slew, worst (ps)
     - Enable setup, worst (ps)
     - Macro hold, worst (ps)
   * - Clock tree, FF
     - 47.9 to 76.7
     - 36.5
     - +377.3
     - +44.0
   * - Clock tree, SS
     - 86.4 to 144.5
     - 79.8
     - +117.0
     - +16.9
   * - Routed, FF
     - 50.0 to 83.2
     - 35.7
     - +400.4
     - +42.1
   * - Routed, SS
     - 85.3 to 151.5
     - 79.2
     - +139.6
     - +28.1

The slew stays far inside the 227 ps of the macro views. A second run of
the clock tree stage on flow 24's used build, after its stamp was removed,
wrote a byte-identical ``3_cts.def`` (sha256 8737344c...) and chain order,
since the stage now reads the chains from the placement stage's file.

6. Static drop at the SRAM clock buffers (flow 26)
==================================================

The whole sign-off run of a clean build of flow 25 passed slack, clocks
and every layout check but failed static drop:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 776 s
           fail drop/VDD: 4.311 % (at most 3), 30.2 mV at sram_clock_buffer_8 (147.771, 71.01)
           fail drop/VSS: 3.3313 % (at most 3), 23.3 mV at sram_clock_buffer_14 (148.122, 71.28)

Five of the 18 SRAM clock buffers (0, 6, 8, 14 and 16) had been hung on one
upper branch, ``clkbuf_1_0_0_clk``, and legalized beside its driver at the
west end of two rows next to the luma queue, so six strong clock drivers
switching every cycle drew from a few microns of rail. Each buffer now
stands up to 15 um from its tap's driver toward its gates. In flow 26 the
same run, ``--only power,ir``, reads 2.80% on VDD (at
``sram_clock_buffer_6``) and 2.49% on VSS, against 2.72% and 2.62% for
release 1.0. The flow's report gives setup +3.4 ps and hold +7.8 ps, and
the SRAM clock pins of flow 26 lead by 51.4 to 83.9 ps at FF and 86.0 to
137.2 ps at SS on the routed layout.

The same run also failed its planted faults, because the machine's disk
filled while sign-off copied the project for them
(``[Errno 28] No space left on device``); intermediate builds were removed
before the next run.

7. Not checked here
===================

Sign-off's clocks check (port skew) passed on flow 25 (10 of 10 items)
and was not run alone on flows 23 and 24. The whole sign-off run of flow
26 is in the release record. The SRAM figures rest on
typical-only views and are estimates.
