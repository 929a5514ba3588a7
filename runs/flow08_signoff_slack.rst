=========================================
Flow 08 and 09: sign-off slack and slews
=========================================

1. Run
======

Flow 08 kept 10% of every slew and load limit in hand and repaired wires
after the hold cells. Sign-off (``--only slack,electrical``) then passed the
slews, and failed setup at the slow corner on inputs:

.. code-block:: text

   fail setup/func/SS: -0.023648 ns (at least 0), patch_tuser[4] to
   u_patch_in.beat_user_q[4]$_DFF_P_/D; 76 of 35560 endpoints miss, by 0.2562 ns in all

2. Diagnosis
============

The failing path ran through three delay cells: the port buffer had been
sized down to HB1xp67, and setup repair had used an HB2xp67 as a buffer on
a 9.7 fF wire, with a slew of 227 ps and a delay of 139 ps. The delay cells
were free to every repair, so repairs took them for the smallest buffers.

3. Fix
======

The delay cells are barred again and freed only for the length of each hold
repair (``repair_hold`` in the libraries' script).

4. Result
=========

The table gives sign-off's figures on each routed layout, across both modes
and all three corners, and the flow's own slow-corner figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow WNS, slow (ps)
     - Sign-off setup (ps)
     - Sign-off hold (ps)
     - Slews over
   * - Flow 07
     - 1.6
     - 6.4
     - 2.0
     - 4
   * - Flow 08
     - 1.1
     - -23.6
     - 8.4
     - 0
   * - Flow 09
     - -0.1
     - 4.0
     - 5.2
     - 0

Sign-off's reading of setup differs from the flow's by up to 25 ps on the
port paths, since it reads each corner in a session of its own and so takes
another reference register for the port delays.

Flow 09 has 5,516 delay cells for hold after the clock tree and 10,485 in
the end. Of the chains that end at a pin, 3,890 end on a scan input and
1,821 on a data input; none ends on an SRAM pin, which the early SRAM
clocks cover. The SRAM figures rest on typical-only views and are
estimates.
