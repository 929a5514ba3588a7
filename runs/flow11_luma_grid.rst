========================================================
Flows 11 to 13: supply grid over the luma register files
========================================================

1. Failure
==========

Sign-off of flow 10 failed the static drop on both rails, with the SoC's
M8 straps feeding the M7 straps every 21.6 um for each net:

.. code-block:: text

   drop/VDD: 4.2396 % (at most 3), 29.7 mV at u_luma_queue.g_bank[7].u_bank.u_ram (141.26, 94.32)
   drop/VSS: 4.091 % (at most 3), 28.6 mV at u_luma_queue.g_bank[1].u_bank.u_ram (104.54, 65.808)

Only the eight luma register files stood out. Sign-off charges each of them
about 9.3 mW (its Liberty power plus the specification's 1.2 mW), which is
13 mA of supply current on 8.36 by 28 um.

2. Cause
========

The voltage file holds M1 pin nodes only, so the current file's segments
were read against the layers' resistances. Each bank's 18 M4 supply pins of
a net met exactly one core M5 strap of that net (0.12 um at a pitch of
5.4 um), so the whole bank fed through 18 two-cut V4 vias and one thin
strap. The largest drops on single segments over bank 7 (VDD) were these.

.. list-table::
   :header-rows: 1

   * - Layer
     - Worst segment (mV)
     - Its current (mA)
   * - M4 pin
     - 4.5
     - 1.25
   * - V4
     - 7.4
     - 1.25
   * - M5
     - 5.5
     - 0.93
   * - V5
     - 2.2
     - 3.04
   * - M6
     - 9.2
     - 2.69
   * - V6
     - 0.8
     - 2.62
   * - M7
     - 2.8
     - 3.99

The drop was shared between the single M5 strap with its vias (about
15 mV) and the M6 straps that carry the bank's current sideways to the
nearest M7 strap (about 9 mV).

3. Fix
======

The register files get a macro grid of their own with M5 straps at a
pitch of 1.35 um for each net, five or so of each net over every bank,
joined to the M4 pins below and to the core's M6 straps above. The core M6
straps are widened from 0.288 to 0.416 um (a width of the M6 width table),
which lowers their share across the whole block. The M7 straps, and so the
feed points in the power sources, are unchanged.

Two other forms failed on the way:

* Flow 11 also gave the macro grid M6 straps at a pitch of 2.7 um. The grid
  generator cut the core M6 straps over each bank and ended the new ones
  at the bank's outer M5 straps. Over banks 0, 1, 4 and 5 no M7 strap of a
  net crosses that span, so the banks hung on a few M4 and M5 paths, and
  the drop rose to 23.1% (162 mV). Neither extending the straps to the
  grid's boundary nor letting the grid cover the halo changed the span
  (checked at the floorplan only).
* Flow 12 had the M5 straps alone, and the notch pins of its own record.
  VDD dropped 3.004% (21 mV) and VSS
  2.945%. The M6 straps then carried the largest drop (8.4 mV on one
  segment over bank 0).

4. Result
=========

The table gives sign-off's figures (``--only ir,slack,electrical,routing``)
on each routed layout, and the flow's own slow-corner setup.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid over the register files
     - VDD drop
     - VSS drop
     - Setup (ps)
     - Hold (ps)
     - Routing
   * - Flow 10
     - core M5 every 5.4 um
     - 4.24% (29.7 mV)
     - 4.09% (28.6 mV)
     - 4.0
     - 5.2
     - pass
   * - Flow 11
     - own M5 and M6, M6 cut short
     - 23.1% (162 mV)
     - 21.5% (151 mV)
     - -29.0
     - -24.7
     - pass
   * - Flow 12
     - own M5 every 1.35 um
     - 3.00% (21.0 mV)
     - 2.95% (20.6 mV)
     - -1.0
     - 8.3
     - pass
   * - Flow 13
     - own M5, core M6 at 0.416 um
     - 2.71% (19.0 mV)
     - 2.61% (18.3 mV)
     - 8.1
     - 5.5
     - pass

Flow 13 passes the drop on both rails, routes with no violation and keeps
setup and hold closed in both modes at all three corners. The drop is
still above the 2.5% aimed at, and still highest over the luma banks. The
M6 straps now carry the largest part of it (about 6 mV on one segment over
bank 0), then the M7 straps (3.6 mV), the M4 pins (3.0 mV) and the V4 vias
(2.9 mV). Global route found 50 gcell edges over their adjusted capacity,
against 17 in flow 10, all with free tracks, and detailed routing ended
clean.

.. code-block:: text

   drop/VDD: 2.7084 % (at most 3), 19 mV at u_luma_queue.g_bank[0].u_bank.u_ram (96.18, 65.808)
   drop/VSS: 2.6144 % (at most 3), 18.3 mV at u_luma_queue.g_bank[1].u_bank.u_ram (104.54, 65.808)

5. Not checked
==============

The drop was judged with sign-off's ``ir`` check alone, at the power of its
own workload. DRC, LVS, antennas and the grid check were not run on flows
11 to 13, nor was the GDS or any hand-off view made from them. Current
density, which sign-off does not judge, was not looked at.
