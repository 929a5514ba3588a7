=================================================
Flow 05 and 06: slices at the corner, pins moved
=================================================

1. Run
======

From flow 05 on, the bit-slice script placed the SAD lane-input and
partial-sum registers in strips below the notch's inner corner (x 170 to
240 um, y 50 to 85 um), and the patch read-data and alignment registers in
the bank channels. The netlist had 59,465 to 59,938 cells.

2. Failure
==========

With the patch pins on the notch's south edge, the patch bus came down
straight onto the lane strips, and the corridor below the corner, the only
way east and west under the notch, filled up:

.. code-block:: text

   [WARNING GRT-9012] 19% of the die asks for more than detailed routing can
   fill, up to 144% near (204.1, 84.4) um. With 8233 tracks over 115%
   [WARNING DRT-9910] 1785 violations are left after 5 rounds
   [ERROR RCX-0577] 506 faults of the layout; no parasitics are kept.

A run without the slices on the same netlist routed globally with no track
over 115% and a WNS of -23 ps, and a run with the slices at a density of
0.50 still had 7,299 tracks over 115%, so the strips themselves were not at
fault, but what crossed them.

3. Fix
======

The patch pins moved to the notch's west edge, above the corner and beside
patch set 0, and the 66 request pins to its south edge. Hold repair then put
three delay cells on the shared path behind ``preq_ready``, which cost 49
registers 35 ps of setup, so the hold margin came down from 10 to 5 ps and
setup is repaired once more after hold. Detailed routing now runs with the
constraints loaded, and one repair round on extracted wires follows it.

4. Result
=========

The table gives the slow corner after each change.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route WNS (ps)
     - Tracks over 115%
     - Final WNS (ps)
     - Final TNS (ps)
     - Hold, fast (ps)
   * - Slices, patch pins south
     - -125.3
     - 8,804
     - not routed
     - not routed
     - not routed
   * - Slices, patch pins west (flow 05)
     - -33.5
     - none
     - -35.4
     - -1,139
     - 4.7
   * - Hold margin 5 ps, setup after hold
     - -0.1
     - none
     - -12.5
     - -56
     - 6.6
   * - Routed with constraints, one repair round
     - -0.1
     - none
     - 1.3
     - 0
     - 7.7

All runs routed with no violation. The figures rest on the SRAMs' typical
views and on the flow's own extraction, so they are estimates until the
sign-off run.
