======================================================
Flow 06 and 07: SRAM clocks and the first sign-off read
======================================================

1. Run
======

The SRAMs' clock pins are held out of the tree and each SRAM gets a buffer
of its own, fed from a net of the register tree that runs ahead of the
registers. Flows 04 and 05 chose that net among all buffer-driven clock
nets near the SRAM.

2. Failure
==========

Among those nets were the branches behind clock gates. An SRAM hung there
would stop with the gate's registers, a fault of function that no timing
report shows. The choice also drifted from run to run, because a buffer
could land far off once legalized in channels full of slice registers, and
because each buffer loads the branch of those hung before it:

.. code-block:: text

   flow 05: SRAM clocks 11.3 to 95.7 ps ahead at the fast corner
   flow 06: SRAM clocks 20.4 to 134.2 ps ahead at the fast corner

3. Fix
======

Each buffer is now legalized first, then hung on the free branch above the
leaf buffer nearest to it. The climb from the leaf to the root drops every
net found below a clock gate, so an SRAM is never clocked through one. The
buffer goes up the branch until its SRAM is 45 ps ahead of the registers'
mean at the fast corner. Once all stand, the mean is measured again and any
SRAM out of the window of 40 to 90 ps is hung again.

4. Result
=========

The table compares the runs on one netlist of 59,584 cells.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM lead, fast (ps)
     - Final WNS, slow (ps)
     - Hold WNS, fast (ps)
   * - Flow 06
     - 20.4 to 134.2
     - -2.2
     - 8.3
   * - Flow 10
     - 39.1 to 164.9
     - -0.1
     - 7.6

Sixteen of the eighteen SRAMs lead by 43 to 95 ps at the fast corner. Hint
tile 1 leads by 165 ps (290 ps at the slow corner), since the level below
its tap gave less than 35 ps, and patch bank 7 by 39 ps. The paths into
these SRAMs still met setup, and no hold cell ends on an SRAM pin.

The sign-off command, run on flow 07 with ``--only slack,electrical``,
passed slack in both modes at every corner (setup 6.4 ps, hold 2.0 ps) and
failed the slew limit on four pins at the slow corner:

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst u_luma_queue.read_data_q[271]$_DFF_P_/D
   0.3475 ns (at most 0.32), hold27093/Y 0.3423 ns (at most 0.32)

A hold cell at the end of a long wire had been added after the last wire
repair. Every wire repair now keeps 10% of the slew and load limits in
hand, and the repair round on extracted wires repairs wires once more after
its hold cells. The lead of the luma banks, up to 99 ps at the fast corner
and about 170 ps at the slow one, is paid on the paths into them, which
still met setup.
