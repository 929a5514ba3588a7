===================================================
Flow 03: pins on the notch's edges against the rules
===================================================

1. Run
======

Flow 03 took the netlist of 74,003 cells through detailed routing. Synthesis
gave the cluster sums an aim of their own and the reset paths to the four
handshake outputs a second cycle. Global route passed with no edge short.

2. Failure
==========

Detailed routing ended with 593 violations, all at the block's pins:

.. code-block:: text

   [WARNING DRT-9950] 589 violations lie between ports or fixed metal and a
   notch of the die, which counts as an obstruction (first: patch_tdata[0]).
   Violations left: 523 Metal Spacing on M5, 70 Metal Spacing on M4.

The 523 patch pins on the notch's south edge and the 66 request pins on its
west edge touched the notch, which the router takes for a wide obstruction.
Four more sat where the two rows of luma banks abutted, whose M4 supply pins
then stood too close.

3. Fix
======

Pins on the notch's edges now stand 0.096 um inside them, over the wide-metal
spacing of 0.072 um. The upper row of luma banks stands 0.5 um above the
lower one.

4. Result
=========

Flow 04 routed with no violation (section 1 of its record).

.. list-table::
   :header-rows: 1

   * - Run
     - Violations
     - At the notch
     - Between luma rows
   * - Flow 03
     - 593
     - 589
     - 4
   * - Flow 04
     - 0
     - 0
     - 0
