.. ===========================================================================
.. integration.rst : notes for the SoC integration of the macro
.. ===========================================================================

==================================
Bluebottle-MCF integration notes
==================================

1. Macro
========

``bluebottle_mcf`` is one hard macro in ASAP7 with one clock, ``clk``, at
678 ps. The SoC carries two instances, one per encoder core, and each has its
own reference-cache port. The outline is a rectangle of 317.52 um by
158.76 um less a north-east notch that starts at x = 206.388 um and
y = 87.210 um, where the reference cache's data banks are placed. The die in
the DEF and the LEF abstract is the L-shaped polygon, so the notch carries no
shape of the macro in any layer.

The hand-off views are built by ``make views`` and listed below. Every file
comes from the same routed database.

===============================  ==============================================
View                             File under ``build/flow/final``
===============================  ==============================================
Layout                           ``final.gds``
Abstract                         ``bluebottle_mcf.lef``
Timing, slow and fast corners    ``bluebottle_mcf_slow.lib``, ``bluebottle_mcf_fast.lib``
Netlist                          ``bluebottle_mcf.v``
Parasitics                       ``bluebottle_mcf.spef``
Constraints                      ``bluebottle_mcf.sdc``, and ``constraints/``
Placement scripts                ``flow/floorplan.tcl``, ``flow/macros.tcl``,
                                 ``flow/pins.tcl``, ``flow/slices.tcl``
===============================  ==============================================

The timing views were written one corner per session, from constraints
without the driving cell of the boundary, so that the top does not count the
port's driver twice. The SRAM macros inside have typical timing views only,
so every figure that rests on them is an estimate.

2. Pins
=======

Pins lie on M4 on vertical edges and on M5 on horizontal ones, as the table
below gives them.

=============================================  ===============================
Ports                                          Edge
=============================================  ===============================
``hint_*``                                     west
``patch_*``                                    the notch's west edge
``preq_*``                                     the notch's south edge
``result_*``                                   east, below the notch
``clk``, ``rst_n``, ``scan_*``, ``test_mode``  south
=============================================  ===============================

The pins on the notch's edges stand 0.048 to 0.096 um inside the edge,
because the block's router keeps wide-metal spacing to the notch. The top's
wires must reach in by that much.

3. Power
========

The macro's supply pins are its M7 straps, 0.544 um wide, one VDD and one
VSS strap every 10.8 um, running north and south over the whole height of
each part of the L. M8 and M9 are left to the SoC grid, and the macro draws
no shape on them. The SoC's M8 straps must cross the M7 straps and connect to
them. Sign-off feeds each rail at those crossings, with the SoC's M8 straps
taken every 21.6 um for each net, VDD first at 5.4 um above the macro's
bottom edge and VSS 10.8 um above each VDD strap. A coarser M8 pitch must be
checked again for drop, because the 3% limit of the specification is the
macro's share of the whole drop.

4. Clock and reset
==================

Port budgets count from the mean clock arrival at the macro's registers, so
the top must balance its clock to that arrival, which the timing views give
as the clock pin's latency. The SRAM macros inside are clocked ahead of the
registers by a planned offset, to meet their 50 ps hold.

``rst_n`` may be asserted at any time and is released through a synchronizer.
It must stay low for at least 8 clock cycles. The reference cache's request
and patch path for this macro must be reset by the same reset, so that no
patch of an earlier request arrives after release. The handshake outputs come
from registers and fall on the first clock edge at which ``rst_n`` is low, so
a transfer can still complete at that edge and none completes from the
second. No output changes between clock edges.

5. Reference cache
==================

The cache must return each request's 45 beats in request order, echo the
request's ``preq_data[39:32]`` on ``patch_tuser``, and answer origins outside
the frame with edge-extended pixels. A latency of up to 762 cycles at L = 4,
from a request to the last beat of its patch, keeps the full rate of one
block every 64 cycles. Beyond that, the macro slows by about one cycle a
block for every 19 cycles of extra latency.

6. Scan
=======

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``, with 997 or
998 flops each, at up to 100 MHz with ``scan_en`` and ``test_mode`` high.
ASAP7's scan flops have only an inverted output, so a chain inverts between
stages. The chain order of the delivered layout is written by the flow to
``build/flow/scan_chains.txt`` for the pattern generator.
